===================================================================
Runs 73 to 76: the west column's channel mouths and the closing ECO
===================================================================

Both runs lay out the RTL of 45f0b59 on the floorplan of runs 71 and
72 (r71_column_gap.rst), on a machine that replaced run 72's: the
build cache started empty.

Run 73: run 72 again from an empty build
========================================

``make global_route THREADS=6`` at 5383930, whose flow differs from
run 72's (f7af9c9) only in comments and an unused procedure. Every
stage ran (26 minutes through the global-route stage, that stage
996 s), and the stage ended exactly as run 72's: -0.942 ns (TNS
-23.432 ns) at slow, hold +0.088 ns at slow and +0.041 ns at fast, no
overflow. ``make route THREADS=14`` was then started on it and was
stopped after about an hour, in the router's iterations, for run 74.
Its databases were not kept.

The cause of run 72's worst path
================================

The worst path at the end of the stage is bank 1's read-modify-write,
from ``A_DOUT[1]`` to ``A_DIN[2]``: 6.91 ns of SRAM access and 3.22 ns
through 17 cells. The cells' places, read from the stage's database in
a session of its own (1 thread):

============================== ============================
Point of the path              Place (x, y in um)
============================== ============================
``A_DOUT[1]``                  822.5, 758.1
``wire11444`` (buf_8)          965.8, 771.1
``_39312_`` .. ``_39322_``     1,114.6 to 1,141.0, 782 to 790
``_39323_`` .. ``_39351_``     976.3 to 1,005.1, 775 to 786
``rebuffer16612``, ``_39381_`` 1,083.4 to 1,099.7, 775 to 782
``wire11267_back..`` (buf_8)   906.7, 763.6
``A_DIN[2]``                   826.4, 758.1
============================== ============================

Bank 1 stands at x 800.6 to 1,585.1 um with its pins on its top edge,
bit 0 at the west end. The global-placement log of the run gives the
channel keep-outs: "Channel mouth kept free: x 800.64 to 950.64, y
758.34 to 910.98 um" above bank 1, and the same over the first 150 um
of the two other channels of the west column. That keep-out covered
the whole height of the channel, the bands along the SRAM edges too,
so the bank port cells of bits 0 to 12 of banks 0 to 3 could not stand
beside their pins, and the path crosses the 150 um three times. The
adder cell ``_39312_`` takes ``A_DOUT[1]`` (through ``wire11444``) and
``increment_q[1]`` from its register at x 963.8 um, and stands 175 um
east of both.

Run 74: no mouth keep-out (f28f905)
===================================

f28f905 sets ``place(mouth_keepout)`` to 0: the middle keep-out of
each channel of the west column then starts at the column's edge, and
the bands along the SRAM edges stay open for the bank ports there as
elsewhere. The change was first tried in a clone at 1 thread through
the decap stage, then built from an empty build with ``make
global_route THREADS=6``, beside run 73's route. The placement repair
read the same at both thread counts.

======================== ======== ========= ======== ======== ========
Point of the stage       WNS (ns) TNS (ns)  Hold     Run 73   Run 73
                                                     WNS      TNS
======================== ======== ========= ======== ======== ========
placement repair         -0.120   -0.243    +0.047   -0.693   -17.42
first global route       -4.893   -420.0    -0.758   -1.634   -436.5
after the clock balance  -4.893   -253.1    -0.562   -1.572   -387.2
after the launch advance -3.425   -177.0    -0.468   -1.572   -292.2
end of the stage         -0.351   -10.08    +0.020   -0.942   -23.43
======================== ======== ========= ======== ======== ========

Hold is the worse of slow and fast. The first global route had no
overflow (Metal5 demand 71,499 tracks against 64,824 in run 73). At
the end of the stage (1,039 s) hold reads +0.053 ns at slow and +0.020
ns at fast, and the worst path is bank 3's read-modify-write at -0.35
ns; the ten worst ends are all bank 3's.

The first global route's -4.893 ns, read again on the decap database
in a session of its own (1 thread, global route and report_checks), is
bank 3's BIST compare: from ``readout_data[33]`` to ``bist_fail``
through ``_40468_`` (nand4_1) and ``_40469_`` (nor4_2), which drive
0.195 and 0.214 pF with slews of 3.48 and 3.16 ns. The next worst ends
were the merge buffers' ``entry_increment`` registers of banks 5 and 3
(-1.350 and -1.206 ns), as in run 72. The stage's setup repair
buffered the compare's nets, and it was no longer among the worst.

Route
=====

The stage's build was copied from the clone into the main build, and
``make route THREADS=14`` found every earlier stage up to date. The
route ran to its end in 2,329 s (run 72: 5,937 s). Its antenna rounds
went 96, 7 and 0 nets, so no net was split, and the router's last pass
left no violation.

================================ ============ ============
Route                            Run 74       Run 72
================================ ============ ============
Router violations                0            0
Nets in antenna violation        0            0
Antenna rounds                   3            5
Split buffers                    0            6
Wire length                      3,533,107 um 3,512,330 um
Vias                             320,885      322,757
================================ ============ ============

ECO
===

``make views THREADS=14`` on the routed database. The ECO's func
session read the extraction at -0.369 ns (TNS -1.07 ns) with hold
-0.344 ns at slow and -0.180 ns at fast, and ended at +0.052 ns with
hold +0.054, +0.053 and +0.051 ns at slow, typical and fast (its own
figures on the extraction and its estimates of the changed nets). The
shift session ended with hold +0.050 ns at slow and fast. The SRAM lead
step put one balance buffer on bank 2's clock pin (lead 1.390 ns) and
moved the taps of banks 3, 4 and 5 and of the template SRAM up the
tree, whose leads of 0.744 to 0.989 ns became 1.101 to 1.187 ns; this
is the first layout run in which the tap move (9e93bb9) acted. The TAP
step added no cell.

The first ECO route stopped with DRT-0206 (checkConnectivity) after
three iterations: seven nets, ``net15234`` on ``_31589_/A`` among them,
each had one pin that none of its kept guides reached. The decap
top-up of the ECO route forced decap into three full rows (225 cells
added) and legalized the placement, after the route had decided which
nets keep their guides and wires. Read again in a session of its own
(1 thread) on the tap database, the top-up moved 38 cells, and each of
the seven nets has one of them (the ``wire15235`` to ``wire11540``
buffers). 3ee8c4b tops up decap before the nets are judged, and the
ECO route then ran to its end in 1,189 s: 4,656 nets routed globally
again, the wires of 6,184 nets removed, 15 router iterations, antenna
rounds of 72, 1 and 0 nets, no router violation, wire length
3,567,161 um.

Last stage
==========

Both sessions at 7 threads, on the extraction of the ECO route.

================== ======== ======== ======== ======== ===========
Session            Setup    Setup    Hold     Seconds  core_clk
                   before   after    after             skew (est.)
================== ======== ======== ======== ======== ===========
post_func          -0.529   -0.309   +0.100   1,556    0.968 ns
post_skew          -0.210   -0.247   +0.100   477      1.228 ns
================== ======== ======== ======== ======== ===========

Setup at slow, hold the worse of slow, typical and fast, on each
session's own extraction with its estimates of the nets that it
changed. post_func took out 416 balance buffers above late registers
and added 61 at early ones, post_skew 20 and 30; neither straightened a
path, and 110 late registers had neither a balance buffer above them
nor a detour. After the last stage one setup end failed: the template
SRAM's ``A_MEN``, from ``u_hit_crossbar.need_q[22]`` through 24 cells
of the issue logic (5.74 ns), with the SRAM clocked 2.31 ns before the
register; every other end had +0.05 ns or more.

Closing ECO
===========

The closing ECO's func session read -0.171 ns (TNS -0.179 ns), all of
it at ``A_MEN``; its chain step took out two buffers, one of them
``wire11395`` on that path (``_20347_/B1`` -0.223 to -0.190 ns), and
its sizing left ``A_MEN`` at -0.27 ns. 2a3bdf7 and 0cf681f add
the SRAM clock delay after the sizing (flow/eco_fix.tcl). On the first
try it stopped at once on the template SRAM's input hold (+0.124 ns
against the margin and one buffer); with the rule that leaves an input
under the hold margin to the hold repair where its setup and hold
slack together reach both margins, it added four balance buffers on
the template SRAM's clock pin:

======== ================ ============ =========== ========
Buffers  Inputs' setup    Outputs'     Input hold  Lead
                          setup
======== ================ ============ =========== ========
0        -0.268           +2.779       +0.124      1.321
1        -0.176           +2.675       +0.080      1.216
2        -0.087           +2.576       +0.037      1.117
3        +0.002           +2.478       -0.005      1.019
======== ================ ============ =========== ========

Bank 3's inputs read +0.048 ns with its outputs at +0.048 ns, so it got
none. After the hold repair the session ended at +0.048 ns with hold
+0.185, +0.132 and +0.052 ns at slow, typical and fast, and its route
had no antenna violation. The shift session ended with hold +0.154,
+0.109 and +0.056 ns (from +0.026 ns at fast). The stages took 459 s
and 353 s.

Sign-off of run 74
==================

The views of this closing ECO were committed (9310521), and ``make
signoff THREADS=14`` ran at that commit. Sign-off failed three items,
each by a small amount, and passed the rest that had run when they were
read (lock, rebuilt, design, size, structure, antenna, placement,
crossings, bench 17 of 17, grid, equiv, coverage, macros, parasitics,
corners, exceptions, constrained, sdc, gatesim 24 of 24, power,
routing, rtl, mutants, ir, lvs):

- slack: setup in func at slow -0.0076 ns, bank 3's read-modify-write
  from ``A_DOUT[0]`` to ``A_DIN[13]``, one endpoint of 12,465; the
  closing ECO had read it at +0.048 ns.
- electrical: capacitance in both modes at slow, the template SRAM's
  ``A_DOUT[54]`` at 64.44 fF against 64 fF.
- clocks: tap_tck port skew in shift at slow, 1.5745 ns against 1.5 ns,
  ``u_ahb_regs.g_seg_count[0].count[9]_reg/CLK`` at 2.583 ns against a
  mean of 4.157 ns, 103 of 592 port registers over. In shift both clock
  muxes pass the test clock, and the AHB registers' branch is the
  shorter one.

9b3e33a and 819a269 add to the closing ECO a buffer beside each driver
within 3% of its capacitance limit, balance buffers on the clock mux
output above shift-mode port registers that are early by over 1.0 ns,
and a setup margin of 0.10 ns for its sizing (run 75).

Run 75: the closing ECO again (819a269, 9ba9aec)
================================================

Run 74's last-stage database through the closing ECO of 819a269 and
the final stage of 9ba9aec, in a clone, then ``make signoff
THREADS=15`` at 8ffd5f1 with its views.

- The func session's SRAM delay gave the template SRAM the same four
  buffers (inputs -0.268 to +0.091 ns on its reading, lead 1.321 to
  0.920 ns); bank 3 stopped with inputs at +0.048 ns and outputs at
  +0.048 ns, as before, so the 0.10 ns margin gained nothing there.
  The capacitance step buffered the template SRAM's ``A_DOUT[54]``
  (``fix_cap_017734``), the one driver within 3%. The session ended at
  +0.048 ns, hold +0.052 ns at fast.
- The shift session's first try, at a 1.35 ns bound, added nothing; at
  1.0 ns it put three balance buffers on ``ahb_clock``, the AHB clock
  mux's output, and its reading went from 166 registers early (earliest
  ``count[9]`` at 2.712 ns, mean 3.867 ns) to none (3.062 ns, mean
  4.008 ns). Hold ended at +0.058 ns at fast.
- The final stage removed the nine 17-cut TopVia1 arrays.

Sign-off passed electrical and clocks this time, and failed slack
alone: setup -0.0134 ns in func at slow, bank 3 from ``A_DOUT[32]`` to
``A_DIN[44]``, one endpoint, which the closing ECO had read at +0.07
ns (arrival 11.65 against sign-off's 11.732 ns). DRC passed, with no marker.

47869ab let the closing ECO's setup repair rebuffer as well. On run
74's last-stage database that func session removed five buffers and
inserted 26, and ended at -0.245 ns on its own reading
(``free_count[23]``, merge-buffer ends of banks 5 and 6), against
+0.048 ns with sizing alone, so 7fe87b0 takes it back. The sign-off of
run 75 had run in the main build, where ``make signoff`` then found
flow/eco_fix.tcl changed by the next commit and started the closing
ECO again before its own checks; it was stopped, so run 75's own checks
(scan shift, reset, layout, BIST faults) did not run.

Run 76: a settle session in the closing ECO (6ec2e9b)
=====================================================

6ec2e9b adds a third closing session, settle: func setup (sizing only)
and hold again, with the SRAM clock delay and capacitance steps, on the
extraction of the shift session's route. The func and shift sessions
repeated run 75's (362 and 251 s, the shift session's three buffers on
``ahb_clock``, hold +0.058 ns at fast). The settle session (300 s) read
-0.013 ns at slow at its start, bank 3's read-modify-write, the figure
that sign-off had read on run 75, and ended at +0.048 ns (bank 2's
``A_DIN[0]``) with hold +0.185, +0.142 and +0.058 ns. Its capacitance
step buffered bank 3's ``A_DOUT[2]`` (``fix_cap_017754``), and its
route had no antenna violation. The views were committed (2f41bcf), and
``make signoff THREADS=15`` ran at that commit with the build of the
clone.

Sign-off of run 76
------------------

SIGNOFF PASS with 30 checks passed (lock, frozen, levels, faults and
record not applicable), in 1,589 s, most of it the DRC decks
(1,582 s).

============================== =====================================
Figure (sign-off)              Run 76
============================== =====================================
Setup, func, slow              +0.001256 ns (bank 3 read-modify-write)
Setup, shift, slow             +3.630 ns
Hold, slow / typical / fast    +0.185 / +0.142 / +0.057 ns
Shift port skew, tap_tck       1.313 ns (at most 1.5)
Clock-pin slew                 110 ps
IR drop VSS / VDD              0.403% / 0.481%
Power, test=workload           98.97 mW
DRC markers                    0
Cells placed                   40,600
Cell area                      740,535 um2
Utilization                    53.37%
Wire length                    3,565,012 um
Vias                           329,978
============================== =====================================

The own checks that ``make signoff`` runs after it: scan shift 8 of 8
chains, reset 15 of 15 outputs known, BIST faults 4 of 4 cases, and
the layout check (scripts/check_layout.tcl) passed utilization (53.31%),
decap (least share 6.5%), 81 spare groups (greatest distance 195.6 um),
ahb_hclk skew 0.324 ns, tap_tck skew 0.215 ns and the ten SRAM leads
(0.794 to 1.226 ns), and failed core_clk register skew: 1.305 ns at
slow (3.657 to 4.962 ns, mean 3.866 ns) and 0.681 ns at fast, against
0.43 ns. ``make signoff`` therefore exits 1.

``signoff run signoff/wrangel_ras.toml -D build=build/wrangel_ras
--release -j 8 --out build/signoff/release`` on the same build, at
d2af485 (run 76's runs/signoff.csv committed), beside the own checks:
SIGNOFF PASS with 31 checks passed, record 22 of 22, frozen, levels and
faults not applicable, DRC 1,142 s. doc/checklist.rst is generated from
run 76 with the ``clock_skew`` row of signoff/pending: 34 of 35 targets
met.

The layout picture (GDS before fill, ``flow/layout_image.py``) is
runs/r76_layout.png.

Not run or not checked
======================

- core_clk register skew is not met in run 76 (1.305 ns at slow against
  0.43 ns); no change aimed at it was tried in these runs.
- Run 75's own checks did not run (its build was taken over by the next
  closing ECO), and runs 74 and 75 were not taken through ``--release``.
- Setup of run 76 is met by 1.3 ps. The settle session's own changes
  (sizing, one capacitance buffer on bank 3's ``A_DOUT[2]``) carry
  estimates until sign-off.
- The tap move's effect on the template SRAM's ``A_MEN`` (0.2 ns of the
  0.27 ns miss) is inferred from the lead it reported, 0.989 to 1.187
  ns; the path was not timed with the tap left in place.
- The overlapping grid vias are removed after the fact; the grid stage
  that makes them was not changed, since that reruns every stage.
- The AHB tree is about 0.35 ns later in func mode after the shift-mode step;
  func timing after it was read only by sign-off.
- The IR report and maps of run 76 were not drawn; the congestion map
  of run 74's placement was not drawn.
- Run 74's placement was built at 6 threads, its route at 14 and its
  last two stages at 7, so ``make`` at another thread count does not
  repeat it.
