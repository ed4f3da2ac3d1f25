# Wrangel-RAS

Wrangel-RAS is the overlay rasterizer of a four-channel fast-frame
oscilloscope acquisition ASIC. It replays stored trigger segments of the
four channels in timestamp order and renders them into a 128 by 128
histogram of 15-bit saturating counts with sticky out-of-limit flags. It
is one flat block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAMs,
full scan in eight chains, clock gating, and March C- memory BIST under
an IEEE 1149.1 TAP.

![Placed layout, run 02](runs/r02_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), and the review
table in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL, bench, models and the flow
through placement are complete; the stages after placement are being
brought up. No whole `signoff run` has been made yet.

The targets against the measured results are listed below. Every figure
names the run that made it (runs/runs.rst); "not run" means no figure
exists yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rate at one sample per column | 4.0 samples per clock | 4.0000 | bench `test=workload`, commit abdc34c |
| Rate over the decimation mix | 3.5 samples per clock | 4.0000 | bench `test=mix`, commit abdc34c |
| Bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass, 99.3% lines and 95% branches, 27 of 30 and 16 of 20 | signoff `--only lock,design,bench,coverage,mutants`, commit abdc34c |
| Setup, slow corner, both modes | slack >= 0 | -0.003 ns at placement, func, ideal clocks | run 02 |
| Hold, slow and fast corners | slack >= 0 | not run | |
| Static IR drop per rail at 1.25 x peak | 2% (1.6% at measured peak) | not run | |
| Antenna violations in the final GDS | none | not run | |
| PDK fill, density windows | within rule | not run | |
| Decap share in every row | >= 5% of cell area | not run | |
| Spare group within 200 um of any site | yes | not run | |
| DRC and LVS on the filled GDS | clean | not run | |
| Memory BIST and TAP on the final netlist | pass | RTL only (bench `test=bist`) | |
| Utilization, aspect | 52%, 1.5:1 | 53.6% after placement, core 2,392.8 x 1,595.2 um | run 02 |
| Instances | about 31,000 planned, corrected to about 35,000 | 33,515 placed | run 02 |

## Open items

- Scan stitching, clock trees, decap and spares, routing, ECO, fill and
  GDS are not yet run on the committed design.
- The whole sign-off, gate-level simulation, equivalence, crossings,
  power and IR drop have not been run.
- RTL freeze is not declared; the west pin order is provisional.
- Saturation at 32,767 is not reached by the bench (it needs 32,768 hits
  on one bin, over a million cycles).
- Three mutants over all modules and four in control logic survive
  (signoff mutants, commit abdc34c); none is visible at the ports.

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Magic,
Netgen, the IHP SG13G2 kit under `$PDK_ROOT`, and `signoff`, the
project's sign-off command. `make model` also needs the Debian package
`rumur`.

## Use

The test command, which CI runs, is:

    bash .ci/run

It runs the bench, coverage and mutants through `signoff`, the flow
through global placement with its checks, the floorplan checks and
their self-test, and the early sign-off on the placed database.

| Command | Result |
|---|---|
| `make place` | synthesis through detailed placement in build/wrangel_ras/ |
| `make ci-flow` | synthesis through global placement with the CI checks |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model` | both Murphi models (outside CI) |
| `scripts/entries_study.sh` | bench rates for each merge entry count |
| `signoff run signoff/wrangel_ras.toml` | the whole sign-off |

`build/` is a scratch folder and may be a link to a cache folder.
