=============================================================
Run 39: the ECO route keeps the wires that the ECO left alone
=============================================================

Run 39 takes run 37's build (runs/r37_clean_build.rst) from the ECO
route on. It runs ``eco_route`` with the flow of 45b25e3, and then
``eco_post`` (settings of 2d49b03) and every later stage. All of these
ran at 14 threads.

How it ran
==========

Table 1. The steps of run 39.

===== =========================================================
Step  What ran
===== =========================================================
1     Two trial routes on run 37's ECO (``14_eco_tap.odb``),
      outside the flow, at 6 and at 8 threads.
2     ``make gds views THREADS=14``, in a clone of run 37's build
      (a copy taken before run 38), with the change uncommitted.
3     ``signoff run --only slack,electrical,clocks`` on that build.
4     Commit of the change (45b25e3) and of the views (d493c37).
5     ``make signoff THREADS=14`` at d493c37. Every stage was up
      to date, and it ran the whole sign-off with ``--record`` and
      the own checks.
===== =========================================================

Every stage before the ECO route is run 37's. In step 2 the stages
through ``eco_tap`` were up to date by content.

Cause of the ECO route's time
=============================

Until 45b25e3, ``eco_route`` took every signal wire out and routed the
whole design again, inside the kept guides. That was 41,517 nets, and
it took 8,042 s at 14 threads in run 37: 33 iterations to 0 violations,
then two antenna rounds. The reason was that an incremental route of
the changed nets had not converged on run 07's route (runs 23 and 24).
Those trials came before the extraction fault (DRT-1010) was found and
before the track and pin-access fixes. Since then, ``eco_post``'s
incremental route has converged in every run.

The ECO route now keeps a net's wires when the ECO left the net alone.
That means the net has the same pins and no pin on a cell that the ECO
added, moved or resized. A snapshot of the routed database, written by
``flow/eco_snapshot.tcl`` in a session of its own, gives the cells and
nets as they were before the ECO. On run 37's ECO:

- 2,692 cells were new or changed;
- 5,293 nets lost their wires;
- 36,224 nets kept their wires;
- 38,499 nets kept their guides, and 3,866 were routed globally again.

Trial routes
============

The first trial kept the flow's layer adjustments. Its global route
overflowed by 40, since the kept wires take their tracks and the
adjustments derate the layers on top of that. It ran with
``-allow_congestion``. The detailed route reached 0 violations in 23
iterations. After the first antenna repair, the router then refused the
guides as congested (DRT-0352), and the trial stopped.

The second trial routed globally without derating, and had 0 overflow.
Its detailed route reached 0 violations in 18 iterations, and four
antenna rounds (54, 4, 1 and 0 nets) ended clean. The flow takes the
second trial's method.

The comment in ``flow/eco_route.tcl`` cites the first trial's 23
iterations. Run 39 itself took 18 (Table 2).

A copy of ``eco_post.tcl`` then extracted the second trial's database
and ran the stage's repair up to legalization, with no route. Before
repair it read setup +0.032 ns in func at slow, against -0.003 ns on
run 37's full reroute. After repair it read +0.095 ns, against +0.028
ns. The kept wires are the wires that the ECO timed on their
extraction.

Run 39's ECO route
==================

Table 2. ``eco_route`` of run 39 (``logs/eco_route.log``).

====================== ========================= =========================
Step                   Run 37 (whole reroute)    Run 39 (changed nets)
====================== ========================= =========================
Nets routed            41,517                    5,293
Global route overflow  0                         0
First iteration        31,025 violations         26,312 violations
To 0 violations        33 iterations             18 iterations
Antenna rounds (nets)  79, 5, 0                  54, 4, 1, 0
Wall time, 14 threads  8,042 s                   2,225 s
====================== ========================= =========================

``post_func`` then read setup +0.032 ns and hold -0.602 ns (slow, func)
on its extraction. It sized 5 cells, swapped pins on 10, and inserted
205 hold buffers. Its estimate after repair was setup +0.095 ns and hold
+0.100 ns at fast. Its route converged to 0 violations, and two antenna
rounds followed (2 nets, then none). It took 565 s.

Sign-off
========

``make signoff THREADS=14`` at d493c37 (1,776 s) gave:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 99 s
    PASS  slack        42 of 42 items passed, 101 s
    PASS  clocks       16 of 16 items passed, 193 s
    PASS  ir           2 of 2 items passed, 519 s
    PASS  lvs          11 of 11 items passed, 699 s
    PASS  drc          3 of 3 items passed, 1770 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wrangel_ras: 29 passed; not applicable: lock, frozen, levels, faults, record

Every other check passed as well: design, size, structure, placement,
crossings, antenna, bench, parasitics, corners, grid, equiv, macros,
coverage, constrained, exceptions, sdc, gatesim, power, mutants, routing
and rtl. lock is not applicable in the clone, which has no lock folder
beside it.

Table 3. Worst setup and hold path of each mode and corner
(``report.json``).

Setup and hold here include the output ports' items (``output_setup``,
``output_hold``), as the checklist counts them.

===== ======== ======== ==============================================================
Mode  Corner   Slack    Path
===== ======== ======== ==============================================================
func  slow     +0.050   setup: bank 0 SRAM ``A_DOUT[1]`` to the same SRAM's ``A_DIN[3]``
func  slow     +0.179   hold: bank 5's ``readout_data[32]_reg`` to its ``write_cycle_reg/SCD``
func  typ      +2.203   setup: ``raster_ready`` to ``bank_read_valid[4]_reg/D``
func  typ      +0.126   hold: as func slow
func  fast     +3.106   setup: ``raster_ready`` to ``bank_read_valid[4]_reg/D``
func  fast     +0.093   hold: ``ahb_hwdata[14]`` to ``u_ahb_regs.g_seg_count[3].count[14]_reg/D``
shift slow     +12.088  output setup: ``tap_tdo_reg`` to ``tap_tdo``
shift slow     +0.059   output hold: ``u_ahb_regs.tmpl_hi_reg[19]_reg`` to ``ahb_hrdata[19]``
shift typ      +12.646  output setup: ``tap_tdo_reg`` to ``tap_tdo``
shift typ      +0.049   output hold: as shift slow
shift fast     +12.967  output setup: ``tap_tdo_reg`` to ``tap_tdo``
shift fast     +0.033   output hold: as shift slow
===== ======== ======== ==============================================================

The worst hold is now an output port of the AHB read data in shift at
fast, +0.033 ns. In run 38 it was +0.070 ns, on an input path
(``sample_data[13]``). Run 38's shift setup at slow was +6.884 ns, on
``core_rst_n`` to the antenna diode ``ANTENNA_343``. That diode is not
in run 39, whose antenna rounds placed their own.

Own checks
==========

::

    8 passed, 0 failed                                   (check-scan-shift)
    15 passed, 0 failed                                  (check-reset-x)
    FAIL clock_skew: core_clk at slow: 4905 flops, insertion 3.091 to 4.106 ns
        (mean 3.376), skew 1.015 ns, at most 0.43
    FAIL clock_skew: core_clk at fast: 4905 flops, insertion 1.376 to 1.897 ns
        (mean 1.501), skew 0.521 ns, at most 0.43
    BIST FAULTS PASS wrangel_ras: 4 of 4 cases as expected

So ``make signoff`` exits with a failure, on core_clk register skew
alone. It reads 1.015 ns at slow, against 0.959 ns in runs 37 and 38.
The cause of that rise was not traced. The row stays in
signoff/pending. check_layout passed every other item:

- utilization 53.65%;
- decap 5.9% at least, 0 rows short;
- spares 195.6 um at most;
- pin sides and order;
- ahb_hclk and tap_tck skew, 0.352 and 0.177 ns;
- the SRAM leads, 0.820 to 1.272 ns at slow.

Table 4. Run 39 against run 38 (sign-off and own checks).

========================== ============= =============
Figure                     Run 38        Run 39
========================== ============= =============
Setup, func, slow          +0.031        +0.050
Hold, worst of both modes  +0.070 (fast) +0.033 (fast)
Electrical, pins over      0             0
IR drop, VDD / VSS         0.495 / 0.496 0.491 / 0.492 %
Power, workload            97.50 mW      97.30 mW
Cell area                  754,988 um2   754,333 um2
Wire length                3,577,964 um  3,574,874 um
core_clk skew, slow / fast 0.959 / 0.533 1.015 / 0.521
========================== ============= =============

runs/signoff.csv holds run 39's figures, written by ``--record``.
doc/checklist.rst is generated from run 39: 34 of 35 targets are met,
and core_clk skew is not. ``signoff run --release`` on run 39's build, in
a clone at 36e5538 (the commit of this record), gave SIGNOFF PASS with
30 passed; record compared 22 figures. That is release 1.2. The layout
picture, runs/r39_layout.png, is
the GDS before fill.

Stage times of run 39, in seconds at 14 threads (own checks at one
thread): ``eco_route`` 2,225, ``post_func`` 565, final and stream 12,
fill 200, views and pin table 239, sign-off 1,776, own checks 211. Run 37's stages
before the ECO route took 5,879 s (runs/r37_clean_build.rst, Table 1).
A whole build at those thread counts would then come to about 3.1
hours, against 4.6 hours for run 37.
That is an estimate from the two runs' stage times, not a measured
build.

What was not run
================

- No uninterrupted ``make signoff`` from an empty build was made. Run
  39 rests on run 37's route.
- Synthesis through global routing gave byte-identical databases at 7
  and 8 threads. 14 threads was not tried for those stages, so a whole
  build at 14 threads is not known to repeat run 39.
- The IR report and maps were not drawn again for run 39.
