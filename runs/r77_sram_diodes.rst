=========================================
Run 77: Antenna Diodes at the SRAMs
=========================================

Cause
=====

The kit's antenna deck, made strict so that a diffusion protects a gate
only from the metal layer that joins it, read run 76's GDS at a
cumulative ratio of 230 on Metal3 against 200, on the net into
``u_desc_ram.u_macro/A_BIST_ADDR[4]`` (``net15276``). The SRAM
abstracts give each pin only part of the macro's own wire on Metal2
(``ANTENNAPARTIALMETALAREA 11.9327`` on that pin) and the GDS holds the
rest, with its gates, so ``check_antennas`` passed the net, as sign-off
did. The kit's own deck passes it too, since it counts a driver that
only a higher metal joins.

Fix
===

de79a6c adds the stage ``diodes`` between the repair and decap stages
(flow/diodes.tcl, flow/sram_diodes.tcl). Every SRAM input and every
gate that an SRAM output drives gets an ``sg13g2_antennanp``. The SRAM
pins' diodes are packed in x order into the four rows nearest the pin
edge and held while the logic makes way, then the gates' diodes beside
the gates in the same way (f34d664), and a pin still bare gets a diode
legalized around the others. A diode counts for a pin within 20 um,
matched one to one. The ECO route tops up pins whose diode an edit took
away, and the last stage and closing ECO do so for the nets that their
session changed (cb99857). The layout check has the item
``sram_diodes``, and ``make check-antenna-strict`` runs the strict deck
on the final GDS (``make signoff`` runs it beside sign-off).

Build
=====

Run 77 is built from an empty build folder on a new machine:
``make repair THREADS=6`` and ``make global_route THREADS=6`` at
f34d664 (the stages through repair read as run 74's), ``make route
THREADS=14``, then ``make gds views THREADS=14`` (the last stage and
closing ECO at 7 threads) with the top-up of cb99857.

Stage times: global route 1,583 s, route 4,912 s, ECO route 3,027 s,
first last-stage session 2,480 s (7 threads). The last stage's second
session and the closing ECO ran at 14 threads (``POST_THREADS=14``), to
save time; ``make`` at the default of 7 would not repeat them.

Diodes
======

Table 1 gives the SRAM pins and driven gates, and those without a diode
within 20 um, at each point of the build. The counts come from
``sram_diode_targets`` and ``unprotected_sram_pins`` read on each
database in a session of its own.

Table 1. Diodes at the SRAMs.

==================== ======= ============ ========= ===========================
Database             Pins    Without one  Diodes    Note
==================== ======= ============ ========= ===========================
10_diodes.odb        4,702   0            4,713     11 legalized around others
12_global_route.odb  4,466   502          4,815     repair's buffers in between
13_route.odb         4,466   502          4,917     antenna repair's diodes
14_eco_func.odb      4,443   934          4,917     ECO repair's buffers
14_eco.odb           4,443   329          6,297     top-up of 1,380
==================== ======= ============ ========= ===========================

The global-route stage's repair put buffers between drivers and 502 of
the pins, which left those diodes on the driver side, and the route
stage does not top up. The ECO route's top-up added 1,380 diodes, 395
of them legalized around the others, and 329 pins kept no diode within
20 um in crowded rows. A session that topped up every bare pin would
add another far diode for each of those in every later session, so
cb99857 makes the last stage and the closing ECO judge only the nets
that they changed (8 new diodes in the first last-stage session).

Route
=====

The route ran 4,912 s (run 74: 2,329 s), with antenna rounds of 55, 6,
1 and 0 nets; round 2 split
``bank_hit_word[156]`` (ratio 206.2) with one buffer. Wire length
3,573,222 um, 333,073 vias. The ECO route (3,027 s) removed the wires
of 8,177 nets, since the top-up's legalization moved 8,586 cells,
and ran antenna rounds of 81, 2 and 0 nets; wire length 3,631,285 um.

Strict antenna deck
===================

The ECO route's DEF (``14_eco.def``) was streamed with the SRAM
layouts, without fill, and read by the strict deck at 4 threads
(1,083 s). No ratio is above 220 and no marker lies at an SRAM: two
gates stand just over 200, each flagged on every layer above.

::

    Ant.b_Metal2 at (165.835, 1163.020) um: sum_m1_m2 200.21, stands (at most 220), in raster_data\[24\]_reg (sg13g2_sdfrbpq_1)
    Ant.b_Metal4 at (1893.245, 1197.225) um: sum_m1_m4 200.02, stands (at most 220), in place10167 (sg13g2_buf_1)
    antenna_strict: 20 markers, 0 above 220

Last stage and closing ECO
==========================

Table 2 gives each session's reading of the slow corner in func, on the
extraction of the database that it read and at its end (its estimate
of the nets it changed). Hold is the worst of slow and fast.

Table 2. Last stage and closing ECO, func at slow.

================= ========= ========= ========= ========= ======= ======
Session           Read WNS  Read TNS  End WNS   End TNS   Hold    Diodes
================= ========= ========= ========= ========= ======= ======
post_func         -0.404    -3.707    -0.221    -1.086    +0.112  8
post_skew         -0.378    -3.733    -         -         -       1
fix_func          -0.305    -3.801    -0.235    -1.674    +0.177  6
fix_shift         -         -         -         -         +0.051  0
fix_settle        -0.357    -4.929    -0.212    -1.721    +0.051  3
================= ========= ========= ========= ========= ======= ======

The worst ends are the banks' read-modify-write paths into ``A_DIN``:
bank 6 ``A_DIN[7]`` at -0.24 ns and bank 3 ``A_DIN[14]`` at -0.19 ns
after the closing ECO's func session. The SRAM clock delay of that
session stops on them, since they start and end at the same SRAM
(bank 6 stopped with its inputs and outputs both at -0.235 ns). Run 76
met the same paths by 1.3 ps, so the diodes' load and the logic that
their legalization moved cost about 0.2 ns there. No change aimed at
these paths was tried.

The settle session stopped with a segmentation fault after its repair:
``renew_nets`` (flow/eco_post_procs.tcl) destroyed a net under the
incremental global route, and ``grt::GlobalRouter::removeNet`` crashed
in ``FrNet::getLayerEdgeCost``. Run again at 7 threads (``make gds
views THREADS=14 POST_THREADS=7``), the session read and repaired to the
same figures and stopped at the same point. A copy of the session that
stops before ``renew_nets`` (outside the flow, not committed) listed
the nets it renews: 155 nets that have loads and global-route guides
but no wire after the repair, on cells such as ``sg13g2_a21oi_2`` (86
pins) and ``sg13g2_nand2_2`` (54), 46 of them with a diode. Why they
lost their wires was not found. Run 77 therefore has no final database, GDS, views or sign-off;
the closing ECO's shift database (``14_fix_shift.odb``) is its last.

Not run or not checked
======================

- Sign-off, the own checks and the strict deck on a final GDS: no final
  database was written.
- The strict deck read the ECO route's DEF, whose nets the last stage
  and the closing ECO changed in part (18 more diodes, and their own
  repairs), without fill.
- Why 155 nets lost their wires in the settle session was not found.
- The last stage's second session and the closing ECO ran at 14
  threads, not the flow's 7.
