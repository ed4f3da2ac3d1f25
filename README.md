# Wrangel-RAS

Wrangel-RAS is the overlay rasterizer of a four-channel fast-frame
oscilloscope acquisition ASIC. It replays stored trigger segments of the
four channels in timestamp order and renders them into a 128 by 128
histogram of 15-bit saturating counts with sticky out-of-limit flags. It
is one flat block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAMs,
full scan in eight chains, clock gating, and March C- memory BIST under
an IEEE 1149.1 TAP.

![Routed layout, run 48 (RTL of ce36bb4)](runs/r48_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), and the review
table in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL at head carries the mends of five crossing and reset faults
(63e4d89), of the lost requests after a second AHB reset (fa82d8b), of
the template hold (5ab5a09) and of the lost BIST start (45f0b59), and
the freeze applied inside the merge buffers (1e06b49):

- crossing data kept through an AHB reset;
- no issue while a synchronized command is on its way to the scheduler;
- no issue on a full flag older than a configuration load;
- the BIST status word taken by the TAP only when two synchronized
  samples agree;
- template writes decided a cycle ahead in a flop that a core reset
  clears only on a clock edge;
- a command or template write that the core has synchronized is taken
  at once and, while the one before it is still in service, waits in an
  owed level that keeps COMMAND_BUSY or TEMPLATE_BUSY high through any
  AHB reset (plan Section 8.2);
- no segment is issued from the cycle in which the core has synchronized
  a template write until the write enters the write buffer (plan
  Section 5.6), so a write held in the owed level also holds back the
  segments of its template;
- each merge buffer takes the beat's valid bits as they are and applies
  the freeze only to its entry clock enables, fresh flags and
  allocation count (plan Section 6.1), so that the free counts no longer
  lie ahead of its compares. scripts/check_merge_freeze.sh runs it in
  lockstep with the buffer of 0b9ab54 fed frozen valid bits, and every
  register is equal at 4, 6 and 8 entries;
- the memory BIST controller keeps a start from the cycle in which it
  has synchronized the request until the start is decided, so a TAP
  reset during a run no longer cancels a start entered during that run
  (plan Section 10.2).

The bench (with a test of each of the first three faults, of both
cases of the lost requests, of the template hold and of the kept BIST
start), coverage and mutants pass on it through `signoff` (3b4261a: 17
of 17 bench items, survivors 9, 18, 93, 97 and 103, plan Section
12.5). So do the own
checks of the fourth and fifth faults (scripts/check_tap_status.sh,
scripts/check_template_reset.sh) and the lockstep check of the merge
buffer. Each test and check was seen to fail on the RTL before its
mend, or on a planted fault for the lockstep check.

Head's RTL has no signed-off layout. Release 1.3 (run 48, ce36bb4's RTL)
is still the last signed-off one. The layouts since
(runs/r52_crossing_mends.rst, runs/r56_launch_advance.rst,
runs/r61_closing_eco.rst):

- Runs 52 to 55 laid out 63e4d89's RTL. They led to a grid kept clear
  of the SRAM channels' west mouths (8479803) and clock gates put
  beside their branches (7afc52b). Run 55 ended the global-route stage
  at -0.657 ns.
- Runs 56 to 59 take balance buffers out above the registers that
  launch failing paths at the global route (7501bbf). On run 55's
  database the stage then ends at -0.292 ns.
- Run 60 (7501bbf) routed that database and took it through the ECO.
  The last stage's second session stopped in a buffer removal that
  881bdb5 mends.
- Run 61 took run 60's database through the last stage again, to its
  end. Sign-off (`--only slack,clocks`) read setup -0.084 ns on bank
  0's read-modify-write, hold -0.021 ns into a scan input at fast,
  output hold -0.060 ns on `ahb_hrdata[10]` in shift, and ahb_hclk
  port skew 0.609 ns against 0.5 ns. The setup paths pass chains of
  single-load buffers (13 in series on bank 3's) that the resizer's
  setup rebuffering builds.
- 1a2fe32 takes such chains out after each setup repair, with a trial
  that puts a buffer back unless its path gains, and adds a closing ECO
  after the last stage (flow/eco_fix.tcl, func then shift). 2ea7a25
  adds to it a step for port registers late against their clock's
  mean. On run 61's database (run 61f, 12d4113's RTL) the full sign-off
  then passed 28 checks (setup +0.003 ns, hold +0.050 ns, DRC, LVS,
  IR, gate-level bench) and failed only rebuilt and record, which
  compare it with run 48's committed views and figures. Its own checks
  failed the decap share in three row segments, core_clk register skew
  (1.071 ns) and the clock leads of banks 1 and 2 (0.443 and 0.456 ns).
- Run 62 laid out fa82d8b's RTL and was stopped at the global-route
  stage (-1.488 ns after its setup repair), whose worst path passed 25
  such buffers in series, built by the placement stage's setup repair.
- Run 63 (1a2fe32) is the same layout with the chains taken out: the
  placement stage ended at -0.732 ns instead of -1.235 ns, and the
  global-route stage at -0.956 ns (TNS -312 ns), too far from met to
  route. Its worst paths start at the free_count registers, clocked
  0.75 ns after the merge entries that capture them, which the launch
  advance before the repair had not seen as launchers.
- Run 64 (719677d) runs the advance again after the repair. It took
  out six more buffers, and the stage ended at -0.723 ns (TNS -189.9
  ns, no overflow), still too far from met to route. `free_count[25]`
  still launches the worst path, clocked at 4.450 ns. Run 65 (9716afa)
  made the second advance's hold search afresh and ended the same.
- Runs 66 to 70 (runs/r66_channel_keepout.rst) laid out the RTL with
  the freeze inside the merge buffers. Its placement repair ended at
  -0.165 to -0.238 ns (runs 62 to 65: -0.73 to -1.24 ns), but the
  placer packed merge logic into the mouth of the channel between banks
  1 and 2, and the first global route overflowed by 382 tracks (run 66).
  Placement blockages that keep the channels' mouths and middles free
  during global placement (6b4156b, dc33e52) gave a global route with
  no overflow (runs 69 and 70). Run 70's setup repair at the global
  route ended at -0.466 ns (TNS -62.7 ns), with bank 0's
  read-modify-write worst and the allocation path no longer among the
  worst. Its hold repair was stopped unfinished after 85 minutes. The congestion map of run 70's placement
  (runs/r70_congestion_map.png) shows the 40 um gap between the SRAM
  columns full: it is the only vertical way through the middle of the
  die, and bank 5's merge logic, placed above the east column, reaches
  its port and the corridor through it or round the west column. None
  of these runs was routed.
- Runs 71 and 72 (runs/r71_column_gap.rst) laid out 45f0b59's RTL.
  b3e34f5 stands the columns 120 um apart, with no rows in the gap
  beside the SRAMs. At the first global route run 72 read -1.634 ns and
  hold -0.289 ns, against -2.769 and -0.640 ns for run 71 on the 40 um
  gap, and its global-route stage ran to its end in 1,036 s at -0.942 ns
  (TNS -23.4 ns, bank 1's read-modify-write) with hold met. Its route
  stopped twice in the antenna rounds, on long Metal2 nets to bank 5's
  port down the gap that the diodes did not protect; 75c97b8 and
  f7af9c9 split such nets by buffers, and with them the third route
  ended with no router violation and no antenna violation (six split
  buffers, 5,937 s at 14 threads). The routed database has not been
  timed.

Everything below about run 48 is the layout of ce36bb4's RTL, the last
signed-off one. runs/signoff.csv, doc/checklist.rst, views/ and the
layout picture are still run 48's and do not match head's RTL.

Run 48 gives SIGNOFF PASS, and every own check passes with it, so
`make signoff` exits 0 for the first time:

- Sign-off: 29 checks passed, with lock, frozen, levels, faults and
  record not applicable.
- Setup: +0.067 ns in func at slow, on bank 0's read-modify-write.
- Hold: +0.026 ns at worst, a synchronizer input of the TAP in shift at
  fast.
- core_clk register skew: 0.386 ns at slow and 0.265 ns at fast,
  against the 0.43 ns target of plan Section 11.6 (run 40: 1.015 ns).
  The item has left signoff/pending.

The change that met the skew is ee1d77b
(runs/r48_two_session_balance.rst). The last stage now runs in two
sessions, the second on the extraction of the first one's route. Each
session balances core_clk's registers before its incremental global
route:

- it takes out balance buffers above late registers, the step's own
  included;
- where a late register has no such buffer, it straightens the
  register's clock path around tree cells placed off the way from their
  driver;
- it adds balance buffers at early registers.

The same change without the straightening (run 49) ended at 0.632 ns.

Release 1.3 (below) is run 48, signed off with `--release`.

How run 48 was made:

- Stages through the ECO route are run 40's: one `make signoff
  THREADS=14` from an empty build at f2a47a3. No input of those stages
  has changed since.
- The two last-stage sessions and the final stage ran by `make` at 7
  threads. The GDS, fill and views ran at 14.
- The views were committed (a33ec03), and `make signoff THREADS=14`
  ran at that commit.
- c27f580 then pins the last stage at 7 threads whatever THREADS is,
  so that a build repeats run 48's databases.

Run 50 is one call of `make signoff THREADS=14` in a fresh clone of
c27f580 with an empty build. It ran every stage, the last stage's two
sessions at 7 threads and the rest at 14, in 13,579 s (3 h 46 min).

- It exited 0 with SIGNOFF PASS (29 passed), and every own check
  passed.
- Its databases equal run 40's through the ECO route and run 48's from
  the last stage to the final database.
- Its runs/signoff.csv equals run 48's, so every figure below is both
  runs'.

Run 51 is the same call in a fresh clone of 5aa7dcd on the machine
that replaced run 50's (signoff 1.6d), in 12,037 s (3 h 21 min). It
exited 0 with SIGNOFF PASS (29 passed) and every own check passed, and
its runs/signoff.csv equals run 48's byte for byte. Its databases were
not compared with run 50's, which were lost with that machine; their
MD5 sums are in runs/r48_two_session_balance.rst.

runs/signoff.csv holds run 48's figures. Records:

- runs/r52_crossing_mends.rst: runs 52 to 55, the layout of the RTL
  mends (global-route overflow, the clock gate across bank 2, the state
  at the global-route stage).
- runs/r56_launch_advance.rst: runs 56 to 60, the launch advance at
  the global route, and run 60's route, ECO and last stage.
- runs/r61_closing_eco.rst: runs 61 to 63, the buffer chains, the
  closing ECO on run 61's database, and the layout of fa82d8b's RTL.
- runs/r66_channel_keepout.rst: runs 66 to 70, the freeze in the merge
  buffers and the channel blockages (runs/r70_congestion_map.png).
- runs/r71_column_gap.rst: runs 71 and 72, the 120 um column gap and
  the antenna split in the route (runs/r72_congestion_map.png).

- runs/r48_two_session_balance.rst: runs 48 to 51 (the change, the
  step's figures, own checks, worst paths, class table, stage times).
- runs/r48_ir_report.rst: the IR report and maps.
- runs/r48_layout.png: the layout picture.
- runs/r42_register_skew.rst: runs 42 to 47, the skew step's earlier
  versions, with their diffs.
- runs/r41_clock_skew_cause.rst: the skew analysis.
- runs/r40_one_make_signoff.rst: run 40 (stage times, repeatability).
- runs/r39_incremental_eco_route.rst and runs/r38_eco_post_sizing.rst:
  the ECO route and last-stage sizing.
- runs/r37_clean_build.rst: run 37's congestion map and worst paths.

RTL freeze was declared at commit abdc34c, and the outline frozen then
is still the floorplan's. The RTL last changed at 63e4d89, the mends
above. The west edge takes the controller's pin order of
flow/pin_order.txt.

Table 1 gives each target against its measured result from run 48
(sign-off at commit a33ec03, RTL of ce36bb4), the run recorded in runs/signoff.csv; run
50 (c27f580, from an empty build) and run 51 (5aa7dcd, from an empty
build on a replaced machine) measured the same figures. The
bench, gate-level, IR and power figures are that run's sign-off.
doc/checklist.rst, generated from the same run, lists 35 targets with
the electrical limits, the register skew of each clock and the SRAM
leads; all 35 are met.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rate at one sample per column | 4.0 samples per clock | 4.0 | run 48, bench `test=workload` |
| Rate over the decimation mix | 3.5 samples per clock | 4.0 | run 48, bench `test=mix` |
| Bench, coverage, mutants | pass | pass (survivors 9, 18, 93, 101, 107 argued in plan Section 12.5) | run 48 |
| Gate-level bench, synthesised and final netlists | pass | pass | run 48 |
| Setup, slow corner, both modes | slack >= 0 | +0.067 ns in func (bank 0 read-modify-write), +22.462 ns in shift | run 48 |
| Hold, slow, typical and fast corners | slack >= 0 | +0.087, +0.065, +0.026 ns (worst of both modes, output ports included) | run 48 |
| Clock-pin slew and port skew of every clock | sign-off's clocks | pass | run 48 |
| Electrical (slew, capacitance, fanout) | Liberty limits | 0 pins over in both modes at three corners | run 48 |
| Static IR drop per rail | 1.6% at the workload | 0.481% VSS, 0.487% VDD | run 48 |
| Power on `test=workload` | none | 96.92 mW | run 48 |
| Antenna violations | none | 0 nets | run 48 |
| PDK fill, density, DRC | clean | 0 markers | run 48 |
| LVS on the filled GDS with spares | clean | clean | run 48 |
| Decap share in every row | >= 5% of cell width | 5.9%, 0 rows short | run 48, scripts/check_layout.tcl |
| Spare group within 200 um of any site | yes | 195.6 um | run 48, scripts/check_layout.tcl |
| Clock skew, core_clk | 0.43 ns (5% of the period) | 0.386 ns slow, 0.265 ns fast | run 48, scripts/check_layout.tcl |
| Clock skew, ahb_hclk and tap_tck | 0.83 and 0.6 ns | 0.351 and 0.177 ns | run 48, scripts/check_layout.tcl |
| SRAM clock lead | 0.70 to 1.50 ns | 0.83 to 1.10 ns slow | run 48, scripts/check_layout.tcl |
| Scan shift through every chain | 8 chains | 8 of 8 | run 48, scripts/check_scan_shift.sh |
| Memory BIST and TAP, final netlist | pass, faults detected | pass, 4 of 4 cases | run 48, scripts/check_bist_faults.sh |
| No unknown control output after reset | 0 | 0 of 15 | run 48, scripts/check_reset_x.sh |
| Outline and aspect | die within 1% of 4,190,101 um2, 1.485 to 1.515 | 4,190,101 um2, 1.494 | run 48 |
| Utilization | 52% | 53.66% routed | run 48, scripts/check_layout.tcl |
| Cell area | none | 754,522 um2 | run 48 |

The IR drop of run 48, with the current at each feed tap and the maps,
is runs/r48_ir_report.rst (run 37's is runs/r37_ir_report.rst).

## Release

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

The hand-off views in views/ (LEF and the func timing models at three
corners, held by `[[rebuilt]]`) come from run 48's final database, as
in release 1.3.
`make views` builds them with the GDS, netlists, SPEF, SDC and pin
table.

## Closed and open

Closed: specification, interface and review table; RTL of every unit
and the ten SRAMs; bench of twelve runs; RTL freeze; the outline at
freeze in the floorplan; the flow reading sign-off's Liberty files; DRC
with the fixed-grid fill; per-port tie cells (structure and scan chain
0); the memory BIST fault check on RTL and both netlists; mutants 17
and 94 caught by the bench, and the survivors argued in plan Section
12.5 (9, 18, 93, 97 and 103 in the draw at 55029d3); the ECO on the extracted timing with sign-off's corner
capacitance and a new route; port buffers and decap in every row;
hand-off views at three corners, LEF and Liberty committed under
`[[rebuilt]]`, pin table, the IR report with tap currents that sum to
the drawn current, the checklist with causes, electrical limits and
register skew, and the integration notes; the congestion map (`make
congestion-map`, runs/r12_congestion.rst); the cause of the ECO's
router faults (extraction in the routing session, DRT-1010) and a
repair stage on the routed database (`eco_post`); clocks (port skew of
every clock in both modes, clock-pin slew), antenna and the SRAM leads;
hold at every corner in both modes (runs 32 to 40 and 48); setup in runs 32 to
34, 38 to 40 and 48 (run 37 missed by 0.009 ns, and `eco_post` now sizes
without weak-driver buffers, 2d49b03); electrical, by sharing out slow
tie nets (runs 34, 37 to 40 and 48); SIGNOFF PASS from `make signoff` (runs
34, 38 to 40 and 48) and from `--release` (run 34, release 1.0; run 38,
release 1.1; run 39, release 1.2; run 48, release 1.3); a tree stage that gives the same placement in every
session, with its register lists ordered by name (97dd94f); one `make
signoff` from an empty build, every stage at 14 threads, equal to run
39 to the byte (run 40); an ECO route that routes again only the nets
that the ECO changed (45b25e3, run 39); core_clk register skew, by the
two-session last stage with register balance and straightened clock
paths (ee1d77b, run 48: 0.386 ns at slow), with `make signoff` passing
sign-off and every own check (run 48); one `make signoff` from an
empty build with that flow, exit 0, every check passed (run 50, the
closure issue's done criterion; repeated on a replaced machine, run
51) for ce36bb4's RTL; the RTL mends of 63e4d89 with a bench test or own
check for each, failing before the mend; the specification text of the
mends (plan Sections 8.2 and 8.3) and of the cases that a reader had to
guess (cancelled running commands, COMMAND_BUSY and CORE_READY after an
AHB reset, the end of a readout, commands with nothing to issue, copies
during the clear, the TDO enable, and the bounds of interface Sections
2 to 4); the grid kept clear of the SRAM channel mouths (8479803); clock
gates put beside their branches (7afc52b) and launching registers
advanced at global route (7501bbf), with which 12d4113's RTL was routed
and taken through the ECO (run 60); the mend of commands and template
writes lost to a second AHB reset (fa82d8b), with a bench test of each
case failing before it and the text of plan Section 8.2 and interface
Section 3; the four tables that docutils did not build (interface
Tables 3 and 5, design review Table 1, plan Table 8), every file under
doc/ now building with no error or warning (docutils 0.19); the
global-route stage listing flow/eco_post_procs.tcl among its inputs
(39ce8ee); the launch advance removing buffers through the guarded
removal; single-load buffer chains taken out after each setup repair
and the closing ECO (1a2fe32, 2ea7a25), which took run 61's database
through every sign-off check but rebuilt and record (run 61f); the
template hold on issue while a write is on its way to the write buffer
(5ab5a09), with a bench test that fails before it (c36cff5); the freeze
applied inside the merge buffers (1e06b49), with a lockstep check
against the earlier buffer and its planted fault (a612a27); a self-test
of remove_buffer_cell that fails without its count check (155f78f); the
text of COMMAND_BUSY after an AHB reset in interface Section 3
(c75a7e0); the kept BIST start (45f0b59), with a bench test
(`bist_start_kept_through_tap_reset`, 3b4261a) that fails on the
controller of 2da21d2 for seeds 1 to 4 and passes on 45f0b59's.

Open:

- **Layout and sign-off of head's RTL** (issues 25, 30 and 36). Run 72
  (120 um column gap, f7af9c9) is routed with no router or antenna
  violation, from a global-route stage that ended at -0.942 ns with no
  overflow and hold met. The ECO, the last stage, the closing ECO, the
  views and `make signoff` are still to run on it, and no timing has
  been read on the route. Its worst path, bank 1's
  read-modify-write, spends 3.22 ns in 17 cells spread over 234 um of
  the SRAM's pin edge. Bank 5's merge logic still stands away from its
  port, and its nets down the gap were the antenna failures of the
  route. A placement that keeps each east bank's merge logic at its own
  corridor (the combinational cells carry no hierarchy after synthesis,
  so a fence would hold only the registers) has not been tried. Run
  72's build is kept outside the repository.
  Release 1.3 and every figure in Table 1 are of ce36bb4's RTL.
- The own targets that run 61f missed: the decap share in three row
  segments (0.0%), core_clk register skew and the SRAM clock leads of
  banks 1 and 2. A trace of run 61's stage databases found the causes:
  the ECO's clock-pin slew repair put a buffer before the clock pins of
  banks 1 and 2 (0.4 to 0.5 ns later), and the three rows first took
  cells (a diode, two hold cells) after the last decap top-up. 9e93bb9
  moves an SRAM's tap up the tree under a lead of 1.0 ns in the ECO and
  tops up decap in the closing ECO; both were tried on run 61's
  databases only (five taps moved on its ECO database, 63 decap cells
  on its closing-ECO database, the three rows among them), not in a
  layout run. The core_clk skew causes (estimate against extraction on
  moved branches, the skew step's fallback removal) are not mended.
- core_clk register skew and the launch advance pull against each
  other: run 61's second last-stage session ended at 0.899 ns on its
  estimate (target 0.43 ns). Registers that the advance moved early
  have no setup room for more delay, and bank 5's bank-port registers
  are late with no balance buffer above them.
- After `remove_buffers`, the timer's worst slack of a scene is stale:
  the closing ECO's report on run 61 read -11.488 ns where
  `report_checks` read +0.03 ns. The chain removal's keep rule reads
  the worst and total setup slack through the same kind of call, so of
  its tests only the gain at the buffer's load is known to hold. The
  closing ECO's report of that point (`fix_func_chains.txt`) carries
  the same error.
- The launch advance at global route keeps each output's hold search
  while the output's own hold slack is unchanged; a func path that
  changes under an unchanged scan-path minimum is not searched again
  until the hold repair that follows.
- Under a core reset in a cycle without a template write, the template
  macro's A_MEN, A_REN and A_ADDR can still move between clock edges
  while A_WEN stays low from its flop. That is a read at most, which
  leaves the array as it is, but it is not the stronger rule that no
  input moves (scripts/check_template_reset.sh counts 591 such cycles
  in 240 runs and does not fail on them). In a write cycle no input
  moves. The gate-level netlist is not checked for glitches on A_MEN in
  a write cycle.
- The bench's check that no fetch follows an accepted COMMAND write by
  more than 15 core cycles while the command waits uses the bound of
  interface Section 3. The other bounds of interface Sections 2 to 4
  are not checked by the bench.
- A flow change still needs two builds, since the views have to be
  committed before a recorded sign-off (`[[rebuilt]]` compares them).
- Weaknesses of the skew step (flow/register_skew.tcl), found by
  reasoning, not by a failing run:
  - The straightened path's new buffer stands halfway between the
    detour buffer's driver and the child. That place is not searched,
    and the step leaves the result to the balance that follows.
  - Each session judges the nets that it changed on their placement
    estimates. The first session read 0.328 ns and its route 0.732 ns,
    so the skew is met only through the second session. A third
    session is not run, and nothing bounds the second one's estimate
    error but its 0.10 ns of margin to the target (0.329 ns read, 0.386
    ns routed in run 48).
  - The second session's setup sizing ends at +0.061 ns on its
    estimate, short of its 0.12 ns margin, on bank 0's read-modify-write
    (RSZ-0062). Sign-off read +0.067 ns.
- Tie cells on SRAM pins: the detailed placement stage groups tie loads
  by cell centre, so an SRAM's tie cell holds any of its pins from the
  SRAM's edge. `eco_post` shares out the slow ones; the grouping itself
  is unchanged, since a change there reruns every stage after it.
- `eco_post`'s shift session stopped with a segmentation fault in the
  incremental global route (`renew_nets`) on a database that `eco_post`
  wrote (run 32), so the flow leaves it out; the shift mode's hold is
  met without it. The second func session (post_skew) runs to its end
  on the first one's database (runs 47 and 48).
- `replace_cell` on a net read from the SPEF stops the estimator
  (EST-0104), so `eco_post` sizes only through `repair_timing`. The
  resizer's buffer removal runs only before the incremental global route
  (GRT-0703 under it). Bank 0's worst path keeps a chain of nine
  `rebuffer` buffers.
- Run 32, whose route run 34 keeps, started detailed routing at -0.229
  ns estimated setup at global route. Run 37 started at -0.187 ns, and
  runs 38 to 40 and 48 keep its route. The closure issue asks for
  +0.1 ns.
- The ECO route's detailed route still takes 18 iterations and four
  antenna rounds (1,815 s at 14 threads in run 40), not the few
  iterations that the closure issue asks for. The comment in
  flow/eco_route.tcl cites the first trial's 23 iterations. It is left
  as it is, since the file is an input of the ECO route and of every
  stage after it.
- The worst hold of run 48 is +0.026 ns, on
  `u_tap_controller.g_status_sync[1].u_sync.stage1_reg/D` in shift at
  fast. Run 40's was +0.033 ns on the output `ahb_hrdata[19]`.
- The kit's extra DRC rules and its stricter antenna deck were not run
  (over 10,000 cells).
- Flow trials kept as patches, outside the flow, `make` and CI:
  runs/r41_tree_trial.diff applies at f2a47a3, runs/r42_register_skew.diff
  at e8ba7d2 and runs/r47_post_balance.diff at 697ea46 (each checked
  with `git apply --check`).
- Saturation at 32,767 is covered by the unit test only.
- scripts/check_merge_freeze.sh compares the two merge buffers on random
  beats (six runs of 200,000 cycles); it is a simulation, not a proof of
  equivalence. Its beats freeze more often than the bench's.
- The template hold's bench test (`template_owed_holds_issue`) makes the
  segments eligible 16 to 200 core cycles after the post, so the window
  between the end of the post and the core's synchronized request is
  not exercised; the RTL holds issue only from that request. The count
  of segments issued while the write waits is printed, not checked.
  test=resets now ends at about 1.38 ms against its 1.5 ms watchdog.
- The self-test of remove_buffer_cell runs on the global-placement
  database, which has no clock tree and no wires. With this OpenROAD
  the escaped tree-cell name of run 60 is found as one cell, so that
  case only shows the name removed as one cell; the names that match no
  cell or several are made up, and the strip case uses a stub around
  remove_buffers.
- decap_rows.tcl counts antenna diodes as cells of a row (9e93bb9), as
  the layout check does; whether a diode should ask for decap was not
  decided from the kit's rules.
- The kept-start bench test stops TCK by forcing the bench's clock low
  and sets the TAP agent's state to Test-Logic-Reset by hand, since the
  agent cannot follow a reset without TCK. It bounds each run at 5,120
  to 5,200 cycles with ready cycles between them, which the plan does
  not require.
- flow/route_antennas.tcl (the antenna split) replaces
  detail_route_with_antennas in the route, the ECO route and the two
  closing stages. That proc is still defined in flow/back_end_procs.tcl,
  unused, and the comment on `row_min_width` in flow/settings.tcl still
  gives the older reason (no strap) for the cut of the gap's rows: both
  files are inputs of every stage from scan replacement or synthesis
  on, so they change with the next change that reruns those stages.
- The split buffers stand on the straight line from the failing gate to
  the driver's centre and are then legalized; in the column gap, which
  has no rows beside the SRAMs, the legalizer moved one by 102.9 um.
  The pieces are sized from the reported ratio, not measured after the
  route.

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
of the netlist view, the self-test of remove_buffer_cell, the BIST fault check and its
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
