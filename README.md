# Wrangel-RAS

Wrangel-RAS is the overlay rasterizer of a four-channel fast-frame
oscilloscope acquisition ASIC. It replays stored trigger segments of the
four channels in timestamp order and renders them into a 128 by 128
histogram of 15-bit saturating counts with sticky out-of-limit flags. It
is one flat block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAMs,
full scan in eight chains, clock gating, and March C- memory BIST under
an IEEE 1149.1 TAP.

![Routed layout, run 09](runs/r09_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), and the review
table in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The recorded sign-off run is run 09
(runs/r07_routed.rst, runs/signoff.csv): the whole `signoff run` on a
routed, filled GDS of the outline at freeze (core 2,478.24 by 1,651.86
um, die 2,502.24 by 1,674.54 um) gives SIGNOFF OPEN, with 26 checks
passing and slack, clocks and electrical failing, each on its row of
signoff/pending. DRC (0 markers with density), LVS, structure, antenna,
power, IR drop and gate-level simulation pass. Run 09 had no ECO.

RTL freeze is declared at commit abdc34c, the last RTL change. The west
edge takes the controller's pin order of flow/pin_order.txt.

Table 1 gives each target against its measured result. Every figure
names its run (runs/runs.rst). Runs 07 and 09 used the flow of commit
c0f9028 for their last stages on routed databases of earlier stages.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rate at one sample per column | 4.0 samples per clock | 4.0 | run 09, bench `test=workload` |
| Rate over the decimation mix | 3.5 samples per clock | 4.0 | run 09, bench `test=mix` |
| Bench, coverage, mutants | pass; 90%; 26 of 30 and 14 of 20 | pass; 99.3% lines, 95.3% branches; 28 of 30 and 17 of 20 | run 09 |
| Gate-level bench, synthesised and final netlists | pass | pass | run 09 |
| Setup, slow corner, both modes | slack >= 0 | -0.841 ns in func (readout return), shift met | run 09 |
| Hold, slow, typical and fast corners | slack >= 0 | -0.462, -0.229, -0.134 ns | run 09 |
| Static IR drop per rail | 1.6% at the workload | 0.543% VSS, 0.489% VDD | run 09 |
| Power on `test=workload` | none | 96.05 mW (SRAMs 64.0, clock 13.5) | run 09 |
| Antenna violations | none | 0 | run 09 |
| PDK fill, density, DRC | clean | 0 markers | run 09 |
| LVS on the filled GDS with spares | clean | clean | run 09 |
| Decap share in every row | >= 5% of cell width | 7 rows at 0% | run 09, scripts/check_layout.tcl |
| Spare group within 200 um of any site | yes | 194.8 um | run 09, scripts/check_layout.tcl |
| Clock skew, core_clk | 0.43 ns (5% of the period) | 1.460 ns slow | run 09, scripts/check_layout.tcl |
| SRAM clock lead | 0.70 to 1.50 ns | 0.87 to 1.24 ns slow | run 09, scripts/check_layout.tcl |
| Scan shift through every chain | 8 chains | 8 of 8 | run 09, scripts/check_scan_shift.sh |
| Memory BIST and TAP, final netlist | pass, faults detected | pass, 3 of 3 stuck bits detected | run 09, scripts/check_bist_faults.sh |
| No unknown control output after reset | 0 | 0 of 15 | run 09, scripts/check_reset_x.sh |
| Outline and aspect | die within 1% of 4,190,101 um2, 1.485 to 1.515 | 4,190,101 um2, 1.494 | run 09 |
| Utilization | 52% | 53.35% routed | run 09 |
| Instances | about 35,000 | 41,270 placed cells | run 09 |

## Closed and open

Closed: specification, interface and review table; RTL of every unit
and the ten SRAMs; bench of twelve runs; RTL freeze; the outline at
freeze in the floorplan; the flow reading sign-off's Liberty files; DRC
with the fixed-grid fill; per-port tie cells (structure and scan chain
0); the memory BIST fault check on RTL and both netlists; mutants 17
and 94 caught by the bench, 9, 18, 93 and 101 argued in plan Section
12.5; hand-off views at three corners, pin table, checklist and IR
generators and the integration notes; a recorded sign-off run.

Open:

- Setup -0.841 ns (readout return over the macros) and hold -0.462 ns,
  in run 09, which had no ECO. The ECO's incremental detailed route
  does not converge on this router (DRT-1010 on wire ends at off-grid
  SRAM pins and ports, then about 580,000 violations); the ECO now
  repairs on the extracted timing and routes the repaired placement
  again. Run 11 took run 07 through it to a routed database with 0
  router violations, which has not been signed off.
- Clock-pin slew 307.64 ps and tap_tck port skew 2.956 ns in shift; the
  shift repair now delays the TAP tree (commit 736a993), not routed.
- Electrical: scan-enable slew and readout_data capacitance at slow.
- Decap in 7 rows and core_clk skew 1.460 ns (own checks); the ECO
  route tops up decap (commit a44f1ed), not routed.
- The allocation path from the crossbar into the merge entries and the
  bank read-modify-write remain the tightest paths at global route; an
  RTL retime of the allocation path was not started.
- `make signoff` from a clean checkout has not been run: runs 07 and 09
  were assembled from stages of several commits (runs/r07_routed.rst).
- The release (issue 9, section 4), the checklist report from a closing
  run, and the congestion map picture are not done. The tap-current
  table of scripts/ir_report.py does not sum to the drawn current on
  sign-off's output.
- Mutant 107 (command acknowledge one cycle late) survives: the
  specification gives no bound on crossing latency.
- Saturation at 32,767 is covered by the unit test only.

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
the port-name check of the netlist view, the BIST fault check and its
self-test, the checklist and IR report self-tests, and the early
sign-off on the placed database.

| Command | Result |
|---|---|
| `make place` | synthesis through detailed placement in build/wrangel_ras/ |
| `make ci-flow` | synthesis through global placement with the CI checks |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make gds` | back-end stages to the filled GDS |
| `make check-back-end` | scan shift, reset, BIST fault and layout checks on the final netlist and layout |
| `make views` | hand-off views and pin table from the final database |
| `make signoff` | the whole sign-off with `--record` and the own checks |
| `make model` | both Murphi models (outside CI) |
| `make unit` | merge buffer and bank port unit test, and its planted fault |
| `scripts/entries_study.sh` | bench rates for each merge entry count |
| `signoff run signoff/wrangel_ras.toml` | the whole sign-off |

`build/` is a scratch folder and may be a link to a cache folder.
