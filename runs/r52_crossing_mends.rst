==========================================================
Runs 52 to 55: the crossing and reset mends laid out again
==========================================================

63e4d89 mends five faults of the RTL: crossing data kept through an AHB
reset, no issue while a synchronized command is on its way, no issue on
a full flag older than a configuration load, the BIST status word taken
by the TAP only when two synchronized samples agree, and template
writes decided a cycle ahead in a flop that a core reset clears only on
a clock edge. The netlist gains 61 flip-flops (5,154 to 5,215
``sg13g2_dfrbpq_1`` before scan) and 27,878 cells against 27,863.
Every stage from synthesis on is therefore run again. Yosys maps the
whole flattened design at once, so the mapped logic differs all over
the block, and so do the placement and the clock tree that follow.

No run of this record reached sign-off. Run 48 (ce36bb4's RTL) is still
the last signed-off layout, and runs/signoff.csv, doc/checklist.rst and
views/ are still its own.

Run 52: global route overflow at the channel mouth
==================================================

Run 52 is ``make signoff THREADS=12`` in a fresh clone of 63e4d89 with
an empty build, from 01:15 to 01:46 UTC. It stopped in the first global
route of the global-route stage:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal3          834950        247002           29.58%             1 /  0 / 18
    Metal4          703148         43604            6.20%             1 /  1 /  8
    Metal5          876123         97064           11.08%             2 /  0 / 16
    Total          2973426        502084           16.89%             4 /  1 / 42
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 30 gcells in the congestion report, 24 lie in one column, x 892.8
to 900.0 um, across the channel between banks 1 and 2 and just inside
its west mouth (the SRAM column starts at x 880.8 um). A VSS TopMetal1
strap stands at x 895.8 um in that column, and its via stacks down to
the followpins, one every other row, take a Metal3 and a Metal5 track
from each gcell that it crosses. The same channel mouth overflowed once
before (plan Section 11.7 and flow/global_place.tcl), and ce36bb4's
placement passed it with no track to spare.

Two changes were tried on run 52's decap database with the flow's own
layers and adjustments:

=============================================== ======================= ========================
Trial                                           Total overflow          gcells in the report
=============================================== ======================= ========================
as run                                          42                      30
cells within 40 um of the mouths padded by two  32                      16
sites on each side and legalized (1,652 cells)
100 congestion iterations instead of 50         41                      31
=============================================== ======================= ========================

Neither removes the overflow, so the grid was changed (8479803). A
strap pair that would stand within 10 um of an SRAM column's west edge
is moved to end 10 um west of it, which takes the pair of the third
twentieth from 875.8 and 895.8 um to 849.7 and 869.7 um.

Run 52's clock tree and repair, against run 54 (ce36bb4 in the same
flow), are in Table 1 below.

Run 53: a clock gate on the wrong side of an SRAM
=================================================

Run 53 is ``make views THREADS=14`` at 8479803 in run 52's clone, from
02:18 UTC. Synthesis ran again (flow/settings.tcl is one of its inputs)
and gave the same netlist. The global route had no overflow. Setup read
-4.345 ns (TNS -5,370 ns) and hold -2.641 ns on the global routes before
the stage's repair, and -2.591 ns after its setup repair, against
-1.475 ns before repair for ce36bb4. The stage could not come near the
+0.1 ns at which detailed routing may start, so the run was stopped at
03:05 UTC in the stage's hold repair.

The worst path runs from the crossbar's ``need_q[20]`` into bank 5's
merge buffer (``entry_increment[79]``). Its launch clock comes through
the crossbar's slot gate, which a global route of run 53's decap
database with the flow's settings reads as follows:

::

    clkbal_49618831/X                                  0.22 pF 0.70 ns   2.71
    u_hit_crossbar.u_slot_gate.u_cell/GCLK             0.32 pF 1.99 ns   4.44
    clkbuf_0_u_hit_crossbar.slot_clock/X               0.26 pF 0.21 ns   5.33
    clkbuf_1_1_0_u_hit_crossbar.slot_clock/X           0.51 pF 0.17 ns   5.87
    clkbuf_2_2_0_u_hit_crossbar.slot_clock/X           0.34 pF 0.21 ns   7.06
    u_hit_crossbar.need_q[20]_reg/CLK                                    7.87

The capture register's clock arrives 3.01 ns into the next period,
4.86 ns before the launch clock, and the path misses by 4.34 ns. The
slot gate stood at (1210.56, 903.42) um and the one load of its output,
the branch root, at (1210.56, 1319.22) um, 416 um apart across bank 2.
In run 54 every clock gate but bank 7's request gate (204 um) is
within 27 um of its loads. Probing flow/cts.tcl showed the cause. The
gate was placed at (839.5, 1228.5) um, the tree builder moved it to
(1210.5, 1111.3) um, towards the centre of the crossbar's registers,
which lie on both sides of bank 2, and the final legalization put the
gate in the channel below bank 2 and the branch root above it.

7afc52b adds a step to the end of flow/cts.tcl: a clock gate whose loads
lie more than 100 um away is put beside its nearest load and legalized
again. On run 53's placement it moves the slot gate (4.3 um from its
load afterwards) and bank 7's request gate (6.2 um), and the crossbar's
``need_q[8]`` launch arrival falls from 5.32 to 4.46 ns on the placement
estimate (run 54: 4.41 ns).

Run 54: ce36bb4 in the same flow
================================

Run 54 is ce36bb4 rebuilt in a clone with an empty build, ``make repair
THREADS=3``, then the decap and the global-route stage at 14 threads,
stopped after the stage's first estimate. It is the reference for Table
1. Its global route reads -1.475 ns before repair, as run 37 recorded
for the same flow and RTL.

Run 55: the clock-gate step
===========================

Run 55 is ``make views THREADS=14`` at 7afc52b in the same clone, from
03:25 UTC. Its placement is run 53's, and every stage from the clock
tree on runs again. The clock-tree stage moved the slot gate and bank
7's request gate beside their branches. The global-route stage ended
with no overflow and with setup at -0.657 ns (TNS -107.9 ns), hold
+0.078 ns slow and +0.035 ns fast:

=================================== ========== ===========
Global-route stage, slow            WNS (ns)   TNS (ns)
=================================== ========== ===========
first global route                  -2.419     -845.5
after the clock balance             -2.483     -627.9
after the setup repair (its log)    -0.364     -73.3 (1)
after the hold repair               -0.606     -93.7
after the antenna repair            -0.657     -107.9
=================================== ========== ===========

(1) Endpoint TNS of repair_timing's last line; the other rows are the
stage's report_scenes.

The hold repair cost 0.24 ns of setup. ``make`` went on into detailed
routing, which was stopped at 03:53 UTC within a minute of its start,
because -0.657 ns is not near enough to met to route (run 37, whose
route the signed-off run 48 keeps, started at -0.187 ns).

A global route of the stage's database, run again with the stage's
settings, reads -1.143 ns (TNS -213.3 ns). Of the 400 worst endpoints,
231 are merge-buffer ``entry_increment`` registers, 112 are SRAM
``A_DIN`` pins of the read-modify-write path and 21 are merge-entry
clock gates. The worst path runs from ``bank_hit_word[188]`` into bank
5's merge buffer, with 0.26 ns of clock skew against it. On it a
``sg13g2_buf_2`` drives 0.41 pF with 1.23 ns of slew, and two of the
hold repair's ``sg13g2_buf_1`` stand in series. Both are left to the
next run.

Table 1. Flow figures at the slow corner (the stages' own reports).

=================================== ============ ============ ============ ============
Figure                              Run 54       Run 52       Run 53       Run 55
                                    (ce36bb4)    (63e4d89)    (8479803)    (7afc52b)
=================================== ============ ============ ============ ============
Leaf balance target, core_clk (ns)  3.510        3.767        3.673        3.673
Gated / free-running mean (ns)      3.450/3.631  3.671/3.951  3.615/3.886  3.600/3.886
Setup before repair_func (ns)       -1.305       -2.792       -3.452       -2.594
Setup after repair_func (ns)        +0.026       -0.541       -0.898       -0.349
TNS after repair_func (ns)          0.000        -22.418      -108.024     -5.942
repair_func time (s)                137 (3 th.)  785          354          163
Global route overflow               0            42           0            0
Setup at global route, before       -1.475       -            -4.345       -2.419
repair (ns)
Setup at global route, after        -0.187 (2)   -            -2.591 (3)   -0.657
the stage (ns)
=================================== ============ ============ ============ ============

(2) Run 37's figure for the same flow and RTL (runs/r37_clean_build.rst);
run 54 was stopped before the stage's repair. (3) After the stage's
setup repair, from its log; the run was stopped in the hold repair.

Not run
=======

- Sign-off did not run on any of runs 52 to 55, nor did the own checks
  on a final netlist.
- The congestion map and layout picture were not drawn for these runs;
  the congestion figures come from the router's report.
- The trials of run 52 were judged on the first global route only, not
  through the stage's repairs.
