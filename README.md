# Wrangel-RAS

Wrangel-RAS is the overlay rasterizer of a four-channel fast-frame
oscilloscope acquisition ASIC. It replays stored trigger segments of the
four channels in timestamp order and renders them into a 128 by 128
histogram of 15-bit saturating counts with sticky out-of-limit flags. It
is one flat block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAMs,
full scan in eight chains, clock gating, and March C- memory BIST under
an IEEE 1149.1 TAP.

![Routed layout, run 34](runs/r34_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), and the review
table in [doc/design_review.rst](doc/design_review.rst).

## Status

Sign-off passes: run 34 gives SIGNOFF PASS, with 29 checks passed and
lock, frozen, levels, faults and record not applicable. The own checks
pass except the register skew of core_clk, 1.047 ns at slow against the
0.43 ns target of plan Section 11.6, so `make signoff` exits with a
failure and the design is not signed off against its own targets.

Run 34 is run 32's build from its ECO route onwards (synthesis through
global routing at 65e6bbd, the route and ECO stages at 447a043, every
input unchanged since), taken in a fresh clone of 102a8cb through
`eco_post`, the final stage, the filled GDS and the views by `make`, at
7 threads. Its views and pending list were committed at 83e3f96, and
`make signoff THREADS=10` at that commit ran the whole `signoff run`
with `--record` (2,020 s) and the own checks. runs/signoff.csv holds
its figures. Runs 33 to 37 are in runs/r33_tie_and_clock_repair.rst.

What changed since run 32: `eco_post` shares out tie nets whose load
slew passes 0.25 ns among tie cells beside their pins (d2f0d6b,
448968e), which closed electrical, and puts a tree buffer beside weak
drivers of the core_clk tree (102a8cb), which took bank 7's request
branch from 1.7 ns after the mean to within 0.63 ns of it and core_clk
skew from 2.230 to 1.047 ns. A register-skew window after the route
(run 35) reached 0.972 ns at slow, cost fast hold, and was reverted.

RTL freeze is declared at commit abdc34c, the last RTL change. The west
edge takes the controller's pin order of flow/pin_order.txt.

Table 1 gives each target against its measured result from run 34
(commit 83e3f96), the run recorded in runs/signoff.csv.
doc/checklist.rst, generated from the same run, lists 35 targets with
the electrical limits, the register skew of each clock and the SRAM
leads; 34 are met.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rate at one sample per column | 4.0 samples per clock | 4.0 | run 34, bench `test=workload` |
| Rate over the decimation mix | 3.5 samples per clock | 4.0 | run 34, bench `test=mix` |
| Bench, coverage, mutants | pass | pass (survivors 9, 18, 93, 101, 107 argued in plan Section 12.5) | run 34 |
| Gate-level bench, synthesised and final netlists | pass | pass | run 34 |
| Setup, slow corner, both modes | slack >= 0 | +0.042 ns in func (bank 3 read-modify-write), +7.125 ns in shift | run 34 |
| Hold, slow, typical and fast corners | slack >= 0 | +0.112, +0.128, +0.075 ns (worst of both modes) | run 34 |
| Clock-pin slew and port skew of every clock | sign-off's clocks | pass | run 34 |
| Electrical (slew, capacitance, fanout) | Liberty limits | 0 pins over in both modes at three corners | run 34 |
| Static IR drop per rail | 1.6% at the workload | 0.519% VSS, 0.485% VDD | run 34 |
| Power on `test=workload` | none | 97.37 mW | run 34 |
| Antenna violations | none | 0 nets | run 34 |
| PDK fill, density, DRC | clean | 0 markers | run 34 |
| LVS on the filled GDS with spares | clean | clean | run 34 |
| Decap share in every row | >= 5% of cell width | 5.8%, 0 rows short | run 34, scripts/check_layout.tcl |
| Spare group within 200 um of any site | yes | 195.6 um | run 34, scripts/check_layout.tcl |
| Clock skew, core_clk | 0.43 ns (5% of the period) | 1.047 ns slow, 0.693 ns fast | run 34, scripts/check_layout.tcl |
| Clock skew, ahb_hclk and tap_tck | 0.83 and 0.6 ns | 0.377 and 0.177 ns | run 34, scripts/check_layout.tcl |
| SRAM clock lead | 0.70 to 1.50 ns | 0.80 to 1.39 ns slow | run 34, scripts/check_layout.tcl |
| Scan shift through every chain | 8 chains | 8 of 8 | run 34, scripts/check_scan_shift.sh |
| Memory BIST and TAP, final netlist | pass, faults detected | pass, 4 of 4 cases | run 34, scripts/check_bist_faults.sh |
| No unknown control output after reset | 0 | 0 of 15 | run 34, scripts/check_reset_x.sh |
| Outline and aspect | die within 1% of 4,190,101 um2, 1.485 to 1.515 | 4,190,101 um2, 1.494 | run 34 |
| Utilization | 52% | 53.65% routed | run 34 |
| Cell area | none | 754,798 um2 | run 34 |

The IR drop of run 34, with the current at each feed tap and the maps,
is runs/r34_ir_report.rst.

## Release

Release 1.0 is commit 83e3f96 with run 34. Head's flow differs from it
in the order of four register lists (see Open), which changes every
back-end stage from the tree on, so a build of head is not run 34. `signoff run
signoff/wrangel_ras.toml --release` on run 34's build gives SIGNOFF PASS
with 30 checks passed (record compares the 22 figures of
runs/signoff.csv) and lock, frozen, levels and faults not applicable.
Its DRC notes that the kit's extra rules were not run, since the design
has over 10,000 cells, and LVS and DRC treat the SRAMs as black boxes.

The design is signed off by `signoff`. It is not signed off against its
own targets: core_clk register skew is 1.047 ns at slow against 0.43 ns
(signoff/pending), after three attempts (the tree's leaf balance, the
clock-driver buffers of run 34, and the skew window of run 35). Every
other own check passes. The hand-off views in views/ (LEF and the func
timing models at three corners, held by `[[rebuilt]]`) come from run
34's final database; `make views` builds them with the GDS, netlists,
SPEF, SDC and pin table.

## Closed and open

Closed: specification, interface and review table; RTL of every unit
and the ten SRAMs; bench of twelve runs; RTL freeze; the outline at
freeze in the floorplan; the flow reading sign-off's Liberty files; DRC
with the fixed-grid fill; per-port tie cells (structure and scan chain
0); the memory BIST fault check on RTL and both netlists; mutants 17
and 94 caught by the bench, 9, 18, 93, 101 and 107 argued in plan
Section 12.5; the ECO on the extracted timing with sign-off's corner
capacitance and a new route; port buffers and decap in every row;
hand-off views at three corners, LEF and Liberty committed under
`[[rebuilt]]`, pin table, the IR report with tap currents that sum to
the drawn current, the checklist with causes, electrical limits and
register skew, and the integration notes; the congestion map (`make
congestion-map`, runs/r12_congestion.rst); the cause of the ECO's
router faults (extraction in the routing session, DRT-1010) and a
repair stage on the routed database (`eco_post`); clocks (port skew of
every clock in both modes, clock-pin slew), antenna and the SRAM leads;
setup and hold at every corner in both modes (runs 32 to 34);
electrical, by sharing out slow tie nets (run 34); SIGNOFF PASS from
`make signoff` and from `--release` (run 34, release 1.0).

Open:

- core_clk register skew (own check, 0.43 ns): 1.047 ns at slow and
  0.693 ns at fast in run 34. The tree balances its leaves on placement
  estimates, and on the extracted route they spread 0.79 ns from the
  1st to the 99th percentile; a window after the route (run 35) could
  not move the latest registers.
- No `make signoff` from an empty build has passed, and run 34 rests
  on run 32's route. Run 36, a fresh clone of 8291750, matched run 32
  through detailed placement, but its tree stage differed at the same 7
  threads, and the incremental route after the global route's repair
  stopped with GRT-0232. The SRAM taps started from a register list
  ordered by the timer's handle addresses; head orders it and three
  like lists by name, and two tree runs then agreed. Run 37, a fresh
  clone of head (97dd94f), gave the same tree and routed globally with
  0 overflow at -0.187 ns; no whole run of head's flow has been made.
- Tie cells on SRAM pins: the detailed placement stage groups tie loads
  by cell centre, so an SRAM's tie cell holds any of its pins from the
  SRAM's edge. `eco_post` shares out the slow ones; the grouping itself
  is unchanged, since a change there reruns every stage after it.
- `eco_post` runs one func session. Its shift session and a second func
  session stop with a segmentation fault in the incremental global
  route (`renew_nets`) on a database that `eco_post` wrote (run 32), so
  the flow leaves them out; the shift mode's hold is met without them.
- The resizer's buffer removal on the routed database stops the
  incremental global route (GRT-0703), and `replace_cell` on a net read
  from the SPEF stops the estimator (EST-0104); `eco_post` buffers
  instead of sizing or removing.
- Run 32, whose route run 34 keeps, started detailed routing at -0.229
  ns estimated setup at global route, against the +0.1 ns that the
  closure issue asks for.
- The RTL retime of the allocation path was not started; setup does not
  need it.
- The ECO's incremental route did not converge (runs 23 and 24); it
  routes the whole design again (5,738 s at 14 threads in run 32).
- The kit's extra DRC rules were not run by the release (over 10,000
  cells).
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
| `make congestion-map` | global-route congestion picture, table and the router's overflow table |
| `make signoff` | the whole sign-off with `--record` and the own checks |
| `make model` | both Murphi models (outside CI) |
| `make unit` | merge buffer and bank port unit test, and its planted fault |
| `scripts/entries_study.sh` | bench rates for each merge entry count |
| `signoff run signoff/wrangel_ras.toml` | the whole sign-off |

`build/` is a scratch folder and may be a link to a cache folder.
