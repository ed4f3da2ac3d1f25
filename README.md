# Wrangel-RAS

Wrangel-RAS is the overlay rasterizer of a four-channel fast-frame
oscilloscope acquisition ASIC. It replays stored trigger segments of the
four channels in timestamp order and renders them into a 128 by 128
histogram of 15-bit saturating counts with sticky out-of-limit flags. It
is one flat block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAMs,
full scan in eight chains, clock gating, and March C- memory BIST under
an IEEE 1149.1 TAP.

![Final layout, run 04](runs/r04_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), and the review
table in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The first whole `signoff run` (run 04,
record runs/r04_full_pass.rst) took the routed database of run 03 to a
filled GDS and ran every check in `func` and `shift` at every corner:
SIGNOFF FAIL, with 21 checks passing, LVS clean, gate-level simulation
passing on the final netlist, and slack, clocks, electrical, structure,
drc and record failing. Every miss stands in signoff/pending.

RTL freeze is declared at commit abdc34c, the last RTL change. The runs
of this pass call for no RTL change: the misses are in the clock trees,
buffering, fill and the ECO stage. From freeze on, an RTL change needs a
reason from a report, a review row or a failing test, and coverage runs
in CI. The west edge takes the memory controller's pin order of
flow/pin_order.txt, and the outline at freeze (core 2,478.24 by
1,651.86 um) is derived in plan Section 11.1; the floorplan still
derives its outline from each synthesis and takes the frozen one from
the next pass.

Table 1 gives each target against its measured result. Every figure
names the run or commit that made it (runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rate at one sample per column | 4.0 samples per clock | 4.0000 | bench `test=workload`, run 04 |
| Rate over the decimation mix | 3.5 samples per clock | 4.0000 | bench `test=mix`, run 04 |
| Bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.3% lines, 95.3% branches; 27 of 30 and 16 of 20 | run 04 (coverage figures commit abdc34c) |
| Gate-level bench, synthesised and final netlists | pass | pass, 12 runs from 4 starts each | run 04 |
| Equivalence, crossings, netlist against RTL | pass | pass | run 04 |
| Setup, slow corner, both modes | slack >= 0 | -3.871 ns routed; -0.936 ns estimated at global route in run 05 | runs 04, 05 |
| Hold, slow and fast corners | slack >= 0 | -0.528 ns slow, -0.250 ns fast | run 04 |
| Static IR drop per rail | 1.6% at the workload | 0.48% VSS, 0.38% VDD | run 04 |
| Power on `test=workload` | none | 92.47 mW (SRAMs 64.0 mW) | run 04 |
| Antenna violations | none | 0 | run 04 |
| PDK fill, density | within rule | Activ and Metal2 global density below 35% | run 04 |
| DRC and LVS on the filled GDS | clean | DRC: 2 density rules; LVS clean | run 04 |
| Decap share in every row | >= 5% of cell width | two rows at 3.8% and 4.8% | run 04, scripts/check_layout.tcl |
| Spare group within 200 um of any site | yes | 196.4 um | run 04, scripts/check_layout.tcl |
| Clock skew, core_clk | 1.2 ns (flow bound) | 1.419 ns slow | run 04, scripts/check_layout.tcl |
| Scan shift through every chain | 8 chains | 7 of 8 (chain 0 on the shared tie net) | run 04, scripts/check_scan_shift.sh |
| No unknown control output after reset | 0 | 0 of 15 | run 04, scripts/check_reset_x.sh |
| Pin sides and order | as planned | pass | run 04, scripts/check_layout.tcl |
| Utilization, aspect | 52%, 1.5:1 | 55.9% routed; core 2,392.8 x 1,595.2 um | run 04 |
| Instances | about 35,000 | 37,832 cells without fill, decap or diodes | run 04 |

## Closed and open

Closed: the specification and interface (doc/), the review table with
findings DR-1 to DR-15 and SR-1 to SR-6, both Murphi models, the RTL of
every unit and all ten SRAMs, the self-checking bench of twelve runs,
`MERGE_ENTRIES` = 6 by the size rule (plan Section 12.4), the
constraints of both modes, RTL freeze, and the first whole sign-off run
on a routed, filled GDS with the project's own checks run on it.

Open:

- Timing: setup -3.871 ns and hold -0.528 ns on the run 04 layout. The
  flow of commit 77e2d8b balances gated and free clock branches, keeps
  tree fanout within 8, delays the TAP clock, scales the wire estimates
  and repairs on the global routes (run 05, -0.936 ns estimated); it has
  not been routed. The gated merge-entry branches still arrive 0.8 ns
  early on the worst path.
- The ECO stage repairs but its detailed route stopped with DRT-1010;
  the version that routes port and SRAM nets again had not completed.
- Fill leaves Activ and Metal2 under the 35% global density.
- Decap in two rows, core_clk skew and SRAM lead (own checks), and
  scan chain 0 and the structure check on the shared tie net, which
  the flow fixes since commit dab3132.
- runs/signoff.csv is not written.
- Saturation at 32,767 is covered by the unit test (`make unit`, in CI),
  not by the top-level bench.
- Three mutants over all modules and four in control logic survive;
  none is visible at the ports.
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
| `make gds` | back-end stages to the filled GDS |
| `make check-back-end` | scan shift, reset and layout checks on the final netlist and layout |
| `make model` | both Murphi models (outside CI) |
| `make unit` | merge buffer and bank port unit test, and its planted fault |
| `scripts/entries_study.sh` | bench rates for each merge entry count |
| `signoff run signoff/wrangel_ras.toml` | the whole sign-off |

`build/` is a scratch folder and may be a link to a cache folder.
