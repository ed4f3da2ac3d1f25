# Wrangel-RAS

Wrangel-RAS is the overlay rasterizer of a four-channel fast-frame
oscilloscope acquisition ASIC. It replays stored trigger segments of the
four channels in timestamp order and renders them into a 128 by 128
histogram of 15-bit saturating counts with sticky out-of-limit flags. It
is one flat block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAMs,
full scan in eight chains, clock gating, and March C- memory BIST under
an IEEE 1149.1 TAP.

![Routed layout, run 32](runs/r32_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), and the review
table in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Run 32 is `make signoff` from a fresh
clone, with every stage of the flow from synthesis through the ECO,
`eco_post`, the filled GDS, the views, the whole `signoff run` with
`--record` and the own checks (runs/r31_bank_synthesis.rst). Synthesis
through global routing ran at commit 65e6bbd and 7 threads, the rest at
14 threads with the flow of commit 275c4fe (whose changes after 65e6bbd
touch only eco_post and the final stage) and the views and pending list
of 447a043. It gives SIGNOFF FAIL: 28 checks pass and electrical fails (runs/signoff.csv holds its figures).

Setup and hold are met at every corner in both modes for the first time:
setup +0.042 ns at slow in func (bank 3's read-modify-write into
`A_DIN[0]`), hold +0.077 ns at worst (fast, shift). Clocks, antenna,
routing, LVS, IR drop, power, gate-level simulation, equivalence,
crossings and rebuilt views pass. Electrical fails on seven
`A_BIST_BM` pins of bank 7, held by one tie net, at up to 0.3823 ns of
slew against 0.38 ns at the fast corner. DRC on the filled GDS is clean.
The own checks pass scan shift (8 of 8 chains), reset (0 of 15
unknown), BIST faults (4 of 4), decap (least 5.8%), spares (195.6 um),
utilization (53.66%), pin sides and order, the SRAM leads (0.85 to 1.39
ns) and the skew of ahb_hclk and tap_tck, and fail core_clk skew: 2.230
ns at slow against the 0.43 ns target of plan Section 11.6, so `make
signoff` exits with a failure.

What closed setup: synthesis now maps the bank ports with the kit flow's
delay script at a 1.5 ns target (eeb8af2), which took the
read-modify-write logic from 2.11 to 1.63 ns at zero wire load; global
placement is routability-driven (65e6bbd), since the new mapping
overflowed the channel between banks 1 and 2. Runs 20 to 30
(runs/r20_post_route.rst) built the `eco_post` stage that makes the
last repairs on the routed database; its shift session and a second
func session stop with a segmentation fault in the incremental global
route and are left out of the flow (run 32).

RTL freeze is declared at commit abdc34c, the last RTL change. The west
edge takes the controller's pin order of flow/pin_order.txt.

Table 1 gives each target against its measured result from run 32
(commit 447a043), the run recorded in runs/signoff.csv. doc/checklist.rst
is generated from the same run. It lists 28 targets, all met, but it
holds neither the electrical limits nor the core_clk skew, so its count
does not mean that the design is signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rate at one sample per column | 4.0 samples per clock | 4.0 | run 32, bench `test=workload` |
| Rate over the decimation mix | 3.5 samples per clock | 4.0 | run 32, bench `test=mix` |
| Bench, coverage, mutants | pass | pass (survivors 9, 18, 93 argued in plan Section 12.5) | run 32 |
| Gate-level bench, synthesised and final netlists | pass | pass | run 32 |
| Setup, slow corner, both modes | slack >= 0 | +0.042 ns in func (bank 3 read-modify-write), +6.481 ns in shift | run 32 |
| Hold, slow, typical and fast corners | slack >= 0 | +0.098, +0.094, +0.077 ns (worst of both modes) | run 32 |
| Clock-pin slew and port skew of every clock | sign-off's clocks | pass | run 32 |
| Electrical (slew, capacitance, fanout) | Liberty limits | 7 pins over: bank 7 `A_BIST_BM[39..45]`, 0.3823 ns against 0.38 ns at fast | run 32 |
| Static IR drop per rail | 1.6% at the workload | 0.520% VSS, 0.487% VDD | run 32 |
| Power on `test=workload` | none | 97.40 mW | run 32 |
| Antenna violations | none | 0 nets | run 32 |
| PDK fill, density, DRC | clean | 0 markers | run 32 |
| LVS on the filled GDS with spares | clean | clean | run 32 |
| Decap share in every row | >= 5% of cell width | 5.8%, 0 rows short | run 32, scripts/check_layout.tcl |
| Spare group within 200 um of any site | yes | 195.6 um | run 32, scripts/check_layout.tcl |
| Clock skew, core_clk | 0.43 ns (5% of the period) | 2.230 ns slow, 0.981 ns fast | run 32, scripts/check_layout.tcl |
| Clock skew, ahb_hclk and tap_tck | 0.83 and 0.6 ns | 0.377 and 0.177 ns | run 32, scripts/check_layout.tcl |
| SRAM clock lead | 0.70 to 1.50 ns | 0.85 to 1.39 ns slow | run 32, scripts/check_layout.tcl |
| Scan shift through every chain | 8 chains | 8 of 8 | run 32, scripts/check_scan_shift.sh |
| Memory BIST and TAP, final netlist | pass, faults detected | pass, 4 of 4 cases | run 32, scripts/check_bist_faults.sh |
| No unknown control output after reset | 0 | 0 of 15 | run 32, scripts/check_reset_x.sh |
| Outline and aspect | die within 1% of 4,190,101 um2, 1.485 to 1.515 | 4,190,101 um2, 1.494 | run 32 |
| Utilization | 52% | 53.66% routed | run 32 |
| Cell area | none | 755,140 um2 | run 32 |

The IR drop of run 32, with the current at each feed tap and the maps,
is runs/r32_ir_report.rst.

## Release

Release 1.0 is not made: run 32 gives SIGNOFF FAIL (electrical), so
`signoff run signoff/wrangel_ras.toml --release` was not run on it. The
hand-off views in views/ (LEF and the func timing models at three
corners, held by `[[rebuilt]]`, which passes in run 32) come from run
32's final database.

## Closed and open

Closed: specification, interface and review table; RTL of every unit
and the ten SRAMs; bench of twelve runs; RTL freeze; the outline at
freeze in the floorplan; the flow reading sign-off's Liberty files; DRC
with the fixed-grid fill; per-port tie cells (structure and scan chain
0); the memory BIST fault check on RTL and both netlists; mutants 17
and 94 caught by the bench, 9, 18, 93, 101 and 107 argued in plan
Section 12.5; the ECO on the extracted timing with sign-off's corner
capacitance and a new route; port buffers and decap in every row (run
13); hand-off views at three corners, LEF and Liberty committed under
`[[rebuilt]]`, pin table, the IR report with tap currents that sum to
the drawn current, the checklist with causes, and the integration
notes; a `make signoff` from a clean checkout (run 12, and run 32 for the
flow of 447a043); setup and hold at every corner in both modes (run 32); clocks
(port skew of every clock in both modes, clock-pin slew) and antenna in
run 18; electrical in run 19; the SRAM leads in runs 14 to 19; the congestion map
(`make congestion-map`, runs/r12_congestion.rst); the cause of the ECO's
router faults (extraction in the routing session, DRT-1010) and a repair
stage on the routed database (`eco_post`), with hold met and the clock
figures passing in runs 21, 22, 27, 29 and 30.

Open:

- Electrical: seven `A_BIST_BM` pins of bank 7 on one tie net, 0.3823 ns
  against 0.38 ns at the fast corner (run 32). The flow has no repair
  for a tie net's slew; runs 22, 27 and 29 missed the same way.
- core_clk register skew (own check, 0.43 ns): 2.230 ns at slow in run
  32. It was 0.666 ns at the tree, and the repairs after it (the ECO's
  useful skew, clock-pin buffers, port-skew trims) widen it.
- `eco_post` runs one func session. Its shift session and a second func
  session stop with a segmentation fault in the incremental global
  route (`renew_nets`) on a database that `eco_post` wrote (run 32), so
  the flow leaves them out; the shift mode's hold was met without them.
- Run 32 started detailed routing at -0.229 ns estimated setup at
  global route, against the +0.1 ns that the closure issue asks for.
- The RTL retime of the allocation path was not started; it was not
  needed for setup in run 32.
- The ECO's incremental route did not converge (runs 23 and 24); it
  routes the whole design again (5,738 s at 14 threads in run 32).
- The checklist generator does not list the electrical limits or the
  register skew.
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
