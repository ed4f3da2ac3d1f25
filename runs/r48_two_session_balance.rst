==================================================================
Runs 48 to 50: the last stage in two sessions, core_clk skew met
==================================================================

Run 48 is the first run whose ``make signoff`` passes every check:
SIGNOFF PASS (29 passed) and every own script, core_clk register skew
included (0.386 ns at slow against 0.43 ns). Its flow is ee1d77b's;
c27f580 pins the last stage at the 7 threads that run 48 used. Run 50,
one ``make signoff`` from an empty build at c27f580, repeats it to the
database and gives the same SIGNOFF PASS and own checks.

The change (ee1d77b)
====================

Run 47 (runs/r42_register_skew.rst) balanced core_clk's registers by
hand in the last stage, with removal before its incremental global
route, and left 0.701 ns at slow on its final database. Its late
registers, read on clean14's arrivals of run 47's final database
(scripts/check_layout.tcl's extraction, slow), were of three kinds:

- Registers behind the balance buffers that the step itself had added
  (``post_bal_``), which the step did not count as balance buffers, so a
  second pass could not take them out: the crossbar's slot_valid[10]
  and need_q[9..10] 0.12 ns after the window behind two of them,
  need_q[21..22] and slot_valid[20] behind one, and bank 7's
  request-clock branches behind three.
- Registers behind tree cells placed off the way from their driver, with
  no balance buffer above them:

  - bank 4's ``clear_address`` registers at (2027, 287) um, clocked
    through ``clkbuf_5_23__f_core_clock_regs`` at (1980, 764), 416 um
    above its own driver at (1788, 348) and 480 um above them. The leaf
    read 0.47 ns of input slew, and its registers came 0.22 ns after the
    leaf's siblings.
  - the crossbar's slot_valid[8..11] at (850, 1085), behind
    ``clkbuf_4_9__f_u_hit_crossbar.slot_clock`` at (1211, 1319). That
    buffer is 546 um from its driver and 595 um from its one load, with
    0.257 ns of wire before it. These four were the latest, at 3.814 ns.
- Registers behind the ECO's clock-pin slew buffers on long nets (bank
  7's readout_q, bank 4's clear_address[5]).

A second pass of run 47's stage on its own database read 0.623 to
0.617 ns, with 44 late registers and no balance buffer above them to
take out.

ee1d77b takes run 47's change into the flow (flow/register_skew.tcl,
flow/eco_post.tcl) and adds three things:

1. The step's own buffers ``post_bal_N`` count as balance buffers
   (``is_balance_buffer`` in flow/eco_post_procs.tcl). So do the tree
   builder's ``delaybuf_``, as in runs 42 to 47.
2. A late register with no balance buffer above it to take out has its
   clock path straightened (``skew_straighten_path``).

   - Its path's worst detour is found: over each buffer of the tree on
     the path, the way from the buffer's driver through the buffer to
     the path's child, less the straight way.
   - If that detour is at least 250 um
     (``repair(eco_post_straighten_um)``), the child is clocked from the
     buffer's input net through a new buffer of the same cell, halfway
     between that net's driver and the child. Every register below must
     stand 0.1 ns after the window's early edge, and the setup room must
     allow it.
   - The buffer stays for its other loads; the resizer takes it out and
     puts a buffer of its cell back where it stood. It goes when the
     child was its only load.
   - All edits are the resizer's ``remove_buffers`` and
     ``insert_buffer``.
3. A second session of the stage (``WRANGEL_MODE=skew``, stage
   ``post_skew``, 14_post.odb) runs on the extraction of the first
   session's route. It makes the same balance, then setup sizing and
   hold repair, and routes incrementally. final.tcl reads its database.

Both sessions use a 0.33 ns window, four rounds, late weight 1 and the
stage's 0.12 ns setup margin.

Run 48
======

How it was made:

- Stages through the ECO route: run 40's build (runs/r40_one_make_signoff.rst:
  one ``make signoff THREADS=14`` from an empty build at f2a47a3). No
  input of those stages changed since.
- ``post_func``, ``post_skew`` and ``final``: ``make final THREADS=7``
  in a clone of 80da3fe with ee1d77b's flow files in its work tree
  (``cmp`` equal to the committed ones).
- GDS, fill and views: ``make gds views THREADS=14`` in a fresh clone of
  ee1d77b with that build.
- Sign-off: the views were committed (a33ec03), and ``make signoff
  THREADS=14`` ran at a33ec03 in the same clone.
  - Every stage was up to date but the sign-off and the own checks.
  - ``make`` exited 0.

Table 1. The register skew step on core_clk in run 48, on each session's
own timing (slow, sign-off's extraction with the changed nets
estimated).

======================== ================ =============================== ================
Session, round           Before (ns)      Edits                           After (ns)
======================== ================ =============================== ================
post_func, round 0       1.085            200 removed, 1 straightened,    0.705
                                          35 added
post_func, rounds 1 to 3 0.705            33 removed, 15 added            0.328
post_skew, round 0       0.732            2 removed, 4 straightened,      0.342
                                          34 added
post_skew, rounds 1 to 3 0.342            8 removed, 15 added             0.329
======================== ================ =============================== ================

post_skew started from 0.732 ns, the first session's route read on its
own extraction. Its four straightened paths:

- ``clkbuf_leaf_12_core_clock``, detour 620 um, 64 registers, for the
  crossbar's slot_valid[11] at 3.986 ns.
- ``clkbuf_5_23__f_core_clock_regs``, 832 um, 8 registers, for bank 4's
  clear_address[6] at 3.922 ns.
- The buffer put back in its place, 831 um, for clear_address[5].
- ``post_clkdrv_1``, 425 um, 30 registers, for bank 7's readout_q at
  3.857 ns.

The first session's one straightened path was ``clkbuf_4_8_0_core_clock_regs``
(271 um, 23 registers).

Session estimates (slow setup; hold at fast):

- post_func: setup +0.032 ns and hold -0.004 ns after the step. After
  repair (4 cells sized, 228 hold buffers), setup +0.095 ns and hold
  +0.100 ns. 394 nets were made again for the route, which took 8
  iterations to 0 violations, with 0 antenna violations.
- post_skew: setup +0.050 ns before and after the step, hold +0.030 and
  then +0.007 ns. After repair (1 cell sized, 2 pin swaps, 63 hold
  buffers), setup +0.061 ns and hold +0.100 ns.

  - The sizing could not reach the 0.12 ns margin on
    ``g_bank[0].u_bank_ram.u_macro/A_DIN[3]`` (RSZ-0062).
  - The resizer's count of 14 removed buffers (RSZ-0059) is the step's
    10 removals and 4 straightenings.
  - 124 nets were made again. The route took 12 iterations to 0
    violations and two antenna rounds, with 0 violations.

Own checks on the final database
--------------------------------

scripts/check_layout.tcl, every item passed at both corners:

- core_clk skew:

  - slow: 0.386 ns (3.182 to 3.568 ns, mean 3.339). Earliest
    ``g_bank[3].u_merge_buffer.entry_increment[73]_reg``, latest
    ``u_scheduler.g_plane[1].count[0]_reg``.
  - fast: 0.265 ns (1.405 to 1.670 ns).
  - Run 40 had 1.015 ns at slow and 0.521 ns at fast.
  - An analysis session by hand (not committed) on the same database
    and extraction gave the spread of the 4,905 registers at slow: p1
    3.206, p50 3.327 and p99 3.545 ns, all within one 0.43 ns window.
    Run 47's final database had p1 3.190 and p99 3.538 ns, with 30
    registers outside its best window.
- ahb_hclk 0.351 ns and tap_tck 0.177 ns at slow.
- SRAM leads 0.826 to 1.098 ns at slow (range 0.70 to 1.50).
- Least decap share 5.9%, 0 rows short.
- 83 of 83 spare groups, spare distance 195.6 um.
- Pin sides and order pass, utilization 53.66%.

The other own checks:

- scripts/check_scan_shift.sh: 8 passed, 0 failed.
- scripts/check_reset_x.sh: 15 passed, 0 failed.
- scripts/check_bist_faults.sh on the final netlist: 4 of 4 cases as
  expected.

Sign-off
--------

``SIGNOFF PASS wrangel_ras: 29 passed; not applicable: lock, frozen,
levels, faults, record``. ``--record`` wrote runs/signoff.csv (run 48's
figures). Table 2 gives the worst path of each mode and corner, from
sign-off's report.json.

Table 2. Worst setup and hold of run 48 (sign-off, ns).

============ ========= ======== ===============================================================================
Mode, corner Check     Slack    Path
============ ========= ======== ===============================================================================
func, slow   setup     +0.067   ``g_bank[0].u_bank_ram.u_macro/A_DOUT[2]`` to ``.../A_DIN[3]`` (read-modify-write)
func, typ    setup     +2.111   ``raster_ready`` to ``bank_read_valid[4]_reg/D``
func, fast   setup     +3.043   ``raster_ready`` to ``bank_read_valid[4]_reg/D``
shift, slow  setup     +22.462  ``u_tap_controller.state[2]_reg/Q`` to ``tap_tdo_reg/D``
func, slow   hold      +0.193   ``u_hit_crossbar.need_q[25]_reg/Q`` to ``bank_hit_word[237]_reg/SCD``
func, typ    hold      +0.116   the same path
func, fast   hold      +0.046   ``u_hit_crossbar.need_q[30]_reg/Q`` to ``u_scheduler.g_plane[1].count[15]_reg/SCD``
shift, slow  hold      +0.087   output ``ahb_hrdata[19]`` from ``u_ahb_regs.tmpl_hi_reg[19]_reg``
shift, typ   hold      +0.065   output ``ahb_hrdata[19]``
shift, fast  hold      +0.026   ``u_mbist_controller.status_done_reg/Q`` to ``u_tap_controller.g_status_sync[1].u_sync.stage1_reg/D``
============ ========= ======== ===============================================================================

The other sign-off figures:

- Clocks: port skew of core_clk 0.158 ns at slow (at most 0.5), and
  clock-pin slew 125.36 ps at typical (at most 150).
- Electrical: 0 pins over at three corners.
- IR drop: 0.481% VSS and 0.487% VDD (runs/r48_ir_report.rst, with its
  maps).
- Power: 96.92 mW on ``test=workload``.
- Cell area: 754,522 um2. Wire: 3,573,810 um.
- DRC: 862 rules and density, no marker.
- LVS: clean. Antenna: 0 nets.
- rebuilt: the committed views equal the built ones.
- Against run 40, setup moves from +0.050 to +0.067 ns. The worst hold
  moves from +0.033 ns (output ``ahb_hrdata[19]``, shift, fast) to
  +0.026 ns on a synchronizer input in shift at fast.

The layout picture (GDS before fill, ``flow/layout_image.py``) is
runs/r48_layout.png. doc/checklist.rst is generated from run 48: 35 of
35 targets met. The global route is run 40's, so the congestion map of
runs/r37_congestion.png is not drawn again.

Table 3. Class table for the clock trees, core_clk register
skew (scripts/check_layout.tcl, slow).

================== ==================== =========================================== ======================================= ============ ======
Class              Before               Cause                                       Fix                                     After        Run
================== ==================== =========================================== ======================================= ============ ======
core_clk register  1.015 ns (run 40),   tree balanced on estimates; balance         register skew step in both last-stage   0.386 ns     48
skew (0.43 ns)     latest bank 4        buffers left above late registers; tree     sessions on the extraction, with        (0.265 fast)
                   clear_address        cells off the way from their drivers        removal and straightened paths
================== ==================== =========================================== ======================================= ============ ======

Table 4. Stage wall times of run 48 (s), from its build's stage_times.tsv.

==================================== ====== =======
Stage                                Time   Threads
==================================== ====== =======
synthesis to the ECO route (run 40)  8,622  14
post_func                            1,033  7
post_skew                            751    7
final                                4      7
stream, fill                         144    14
views and pin table                  173    14
sign-off                             1,483  14
own checks (scan, reset, layout,     194    1
BIST)
==================================== ====== =======

While post_func and post_skew ran, run 49 ran beside them at 7 threads.

Run 49: the same change without straightening
=============================================

Run 49 was run 48 with ``repair(eco_post_straighten_um)`` at 0, in a
clone of its own, beside run 48 at 7 threads on the same build.

- Its first session equalled run 48's to the step's last figure: 0.327
  ns, 237 removed, 51 added.
- Its second session read 0.809 ns before the step. It ended at 0.610
  ns, with 31 removed and 8 added: 42 late registers had no balance
  buffer above them to take out.
- On its final database, scripts/check_layout.tcl read core_clk 0.632
  ns at slow and 0.563 ns at fast. The latest register was the
  crossbar's slot_valid[11]. Every other item passed.

So removal alone, with the step's own buffers removable, leaves the
detoured branches. The straightening is what brings them in.

Run 50: one make signoff from an empty build
============================================

Run 50 is ``make signoff THREADS=14``, one call of ``make``, in a fresh
clone of c27f580 with an empty build folder. Every stage ran in that
call: the last stage's two sessions at the 7 threads that c27f580 pins,
every other stage at 14. No stage input changed during the run. It ran
from 08:27 to 12:13 UTC and exited 0.

- Sign-off: ``SIGNOFF PASS wrangel_ras: 29 passed; not applicable:
  lock, frozen, levels, faults, record``. The figures line equals run
  48's, and ``--record`` wrote a runs/signoff.csv equal, byte for byte,
  to the committed one (run 48's). rebuilt passed on the views
  committed at a33ec03.
- scripts/check_layout.tcl: all passed; core_clk 0.386 ns at slow and
  0.265 ns at fast.
- scripts/check_scan_shift.sh 8 passed, scripts/check_reset_x.sh 15
  passed, scripts/check_bist_faults.sh 4 of 4 cases as expected.

Its databases against the builds of runs 40 and 48 (MD5):

- 1_synth.v, 5_global_place.odb, 9_cts.odb, 10_repair.odb,
  12_global_route.odb, 13_route.odb, 14_eco_func.odb,
  14_eco_repair.odb, 14_eco_tap.odb and 14_eco.odb equal run 40's.
- 14_post_func.odb, 14_post.odb and 15_final.odb equal run 48's.
- 15_final.gds differs from run 48's from byte 18, in the library's
  header dates. Run 40 found the same, and the GDS was not compared
  record by record here.

Table 5. Stage wall times of run 50 (s), from its build's
stage_times.tsv. Run 48's release call ran beside the detailed route
from 09:29 to 09:49, and the CI run beside the first last-stage
session.

=============================== ====== =================================== ======
Stage                           Time   Stage                               Time
=============================== ====== =================================== ======
synth to grid                   34     eco_func, eco_shift, eco_tap        189
global_place                    216    eco_route                           2,095
detail_place, scan, spares      35     post_func (7 threads)               1,407
cts                             125    post_skew (7 threads)               1,097
repair_func, repair_shift       87     final, stream, fill                 214
decap, global_route             652    views and pin table                 293
route                           5,424  sign-off                            1,572
-                               -      own checks (1 thread each)          139
=============================== ====== =================================== ======

The stages add to 13,579 s (3 h 46 min).

Run 51: the same make signoff on a replaced machine
===================================================

The machine that ran run 50 was replaced between sessions, and its
build cache went with it. Run 51 is ``make signoff THREADS=14``, one
call of ``make``, in a fresh clone of 5aa7dcd (c27f580's flow, with
records only added since) with an empty build folder, on the new
machine. ``signoff --version`` there reads ``signoff 1.6d``; run 50's
version was not written down. It ran from 12:28 to 15:49 UTC and
exited 0, with nothing else running beside it.

- Sign-off: ``SIGNOFF PASS wrangel_ras: 29 passed; not applicable:
  lock, frozen, levels, faults, record``. The figures line equals run
  48's, and ``--record`` wrote a runs/signoff.csv equal, byte for byte,
  to the committed one (run 48's). rebuilt passed on the committed
  views, and the clone's work tree stayed clean.
- scripts/check_layout.tcl: all passed; core_clk 0.386 ns at slow and
  0.265 ns at fast, ahb_hclk 0.351 and 0.179 ns, tap_tck 0.177 and
  0.062 ns.
- scripts/check_scan_shift.sh 8 passed, 0 failed;
  scripts/check_reset_x.sh 15 passed, 0 failed;
  scripts/check_bist_faults.sh 4 of 4 cases as expected (the logs of
  the build's check stages).
- The skew step's own lines equal run 48's: the first session 0.328 ns
  (233 removed, 1 straightened, 50 added), the second 0.329 ns (10
  removed, 4 straightened, 49 added).

Run 50's databases were lost with its machine, so run 51's were not
compared with them. Their MD5 sums, for the next build to compare:

=========================== ================================
File                        MD5 (run 51)
=========================== ================================
1_synth.v                   208ff66d3384cb4abec59be462282515
5_global_place.odb          f245b7af97acf275e4c4e21f0d60c6e6
9_cts.odb                   c2f01374e1fbb05467bd0f5bc96303a6
10_repair.odb               5fb1d00d0c18953e192bba0642de38d6
12_global_route.odb         80346dbaebca4bf111f07005787e42e0
13_route.odb                9cc5698e688912364e91ee7597c3894c
14_eco.odb                  38ea0828e23ac99dc616bf70346495da
14_post_func.odb            be4d8dc44396f27a39c9a847f156b4a1
14_post.odb                 2824becbfe2bda1e609a55894ea75fd5
15_final.odb                413f5b3ad86f4aaee867b5e2c6dedf3c
15_final.gds                82bb8fb8e0d461da1b1743cbbc92896b
=========================== ================================

The GDS carries the library's header dates, so its sum changes with the
day it is written (run 50's against run 48's differed from byte 18).

Table 6. Stage wall times of run 51 (s), from its build's
stage_times.tsv, at the same thread counts as run 50.

=============================== ====== =================================== ======
Stage                           Time   Stage                               Time
=============================== ====== =================================== ======
synth to grid                   45     eco_func, eco_shift, eco_tap        149
global_place                    110    eco_route                           1,746
detail_place, scan, spares      38     post_func (7 threads)               1,004
cts                             143    post_skew (7 threads)               893
repair_func, repair_shift       93     final, stream, fill                 190
decap, global_route             735    views and pin table                 201
route                           4,752  sign-off                            1,747
-                               -      own checks (1 thread each)          191
=============================== ====== =================================== ======

The stages add to 12,037 s (3 h 21 min), against run 50's 13,579 s.
Run 50 shared its machine with a release call and a CI run; run 51 ran
alone after a CI run of 5aa7dcd (11 passed, 0 failed) on the same
machine had ended.

Release 1.3
===========

``signoff run signoff/wrangel_ras.toml -D build=build/wrangel_ras
--release -j 6`` on run 48's build, in the same clone at facf66a (run
48's records, runs/signoff.csv and checklist committed), gives
``SIGNOFF PASS wrangel_ras: 30 passed; not applicable: lock, frozen,
levels, faults``. record compares 22 of 22 figures. Its DRC notes that
the kit's extra rules were not run (over 10,000 cells). LVS and DRC
treat the SRAMs as black boxes. The call at ``-j 6`` ran from 09:29 to
09:49 UTC beside run 50's detailed route. A first call at ``-j 1`` was
stopped before its end, after its antenna and placement checks had
reported 1,145 and 1,473 s.

What was not run
================

- The kit's stricter antenna deck and extra DRC rules were not run.
- Run 49 was not signed off.
- Run 51's databases were not compared with run 50's (lost with
  the replaced machine).
