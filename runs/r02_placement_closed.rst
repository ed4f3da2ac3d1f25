=========================================
Run 02: placed timing closed
=========================================

Run 02 is a series of placements that took the worst slack at the slow
corner in ``func`` from -1.398 ns to -0.003 ns, judged as in run 01 but
with the SRAM clock pins 1.0 ns early. That lead is the plan's useful
skew (plan Section 11.5), which the clock tree builds later, and it is
set only in the placement scripts, never in the sign-off constraints.

The rebuffer chains of run 01 were delay that repair_timing added by
buffering on the bank port's read-modify-write path. Setup repair before
the clock tree now only removes buffers, sizes up and swaps pins, and no
hold repair runs before the tree. With the chains gone, the path showed
a second cause: flat ABC mapped ``A_DOUT`` to ``A_DIN`` 19 cells deep,
because it sees that path start at 0 ns. ``bank_port`` is now mapped on
its own, where that path is the critical one, and then flattened. Its
cells sit 9 to 12 um from the macro's pin edge on average, 31.7 um at
most.

Tie cells are shared: the reset pins of flops without reset are grouped
by location, up to 8 pins a tie cell within a 150 um box, which took
4,644 tie cells to 606. Yosys' own ABC script gave fewer cells and better
slack than the delay-oriented script of run 01 (Table 1, rows 2 and 3).
A setup margin of 0.1 ns in repair covers what legalization gives back.

The series also measured the merge entries study of plan Section 12.4.
Six entries were chosen (commit of ``MERGE_ENTRIES = 6``).

Table 1. Placements of run 02, slow corner, ``func``, ideal clocks with
the SRAM lead.

=== ========== ================================== ======== ======== ====== ========= ========== =========== =====
#   RTL        Change                             WNS (ns) TNS (ns) Hold   Overflow  Instances  Area (um2)  Util
=== ========== ================================== ======== ======== ====== ========= ========== =========== =====
0   ae48932    flow of run 01                     -1.398   -16.674  -      -         49,299     2,189,521   54%
1   ae48932    repair without buffering, SRAM     -0.443   -19.998  -      -         45,012     2,158,629   54%
               lead, shared ties
2   188db78    ``bank_port`` mapped alone         -0.192   -2.930   -      0.099     45,059     2,165,925   53%
3   188db78    Yosys' ABC script                  -0.046   -0.525   -      0.099     40,199     2,150,374   54%
4   188db78    tie groups up to 150 um            -0.046   -0.524   +0.070 0.099     39,628     2,146,230   54%
5   188db78    setup margin 0.1 ns                -0.000   -0.000   +0.070 0.099     39,628     2,146,357   54%
6   abdc34c    ``MERGE_ENTRIES`` = 6              -0.003   -0.005   +0.069 0.100     33,515     2,054,412   54%
=== ========== ================================== ======== ======== ====== ========= ========== =========== =====

Overflow is the global placer's density overflow, since nothing was
routed. The worst paths of row 6 are::

    -0.003  10 cells  g_bank[3] A_DOUT[1]  -> g_bank[3] A_DIN[5]
    -0.002  18 cells  u_hit_crossbar.slot_valid[25]_reg -> fetch_data[5]_reg
     0.032   8 cells  g_bank[3] A_DOUT[33] -> g_bank[3] A_DIN[38]

Row 6 is within the 5% goal of the period (-0.43 ns). ``scan_en`` still
drives 5,179 scan-enable pins unbuffered at this stage, which shows as
max-slew violations on that net alone, until scan stitching builds its
tree. The picture is ``r02_placed.png``.
