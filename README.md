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

The design is not signed off, and no whole `signoff run` has been made.
The specification, review table, Murphi models, RTL at full size,
testbench with reference model, constraints and the flow through
placement are complete, and the placed design meets its timing goal.
The first pass after placement (run 03) reached a routed database with
no router or antenna violation; its ECO stage failed, so fill, GDS, DRC,
LVS, power and IR drop were not run. Every miss stands in signoff/pending. RTL freeze is not yet
declared.

Table 1 gives each target against its measured result. Every figure
names the run or commit that made it (runs/runs.rst); "not run" means no
figure exists yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rate at one sample per column | 4.0 samples per clock | 4.0000 | bench `test=workload`, commit abdc34c |
| Rate over the decimation mix | 3.5 samples per clock | 4.0000 | bench `test=mix`, commit abdc34c |
| Bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.3% lines, 95.3% branches; 27 of 30 and 16 of 20 | signoff `--only lock,design,bench,coverage,mutants`, commit abdc34c |
| Equivalence, crossings, netlist against RTL | pass | equiv and crossings pass on the routed database; rtl on the global-routed one | signoff, run 03 |
| Setup, slow corner, both modes | slack >= 0 | -0.003 ns placed (ideal clocks); -3.871 ns routed, before ECO | runs 02, 03 |
| Hold, slow and fast corners | slack >= 0 | -0.528 ns slow, -0.250 ns fast, routed, before ECO | run 03 |
| Static IR drop per rail at 1.25 x peak | 2% (1.6% at measured peak) | not run | |
| Antenna violations in the final GDS | none | 0 on the routed database; GDS not made | run 03 |
| PDK fill, density windows | within rule | not run | |
| Decap share in every row | >= 5% of cell area | 3,361 decap cells inserted; share not yet measured | run 03 |
| Spare group within 200 um of any site | yes | 57 groups at a 280 um pitch; distance not yet measured | run 03 |
| DRC and LVS on the filled GDS | clean | not run | |
| Memory BIST and TAP on the final netlist | pass | RTL only (bench `test=bist`) | |
| Utilization, aspect | 52%, 1.5:1 | 53.6% placed; core 2,392.8 x 1,595.2 um | run 02 |
| Instances | about 31,000 planned, corrected to about 35,000 | 33,515 placed, 41,110 with decap, spares, trees and hold buffers | runs 02, 03 |

## Closed and open

Closed: the specification and interface (doc/), the review table with
findings DR-1 to DR-15 and the second review's SR-1 to SR-6, both Murphi
models (`make model`, 2 passed and 6 planted faults caught), the RTL of
every unit and all ten SRAMs, the self-checking bench of twelve runs,
`MERGE_ENTRIES` = 6 by the size rule (plan Section 12.4), the
constraints of both modes, and placement within 5% of the period.

Open:

- Run 03 must be finished: routed setup misses by 3.87 ns on the
  readout return and the crossbar-to-merge-entry paths, hold by 0.53 ns,
  and slew, capacitance and clock limits fail (record r03 gives the
  causes); the ECO stage stopped with RSZ-0074; fill, GDS, DRC, LVS,
  power, IR drop, gate-level simulation and the project's own back-end
  checks have not run on the design.
- The constant fetch bits shared one tie net in run 03, which the
  structure check reads as fighting drivers. The flow now gives each
  constant port its own tie cell, which takes effect in the next pass.
- RTL freeze, the final west pin order and the outline at freeze.
- Saturation at 32,767 is not reached by the top-level bench (it needs
  32,768 hits on one bin, over a million cycles). The unit test of the
  merge buffer and bank port (`make unit`, in CI) drives bins past it.
- Three mutants over all modules and four in control logic survive
  (commit abdc34c); none is visible at the ports.
- The shipped SRAM Liberty gives `A_DOUT` a capacitance limit of
  6.4e-14 pF, so the flow reads run-time copies with 64 fF; sign-off
  reads the kit's files as shipped.

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Magic,
Netgen, the IHP SG13G2 kit under `$PDK_ROOT`, and `signoff`, the
project's sign-off command. `make model` also needs the Debian package
`rumur`.

## Use

The test command, which CI runs, is:

    bash .ci/run

It runs the bench, coverage and mutants through `signoff`, the unit
test of the merge buffer and bank port, the flow through global
placement with its checks, the floorplan checks and their self-test,
and the early sign-off on the placed database.

| Command | Result |
|---|---|
| `make place` | synthesis through detailed placement in build/wrangel_ras/ |
| `make ci-flow` | synthesis through global placement with the CI checks |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model` | both Murphi models (outside CI) |
| `make unit` | merge buffer and bank port unit test, and its planted fault |
| `scripts/entries_study.sh` | bench rates for each merge entry count |
| `signoff run signoff/wrangel_ras.toml` | the whole sign-off |

`build/` is a scratch folder and may be a link to a cache folder.
