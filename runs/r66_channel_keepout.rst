=====================================================
Runs 66 to 69: the freeze in the merge buffers
=====================================================

Runs 63 to 65 (runs/r61_closing_eco.rst) ended the global-route stage
at -0.72 ns. Their worst paths ran from the free counts and the
crossbar's ``need_q`` through the freeze, the gated hit valid bits and
every compare of a merge buffer into its entry counts. 1e06b49 moves the
freeze behind the compares: each merge buffer takes the beat's valid
bits as they are and applies the freeze only to its entry clock
enables, its fresh flags and its allocation count.
scripts/check_merge_freeze.sh runs the new buffer in lockstep with the
old one and finds every register equal. 5ab5a09 adds the template
write's hold on issue (plan Section 5.6).

Run 66: the RTL of 5ab5a09
==========================

``make global_route THREADS=8`` in a fresh clone. The placement
repair ended at -0.165 ns (runs 62 to 65: -0.73 to -1.24 ns), with bank
5's ``drain_select`` to an entry clock gate and the SRAM read paths
worst. The first global route then stopped with 382 tracks of overflow
(GRT-0116):

======== ========== ======= ==========
Layer    Resource   Demand  Overflow
======== ========== ======= ==========
Metal2   559,038    112,002 7
Metal3   834,800    252,797 239
Metal4   702,499    46,497  63
Metal5   876,247    88,072  73
======== ========== ======= ==========

All of it lay within x 900 to 1,050 um and y 600 to 1,000 um, the
west end of the channel between banks 1 and 2. Of the 329 gcells named
in the congestion report, 272 stood over the SRAM edges beside the
channel, with no horizontal track, crossed by 13 nets that found no
room in the channel: the clock trunks of ``core_clock`` and the
crossbar's slot clock among them. A count of the nets with a pin west
of x 980 um and one inside the channel gave 366, against 232 on run
65's placement. The same stage run on to its end with the overflow
allowed read -5.0 ns and was stopped.

Run 67: the channel mouths kept free (9e93bb9)
==============================================

A hard placement blockage keeps the first 150 um of each channel of the
west column free of cells. The decap stage at first put 118 cells in
the blockages (DPL-0004); decap_rows.tcl now counts them as occupied
(25f5e94). The first global route overflowed by 28 tracks, again at the
mouth of the channel between banks 1 and 2, and read -6.355 ns before
any repair. About 2,000 cells still stood in that channel, the merge
buffers of banks 4 and 5 among them, and 377 nets crossed into it.

Run 68 repeated run 67 with the Metal3 adjustment at 0 instead of 0.05,
for about 5% more Metal3 in the channel. Its placement came out
otherwise, and its first global route overflowed by 120 tracks. The
change was not kept.

Run 69: the channel middles kept free as well (6b4156b)
=======================================================

Each channel between facing SRAMs keeps a 40 um band along each SRAM
edge for its bank port; its middle takes no cells, nor do the mouths
of the west column's channels. Plan Table 4 puts the merge buffers in
the west zone and lets the channels carry only the drain path east. The
channel between banks 1 and 2 then held 23,000 um2 of cells (60,000 in
run 65), and 290 nets crossed into it. A blockage that covers a row in
part now takes the whole row for decap (043aa66).

The first global route ended with no overflow after 13 congestion
iterations. The stage then ran its clock balance, launch advance (64
buffers) and setup repair, and was stopped in the steps after the
repair to free the machine for run 70.

======================== ======== ========= ======== ==============
Point of the stage       WNS (ns) TNS (ns)  Hold     Run 65 WNS
======================== ======== ========= ======== ==============
placement repair         -0.238   -2.440    +0.056   -0.826
first global route       -3.268   -1307.4   -1.515   -2.375
after the clock balance  -2.387   -673.5    -0.919   -2.325
after the launch advance -2.284   -440.4    -0.919   -2.203
after the setup repair   -1.010   -113.2    -        -0.729
======================== ======== ========= ======== ==============

The global routes of the unrepaired placement (read in a session of
their own at 4 threads) put bank 5's ``drain_select`` at a clock arrival
of 7.04 ns against 5.31 ns at the entry counts that it feeds, -2.565 ns.
The tree's trunk buffers at the die's centre had gone to the band at bank
2's pin edge, since the channel middle was blocked, and the global
routes of two of them ran 1,822 and 2,124 um where run 65's ran 288 and
382 um.

Run 70: the blockages for global placement only (dc33e52)
=========================================================

The blockages are taken out once global placement is done, so that the
tree, the repair and the decap place their cells as in run 65. The first
global route again had no overflow and read -3.269 ns. The trunk was as
short as run 65's, and the worst path was now bank 5's ``head[3]`` to
its entry counts: launched at 6.00 ns against 3.59 ns at the capture,
with a ``sg13g2_buf_1`` (``place8237``) driving 0.483 pF for 1.5 ns.
That buffer stands at x 1,698 um, y 1,138 um, above bank 7, and its two
loads at x 1,656 um, y 896 um, at the east end of the channel between
banks 1 and 2: 284 um apart, and a global route of about ten times that.

============================ ======== ========= ======== ==========
Point of the stage           WNS (ns) TNS (ns)  Hold     Run 65 WNS
============================ ======== ========= ======== ==========
placement repair             -0.236   -3.045    +0.068   -0.826
first global route           -3.269   -1183.3   -1.235   -2.375
after the clock balance      -2.734   -730.1    -0.842   -2.325
after the launch advance     -1.955   -419.9    -0.842   -2.203
after the setup repair       -0.466   -62.7     -        -0.729
============================ ======== ========= ======== ==========

The setup repair's worst path was bank 0's read-modify-write
(``A_DIN[8]``), and the allocation path was no longer among the worst.
The chain step then took out 106 buffers and the second launch advance
two. The hold repair started at -1.224 ns (bank 7's ``A_WEN``; run 65's
started at -1.417 ns) and was stopped unfinished 85 minutes later, so
the stage wrote no database. For the first 40 of those minutes the
global-route sessions of runs 66 (with the overflow allowed) and 69,
which had been meant to stop, still ran beside it.

The congestion map of run 70's placement (``make congestion-map`` with
WRANGEL_CONGESTION_DB on the decap database, 4 threads) is
runs/r70_congestion_map.png. 3,965 of the 53,036 gcells outside the
macros read 100% on their fullest layer. The 40 um gap between the SRAM
columns reads 93% at y 605 to 626 um, beside banks 1 and 6, and holds
no row and no supply wire there: it is full of routes.

What the runs show
==================

The SRAM columns leave vertical routing in the middle of the die only in
the 40 um gap between them (x 1,665 to 1,705 um). The channels of both
columns line up in two corridors across the die (y 202 to 355 um and
758 to 911 um), and the east banks' ports are reached only through
them. Run 65 placed the merge buffers of banks 6 and 7 above the east
column and bank 5's in the corridor at 758 to 911 um, and routed. With
1e06b49's RTL the placer packs more of the merge logic into that
corridor's west mouth (run 66); kept out of the channels (runs 67 and
69), it moves to the area above the east column, from where bank 5's
port and the corridor are reached only down the gap, which the global
routes go round. A placement that puts each east bank's merge buffer at
its own corridor, or a wider gap between the columns, was not tried.

Not run or not checked
======================

- None of runs 66 to 70 was routed, since none came near meeting timing
  at the global route.
- The flow changes of 9e93bb9 (SRAM tap moves, decap in the closing ECO)
  act after the route and were not exercised by these runs.
- The channel blockages and their removal were checked by the floorplan
  check on run 69's global placement (all passed); the placement checks
  of later stages ran only as part of the stages.
