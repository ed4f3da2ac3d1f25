=========================================================
Runs 20 to 27: repair on the routed database
=========================================================

Runs 20 to 30 were driven stage by stage in their own build folders, not
by ``make``. Runs 20 to 22, 26 and 30 start from run 19's routed
database (``14_eco.odb``: run 07's route through the ECO of b2d26b5 and
its route of the whole design); runs 25, 27, 28 and 29 from the result
of an earlier run of this table, as Table 1 says; runs 23 and 24 from
run 07's routed database (``13_route.odb``). Runs 20, 21, 22 and 27 went
through the final stage, GDS, fill, the netlist view, the whole
``signoff run`` and the own scripts (``scripts/check_layout.tcl``,
``check_scan_shift.sh``, ``check_reset_x.sh``, ``check_bist_faults.sh``)
on their own final database, GDS and netlist; runs 29 and 30 through
the GDS and ``signoff run --only routing,lvs,parasitics,slack,clocks,
electrical,antenna``, and none of the other checks. As in runs 14 to 19,
``record`` fails in the whole runs (runs/signoff.csv holds run 12),
``rebuilt`` fails (no views in the folder), and ``gatesim``, ``size``
and ``equiv`` could not run, since these folders hold no synthesis
netlist; none of the three is a finding about the design. The
``clocks`` check failed in runs 21, 22, 27 and 29 only because the
pending row for clocks had nothing under it any more: every clock
figure passed.

Table 1. Runs.

===== ============== =================================================================
Run   Flow (commit)  What ran
===== ============== =================================================================
20    scratch        hold repair alone (margin 0.03 ns) on sign-off's SPEF of run 19,
                     func only, incremental global and detailed route, no antenna
                     rounds
21    scratch        first version of stage ``eco_post`` (clock-pin slew, launch
                     advance, capture delay, sizing, hold at margin 0.04 ns), func
                     and shift; its first session extracted in-session and stopped
                     on DRT-1010
22    8ce16e1        ``eco_post`` with the weak-driver buffers (buf_4, slew bound
                     0.35 ns), margins 0.08 ns setup and 0.10 ns hold
23    8ce16e1        ECO with the incremental ``eco_route`` on run 07's route;
                     stopped in its detailed route
24    3d2f301        as run 23, the ECO legalizing only changed cells; stopped in its
                     detailed route
25    scratch        a second ``eco_post`` pass on run 22; stopped when run 22's
                     sign-off showed open nets
26    1a5f682        ``eco_post`` func (best of buf_2, buf_4 and buf_8 at slew
                     0.25 ns; nets of changed cells lose wires and guides); its shift
                     session found 81 open nets and stopped (EST-0104)
27    7cebefb        ``eco_post`` shift session on run 22's database (open nets routed
                     again after the repair), GDS and sign-off
28    a827ea0        ``eco_post`` shift session on run 26's func database; its
                     sign-off was stopped
29    df3ec0e        ``eco_post`` shift session on run 27's database, GDS and a
                     partial sign-off
30    df3ec0e        ``eco_post`` func and shift on run 19's route, GDS and a partial
                     sign-off
===== ============== =================================================================

Extraction and the router's faults
==================================

OpenRCX rewrites the wires of the database that it extracts, and the
detailed router then reads their ends at off-grid SRAM pins and ports as
non-orthogonal wires and stops (DRT-1010). Seen here:

- Run 20 read sign-off's SPEF and did not extract; its incremental
  detailed route read run 19's wires back and ran to 0 violations (92 hold
  buffers, 165 cells moved by the resizer's legalization; 3,862
  violations in the first iteration, 0 after 13, 19 minutes at 8
  threads).
- Run 21's first session extracted the same database in-session and its
  detailed route stopped on DRT-1010 on 68 nets (``tie_low_port_net_11``,
  ``ram_din`` nets, ``ahb_hrdata`` and others), none of which the repair
  had touched.
- A first try of run 23 on run 19's ``14_eco_tap.odb``, which the ECO
  wrote after extracting in-session, stopped on DRT-1010 at once.
- With the extraction in a session of its own (``flow/extract.tcl``),
  runs 21 to 30 met no DRT-1010.

This is the fault that run 07 recorded as the router taking its own
wire ends for non-orthogonal wires, and the reason why every ECO since
run 11 routed the whole design again.

The extraction of ``flow/extract.tcl`` with the kit's rules, written
with sign-off's capacitance factors, equals sign-off's SPEF of run 19
net for net (41,693 nets, ratio of total capacitance 1.000 for every
net), and the timer read sign-off's figures from it: setup -0.342 ns
(TNS -5.044), hold +0.022 ns slow, -0.010 ns typical and -0.130 ns
fast in func.

Stage eco_post
==============

``flow/eco_post.tcl`` runs after the ECO's route, func first and shift
on its result. Each session reads the extraction of its database,
starts the incremental global route, repairs, legalizes only the cells
that it changed, takes the wires and guides off their nets and routes
them (incremental global route, detailed route with the antenna rounds).
In func it runs, in this order:

1. clock-pin slew: a buffer beside the clock pins over 0.16 ns at slow
   (run 19: ``u_hit_crossbar.slot_valid[21]_reg/CLK`` 0.359 ns slow,
   0.154 ns after);
2. launch advance: a balance buffer taken off the clock path of a
   register whose paths miss setup, when every cell clocked below it has
   the room at its inputs (setup) and outputs (hold) for the buffer's
   delay (runs 21, 22 and 26: ``clkbal_96619278``, 0.145 ns, above
   ``need_q[22]``, and ``clkbal_97019282``, 0.127 ns, above
   ``need_q[26]``);
3. capture delay: the ECO's useful skew on failing leaves (3 buffers);
4. weak drivers: a buffer beside a gate on a failing path whose output
   slew passes the bound, kept where the path gains. o21ai and a221oi
   come in one size in the kit; run 19's worst path ran an o21ai_1 at
   0.670 ns and an a221oi_1 at 0.636 ns of slew. Run 22 kept 25 such
   buffers, run 26 45;
5. sizing and pin swaps (``repair_timing -setup`` with buffering, buffer
   removal and cloning off: on the routed database the resizer builds
   their trees from the global route and stopped with RSZ-0074, and
   crashed in buffer removal);
6. hold repair at margin 0.10 ns.

Shift repairs hold alone.

Open nets
---------

The weak-driver repair puts buffers in and takes them out again while it
tries them; the nets that this leaves, and nets that lost their guides,
were not taken by the incremental global route, and the detailed router
does not route a net without a guide:

- Run 22: three nets of weak-driver buffers without wire (sign-off:
  routing, LVS and parasitics fail, ``post_weak_8_net22737``,
  ``post_weak_10_net22740``, ``post_weak_11_net22743``).
- Run 26 (1a5f682, wires and guides off the nets of changed cells): its
  shift session listed 81 such nets (``report_parasitic_annotation``,
  drivers with loads and no annotation) and stopped on EST-0104, since it
  edited their pins ahead of the repair (7cebefb moves that after it).
- Run 27: a pin taken off and put back did not mark run 22's three nets;
  they stayed without wire or guide.
- Run 28: 100 nets with loads and no wire in its database (a one-off
  count on the database, not a flow script), port nets among them.
- Since df3ec0e the nets of changed cells keep their guides and lose
  their wires only, and every net with loads and no wire before the wires
  go is made again as a new net, which the incremental route takes. Run
  29 on run 27's database: the three nets routed, 0 nets with loads and
  no wire, and sign-off's routing, LVS, parasitics and antenna pass.

Run 29's setup (-0.066 ns) is worse than runs 22 and 27 read (-0.028
ns): those had three nets unrouted, which their sign-off timed without
wires.

A repair that removed buffers on failing paths with ``remove_buffers``
and put them back where the path did not gain was tried on the estimate
of run 22 and dropped: ``remove_buffers`` on a routed signal net stopped
the incremental global route (GRT-0703).

Incremental route of the ECO
============================

Runs 23 and 24 routed only the nets of the ECO's changed cells and kept
every other wire of run 07's route. Neither converged, and the ECO
routes the whole design again (045cbaf):

- Run 23, the whole placement legalized: 3,130 cells changed, 5,659
  nets routed; 18,323 violations in the first iteration, 73 after 16,
  115 after 19 (42 s to 12 minutes an iteration at 4 threads); stopped.
- Run 24, only changed cells legalized: 1,271 cells changed, 2,342 nets;
  7,831 violations, then between 57 and 102 (mostly Metal4 shorts) from
  the 10th iteration to the 27th; stopped.

Results
=======

Table 2. Sign-off and own checks. Timing in ns; endpoints that miss in
brackets. Hold is the worst over both modes and the three corners (run
20: fast, shift). Electrical in runs 22, 27 and 29: A_BIST_BM[62] and
[63] of bank 7, on ``tie_high_net_541``, which gained an antenna diode
in the stage's antenna round (0.597 ns against 0.5952 ns at slow, 0.539
against 0.476 ns typical, 0.481 against 0.380 ns fast). Scan, reset and
BIST: 8 of 8 chains, 0 of 15 unknown outputs, 4 of 4 cases. Run 30's
core_clk skew is ``scripts/check_layout.tcl`` at slow alone; its other
layout checks pass (decap 5.3%, spares 194.8 um, utilization 53.76%,
pins).

========================= ============= ============= ============= ============= ============ ===========
Figure                    Run 20        Run 21        Run 22        Run 27        Run 29       Run 30
========================= ============= ============= ============= ============= ============ ===========
Sign-off run              whole         whole         whole         whole         partial      partial
Stage estimate, setup     -             -0.159        -0.022        -             -            +0.011
Setup, slow, func         -0.334 (56)   -0.178 (18)   -0.028 (9)    -0.028 (9)    -0.066 (16)  -0.337 (14)
Hold, worst               -0.052 (33)   +0.036        +0.058        +0.058        +0.058       +0.071
Clock figures             1 pin 278 ps  pass          pass          pass          pass         pass
Electrical                pass          pass          2 slew (tie)  2 slew (tie)  2 slew (tie) pass
Antenna                   4 nets        0 nets        0 nets        0 nets        0 nets       0 nets
Routing, LVS, parasitics  pass          pass          3 open nets   3 open nets   pass         pass
DRC                       clean         clean         clean         clean         not run      not run
IR drop VSS / VDD (%)     0.535 / 0.481 0.536 / 0.480 0.539 / 0.480 0.539 / 0.480 not run      not run
Power (mW)                96.28         96.30         96.32         96.31         not run      not run
Cell area (um2)           754,197       755,376       758,735       758,768       not run      not run
core_clk skew, slow (own) 1.644         1.641         1.618         1.618         not run      1.685
Scan, reset, BIST (own)   pass          pass          pass          pass          not run      not run
========================= ============= ============= ============= ============= ============ ===========

Run 30 is the flow of df3ec0e in one pass: its estimate before the route
was +0.011 ns, and sign-off read -0.337 ns on bank 1's read-modify-write
(``A_DOUT[49]`` into ``A_DIN[48..55]``). It made 415 nets again after
the weak-driver trials, which were estimated on placement and then
routed from new global routes; whether those nets lie on the failing
paths was not traced. Run 29 reached -0.066 ns through three sessions
(runs 22, 27, 29), which ``make`` does not run.

Worst paths
===========

Table 3. Run 29 (timing in ns, sign-off's ``timing/*/*/sta.tsv``).

===== ===== ====== ================================================================
Mode  Check Slack  Path
===== ===== ====== ================================================================
func  setup -0.066 bank 5 SRAM ``A_DOUT[1]`` to its own ``A_DIN[0]``, slow
func  hold  +0.058 ``fetch_data[2]_reg/Q`` to bank 0 ``entry_increment[71]_reg/SCD``,
                   fast
func  hold  +0.139 bank 7 ``drain_increment[1]_reg`` to ``increment_q[1]_reg/D``, slow
shift hold  +0.058 as func, fast
shift setup +6.430 ``core_rst_n`` to ``ANTENNA_311/A``, slow
===== ===== ====== ================================================================

Stage times
===========

Wall time in seconds at the thread count in brackets, from each folder's
``stage_times.tsv`` (run 21's post_func from the times of its files);
the machine ran two to four jobs side by side.

====================== ============ ============ ============ ============
Stage                  Run 21 (6)   Run 22 (4)   Run 29 (3)   Run 30 (4)
====================== ============ ============ ============ ============
post_func              about 2,100  2,463        -            1,924
post_shift             393          393          561          483
fill                   166          154          192          174
signoff                1,805        2,176        partial      partial
====================== ============ ============ ============ ============

Not done
========

- Setup stays open: the same-cycle read-modify-write of the bank SRAMs
  misses by 0.03 to 0.34 ns after every repair that the routed database
  allows. The RTL retime of the allocation path that was then planned, and any change to the read-modify-write, were not started.
- ``eco_post`` in one pass (run 30) does not reach what three sessions
  reached (run 29), and the 0.35 ns between its estimate and sign-off
  was not traced.
- The tie-net slew of runs 22, 27 and 29 has no repair in the flow.
- The repair that removed buffers (GRT-0703) and the resizer's own
  buffering and buffer removal on the routed database stay off.
- core_clk skew (own check) is still about 1.6 ns.
- No ``make signoff`` from a clean checkout has run this flow. A clean
  clone at a0a775d built every stage through the
  route and antenna rounds at 8 threads (global route 1,801 s, route
  6,826 s) and then ran the ECO stages of 4297f8e (eco_route unfinished
  at the end of the session); those results sit in the build cache, not
  in the project.
