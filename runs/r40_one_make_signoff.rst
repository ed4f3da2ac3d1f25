===============================================================
Run 40: one ``make signoff`` from an empty build at 14 threads
===============================================================

Run 40 is ``make signoff THREADS=14``, one call of ``make``, in a fresh
clone of f2a47a3 (release 1.2's head) with an empty build folder. Every
stage from synthesis to the sign-off ran in that call, all at 14
threads. No stage input changed during the run, and nothing was
committed before its sign-off: the views that ``[[rebuilt]]`` compares
were run 39's, committed at d493c37.

Result
======

``make signoff`` ran from 20:46 to 00:01 UTC (11,705 s of wall time)
and exited with a failure, on the own core_clk skew check alone:

- Sign-off: ``SIGNOFF PASS wrangel_ras: 29 passed; not applicable:
  lock, frozen, levels, faults, record``. Setup +0.0496 ns, hold
  +0.0333 ns, power 97.298 mW, cell area 7.5433e+05 um2, wire 3.5749e+06 um
  (the figures line of the sign-off log). ``--record`` wrote a
  runs/signoff.csv equal, byte for byte, to the committed one (run 39's).
- scripts/check_scan_shift.sh: 8 passed, 0 failed.
- scripts/check_reset_x.sh: 15 passed, 0 failed.
- scripts/check_bist_faults.sh on the final netlist: 4 of 4 cases as
  expected.
- scripts/check_layout.tcl: every item passes but ``clock_skew`` of
  core_clk, 1.015 ns at slow (3.091 to 4.106 ns, mean 3.376 ns) and
  0.521 ns at fast, against 0.43 ns; ahb_hclk 0.352 ns and tap_tck 0.177
  ns at slow; SRAM leads 0.820 to 1.272 ns; utilization 53.65%; least
  decap share 5.9%; spare distance 195.6 um; pin sides and order.

Every figure equals run 39's.

Repeatability
=============

Run 39's databases came from run 37's stages, which ran synthesis
through global routing at 7 threads and the rest at 14. Run 40 ran
every stage at 14 threads. Table 1 compares the files of the two builds.

Table 1. Run 40's files against run 39's build.

======================================= ==========================================
File                                    Against run 39's
======================================= ==========================================
1_synth.v                               equal (MD5)
5_global_place.odb                      equal
9_cts.odb, 10_repair.odb                equal
12_global_route.odb                     equal
13_route.odb                            equal
14_eco_func.odb, 14_eco.odb             equal
14_post_func.odb, 15_final.odb          equal
15_final.gds, 15_merged.gds             equal but for the dates of the library and
                                        its 279 cells (BGNLIB, BGNSTR); every other
                                        record equal
views: LEF, Liberty at three corners    equal to the committed views (``cmp``)
======================================= ==========================================

So synthesis through global routing gives the same databases at 7, 8
and 14 threads (runs 37 and 40, and a fresh clone at 8 threads that
is not recorded as a run), and the detailed route, the ECO and its route repeat at 14.

Stage times
===========

Table 2 gives each stage's wall time, from the build's stage_times.tsv.
During the detailed route a trial of run 41 ran beside it on one
thread, and short analysis sessions of 1 to 4 threads ran before it, so
the route's 5,289 s is longer than run 37's 4,563 s; the ECO route took
1,815 s against run 39's 2,225 s.

Table 2. Stage wall times of run 40 (s), 14 threads.

=============================== ====== =================================== ======
Stage                           Time   Stage                               Time
=============================== ====== =================================== ======
synth                           44     eco_func                            100
floorplan, pins, grid           12     eco_shift                           41
global_place                    108    eco_tap                             18
detail_place                    26     eco_route                           1,815
scan, spares                    21     post_func                           507
cts                             167    final, stream                       11
repair_func, repair_shift       116    fill                                164
decap                           3      views and pin table                 226
global_route                    862    sign-off                            1,919
route                           5,289  own checks (1 thread each)          246
=============================== ====== =================================== ======

The stages add to 11,695 s (3 h 15 min): 1,359 s through global
routing, 7,770 s from the detailed route to the ECO's repair, 401 s for
the final stage, GDS, fill, views and pin table, and 2,165 s for the
sign-off and the own checks. The own checks took 56 s (scan shift), 12 s
(reset), 100 s (layout) and 78 s (BIST faults).

What was not run
================

- ``--release`` was not run on run 40; release 1.2 (run 39) has the same
  databases and views.
- The layout picture and the IR report were not drawn again: the final
  database and GDS are run 39's (Table 1), whose picture is
  runs/r39_layout.png.
