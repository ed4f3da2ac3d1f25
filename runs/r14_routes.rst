=========================================================
Runs 14 to 19: the ECO's route, the TAP and weak drivers
=========================================================

Runs 14 to 19 take run 07's routed database (``13_route.odb``, flow of
commit c0f9028) through later versions of the ECO stage, the final
stage, GDS, fill and the whole ``signoff run``, each driven stage by
stage in its own build folder, not by ``make``. Their sign-off compares
against runs/signoff.csv, which holds run 12 (the last ``make signoff``
from a clean checkout), so ``record`` fails in each; ``rebuilt`` fails
because these folders hold no views. Figures below come from each run's
sign-off report and the own scripts (``scripts/check_layout.tcl``,
``check_scan_shift.sh``, ``check_reset_x.sh``), run on that run's final
database, GDS and netlist.

Table 1. Runs.

===== ==================== ============================================================
Run   Flow (commit)        What changed
===== ==================== ============================================================
14    968fa8a              ECO of 2873e8e (typical corner, long-net buffers, useful
                           skew, port-skew trim, TAP delay in shift), antenna rounds
                           until clean (0f706c5); the route from new guides
15    c8dfd05              as run 14, route keeping the global route of unchanged nets;
                           stopped in its detailed route (2nd pass: 12,699 violations
                           against run 14's 12,733) to free cores for run 16
16    6114b41              as run 15, and the ECO holds the SRAM leads (544f441)
17    scratch              run 16's ECO through trial versions of ``eco_tap``; its
                           route was stopped, no sign-off
18    dc41ffc              TAP delay on the branches that reach no clock mux; stage
                           ``eco_tap`` (TAP balance and shift hold at the slow corner
                           alone); kit's extraction rules
19    b2d26b5              as run 18, and the ECO bounds slew at 1.0 ns for its
                           ``repair_design``
===== ==================== ============================================================

Results
=======

Table 2. Sign-off and own checks. Timing in ns at the corner named;
endpoints that miss in brackets.

============================ ================= ================= ================= =================
Figure                       Run 14            Run 16            Run 18            Run 19
============================ ================= ================= ================= =================
ECO estimate, setup / hold   -0.007 / +0.050   -0.002 / +0.053   -0.002 / +0.053   +0.021 / +0.050
Setup, slow, func            -0.317 (64)       -0.590 (40)       -0.499 (36)       -0.342 (56)
Setup TNS, slow, func        -4.882            -4.546            -3.468            -5.044
Hold, slow                   -0.431 (33)       -0.244 (21) shift -0.155 (3)        +0.022
Hold, typical                -0.260 (33)       -0.213 (29) shift -0.104 (6)        -0.015 (5) shift
Hold, fast                   -0.215 (53)       -0.188 (74) shift -0.137 (50)       -0.130 (49)
Removal, slow                -0.291 (2)        +0.125            +0.141            +0.241
Clocks                       tap_tck 2.965 in  tap_tck 2.926 in  pass              1 clock pin at
                             shift; 1 clock    shift                               272 ps typical
                             pin at 308.79 ps
Electrical, slow             4 slew, 2 cap     2 slew            2 slew            pass
Antenna                      0 nets            0 nets            0 nets            0 nets
DRC, LVS                     clean             clean             clean             clean
IR drop VSS / VDD            0.572 / 0.499 %   0.544 / 0.490 %   0.540 / 0.489 %   0.535 / 0.481 %
Power, test=workload         96.09 mW          96.03 mW          96.00 mW          96.26 mW
Placed cells                 41,344            41,273            41,267            41,896
Cell area (um2)              740,106           739,725           739,584           752,695
core_clk skew, slow (own)    2.019             1.741             1.761             1.642
SRAM lead, bank 7 (own)      1.417             1.217             1.222             1.188
Scan shift, reset (own)      8 of 8, 0 of 15   8 of 8, 0 of 15   8 of 8, 0 of 15   8 of 8, 0 of 15
BIST faults, final netlist   4 of 4            4 of 4            4 of 4            4 of 4
============================ ================= ================= ================= =================

Each run gives SIGNOFF FAIL. In every run ``record`` fails against run
12's record and ``rebuilt`` finds no views in the folder, as said above.
Decap (at least 6.3% in every row) and spare distance (194.8 um) pass
in all four.

Worst paths of run 19 (sign-off, ``timing/MODE/CORNER/sta.tsv``):

- setup, func, slow: -0.342 ns, ``u_hit_crossbar.need_q[22]_reg`` to
  ``g_bank[4].u_merge_buffer.entry_increment[67]_reg/D``, the allocation
  path; the readout return of runs 16 and 18 no longer leads.
- hold, func, typical: -0.010 ns, ``g_bank[1].u_bank_port.increment_q[6]_reg``
  to bank 1's SRAM ``A_DIN[18]``; shift, typical: -0.015 ns,
  ``sample_data[7]`` to ``u_lane_control.g_skid[1].data_q[7]_reg/D``.
- hold, fast, both modes: -0.130 ns, ``g_bank[5].u_merge_buffer.entry_valid[1]_reg``
  to ``g_bank[1].u_bank_port.readout_data[57]_reg/SCD``.
- clocks: ``u_hit_crossbar.slot_valid[21]_reg/CLK`` at 272 ps at typical
  (limit 150 ps), the one pin over.

Worst paths of run 18 (sign-off, ``timing/MODE/CORNER/sta.tsv``):

- setup, func, slow: -0.499 ns, ``g_bank[5].u_bank_port.readout_data_valid_reg``
  to ``u_readout_engine.fifo_entry[227]_reg/D``; typical and fast met
  (+2.289 and +3.220 ns); shift met (+22.5 ns).
- hold, slow and typical, both modes: -0.155 and -0.104 ns,
  ``g_bank[7].drain_word[8]_reg`` to ``g_bank[7].u_bank_port.word_q[8]_reg/D``.
- hold, fast, both modes: -0.137 ns, ``g_bank[5].u_merge_buffer.entry_valid[1]_reg``
  to ``g_bank[1].u_bank_port.readout_data[57]_reg/SCD``.

Run 18 closes ``clocks`` (port skew of every clock in both modes, and
clock-pin slew) and ``antenna``. Run 19 closes ``electrical`` and hold at
slow, holds the port skews, and fails clocks on one clock pin; its
layout is ``runs/r19_layout.png`` and run 18's ``runs/r18_layout.png``
(GDS before fill, ``flow/layout_image.py``).

Causes found
============

- **The new route moves the long nets, with kept guides too.** Run 16
  kept the global route of the 38,416 nets whose pins still lay in
  their guides and routed the 2,655 changed and new nets globally again
  (``flow/eco_route.tcl``, commit c8dfd05). Its worst path, bank 5's
  ``readout_data_valid`` into the readout FIFO, passes an ``a22oi_1``
  and a ``nand3_1`` that drive long nets over the macros at 2.07 ns of
  slew. Net ``_08262_`` (the ``a22oi_1``'s output) kept its 9 guides
  and still grew from 0.141 pF (the ECO's extraction of run 07's route)
  to 0.195 pF (sign-off's extraction of run 16), and the path lost
  0.91 ns: the ECO estimated +0.324 ns on it, sign-off read -0.590 ns.
  Run 14, from new guides, read -0.317 ns on another path of the same
  kind. Kept guides bettered hold (-0.093 ns against -0.431 ns at slow)
  and electrical (2 slew misses against 4 slew and 2 capacitance
  misses) but not setup.
- **Extraction rules.** The flow read the platform's
  ``rcx_patterns.rules`` and sign-off the kit's ``IHP_rcx_patterns.rules``.
  Both give 0.141 pF on ``_08262_`` in run 07's route, and the kit's
  rules give sign-off's 0.194622 pF on run 16's final database to the
  last digit, so the rules are not the cause. The flow now reads the
  kit's file (commit 0a934d4; its message wrongly named the rules as the
  cause, corrected in b2d26b5).
- **The TAP's delay went ahead of the tree's root.** tap_tck reaches the
  TAP and, through the clock muxes, every chain register in shift. The
  ECO's port buffer and the repair stage's delay cells left the port
  with a single load, so the TAP delay of runs 12 to 16 went ahead of
  the root and moved every register with the TAP: in run 16's ECO the
  port registers' mean went from 6.742 ns to 9.184 ns and sign-off read
  the TAP 2.93 ns ahead. The delay now goes only on branches that reach
  no clock mux (``flow/clock_balance.tcl``, commit 0a934d4).
- **Hold in shift at three corners.** The ECO's shift session, with the
  three corners loaded, read the scan inputs into the lane skid
  registers as met (+0.211 ns at slow); the same database with the slow
  corner alone reads -0.088 ns, and sign-off read -0.244 ns in run 16.
  The new stage ``eco_tap`` (``flow/eco_tap.tcl``) checks the TAP's
  balance and repairs hold in shift with the slow corner alone.
- **Weak drivers on long nets.** The Liberty slew limit at slow is
  2.507 ns, so the ECO's ``repair_design`` left gates such as the
  ``a22oi_1`` above at 2.07 ns, where a few tens of femtofarads of new
  route move a path by a nanosecond. The ECO now bounds slew at 1.0 ns
  for its ``repair_design`` (commit b2d26b5): in run 19's ECO that found
  612 slew violations, inserted 643 buffers in 583 nets and resized 227
  cells, and the estimate went from -0.002 ns to +0.021 ns.

Stage times
===========

Wall time in seconds at the pinned thread count (``stage_times.tsv`` of
each folder). Run 16's ``eco_func`` ran at one thread as a trial.

============ ========== ========== ========== ==========
Stage        Run 14 (8) Run 16 (6) Run 18 (8) Run 19 (6)
============ ========== ========== ========== ==========
eco_func     147 (5)    690 (1)    98         88
eco_shift    97 (5)     66         64         68
eco_tap      -          -          16         16
eco_route    5,840      6,342      4,525      6,466
fill         136        137        143        155
signoff      1,437      1,441      1,452      1,583
============ ========== ========== ========== ==========

Not done
========

- The ECO's slew bound cost 12,800 um2 of cells (run 19 against run
  18) and moved the worst setup path from the readout return to the
  allocation path, which the plan's retime of the allocation path would
  address; that retime was not started.
- None of these runs is a ``make signoff`` from a clean checkout; the
  next one runs the flow of the head commit from synthesis.
- Hold after the route: the ECO's estimate was +0.053 ns and each route
  moved hold by 0.1 to 0.5 ns on the bank-port and scan-input paths; no
  hold repair runs on the routed database.
