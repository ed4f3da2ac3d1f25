=================================================================
Run 41: where core_clk's register skew comes from, and a tree trial
=================================================================

Run 39 signed off with core_clk's registers spread over 1.015 ns at the
slow corner, against the 0.43 ns target of plan Section 11.6
(scripts/check_layout.tcl). Run 41 traces that spread through the
stages of run 39's build, and tries a changed tree and balance step up
to global routing. The trial is judged at global routing only. It was
not routed, and its change is not in the flow: head's flow is still
the one that run 39 and run 40 signed off.

What was run
============

- ``scripts/clock_arrivals.tcl`` (new, an analysis script outside
  ``make``) writes each core_clk register's arrival at the slow corner
  in func, with the tree cells above it. ``scripts/clock_arrivals.py``
  summarises and compares such files. Its summary calls a tree net
  *mixed* when it drives registers and tree cells both.
- The script read run 39's build (run 37's stages up to the route):
  ``9_cts.odb`` on placement estimates, ``12_global_route.odb`` on its
  global routes, ``13_route.odb`` on an extraction with the kit's rules
  in a session of its own, and ``15_final.odb`` on
  ``check_layout_slow.spef``, the extraction that scripts/check_layout.tcl
  judges. On the final database its output equals, byte for byte, the
  first analysis copy's.
- Placement estimates on ``15_final.odb`` were also read with other
  clock wire values (``set_wire_rc -clock``), and the global routes
  with other capacitance scales, against the same extractions.
- The trial (Table 3) ran in a clone of head with run 37's stages up to
  the spares (a copy of a fresh clone's build, byte for byte equal to
  run 37's), from ``make cts`` to ``make global_route`` at 1 thread,
  beside run 40. Its change is runs/r41_tree_trial.diff, written by
  ``git diff`` in that clone.

Table 1. core_clk register arrival (ns) at the slow corner through run
39's stages: 4,905 registers.

================= =============== ===== ===== ===== ===== ===== ======
Database          Parasitics      min   p1    p50   p99   max   range
================= =============== ===== ===== ===== ===== ===== ======
9_cts             placement       3.292 3.387 3.517 3.916 4.173 0.881
12_global_route   global routes   3.393 3.403 3.676 4.274 4.919 1.526
13_route          extraction      3.085 3.098 3.345 3.968 4.669 1.585
15_final          extraction      3.091 3.105 3.336 3.891 4.106 1.015
================= =============== ===== ===== ===== ===== ===== ======

Causes
======

1. The balance step delays whole branches for one register
----------------------------------------------------------

The tree builder hangs a few registers on upper tree nets: at the tree
stage 15 nets of core_clk drive 26 registers and, beside them, tree
buffers. The balance step (``flow/clock_balance.tcl``) treats any net
with registers on it as a leaf, and delays an early leaf by buffers
ahead of its driver. On a mixed net that delays every branch below it.
One register, ``g_bank[4].u_bank_port.clear_address[5]``, put four
balance buffers ahead of ``clkbuf_5_23__f_core_clock_regs``, whose five
leaves then arrived at up to 4.173 ns, 0.50 ns after the clock's 90th
percentile (3.669 ns). At the tree stage the 295 registers below
mixed nets arrived from 3.681 to 4.173 ns, against 3.292 to 3.873 ns for
the other 4,610. The latest register of run 39's sign-off
(``clear_address[6]``, 4.106 ns) is one of them.

2. Each leaf net counted as one register
----------------------------------------

``leaf_nets`` built its dictionary with ``dict lappend leaves $clock
$net $pin``. That command takes one key, so it appended the net's name
and the pin to the clock's list. Read back as a dictionary, each net
kept its last register only. The balance step has weighed its target
percentile by nets, not by registers, and has judged each net by one
register, since the step was written.

3. A weak clock gate on a long net
----------------------------------

The kit's clock gate (``sg13g2_slgcp_1``) has one size. Bank 7's request
gate drives its branch's root buffer across the bank. On placement
estimates the gate's stage took 0.41 ns; on the global routes it took
1.13 ns, and its 30 registers arrived at 4.80 to 4.92 ns, about 1.2 ns
after the median (3.676 ns).
``eco_post`` puts a tree buffer beside such drivers on the routed
database (run 34), but after the tree was balanced, so the branch
stayed 0.5 to 0.7 ns after the median in sign-off (3.830 to 4.060 ns,
median 3.336 ns).

4. Estimates differ from extraction branch by branch
----------------------------------------------------

Table 2 sets each estimate against the extraction, register by register.
The global routes follow the extraction best, but even they are off by
an amount that differs between branches: from -0.52 to -0.07 ns between
the registers of one leaf or gate and another. Clock wire values move
the mean, not the spread. The stage delays of the tree's buffers agree
within about 0.03 ns; the differences sit on a few long nets, such as
the leaves of the gate tree (``clkbuf_leaf_18_core_clock``: 0.240 ns
on placement estimates with a clock wire of 1.5e-3 / 1.65e-4, 0.420 ns
extracted).

Table 2. Extraction less estimate, per register (ns), run 39's build.

================================== ================ ======= ===== ======= =======
Estimate                           Against          mean    sd    range   corr.
================================== ================ ======= ===== ======= =======
9_cts, placement                   15_final         -0.163  0.151 0.808   0.421
15_final, placement (flow's wire)  15_final         -0.360  0.137 0.835   0.537
15_final, placement, clock wire
1.5e-3 / 1.65e-4 (R / C a um)      15_final         -0.022  0.133 0.916   0.575
15_final, placement, clock wire
1.0e-3 / 1.88e-4                   15_final         -0.071  0.128 0.919   0.620
12_global_route, global routes     13_route         -0.299  0.098 0.532   0.843
12_global_route, global routes,
capacitance scale 1.0 for 1.3      13_route         +0.015  0.111 0.714   0.798
================================== ================ ======= ===== ======= =======

5. Clock-pin slew buffers of the ECO
------------------------------------

The ECO gives a clock net whose pin slew passes 0.16 ns on the
extraction a buffer beside its pins (``repair_clock_pin_slew``). On run
39 these buffers put single leaves 0.2 to 0.26 ns later: bank 7's
``readout_q`` at 4.060 ns and the crossbar's ``slot_valid`` leaf at
3.907 ns.

Also: the balance step raises early leaves to the 90th percentile of
its clock and never moves a late one. Whatever lies above that
percentile stays in the spread.

Tree trial
==========

The trial changes three things (runs/r41_tree_trial.diff):

- ``leaf_nets`` keeps every register of a leaf net (cause 2).
- A mixed net is balanced at its registers: the first buffer takes only
  the registers' pins, and the next ones go ahead of it, one a round
  (cause 1). The tree stage runs 8 balance rounds instead of 5, and the
  global-route stage 5 instead of 3.
- At global routing, before the balance, a clock gate or a
  ``sg13g2_buf_1``, ``_2`` or ``_4`` whose clock net's worst load slew
  passes 0.30 ns gets a ``sg13g2_buf_8`` beside it for the whole net
  (cause 3). On the trial this took bank 7's request gate (1.061 ns)
  and the balance buffer ahead of it (0.537 ns).

The tree stage also lists the loads of every clock gate among the pins
whose slew it bounds at 0.20 ns; no gate passed that bound on placement
estimates, so that part changed nothing.

Table 3. The trial against run 37's stages (run 39's build), core_clk at
the slow corner, each on its own stage's estimate.

=============================== ============== ==============
Figure                          Run 37 stages  Trial
=============================== ============== ==============
Tree, range (placement)         0.881 ns       0.581 ns
Tree, p1 to p99                 0.529 ns       0.410 ns
Balance buffers at the tree     709            714
Global route, range             1.526 ns       0.712 ns
Global route, p1 to p99         0.871 ns       0.382 ns
Global route, p50               3.676 ns       3.622 ns
Setup, func slow, after antenna -0.187 ns      -0.216 ns
Hold, func fast, after antenna  -0.130 ns      +0.048 ns
Hold buffers at global route    115            193
=============================== ============== ==============

Timing rows are the global-route stage's own report
(``global_route_antenna_timing.txt``); the repair at global route ended
at -0.090 ns in run 37 and -0.098 ns in the trial, both with its 0.3 ns
margin. On the trial's global routes the latest registers are bank 4's
drain branch (3.99 to 4.23 ns, a gated branch whose own tree is 1.2 ns
deep), bank 7's request branch (3.92 to 4.17 ns, from 4.78 to 5.03 ns
before its driver was strengthened), one crossbar slot leaf (4.11 ns)
and the register of the mixed net, ``clear_address[5]`` (4.08 ns: its
first balance buffer took 0.48 ns, and three more followed).

What the trial does not show
============================

- It was not routed, extracted or signed off. With the global routes
  off by 0.10 ns (standard deviation) against the extraction, and by up
  to 0.45 ns between branches (Table 2), its 0.712 ns at global
  routing does not tell the sign-off figure.
- Late branches are still not brought forward. Bank 4's drain branch
  and bank 7's request branch would need their gate's clock input moved
  to an earlier tree net, as the tree stage does for the SRAM taps.
- A step that moves a late gate's clock input to an earlier tree net at
  global routing was written in the trial's clone after Table 3 and did
  not run to its end. On the trial's global routes it chose bank 4's
  drain gate (0.445 ns late) and bank 7's request gate (0.308 ns late).
  Made in the database itself, its new net stopped the legalizer inside
  the incremental route (signal 11 in ``GlobalRouter::addDirtyNet``)
  when made before ``global_route -start_incremental``, and the
  estimator (EST-0104) when made after it. Made by the timer's network
  edits, the new net was not found by ``get_nets`` afterwards. It is not
  in runs/r41_tree_trial.diff.
- The ECO's clock-pin slew buffers (cause 5) and the estimate's error
  (cause 4) are left as they are. A balance on the extraction, in the
  ECO, is the one step that sees the sign-off's arrivals; run 35 tried
  one within the setup and hold room and found no late buffer to take
  out, which cause 1 explains.
- In the trial's code, ``get_pins ${prefix}_$balance_index/A`` does not
  find the buffer just added, since ``insert_buffer`` appends a number
  to the name it is given. With one buffer a round on a mixed net this
  changes nothing; the next round takes the registers' new net as a
  leaf. A comment in the trial names run 40 where it means this trial.
- The trial's thread count (1) differs from the flow's; its figures are
  not those that 8 or 14 threads would give.
