=====================================================
Runs 71 and 72: the gap between the SRAM columns
=====================================================

Runs 66 to 70 (r66_channel_keepout.rst) ended at the global-route
stage. Run 70's congestion map showed the 40 um gap between the SRAM
columns full, and its first global route read -3.269 ns and hold
-1.345 ns. Both runs below lay out the RTL of 45f0b59, which adds the
kept BIST start (45f0b59) to that of runs 66 to 70.

Run 70's first global routes, read again
========================================

The decap database of run 70 was globally routed again in a session of
its own (2 threads), and its worst hold path at fast was read. It ends
at bank 7's ``A_ADDR[0]``, -1.345 ns. The SRAM's clock reaches its pin
through two nets whose global routes are long: ``clkbuf_1_1_2`` drives
0.475 pF with 0.533 ns of wire delay and a 1.008 ns slew, and
``macro_clock_7_buffer`` drives 0.321 pF with 0.383 ns of wire and a
0.967 ns slew at ``A_CLK``. At that slew the SRAM's hold time is
0.824 ns. The clock reaches ``A_CLK`` at 2.48 ns, and the data from
the bank port's ``word_q[0]`` at 1.99 ns.

Run 71: the RTL of 45f0b59 on the 40 um gap
===========================================

``make global_route THREADS=6`` in a fresh clone of c75a7e0, beside
run 72. The placement repair ended at -0.345 ns, and the first global
route (no overflow) read -2.769 ns and hold -0.640 ns. The run was
stopped there to free its threads.

Run 72: 120 um between the columns (b3e34f5)
============================================

Column A stands 120 um west of column B, so the west zone is 789 um
wide (planned about 800), and a row minimum of 115 um cuts the 110 um
row pieces of the gap beside the SRAMs, leaving it for routes alone.
Rows that cross the gap in the channels, and north of column B, stay.

``make global_route THREADS=6`` in a fresh clone of c75a7e0 with the
change. The stage ran to its end in 1,036 s, its hold repair in a few
minutes (126 buffers), where run 70's stopped unfinished after 85. The
``make`` above the stage was stopped by mistake (with run 71's) while
its OpenROAD session ran on. That session ended normally and wrote the
database, and the stage's record was then written by hand with
``flow/stale.tcl record`` on the same inputs, its time taken from the
file dates.

======================== ======== ========= ======== ======== ==========
Point of the stage       WNS (ns) TNS (ns)  Hold     Run 71   Run 70
======================== ======== ========= ======== ======== ==========
placement repair         -0.693   -17.42    +0.046   -0.345   -0.236
first global route       -1.634   -436.5    -0.289   -2.769   -3.269
after the clock balance  -1.572   -387.2    -0.155   -        -2.734
after the launch advance -1.572   -292.2    -0.155   -        -1.955
after the setup repair   -0.760   -63.2     -        -        -0.466
end of the stage         -0.942   -23.4     +0.041   -        -
======================== ======== ========= ======== ======== ==========

Hold is the worse of slow and fast. The clock balance added 673
buffers (run 70: 899). The first global route had no overflow and less
Metal5 demand than run 71's (64,824 against 79,227 tracks).

At the first global route the worst setup ends were the merge buffers'
``entry_increment`` registers of banks 0 to 5 (-1.0 to -1.6 ns), and
the worst hold was -0.27 ns at bank 6's ``word_q``. At the end of the
stage the worst path is bank 1's read-modify-write, from ``A_DOUT[1]``
to ``A_DIN[2]``: 6.91 ns of SRAM access and 3.22 ns through 17 cells,
against the 0.94 ns that the SRAM's setup gives back. Its cells stand
between x 907 and 1,141 um along bank 1's pin edge, and the path runs
east and west across that span three times. The chain step after the
setup repair took out 109 buffers, and the worst slack fell from
-0.760 to -0.942 ns over the steps that followed (chain removal, hold
repair, antenna repair).

The congestion map of run 72's placement (``make congestion-map
THREADS=3`` with WRANGEL_CONGESTION_DB on the decap database) is
runs/r72_congestion_map.png. 3,757 of the 53,036 gcells outside the
macros read 100% on their fullest layer (run 70: 3,965), and the gap
now reads clear beside the SRAMs.

Route
=====

``make route THREADS=12`` on the stage's database. Detailed routing
reached 3 violations, but the antenna rounds did not converge: 106
nets in violation, then 9, 2, 2, 1 and 1, and the stage stopped after
its fifth round without a database. The last net, ``_18712_``, runs
from an inverter at x 1,676 um, y 809 um to bank 5's
``increment_q[6]`` at y 333 um, 476 um down the column gap, with a
Metal2 ratio of 407 against 200. The other nets of rounds 1 to 3 were
bank 5's ``increment_q[0]`` and ``[2]`` the same way. repair_antennas
placed a diode in each round, and none was joined to that Metal2 run.

75c97b8 splits a signal net that is still in violation after two diode
rounds by buffers spaced from the failing gate towards its driver
(flow/route_antennas.tcl). The route stage was run again with it at 14
threads. Its antenna rounds went 106, 9 and 2 nets as before, and
round 2 split the two increment_q nets (ratios 386.2 and 413.1, two
buffers each). Round 3 found one more net, ``bank_data[326]`` into a
gate of bank 5's readout (ratio 427.3), and the stage stopped with
"invalid command name NULL": the split asked again for the name of
round 2's first buffer. f7af9c9 gives each buffer the first free name,
and the route stage was started a third time at 14 threads.

The third route ran to its end in 5,937 s (its first 25 minutes beside
a CI run held to three cores). The antenna rounds went 106, 9, 2
(split, four buffers), 1 (``bank_data[326]`` split, two buffers) and 0
nets, and the router's last pass left no violation.

================================ ============
Route of run 72                  Value
================================ ============
Router violations                0
Nets in antenna violation        0
Split buffers                    6
Wire length                      3,512,330 um
Vias                             322,757
================================ ============

No timing was read on the routed database. The ECO stage was started
on it and was still running when this record was written.

Not run or not checked
======================

- Run 71 stopped at its first global route, so the two floorplans are
  compared there and at the placement repair only.
- The routed database of run 72 has not been extracted or timed, and no
  DRC deck has run on it; the router's count is the only DRC figure.
- The bank 5 nets of the route show that bank 5's merge logic still
  stands far from its port: its increment_q nets run from the gap at
  the height of the channel between banks 6 and 7 down to the one
  between banks 4 and 5. A placement
  that keeps each east bank's merge logic beside its port was not
  tried.
- The chain step's loss of 0.18 ns after the setup repair was not
  traced.
