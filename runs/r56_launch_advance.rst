=================================================
Runs 56 to 60: launch advance at the global route
=================================================

Run 55 (7afc52b, runs/r52_crossing_mends.rst) ended the global-route
stage of the mended RTL at -0.657 ns (TNS -107.9 ns). Its worst paths
ran from the crossbar's ``need_q`` and bank 5's hit word copies into
the merge buffers' ``entry_increment`` registers and entry gates. On
its global routes (one analysis session, 4 threads):

- ``u_hit_crossbar.need_q[22]`` was clocked at 4.99 ns, behind three
  balance buffers: two above the slot gate (0.14 and 0.12 ns) and one
  above its leaf (0.29 ns, 0.52 ns with the wire before it).
- ``bank_hit_word[188]`` was clocked at 3.78 ns, behind eight balance
  buffers above bank 5's hit-word gate (five from the tree stage, three
  from the global-route stage), 0.11 to 0.13 ns each.
- The merge-buffer registers that capture their paths were clocked at
  3.4 ns, and the entry gates at 2.8 ns.

The balance of the tree stage and of the global-route stage delays
every leaf that is early against the clock's 90th percentile. It does
not know which registers launch the critical paths, and the tree
builder's estimate put the slot branch early: the placement estimate
gave ``need_q[22]`` 4.09 ns, the global routes 4.99 ns. The slot
branch's 64 registers lie over about 1,000 by 480 um, and its tree
cells are up to 600 um apart.

The last stage (eco_post.tcl) already takes balance buffers out above
registers that launch failing paths (``advance_launch_registers``),
where every cell clocked below the buffer has the room: setup slack at
its data inputs, hold slack at its outputs. 7501bbf runs that procedure
in the global-route stage, after its balance and before its repair.

The room of the balance buffers above ``need_q[22]`` and
``bank_hit_word[188]`` on run 55's global routes, as the last stage
computes it:

=========================== ========= ======= =======================================
Buffer                      Delay     Cells   Least slack below (ns)
                            (ns)      below
=========================== ========= ======= =======================================
clkbal_79719132 (leaf)      0.291     4       0.249, ``need_q[20]/Q`` (hold)
clkbal_49618831 (slot gate) 0.117     65      0.144, ``slot_valid[10]/Q`` (hold)
clkbal_12018455 (slot gate) 0.136     65      0.144, ``slot_valid[10]/Q`` (hold)
delaybuf_25/26_core_clk     0.12      866     -0.483, bank 6 ``entry_increment[15]/D``
eight above bank 5's copies 0.11-0.13 37      0.073, ``bank_hit_bin[44]/Q`` (hold)
=========================== ========= ======= =======================================

The hold limits lie at the registers' outputs. With the paths into scan
data inputs (SCD) left out, the room of the slot-gate buffers is 0.541
ns and that of the first buffer above bank 5's copies 0.283 ns (run 58,
below). The hold repair that follows buffers the scan paths at their
scan inputs, off every func path.

The runs
========

Each trial is ``make global_route THREADS=4`` in a clone of 12d4113
with run 55's build through the decap stage and its own
``flow/global_route.tcl``. Figures are the stage's own reports at the
slow corner; hold at the fast corner.

========= =================================== ========= ========== ========== ===========
Run       Global-route stage                  Buffers   WNS (ns)   TNS (ns)   Hold, fast
                                              removed                         (ns)
========= =================================== ========= ========== ========== ===========
55        head's flow (7afc52b)               -         -0.657     -107.9     +0.035
56        advance with the last stage's room  1         -0.373     -58.0      +0.001
57        as 56, and a 1.0 ns slew bound      1         -          -          -
          before its repair
58        advance, hold room without SCD      -         -          -          -
          paths
59        as 58, room search cut short        34        -0.292     -29.4      -0.065
          (7501bbf's flow)
========= =================================== ========= ========== ========== ===========

- Run 56 removed one buffer (bank 7's ``drain_select`` leaf): every
  other room was held by a hold path into a scan input. Its figures
  differ from run 55's by more than that buffer can explain. The stage
  repeats exactly on the same inputs (below), so the difference comes
  from the incremental global routes after the change, which the stage's
  estimate follows: it is a measure of how far one small change moves
  this estimate, not a gain.
- Run 57's repair_design did not finish its first iteration in 12
  minutes; it was stopped, and no slew bound was added.
- Run 58 searched the hold paths of every output below each buffer. It
  was stopped in its third round, after its first 20 removals, which
  equal run 59's first 20.
- Run 59 searches only where an output's hold slack would set the room,
  keeps each search while that slack stays as it was, and stops once
  the room is below 0.09 ns. It removed 8, 12, 7, 4, 2 and 1 buffers in
  its six rounds, in 6 minutes at 4 threads. Its setup repair started
  at -1.528 ns (run 56: -1.819 ns) and ended at -0.246 ns with 636
  endpoints failing (run 56: 1,012). The hold repair took the stage to
  -0.292 ns, and the antenna repair's diodes left fast hold at -0.065
  ns, which the ECO repairs.

In run 59's ten worst paths, every one is an SRAM read-modify-write
path (``A_DOUT`` to ``A_DIN`` of the same macro, banks 0, 1, 3 and 5).
The allocation path is no longer among them. This is the class that
was worst in run 37 at -0.187 ns, from which run 48 was signed off.

Run 60: 7501bbf routed
======================

Run 60 is ``make views THREADS=14`` in run 59's clone, checked out at
7501bbf, on run 55's build through the decap stage. Before it, a
``make global_route THREADS=14`` in the same clone ran the stage by
mistake with 12d4113's ``flow/global_route.tcl`` put back. It gave run
55's figures to the last digit (-0.657 ns, TNS -107.862 ns) and
overwrote run 59's database, so run 60 ran the stage again:

- Global route at 14 threads: run 59's figures to the last digit
  (-0.292 ns, TNS -29.414 ns, fast hold -0.065 ns), with the same 34
  buffers removed in the same rounds, 1,344 s.
- Detailed route: 0 violations after 26 iterations, then antenna
  repairs of 71, 9 and 2 nets, each routed to 0 violations; 7,208 s.
- ECO on the extraction (figures at slow; hold slow, typical, fast):

  =============== =========== =========== ====================
  Stage           Setup (ns)  TNS (ns)    Hold (ns)
  =============== =========== =========== ====================
  eco_func before -0.717      -36.932     -0.185, -0.109, -0.078
  eco_func after  +0.054      0.000       +0.085, +0.076, +0.050
  eco_shift after +3.614      0.000       +0.070, +0.072, +0.050
  =============== =========== =========== ====================

- ECO route: 0 violations after 36 iterations, 2,787 s.
- Last stage, first session (``post_func``, 7 threads, 1,856 s), on its
  own extraction: -0.157 ns (TNS -0.707 ns) before its repair and
  -0.105 ns (TNS -0.153 ns) after it, hold +0.122, +0.147 and +0.100
  ns. Its worst path is bank 3's read-modify-write, ``A_DOUT[48]`` to
  ``A_DIN[50]``, through 13 ``sg13g2_buf_1`` of the resizer's in series
  (1.4 ns).
- Last stage, second session (``post_skew``): -0.177 ns (TNS -0.985
  ns) before its repair. Its register balance read core_clk's skew at
  1.274, 1.155 and 0.962 ns in its first three rounds (window 3.49 to
  3.82 ns). In the third round it straightened a clock path at
  ``clkbuf_3_0_0_g_bank\[4\].u_merge_buffer.drain_clock``. The
  procedure's guard found that cell by its name, ``remove_buffers``
  then reported the same name as not found (STA-0349) and, given
  nothing, removed 15,066 buffers; the session stopped at the next
  ``insert_buffer`` (RSZ-3006) and wrote no database.

881bdb5 hands ``remove_buffers`` the instance that the guard found and
stops the stage when more than one cell goes. Its first run is the
last stage on run 60's ECO route; it had not ended when this record was
written, so run 60 has no final database, views or sign-off.

Not run
=======

- Sign-off, the own checks on a final netlist, the congestion map, the
  IR report and the layout picture, for every run of this record.
- The guard added by 881bdb5 has not been seen to stop a stage.

