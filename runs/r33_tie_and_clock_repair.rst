===============================================================
Runs 33 to 37: tie nets, clock drivers, skew and clean rebuilds
===============================================================

Runs 33 to 35 take run 32's build from its ECO route (``14_eco.odb``,
unchanged inputs) through a new ``eco_post`` session, the final stage,
GDS, fill, views, the whole sign-off and the own checks. Each ran in a
fresh clone of its commit with a copy of run 32's build, side by side
with the others, so that ``make`` redid only ``post_func`` and what
follows. Run 32 is in runs/r31_bank_synthesis.rst.

Table 1. Runs 33 to 35.

===== ======= ==================================================== =========
Run   Commit  eco_post adds                                        Threads
===== ======= ==================================================== =========
33    448968e tie nets shared out by pin position                  7, 6
34    102a8cb as 33, and buffers beside weak clock-tree drivers    7, 5, 10
35    ae641ca as 34, and a register-skew window on core_clk        4
===== ======= ==================================================== =========

The thread counts are those of ``post_func`` and of each sign-off. The
sign-offs of runs 33 and 35, and the first of run 34, ran before their
views and the pending list were committed, so ``rebuilt`` and the
pending row of electrical failed there by design. Run 34's views and pending list were then
committed (83e3f96) and its ``make signoff`` ran again on the same
build; that sign-off is the one recorded in runs/signoff.csv.

Tie nets
========

Run 32 failed electrical on seven ``A_BIST_BM`` pins of bank 7 at up to
0.3823 ns of slew against 0.38 ns at the fast corner. They hung on
``tie_high_546``, which held ``A_BIST_BM[3]`` and ``[39..45]``, 530 um
apart along the SRAM's lower edge, from a site 196 um above that edge.
The detailed placement stage groups the loads of the tie cells by the
centres of their cells. Every pin of an SRAM shares the SRAM's centre,
so a group there is any eight of its pins, and its tie cell is placed at
the SRAM's centre and legalized out to the nearest row.

``eco_post`` now shares out each tie net whose worst load slew passes
0.25 ns among tie cells beside runs of at most four pins within 60 um,
by pin position (``share_tie_nets``). It runs after the last command of
the resizer, since an edit of the database itself leaves the estimator's
nets stale: run 33's first session, at d2f0d6b, stopped with EST-0104 at
the next clock-pin buffer. In runs 33 to 35 it took two nets:

::

    Tie net tie_high_net_546: 8 loads, worst slew 0.468 ns, 3 tie cells
    Tie net tie_high_net_544: 4 loads, worst slew 0.411 ns, 1 tie cells

Every slew, capacitance and fanout item of sign-off then passed in both
modes at all three corners. The grouping in the detailed placement stage
is unchanged, because a change there reruns every stage after it; 102
more tie nets on SRAM pins reach over 150 um and stay below the bound.

Clock drivers
=============

Run 32's core_clk registers arrived from 3.120 to 5.350 ns at slow on
the extracted route (scripts/check_layout.tcl). The latest 30 were bank
7's request branch at 5.11 to 5.35 ns, against a mean of 3.435 ns.
Its gate (``sg13g2_slgcp_1``, one size in the kit) drove 0.186 pF to
the branch's root buffer at 1.17 ns of slew (0.865 ns of delay), and
the balance buffer ahead of the gate (``sg13g2_buf_2``) drove 0.212 pF
at 0.69 ns. Those registers had over 3.5 ns of setup slack both ways,
so their lateness bought nothing.

``eco_post`` now puts a tree buffer (``sg13g2_buf_8``) beside each
core_clk driver that is a clock gate or a buffer weaker than the tree's,
where its net's worst load slew passes 0.30 ns (``strengthen_clock_drivers``).
Run 34 took the two drivers above. The other ten nets over the bound are
driven by ``sg13g2_buf_8`` or larger, where a buffer would only add its
delay; resizing is left out, since ``replace_cell`` on a net read from
the SPEF stops the estimator. Bank 7's request branch came to 3.85 to
4.06 ns, and its SRAM lead to 0.799 ns (range 0.70 to 1.50 ns).

Register skew
=============

Without bank 7's request branch, run 34's registers still spread 1.047
ns, and 0.79 ns from the 1st to the 99th percentile (3.203 to 3.993 ns).
The tree stage balanced its leaves on placement estimates. On the
extracted route leaf 145 (bank 6's clear address) sits behind five
balance buffers at 4.04 ns, while bank 0's merge buffer arrives at 3.18
ns.

Set against the tree stage's own estimate (run 32's ``9_cts.odb``,
placement parasitics), each register's arrival on run 34's extracted
route differs by -0.11 ns on average with a standard deviation of 0.15
ns, and the two correlate at only 0.41. The tree itself spread 0.50 ns
from the 1st to the 99th percentile, and clock-pin buffers of the ECO
add up to 0.41 ns to single leaves. A tree balanced to 0.43 ns needs
both a tighter leaf balance and clock-wire parasitics at the tree that
follow the extraction; neither is in this flow. These figures come from
an analysis script, not from the flow.

Run 35 tried a window of 0.43 ns about the mean. Early leaves gained
balance buffers before the repairs. Late registers lost balance buffers
after the repairs, in the database itself, since ``remove_buffers`` had
stopped the incremental global route with GRT-0703 on the seventh buffer
of a trial. Each move had to stay within the setup and hold room, less
the stage's margins, of every cell below. Three early leaves were
delayed and 18 balance buffers came out. The route was clean, but the
latest registers had no buffer that the window and the room let go.
Core_clk skew read 0.972 ns at slow and 0.722 ns at fast (0.693 ns in
run 34), and fast hold fell to +0.062 ns. The step
was reverted (8a982aa), and run 34 is kept.

Results
=======

Table 2 gives sign-off's figures and the own checks' figures. Timing is
the worst slack in ns of sign-off's slack items (``report.json``), hold
as the worse of the two modes.

Table 2. Runs 32 to 35.

========================== ============= ============= ============= =============
Figure                     Run 32        Run 33        Run 34        Run 35
========================== ============= ============= ============= =============
Setup, func, slow          +0.042        +0.042        +0.042        +0.042
Setup, shift, slow         +6.481        +6.481        +7.125        +7.124
Hold, slow (both modes)    +0.098        +0.103        +0.112        +0.108
Hold, typical              +0.094        +0.101        +0.128        +0.126
Hold, fast                 +0.077        +0.077        +0.075        +0.062
Electrical, pins over      7 (fast)      0             0             0
core_clk skew, slow        2.230         2.215         1.047         0.972
core_clk skew, fast        0.981         0.976         0.693         0.722
SRAM leads                 0.85 to 1.39  0.85 to 1.39  0.80 to 1.39  0.81 to 1.39
========================== ============= ============= ============= =============

Runs 33 to 35 passed every other check of sign-off (antenna, routing,
DRC, LVS, IR, power, gatesim, equiv, crossings and the rest), and every
other own check. Skew and leads are from scripts/check_layout.tcl, and
the percentiles above from an analysis script on the extraction of the
views stage, which is not part of the flow.

Sign-off of run 34
==================

``make signoff THREADS=10`` at 83e3f96 on run 34's build (2,020 s)
ran the whole sign-off with ``--record``, then the own checks:

::

    PASS  electrical   19 of 19 items passed, 136 s
    PASS  slack        42 of 42 items passed, 137 s
    PASS  drc          3 of 3 items passed, 2012 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wrangel_ras: 29 passed; not applicable: lock, frozen, levels, faults, record
    FAIL clock_skew: core_clk at slow: 4905 flops, insertion 3.120 to 4.167 ns
        (mean 3.426), skew 1.047 ns, at most 0.43
    BIST FAULTS PASS wrangel_ras: 4 of 4 cases as expected

Scan shift passed 8 of 8 chains and the reset check 15 of 15 outputs.
``signoff run signoff/wrangel_ras.toml --release`` on the same build (14
jobs, its own output folder) then gave:

::

    PASS  record       22 of 22 items passed, 0 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS wrangel_ras: 30 passed; not applicable: lock, frozen, levels, faults

lock is not applicable in the clone, which has no lock folder beside
it; CI compares the lock. The kit's extra DRC rules were not run.

Stage times
===========

Wall time in seconds (``stage_times.tsv``) of run 34's stages after the
ECO route, with the thread count.

============== ======= ======= ============== ======= =======
Stage          Seconds Threads Stage          Seconds Threads
============== ======= ======= ============== ======= =======
post_func      965     7       stream, fill   193     5
final          5       7       signoff        2,020   10
views          238     7       own checks     225     1
============== ======= ======= ============== ======= =======

Clean rebuild (run 36)
======================

Run 36 is ``make global_route THREADS=7`` in a fresh clone of 8291750
with an empty build, the first step of a whole ``make signoff`` from a
clean checkout. Synthesis through detailed placement gave what run 32
gave: the same netlist (equal MD5 of ``1_synth.v``) and the same
placement figures. The tree stage, at the same 7 threads and with the
same inputs, did not: its log is the same up to the SRAM taps, where run
36 moved one tap up in the first round against run 32's three, and the
placement after the tree differs (HPWL 2,940,926 against 2,941,415 um).

Four more runs of the tree stage on run 36's input, two at 7 threads
and two at 1 thread, gave four more results (2, 2, 4 and 0 taps moved
up). The SRAM taps start from the first register of ``macro_flops``,
which was ``lsort -unique`` over the timer's handles; those carry
addresses, whose order changes from one session to the next. The list
is now ordered by name, as are three other such lists (the port
registers of a clock, the registers that a port reaches, and the TAP
registers). With that change two runs of the tree stage at 7 threads
gave the same log and the same placement (HPWL 2,945,138 um), with 8 and
then 2 taps moved up and SRAM leads of 0.85 to 1.10 ns at the tree.

Run 37 is ``make global_route THREADS=7`` in a fresh clone of 97dd94f,
the commit with that change, and an empty build. Its tree stage gave
the same placement again (HPWL 2,945,138 um). Its global route had 0
overflow and read -1.475 ns before repair, and -0.187 ns (TNS -3.80 ns)
with hold +0.134 ns slow and +0.050 ns fast after it. The stage took
696 s. Its detailed route was started at 14 threads, short of the +0.1
ns margin then set for starting it, so that the cache holds a routed
database for the next session; it cannot reach sign-off in this one.
Run 37 went on to sign-off in the next session:
runs/r37_clean_build.rst.

Run 36's global route then read -2.147 ns before repair (run 32:
-1.946 ns) with 0 overflow. After the setup and hold repairs the
incremental global route stopped with GRT-0232 (congestion too high),
and the stage failed. So the flow of 8291750 does not reproduce run
32's route, and no ``make signoff`` from an empty build has passed;
run 34 rests on run 32's route.
