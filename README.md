# Wrangel-RAS

Wrangel-RAS is the overlay rasterizer of a four-channel fast-frame
oscilloscope acquisition ASIC. It replays stored trigger segments of the
four channels in timestamp order and renders them into a 128 by 128
histogram of 15-bit saturating counts with sticky out-of-limit flags. It
is one flat block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAMs,
full scan in eight chains, clock gating, and March C- memory BIST under
an IEEE 1149.1 TAP.

![Routed layout, run 80 (RTL of 45f0b59, SRAM antenna diodes), Metal2 to TopMetal1](runs/r80_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), and the review
table in [doc/design_review.rst](doc/design_review.rst). Every run that
decided something is in [runs/runs.rst](runs/runs.rst), with its record
beside it.

## Status

The RTL last changed at 45f0b59. Among its rules:

- crossing data kept through an AHB reset, so that a request that the
  core has synchronized is carried out with its own data (plan
  Section 8.2);
- a command or template write that the core has synchronized taken at
  once, waiting in an owed level that keeps COMMAND_BUSY or
  TEMPLATE_BUSY high through any AHB reset while the one before it is
  in service (plan Section 8.2, interface Section 3);
- no segment issued while a synchronized command is on its way to the
  scheduler (plan Section 5.4), or on a full flag older than a
  configuration load (interface Section 3);
- no segment issued from the cycle in which the core has synchronized a
  template write until the write enters the write buffer (plan
  Section 5.6);
- template SRAM writes decided a cycle ahead in a flop that a core
  reset clears only on a clock edge (plan Table 7);
- the BIST status word taken by the TAP only when two synchronized
  samples agree;
- the merge buffers' freeze applied to entry clock enables, fresh flags
  and allocation count only (plan Section 6.1);
- a memory BIST start kept from the cycle in which the controller has
  synchronized it until the start is decided, through a TAP reset
  (plan Section 10.2).

Each of these has a bench test or an own check that was seen to fail
on the RTL without it (the commits and cases are in the run records
runs/r52_crossing_mends.rst, runs/r61_closing_eco.rst,
runs/r66_channel_keepout.rst and runs/r71_column_gap.rst).

Every SRAM input and every gate that an SRAM output drives has an
antenna diode of its own within 20 um (plan Section 11.8), placed before
global routing (stage `diodes`, de79a6c and f34d664) and topped up by
the ECO route, the last stage and the closing ECO (cb99857). Each
session of the closing ECO first takes out the diodes that the one to
one match of pins and diodes within 20 um leaves spare, with their
wires (792de06), since a top-up leaves the far diode on the net. The final
GDS is read by a strict copy of the kit's antenna deck, in which a
diffusion protects a gate only from the metal that joins it (`make
check-antenna-strict`, run by `make signoff` beside sign-off). Run
76's GDS was read by that deck at 230 against 200 on the net into
`u_desc_ram.u_macro/A_BIST_ADDR[4]`, which sign-off passes; that reading
was made outside this project's runs, and run 76's build was lost with
its machine, so it was not repeated.

Runs 77 to 80 are layouts of head's RTL with these diodes, and none is
signed off (runs/r77_sram_diodes.rst, runs/r78_closing_eco_sram_inputs.rst).
Run 77 was built from an empty build folder; its closing ECO stopped in
the settle session with a segmentation fault. Runs 78 to 80 take its
last-stage database through the closing ECO again: the sessions no
longer renew nets that carry guides of the incremental global route,
and buffers go beside the drivers of SRAM inputs with slow slews and of
weak gates on failing paths (4dce50b), legalized as they are put in
(527ab7b); spare diodes come out and SRAM inputs near their slew limit
get buffers (792de06). Run 78's sign-off fails on setup (-0.164 ns,
bank 6's read-modify-write into `A_DIN[7]`) and on the slews of seven
SRAM pins. Run 80's sign-off fails on setup (-0.088 ns, the same path)
and on two nets that its settle session's weak-driver trials left
without guides or wire (routing, parasitics, LVS); electrical passes.
bf23105 renews such nets; a run of the settle session at bf23105 on run
80's shift-session database, outside `make`, routed them, but was not
taken through the final stage or sign-off. The strict deck
reads no ratio above 220 and no marker at an SRAM on the filled GDS of
runs 78 and 80. The views are run 80's (d4fec63), committed for its
sign-off; runs/signoff.csv and doc/checklist.rst are still run 76's, as
is Table 1 but for its two rows of the SRAM antennas.

Run 76 (runs/r73_mouth_keepout.rst) is the last signed-off layout
without the diodes: `make signoff THREADS=15` at 2f41bcf gives SIGNOFF
PASS with 30 checks passed, and `signoff run signoff/wrangel_ras.toml
--release` at d2af485 gives SIGNOFF PASS with 31 (release 1.4).

## Targets

Table 1 gives each target against run 76: sign-off at 2f41bcf, the
run recorded in runs/signoff.csv, and the own checks that `make
signoff` runs after it. doc/checklist.rst is generated from the same
run. The bench, gate-level, IR and power figures are that run's
sign-off. The two rows of the SRAM antennas are run 80's, read on its
final database and filled GDS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rate at one sample per column | 4.0 samples per clock | 4.0 | run 76, bench `test=workload` |
| Rate over the decimation mix | 3.5 samples per clock | 4.0 | run 76, bench `test=mix` |
| Bench, coverage, mutants | pass | pass: 17 of 17 items; lines 99.4%, branches 95.5%; mutants 28 of 30, control 17 of 20 (survivors 9, 18, 93, 97, 103 argued in plan Section 12.5) | run 76 |
| Gate-level bench, synthesised and final netlists | pass | pass, 24 of 24 | run 76 |
| Setup, slow corner, both modes | slack >= 0 | +0.001 ns in func (bank 3 read-modify-write), +3.630 ns in shift | run 76 |
| Hold, slow, typical and fast corners | slack >= 0 | +0.185, +0.142, +0.057 ns (worst of both modes) | run 76 |
| Clock-pin slew and port skew of every clock | sign-off's clocks | pass (shift port skew 1.313 ns against 1.5 ns) | run 76 |
| Electrical (slew, capacitance, fanout) | Liberty limits | 0 pins over in both modes at three corners | run 76 |
| Static IR drop per rail | 1.6% at the workload | 0.403% VSS, 0.481% VDD | run 76 |
| Power on `test=workload` | none | 98.97 mW | run 76 |
| Antenna violations | none | 0 nets | run 76 |
| Antenna diodes at the SRAMs | every SRAM input and driven gate within 20 um | run 76 has none; **run 80: 325 of 4,443 pins without one, not met** | run 80, scripts/check_layout.tcl |
| Antenna, strict deck on the GDS | no ratio above 220 (limit 200) | run 80: 0 above 220, none at an SRAM, 2 gates at 200.02 and 200.21 (`place10167`, `raster_data[24]_reg`); run 76 was read at 230 on Metal3 (net into `u_desc_ram.u_macro/A_BIST_ADDR[4]`) outside this project's runs | run 80, `make check-antenna-strict` on 15_final.gds |
| PDK fill, density, DRC | clean | 0 markers | run 76 |
| LVS on the filled GDS with spares | clean | clean | run 76 |
| Decap share in every row | >= 5% of cell width | 6.5%, 0 rows short | run 76, scripts/check_layout.tcl |
| Spare group within 200 um of any site | yes | 195.6 um, 81 groups | run 76, scripts/check_layout.tcl |
| Clock skew, core_clk | 0.43 ns (5% of the period) | **1.305 ns slow, 0.681 ns fast: not met** | run 76, scripts/check_layout.tcl |
| Clock skew, ahb_hclk and tap_tck | 0.83 and 0.6 ns | 0.324 and 0.215 ns | run 76, scripts/check_layout.tcl |
| SRAM clock lead | 0.70 to 1.50 ns | 0.794 to 1.226 ns slow | run 76, scripts/check_layout.tcl |
| Scan shift through every chain | 8 chains | 8 of 8 | run 76, scripts/check_scan_shift.sh |
| Memory BIST and TAP, final netlist | pass, faults detected | pass, 4 of 4 cases | run 76, scripts/check_bist_faults.sh |
| No unknown control output after reset | 0 | 0 of 15 | run 76, scripts/check_reset_x.sh |
| Outline and aspect | die within 1% of 4,190,101 um2, 1.485 to 1.515 | 4,190,101 um2, 1.494 | run 76 |
| Utilization | 52% | 53.37% routed | run 76 |
| Cell area | none | 740,535 um2 | run 76 |

The IR drop of run 48, with the current at each feed tap and the maps,
is runs/r48_ir_report.rst; run 76's IR report and maps were not drawn.

## Release

Release 1.4 is commit d2af485 with run 76, the first release of head's
RTL (45f0b59); its views and runs/signoff.csv are those at that commit,
and run 76's checklist (doc/checklist.rst) and this README come in the
commit after it, with the core_clk skew row (a project-own key) in
signoff/pending. `signoff run signoff/wrangel_ras.toml --release -j 8`
on run 76's build at d2af485 gives SIGNOFF PASS with 31 checks passed;
record compares the 22 figures of run 76's runs/signoff.csv, and
frozen, levels and faults are not applicable. LVS and DRC treat the SRAMs as black boxes. Release 1.4 is
signed off by `signoff`, but not against every own target: core_clk
register skew is 1.305 ns at slow against 0.43 ns (doc/checklist.rst:
34 of 35 targets met). Its GDS has no antenna diodes at the SRAMs, and
the strict antenna deck reads it over the limit (Status). Releases 1.3
and earlier are of ce36bb4's RTL or older, which lacks the rules under
Status.

Release 1.3 is commit facf66a with run 48; its views, runs/signoff.csv
and checklist are those at that commit. `signoff run
signoff/wrangel_ras.toml --release -j 6` on run 48's build, in a clone
at facf66a, gives SIGNOFF PASS with 30 checks passed. record compares
the 22 figures of that commit's runs/signoff.csv. lock, frozen, levels
and faults are not applicable. Its DRC notes that the kit's extra rules
were not run, since the design has over 10,000 cells. LVS and DRC treat
the SRAMs as black boxes. Release 1.3 is the first release that meets
the own targets too: core_clk register skew is 0.386 ns at slow against
0.43 ns, and doc/checklist.rst gives 35 of 35 targets met.

Release 1.2 is commit 36e5538 with run 39; its views, runs/signoff.csv
and checklist are those at that commit. `signoff run
signoff/wrangel_ras.toml --release` on run 39's build, in a clone at
36e5538, gives SIGNOFF PASS with 30 checks passed. record compares the
22 figures of that commit's runs/signoff.csv. lock, frozen, levels and
faults are not applicable. Its DRC notes that the kit's extra rules
were not run, since the design has over 10,000 cells. LVS and DRC treat
the SRAMs as black boxes. Release 1.2 is signed off by `signoff`, but
not against its own targets: core_clk register skew is 1.015 ns at slow
against 0.43 ns.

Release 1.1 is commit 46ba5ea with run 38, by the same command (30
passed). It has the whole reroute in the ECO route, and core_clk skew
0.959 ns at slow. Release 1.0 is commit 83e3f96 with run 34 (30
passed, core_clk skew 1.047 ns).

## Closed and open

Closed: the specification, interface, integration notes and review
table; RTL of every unit and the ten SRAMs, with the mends listed under
Status; the bench of 17 items with coverage and mutants (survivors
argued in plan Section 12.5), written from the specification apart from
the RTL; full scan in eight chains with a flush check on the final
netlist; memory BIST under the TAP with its fault check on RTL and
netlists; the floorplan (outline at RTL freeze, abdc34c; two SRAM
columns 120 um apart, channel middles kept free during global
placement); the flow from synthesis to the filled GDS with spares,
decap and the ECO stages; the hand-off views at three corners, each in
a session of its own; the IR report; the checklist; CI; the layout of
head's RTL through sign-off (run 76: SIGNOFF PASS from `make signoff`,
and from `--release` as release 1.4), with every own target met but
core_clk register skew; the flow stage that puts an antenna diode at
every SRAM input and driven gate, and the strict antenna deck with its
self-test; the closing ECO's settle session runs through (4dce50b: it no
longer renews nets that carry guides of the incremental global route;
bf23105 renews every net with neither wire nor guides).

Open:

- **No layout with the SRAM diodes is signed off.** Run 80's sign-off
  fails setup at -0.088 ns (bank 6's `A_DOUT[0]` to `A_DIN[7]`, 5 of
  12,465 endpoints, 0.150 ns in all) and has two open nets, which
  bf23105 mends but no layout at bf23105 has been through sign-off. Its
  layout check also misses bank 7's SRAM clock lead (0.695 ns at slow
  against the floor of 0.70 ns; run 78 met it).
  The banks' read-modify-write paths into `A_DIN` lost about 0.2 ns to
  the diodes (run 76 met them by 1.3 ps): the diodes fill the rows
  beside the SRAMs, the logic stands farther from the pins, and the
  SRAM's setup time grows with the pin's slew. The closing ECO's
  buffers recover part of it, but its sessions read their own buffers
  better than the extraction of their route does (run 80: +0.030 ns at
  the end of the func session, -0.121 ns read by the settle session).
  No change before the closing ECO (placement of the diodes, the logic
  around the SRAM pins) was tried.
- **SRAM diodes within 20 um.** The global-route stage's repair puts
  buffers between drivers and SRAM pins or driven gates (502 of 4,466
  pins in run 77) and leaves those diodes on the driver side, and
  neither that stage nor the route stage tops them up. The ECO route's
  top-up then found no free site within 20 um for 329 pins in crowded
  rows. The layout check's `sram_diodes` item fails on runs 78 (324 of
  4,432 pins) and 80 (325 of 4,443). The strict deck, which decides,
  reads no ratio above 220 on the filled GDS of runs 78 and 80.
- **core_clk register skew** of run 76 is 1.305 ns at slow (0.681 ns
  at fast) against 0.43 ns (plan Table 11; signoff/pending row
  `clock_skew`), with insertion from 3.657 ns
  (`g_bank[3].u_bank_port.readout_data[25]`) to 4.962 ns
  (`g_bank[5].u_merge_buffer.entry_increment[59]`), mean 3.866 ns.
  Release 1.3 met it (0.386 ns). The last stage's skew step left 110
  late registers with neither a balance buffer above them nor a detour
  (run 74), and registers that the launch advance moved early have no
  setup room for more clock delay.
- Setup in run 76 is met by 1.3 ps (bank 3's read-modify-write). The
  closing ECO's first two sessions read that path 56 to 83 ps better
  than sign-off on the routed result (runs 74 and 75); the settle
  session read it as sign-off did, and its own changes carry estimates
  again.
- The ECO's SRAM tap move (a lead under 1.0 ns moves the tap up the
  tree) moved the template SRAM's tap at a lead of 0.989 ns, inside the
  layout check's 0.70 to 1.50 ns; its `A_MEN` input, fed from the issue
  logic, then missed by 0.27 ns, and the closing ECO put four balance
  buffers back on its clock pin. The move does not look at the SRAM's
  input paths.
- The closing ECO's SRAM clock delay leaves an input whose hold falls
  under the margin to the hold repair that follows, on the rule that its
  setup and hold slack together reach both margins; that rule assumes
  that the hold repair's padding costs setup at most one for one.
- The closing ECO's shift-mode port-register step reads arrivals 0.13
  to 0.29 ns off sign-off's (run 75: mean 3.867 against 4.157 ns at
  slow), and its 1.0 ns bound was set from that one reading. It delays
  the whole AHB tree, in func mode too.
- `fix_macro_lead` in flow/eco_fix.tcl repeats `macro_lead` of
  flow/eco.tcl, which is an input of the ECO and of every later stage.
- The grid puts two overlapping TopVia1 arrays where a 15.165 um Metal5
  shape of VSS lies on the west column's 20 um trunk; the final stage
  removes the smaller array (nine in run 75), the grid stage does not
  avoid it.

Weaknesses, found by reasoning, a probe or a run, and not mended:

- core_clk register skew and the launch advance at global route pull
  against each other: registers that the advance moved early have no
  setup room for more clock delay.
- After `remove_buffers`, the timer's worst slack of a scene is stale
  (run 61: the closing ECO's report read -11.488 ns where
  `report_checks` read +0.03 ns). The chain removal's keep rule reads
  worst and total setup slack through the same kind of call, so of its
  tests only the gain at the buffer's load is known to hold, and the
  closing ECO's report of that point (`fix_func_chains.txt`) carries the
  same error.
- The launch advance at global route keeps each output's hold search
  while the output's own hold slack is unchanged; a func path that
  changes under an unchanged scan-path minimum is searched again only
  by the hold repair that follows.
- Under a core reset in a cycle without a template write, the template
  macro's A_MEN, A_REN and A_ADDR can still move between clock edges
  while A_WEN stays low from its flop: a read at most, which leaves the
  array as it is, but not the stronger rule that no input moves
  (scripts/check_template_reset.sh counts 591 such cycles in 240 runs
  and does not fail on them). The gate-level netlist is not checked for
  glitches on A_MEN in a write cycle.
- The bench checks the 15-cycle fetch bound of interface Section 3; the
  other bounds of interface Sections 2 to 4 are not checked.
- A flow change needs two builds before a recorded sign-off, since the
  views have to be committed first (`[[rebuilt]]` compares them).
- The skew step (flow/register_skew.tcl): the straightened path's new
  buffer stands halfway between the detour buffer's driver and the
  child, a place that is not searched; each last-stage session judges
  the nets that it changed on placement estimates, and nothing bounds
  the second session's estimate error but its 0.10 ns of margin.
- Tie cells on SRAM pins are grouped by cell centre in the detailed
  placement stage, so an SRAM's tie cell holds any of its pins from the
  SRAM's edge; `eco_post` shares out the slow ones.
- `eco_post`'s shift session stopped with a segmentation fault in the
  incremental global route (`renew_nets`, run 32), so the flow leaves it
  out; shift hold is met without it.
- `replace_cell` on a net read from the SPEF stops the estimator
  (EST-0104), so `eco_post` sizes only through `repair_timing`, and the
  resizer's buffer removal runs only before the incremental global route
  (GRT-0703 under it).
- The ECO route's detailed route takes many iterations and several
  antenna rounds; the comment in flow/eco_route.tcl cites the first
  trial's 23 iterations.
- The kit's extra DRC rules were not run (over 10,000 cells).
- The 20 um within which a diode counts for an SRAM pin or a gate that
  an SRAM drives is the flow's own choice; the strict antenna deck, not
  the distance, decides whether the diode protects.
- The strict deck (`make check-antenna-strict`) lists a marker inside a
  cell that is placed many times (an SRAM's own nets) at one placement
  only, and flags a net over the limit once on every layer above it.
- Saturation at 32,767 is covered by the unit test only.
- scripts/check_merge_freeze.sh compares the two merge buffers on random
  beats (six runs of 200,000 cycles); it is a simulation, not a proof of
  equivalence, and its beats freeze more often than the bench's.
- The template hold's bench test makes the segments eligible 16 to 200
  core cycles after the post, so the window between the end of the post
  and the core's synchronized request is not exercised; the count of
  segments issued while the write waits is printed, not checked.
  test=resets ends at about 1.38 ms against its 1.5 ms watchdog.
- The self-test of remove_buffer_cell runs on the global-placement
  database, which has no clock tree and no wires; the names that match
  no cell or several are made up, and the strip case uses a stub around
  remove_buffers.
- decap_rows.tcl counts antenna diodes as cells of a row, as the layout
  check does; whether a diode should ask for decap was not decided from
  the kit's rules.
- flow/eco_fix.tcl redefines `buffer_beside` of flow/eco_post_procs.tcl
  for the closing ECO (the buffer is legalized and its nets estimated
  again as it is put in), so the last stage's weak-driver step judges
  its buffers at the driver's pin and the closing ECO's at their legal
  place (runs/r78_closing_eco_sram_inputs.rst).
- The closing ECO's spare-diode step keeps, for a pin with no diode
  within 20 um, its nearest free diode at any distance, whatever that
  diode's wire costs. In run 80's func session it took the wires off
  746 nets, which the session then timed on placement estimates: its
  slew step found no pin near its limit there, and the settle session
  buffered five (bank 7's `A_BIST_BM[60..63]`, the template SRAM's
  `A_DIN[12]`).
- The closing ECO's SRAM-input step keeps a buffer on the pin's own
  setup and hold slack; the other endpoints behind the driver, whose
  net the buffer splits, are left to the sizing that follows.
- The settle session leaves nets with guides and no wire to the
  incremental global route, on the reading that the route marks every
  net whose pins an edit touched; that was seen to route them in runs
  78 to 80 and in the trial of bf23105, not shown for every kind of
  edit.
- The kept-start bench test stops TCK by forcing the bench's clock low
  and sets the TAP agent's state to Test-Logic-Reset by hand, since the
  agent cannot follow a reset without TCK. It bounds each run at 5,120
  to 5,200 cycles, which the plan does not require. Under Verilator its
  `%s` messages are padded (cosmetic).
- The antenna split (flow/route_antennas.tcl) stands its buffers on the
  straight line from the failing gate to the driver and then legalizes
  them (run 72: one moved 102.9 um in the column gap); the pieces are
  sized from the reported ratio, not measured after the route.
- Bank 5's merge logic stands away from its port, so its nets run down
  the column gap (run 72's antenna failures); the combinational cells
  carry no hierarchy after synthesis, so a fence would hold only the
  registers.

Flow trials kept as patches, outside the flow, `make` and CI:
runs/r41_tree_trial.diff applies at f2a47a3, runs/r42_register_skew.diff
at e8ba7d2 and runs/r47_post_balance.diff at 697ea46 (each checked with
`git apply --check`).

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
test of the merge buffer and bank port, the lockstep check of the
merge buffer's freeze, the TAP status and template reset checks with
their planted faults, the flow through global placement with its
checks, the floorplan checks and their self-test, the port-name check
of the netlist view, the self-test of remove_buffer_cell, the BIST
fault check and its self-test, the checklist and IR report self-tests,
the strict antenna deck's self-test, and the early sign-off on the
placed database.

| Command | Result |
|---|---|
| `make place` | synthesis through detailed placement in build/wrangel_ras/ |
| `make ci-flow` | synthesis through global placement with the CI checks |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make gds` | back-end stages to the filled GDS |
| `make check-back-end` | scan shift, reset, BIST fault, layout and strict antenna checks on the final netlist, layout and GDS |
| `make check-antenna-strict` | the kit's antenna deck made strict at run time (a diffusion protects a gate only from the metal that joins it) on build/wrangel_ras/15_final.gds, listed by instance in reports/antenna_strict.txt |
| `make check-antenna-strict-selftest` | the same deck on generated inverter cases: it must fail a wire with no diode and one whose diode joins only on Metal3, and pass both with a diode on Metal1 |
| `make views` | hand-off views and pin table from the final database |
| `make congestion-map` | global-route congestion picture, table and the router's overflow table |
| `make signoff` | the whole sign-off with `--record` and the own checks |
| `make model` | both Murphi models (outside CI) |
| `make unit` | merge buffer and bank port unit test, and its planted fault |
| `scripts/check_merge_freeze.sh` | merge buffer in lockstep with the gated-valid form of 0b9ab54 (tests/cases/merge_buffer_gated_valid.sv, written by scripts/merge_reference.sh); `--bad` must fail |
| `make check-remove-buffer-guard` | remove_buffer_cell on the placed design, and the same test failing without its count check |
| `make check-tap-status` | BIST status word through the TAP under skewed bit arrivals: every capture the old or the new word |
| `make check-tap-status-selftest` | the same check on tests/cases/tap_status_per_bit.patch, which must fail |
| `make check-template-reset` | template SRAM inputs and contents under core resets swept across a template write |
| `make check-template-reset-selftest` | the same check on tests/cases/template_write_combinational.patch, which must fail |
| `scripts/entries_study.sh` | bench rates for each merge entry count |
| `scripts/clock_arrivals.tcl`, `.py` | register clock arrivals with their tree path, and their spread (analysis, outside `make` and CI) |
| `signoff run signoff/wrangel_ras.toml` | the whole sign-off |

`build/` is a scratch folder and may be a link to a cache folder.
`make` rebuilds every result from the committed files; a stage reruns
when the content of its inputs changes, and repeats exactly at the same
thread count (the two last-stage sessions and the closing ECO run at 7
threads whatever THREADS is).
