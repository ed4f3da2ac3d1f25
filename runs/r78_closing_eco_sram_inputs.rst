=========================================
Runs 78 to 80: Closing ECO with the SRAM Diodes
=========================================

Runs 78, 79 and 80 take run 77's database through its last stage
(``14_post.odb``, runs/r77_sram_diodes.rst) and run the closing ECO
again with the changes below; run 77's closing ECO had stopped in its
settle session. The stages through the last stage are run 77's and were
not run again (``make`` reads them as up to date). Each run's closing
ECO ran in a build folder of its own, copied from run 77's, at
``POST_THREADS=7``, but for run 80's shift and settle sessions (14).

Table 1. Runs.

===== ========= =====================================================
Run   Commit    Closing ECO
===== ========= =====================================================
78    4dce50b   SRAM-input buffers and weak-driver step; no renewal of
                nets that the incremental global route holds
79    527ab7b   as 78, each buffer legalized and its nets estimated
                again as it is put in
80    792de06   as 79, spare SRAM diodes taken out before the
                extraction, SRAM inputs near their slew limit buffered
===== ========= =====================================================

Settle session
==============

Run 77's settle session stopped with a segmentation fault in
``grt::GlobalRouter::removeNet``, from ``dbNet::destroy`` in
``renew_nets``: the session renewed 155 nets with loads and guides but
no wire after its repair, nets of cells whose pins the setup repair had
swapped (59 pin swaps), which the incremental global route was already
carrying (two of them with GRT-0304, guides that no longer reach a
pin). From 4dce50b the session renews only the nets that had no guides
when that route started; the others are left to it. Run 78's settle
session left 44 such nets to the route, renewed none, and ran through
the incremental and detailed route (0 violations, antenna rounds of 0
nets).
bf23105 renews every net with loads and neither wire nor guides at the
end, since run 80 left two such nets open (Sign-off of run 80 below).

SRAM data inputs and weak drivers
=================================

The SRAM's setup time at an input grows with the input's slew: at slow,
with 0.06 ns on ``A_CLK``, from -0.90 ns at 0.06 ns of slew to
-0.61 ns at 0.39 ns (the kit's 512x64 model). In run 77's settle
session an ``a21oi_2`` drove bank 6's ``A_DIN[7]`` through 21.9 fF of
wire, to the pin and two diodes, one of them 38 um away, at 0.387 ns
of slew: -0.357 ns. On bank 3's paths a ``nand3_1`` drove 26 fF at
0.380 ns of slew and 0.349 ns of delay; nand3 and o21ai come in one
size in the kit, so sizing cannot help them.

From 4dce50b the func and settle sessions try a buffer beside the
driver of each SRAM input within the setup margin whose slew passes
0.15 ns (``buffer_sram_inputs``, ``sg13g2_buf_4`` and ``sg13g2_buf_8``),
kept where the pin's setup gains 5 ps and its hold stays above the
lesser of the margin and its value before; then the last stage's
weak-driver step runs two rounds on the session's margin.

Run 78's buffers were judged at their drivers' pins and legalized with
the other changed cells after the repair. In the rows beside the SRAMs,
which the diodes fill, they came to stand 26 to 39 um from their
drivers: bank 6's ``a21oi_2`` then drove 21 fF to its buffer and the
buffer 41 fF. From 527ab7b (run 79) each buffer is legalized as it is
put in, with every other cell held, and its two nets are estimated
again from there with ``est::estimate_parasitic_net`` (legalization
alone left the timer on the estimate from the driver's pin: the func
session kept the same 53 and 19 buffers and ended at the same
+0.003 ns). The trial buffers moved 23 um at the median and 36 um at
most.

Spare diodes and slews
======================

Run 78's sign-off failed electrical: the template SRAM's ``A_ADDR[0]``
read 0.759 ns of slew at slow against 0.595 ns. Its ``o21ai_1``, 36 um
from the pin, drove the pin, a diode 4 um from it that the ECO route's
top-up had added, and the pin's first diode 64 um away. Bank 7's
``A_BIST_BM[60..63]`` read 0.400 ns at fast against 0.38 ns, at the
far end of one net with eight SRAM pins and eleven diodes over 700 um.

From 792de06 (run 80) each session first matches the targets and
diodes of every net as ``unprotected_sram_pins`` does (nearest pairs
first, within 20 um), keeps the nearest free diode of any target left
over, and takes out the project's other diodes on the net
(``sram_diode*``; the antenna repair's own stay), with the wires of
those nets, keeping their guides; the session extracts that database,
so the nets carry estimates until its route makes them again. Then the
func and settle sessions buffer SRAM inputs within 5% of their slew
limit at any corner read (``buffer_slew_misses``): the loads within
60 um of the pin go to a buffer at them, or, where every load is that
near, the whole net to a buffer beside its driver.

On run 78's final database (fillers taken out, sign-off's parasitics
read; a session outside the flow) 1,212 diodes came out of 744 nets and
the count of pins without a diode within 20 um stayed 324. The slew
step took ``A_ADDR[0]``, ``[1]`` and ``[4]`` of the template SRAM from
0.680, 0.586 and 0.582 ns to 0.080 ns with a buffer beside their
drivers, and bank 7's ``A_BIST_BM[60..63]`` from 0.555 ns to 0.105 ns
with one buffer for their eight loads.

Closing ECO
===========

Table 2 gives each session's reading of the slow corner in func, on the
extraction of the database that it read, and at the end of its repair
(its estimate of the nets that it changed). Hold is the worst of slow
and fast at the end. Run 77's rows are those of runs/r77_sram_diodes.rst
(its func session's hold at fast was not kept).

Table 2. Closing ECO, func at slow.

===== ============ ========= ========= ========= ========= =======
Run   Session      Read WNS  Read TNS  End WNS   End TNS   Hold
===== ============ ========= ========= ========= ========= =======
77    fix_func     -0.305    -3.801    -0.235    -1.674    -
77    fix_settle   -0.357    -4.929    -0.212    -1.721    +0.051
78    fix_func     -0.305    -3.801    +0.003    0.000     +0.052
78    fix_settle   -0.149    -2.628    -0.123    -0.889    +0.070
79    fix_func     -0.305    -3.801    -0.080    -0.533    +0.052
79    fix_settle   -0.143    -2.008    -0.095    -0.458    +0.059
80    fix_func     -0.206    -0.961    +0.030    0.000     +0.050
80    fix_settle   -0.121    -0.683    -0.051    -0.063    +0.051
===== ============ ========= ========= ========= ========= =======

Run 79's settle session was stopped in its detailed route, since run 80
replaced it; it has no final database.

Run 80's func session read its input after taking out 1,210 spare
diodes from 746 nets, whose wires it took off too: those nets carry
estimates in its reading, so -0.206 ns is not comparable with the other
func rows. It left 800 nets with loads and no wire to its incremental
route, renewed one, and needed antenna rounds of 1, 1, 1 (one split)
and 0 nets; it ran 3,853 s at 7 threads (run 78: 2,047 s). Its slew step
found no SRAM pin within 5% of its limit, on those estimates. The
settle session's slew step buffered bank 7's ``A_BIST_BM[63]`` and its
seven neighbours (0.615 to 0.105 ns) and the template SRAM's
``A_DIN[12]`` (0.580 to 0.455 ns). The shift and settle sessions of
run 80 ran at ``POST_THREADS=14`` (387 and 825 s), to save time; the
flow's count is 7.

In every run the sessions read their own buffers better than the
extraction of their route does: run 78's func session ended at
+0.003 ns and the settle session read -0.149 ns; run 79, with each
buffer legalized and estimated at its place, -0.080 and -0.143 ns; run
80 +0.030 and -0.121 ns.

Sign-off of run 78
==================

``make gds views THREADS=14`` (920 s for the final stage, the GDS and
the views) and ``make signoff THREADS=11 ANTENNA_THREADS=4`` at 4dce50b
in run 78's build folder, its views not committed. Sign-off gives
SIGNOFF FAIL with 27 checks passed; DRC (3,844 s), LVS, antenna, IR,
power (99.115 mW), gate-level bench and mutants pass. It fails:

- slack: setup -0.164 ns at slow in func, bank 6's ``A_DOUT[0]`` to
  ``A_DIN[7]``, 30 of 12,465 endpoints, 1.809 ns in all (the settle
  session's estimate was -0.123 ns); hold +0.044 ns;
- electrical: seven pins over their slew limit, the template SRAM's
  ``A_ADDR[0]``, ``[1]`` and ``[4]`` at slow (0.759, 0.657 and
  0.656 ns against 0.595 ns) and bank 7's ``A_BIST_BM[60..63]`` at
  typical and fast (0.400 ns against 0.38 ns at fast);
- rebuilt: the committed views were run 76's.

The strict antenna deck on the filled GDS (1,526 s at 4 threads) lists
20 markers, none above 220 and none at an SRAM: ``raster_data[24]_reg``
at 200.21 and ``place10167`` at 200.02, each on every layer above, as
on run 77's ECO route. The layout check fails ``sram_diodes`` (324 of
4,432 pins without a diode within 20 um) and core_clk register skew
(1.144 ns at slow and 0.592 ns at fast against 0.43 ns); scan shift, reset and BIST fault
checks pass. ``runs/signoff.csv`` as written by this run was not kept.

Sign-off of run 80
==================

``make gds views THREADS=14`` (696 s), the views committed (d4fec63),
then ``make signoff THREADS=11 ANTENNA_THREADS=4`` at d4fec63 in run
80's build folder. Sign-off gives SIGNOFF FAIL with 26
checks passed (3,452 s); electrical now passes (no pin over its slew
limit at any corner), as do rebuilt, DRC (2,987 s), antenna, IR, power
(99.060 mW), gate-level bench and mutants; hold +0.045 ns. It fails:

- slack: setup -0.088 ns at slow in func, bank 6's ``A_DOUT[0]`` to
  ``A_DIN[7]`` again, 5 of 12,465 endpoints, 0.150 ns in all (the
  settle session's estimate was -0.051 ns);
- routing, parasitics and LVS: two nets open,
  ``fix_weak_settle_0_net18861`` and ``fix_weak_settle_5_net18887``,
  each in three pieces (the buffer's output does not reach
  ``_41716_/A`` and ``place8140/A``).

The two open nets are nets that the settle session's weak-driver trials
made under the incremental global route (a trial's net survives
``remove_buffers`` and the kept buffer is put in on it). The route gave
them no guides, the detailed route no wire, and 792de06 renewed only
nets without guides from before that route, so they were left open. In
run 78 the same trials left no net open. bf23105 renews every net with
loads and neither wire nor guides at the end; nets with guides stay the
route's own. Run again at bf23105 outside ``make`` on run 80's
shift-session database (6 threads, its own build folder), the settle
session renewed 78 nets, left none to the route, ran to 0 violations
and 0 antenna nets, and wrote a database in which no signal net with
loads lacks a wire, both nets with guides and wires. That database was
not taken through the final stage or sign-off.

The strict antenna deck on run 80's filled GDS (1,396 s at 4 threads)
lists 20 markers, none above 220 and none at an SRAM: the same two
gates as in runs 77 and 78, ``raster_data[24]_reg`` at 200.21 and
``place10167`` at 200.02, each on every layer above.

The layout check (``make check-layout`` on run 80's final database,
run by hand before sign-off had ended, and again by ``make signoff``
with the same result) fails three items: ``sram_diodes``, 325 of 4,443 pins without a
diode within 20 um; core_clk register skew, 1.139 ns at slow and
0.582 ns at fast against 0.43 ns; and bank 7's SRAM clock lead,
0.695 ns at slow against the floor of 0.70 ns (run 78: passed).

Not run or not checked
======================

- Run 80's layout with bf23105's settle session: not taken through the
  final stage, the GDS or sign-off.

- Run 79 has no final database: its settle session was stopped.
- The trials of the spare-diode and slew steps on run 78's final
  database ran in a session outside the flow, not committed.
