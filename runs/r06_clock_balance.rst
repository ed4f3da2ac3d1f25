=========================================
Runs 06 to 10: clock balance on the frozen outline
=========================================

Runs 06 to 10 are the first on the outline at freeze (core 2,478.24 by
1,651.86 um). They share synthesis, placement, scan and spares (run 06,
commit 1a71822: placement WNS -0.132 ns, 50.0% of the core) and differ in
how the clock trees are balanced. Each was judged at the clock tree or at
global route. Timing is the flow's, at the slow corner in ``func``, with
placement estimates after the tree and global-route estimates after
global route. These runs read the kit's standard-cell Liberty (revision
0.1.4); the flow reads the platform's (sign-off's) from commit 39dec79
on.

Cause
=====

Run 05 had the gated merge-entry branches 0.8 ns ahead of the crossbar
registers that launch into them. The tree builder balances branches
behind a clock gate against the free-running tree only on average, and
inserts its own chains of delay buffers (72 on core_clk) ahead of whole
branches, so that the registers of core_clk spread over 1.0 ns or more.
The TAP's tree ended 1.6 ns before the core port registers that share
tap_tck in ``shift``, and two SRAM taps had leads of 0.48 and 0.52 ns.

Fixes tried
===========

Table 1 gives each variant. The register spread is the arrival of every
core_clk register's clock pin at the slow corner with placement
estimates after the tree (min to max, and the 1st to 99th percentile),
read from each run's 9_cts.odb (run 07 with the platform's Liberty).

Table 1. Clock balance variants.

===== ================================== ======== =============== ============== ============ ===============
Run   Balance                            Buffers  Spread (ns)     1-99% (ns)     After tree   At global route
===== ================================== ======== =============== ============== ============ ===============
06a   leaves to the 90th percentile,     4,373    3.931-4.723     3.97-4.63      -            -
      target taken in every round
06    75th percentile, fixed target,     959      3.748-4.559     3.80-4.36      -1.802       -1.849 before
      clock gates delayed when all their                                                      repair; repair
      leaves are early                                                                        overflowed
07    50th percentile, fixed target      1,149    3.545-4.179     3.57-4.06      -1.668       -0.578 (hold
                                                                                              -0.007)
08    as 07, and late leaves' drivers    493      3.570-4.975     3.60-4.86      -            -
      moved up the tree
09    tree of 07, leaves balanced again  259 more -               -              -1.668       -0.424 (hold
      on the global routes                                                                    -0.047 fast)
10    as 07, placement density 0.70      -        -               -              -2.804       -
===== ================================== ======== =============== ============== ============ ===============

Run 06a chased its own target: each round's percentile rose as the
early leaves arrived, and the late tail grew with it. Run 08's moved
drivers hung on long wires from buffers far up the tree and came out
later than before, so that commit was reverted. Run 10 placed the west
zone tighter but lost 0.9 ns at placement (WNS -1.051 ns against
-0.132) and was stopped after the tree.

The TAP's tree now ends within 0.06 ns of the core port registers
(3.81 ns against 3.87 ns in run 07), and the SRAM leads lie between 0.71
and 1.12 ns (run 07) after the early-tap delay moved to buffers ahead of
the tap buffer.

Result
======

Run 09 is the best at global route: WNS -0.424 ns, TNS -93.0 ns, hold
-0.047 ns at the fast corner, no overflow (Metal3 at 28.6%). Its worst
paths are two:

- the bank read-modify-write from ``A_DOUT`` through the compare and
  saturating add into ``A_DIN`` of the same SRAM (bank 5, -0.42 ns), with
  2.55 ns of logic in ten cells of size 1 and 2, where clock skew plays no
  part,
- the crossbar's ``need_q`` through the global freeze and the
  allocation into a merge entry's increment (bank 4, -0.40 ns): 24 cells,
  6.8 ns, launched at 4.33 ns and captured at 3.23 ns, so 1.1 ns of skew
  with OCV still acts against it.

Runs 07 and 09 were detail-routed side by side. Neither met the rule of
starting detailed routing at +0.1 ns. Retiming the allocation path in the
RTL, as the closure plan allows once balanced clocks leave it short, was
not started in this session.
