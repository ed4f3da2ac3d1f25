# Wrangel-RAS

Wrangel-RAS is the overlay rasterizer of a four-channel fast-frame
oscilloscope acquisition ASIC. It replays stored trigger segments of the
four channels in timestamp order and renders them into a 128 by 128
histogram of 15-bit saturating counts with sticky out-of-limit flags. It
is one flat block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAMs,
full scan in eight chains, clock gating, and March C- memory BIST under
an IEEE 1149.1 TAP.

![Routed layout, run 12](runs/r12_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), and the review
table in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Run 12 is the first `make signoff` from a
clean checkout (commit 93b5601, build in a fresh clone, recorded in
runs/signoff.csv): every stage from synthesis through the ECO, the
filled GDS, the views, the whole `signoff run` and the own checks. It
gives SIGNOFF FAIL with 24 checks passing. Slack, clocks and electrical
fail on their rows of signoff/pending, and antenna (one net at ratio
213.75 against 200) fails outright. The own checks pass scan shift,
reset, BIST faults, decap and spares, and fail core_clk skew and the
bank 7 SRAM lead. The release run on the same build (`--release`) gives SIGNOFF
FAIL with antenna, slack, clocks, electrical and record failing. DRC, LVS, structure, IR drop, power,
gate-level simulation, equivalence and crossings pass. Runs are listed
in runs/runs.rst, the ECO runs 11 and 13 in runs/r11_eco.rst, and runs
14 to 19 in runs/r14_routes.rst.

Runs 14 to 19 take run 07's routed database through later ECO versions,
driven stage by stage, each to a whole sign-off (runs/r14_routes.rst).
Runs 20 to 30 (runs/r20_post_route.rst) add stage `eco_post`, repairs on
the routed database that keep every unchanged wire, and find why the ECO
had to route the whole design again: extraction rewrote the wires that
the router then read (DRT-1010), so the extraction now runs in a session
of its own. On run 19's route, `eco_post` brought setup from -0.342 ns
to -0.178 ns (run 21, whole sign-off: hold, clocks, electrical, antenna,
DRC and LVS pass) and to -0.066 ns (run 29, run 22's database with its
three open nets routed; partial sign-off: routing, LVS, parasitics and
antenna pass, hold +0.058 ns, two slew misses on a tie net). The flow of
the head commit, `eco_post` in one pass on the same route (run 30,
partial sign-off), reads setup -0.337 ns, with hold, clocks, electrical,
antenna, routing and LVS passing. What misses is the same-cycle
read-modify-write of the bank SRAMs (6.8 ns clock-to-output at slow,
then about 2.2 ns of increment logic into the SRAM's own data inputs).
An incremental route of the ECO's changes did not converge (runs 23 and
24); the ECO routes the whole design again. In the whole sign-offs, record and
rebuilt fail by design (their figures are not the recorded run 12's,
their folders hold no views). signoff/pending states run 30's figures
(checked with `signoff run --only slack,clocks,electrical,antenna` on
its build: slack open, the rest pass).

RTL freeze is declared at commit abdc34c, the last RTL change. The west
edge takes the controller's pin order of flow/pin_order.txt.

Table 1 gives each target against its measured result. Every figure
names its run; figures in brackets come from runs 19 to 30 (runs/r14_routes.rst, runs/r20_post_route.rst). Run 13 is run 07's routed database through the ECO of
commit c2ccfee, whose sign-off came closest (setup -0.200 ns, hold
-0.142 ns).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rate at one sample per column | 4.0 samples per clock | 4.0 | run 12, bench `test=workload` |
| Rate over the decimation mix | 3.5 samples per clock | 4.0 | run 12, bench `test=mix` |
| Bench, coverage, mutants | pass; 90%; 26 of 30 and 14 of 20 | pass; 99.3% lines, 95.3% branches; 28 of 30 and 17 of 20 | run 12 |
| Gate-level bench, synthesised and final netlists | pass | pass | run 12 |
| Setup, slow corner, both modes | slack >= 0 | -0.613 ns in func (readout valid into a count-gate enable), shift met | run 12 (run 29: -0.066 ns; run 30: -0.337 ns; run 21: -0.178 ns, whole sign-off) |
| Hold, slow, typical and fast corners | slack >= 0 | -0.104, -0.136, -0.133 ns | run 12 (runs 21, 29, 30: met at every corner, worst +0.036, +0.058, +0.071 ns) |
| Clock-pin slew and port skew of every clock | sign-off's clocks | tap_tck 2.932 ns in shift, core_clk 0.641, ahb_hclk 0.584 | run 12 (runs 21, 22, 27, 29, 30: pass) |
| Static IR drop per rail | 1.6% at the workload | 0.453% VSS, 0.480% VDD | run 12 |
| Power on `test=workload` | none | 97.35 mW | run 12 |
| Antenna violations | none | 1 net (ratio 213.75) | run 12 (runs 14 to 19: 0) |
| PDK fill, density, DRC | clean | 0 markers | run 12 |
| LVS on the filled GDS with spares | clean | clean | run 12 |
| Decap share in every row | >= 5% of cell width | 6.4%, 0 rows short | run 12, scripts/check_layout.tcl (run 13: 6.4%, 0 rows short) |
| Spare group within 200 um of any site | yes | 194.0 um | run 12, scripts/check_layout.tcl |
| Clock skew, core_clk | 0.43 ns (5% of the period) | 2.357 ns slow, 1.056 ns fast | run 12, scripts/check_layout.tcl (run 30: 1.685 ns slow) |
| SRAM clock lead | 0.70 to 1.50 ns | 1.10 to 1.63 ns slow (bank 7 over) | run 12, scripts/check_layout.tcl (run 19: 0.74 to 1.19 ns, pass) |
| Scan shift through every chain | 8 chains | 8 of 8 | run 12, scripts/check_scan_shift.sh |
| Memory BIST and TAP, final netlist | pass, faults detected | pass, 4 of 4 cases | run 12, scripts/check_bist_faults.sh |
| No unknown control output after reset | 0 | 0 of 15 | run 12, scripts/check_reset_x.sh |
| Outline and aspect | die within 1% of 4,190,101 um2, 1.485 to 1.515 | 4,190,101 um2, 1.494 | run 12 |
| Utilization | 52% | 53.18% routed | run 12 |
| Instances | about 35,000 | 41,136 placed cells | run 12 |

The checklist of every target against run 12 is doc/checklist.rst, with
the cause of each miss. The IR drop of run 12, with the current at each feed tap and
the maps, is runs/r12_ir_report.rst.

## Release

Release 1.0 is not made. `signoff run signoff/wrangel_ras.toml
--release` on run 12's build (commit 93b5601) gives SIGNOFF FAIL: 24
checks pass and antenna, slack, clocks, electrical and record fail. The
design is not signed off, and the hand-off views in views/ (LEF and the
func timing models at three corners, held by `[[rebuilt]]`) come from
that run's final database.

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
notes; a `make signoff` from a clean checkout (run 12); clocks
(port skew of every clock in both modes, clock-pin slew) and antenna in
run 18; electrical in run 19; the SRAM leads in runs 14 to 19; the congestion map
(`make congestion-map`, runs/r12_congestion.rst); the cause of the ECO's
router faults (extraction in the routing session, DRT-1010) and a repair
stage on the routed database (`eco_post`), with hold met and the clock
figures passing in runs 21, 22, 27, 29 and 30.

Open:

- Setup. Run 12: -0.613 ns. The flow of the head commit on run 19's
  route (run 30): -0.337 ns on bank 1's SRAM read-modify-write; three
  sessions of the same stage reached -0.066 ns (run 29). Every miss is
  the same-cycle read-modify-write of a bank SRAM (6.8 ns clock-to-output
  at slow, then the increment into its own data inputs). Run 30's stage
  estimated +0.011 ns before its route; where the 0.35 ns went was not
  traced (runs/r20_post_route.rst).
- Electrical in runs 22, 27 and 29: two slew misses on a tie net
  (A_BIST_BM[62..63] of bank 7) after an antenna diode; run 30 passes.
- core_clk register skew (own check, 0.43 ns): 2.357 ns at slow in run
  12, 1.685 ns in run 30; the crossbar's gated branch stays late.
- The RTL retime of the allocation path, and any change to the bank
  read-modify-write, were not started.
- No `make signoff` from a clean checkout has run the flow of the head
  commit; run 12 is the last one, and runs/signoff.csv,
  doc/checklist.rst and the views in views/ come from it. A make of the
  head's stages through the route exists in the build cache only.
- The ECO's incremental route did not converge (runs 23 and 24); it
  routes the whole design again, about two hours at 8 threads.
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
