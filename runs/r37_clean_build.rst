===============================================================
Run 37: make signoff of the flow of 97dd94f from an empty build
===============================================================

Run 37 is the first build of the back end that orders its register lists
by name (97dd94f) to reach sign-off from a fresh clone with an empty
build folder. Its first steps, through the global route, are in
runs/r33_tie_and_clock_repair.rst (section "Clean rebuild").

How it ran
==========

- ``make global_route THREADS=7`` in a fresh clone of 97dd94f with an
  empty build (synthesis through global routing).
- ``make signoff THREADS=14`` in the same clone: the detailed route,
  ``eco_func``, ``eco_shift`` and ``eco_tap``. That session was stopped
  in ``eco_route``, which was therefore not recorded.
- In a new session, the clone was brought to 8fa996c (records only; no
  stage input changed), and ``make signoff THREADS=14`` found every stage
  through ``eco_tap`` up to date by content and went on from
  ``eco_route`` through ``eco_post`` (``post_func``), the final stage,
  GDS, fill and views. Its first sign-off was stopped when it started,
  since the committed views were still run 34's and ``rebuilt`` would have
  failed on them. That stop also ended the recipe before the own checks.
- The views of this build were committed (4f9eeab), the clone brought
  to that commit, and ``make signoff THREADS=14`` ran the whole sign-off
  with ``--record`` and the own checks, with every stage up to date.

So every stage of run 37 ran once from an empty build, in three calls of
``make``, and not in one uninterrupted call.

Stage times
===========

Table 1. Wall time in seconds (``stage_times.tsv``) and thread count.

=================== ======= ======= =================== ======= =======
Stage               Seconds Threads Stage               Seconds Threads
=================== ======= ======= =================== ======= =======
synth               35      7       route               4,563   14
floorplan to grid   8       7       eco_func            82      14
global_place        98      7       eco_shift, eco_tap  52      14
detail_place        20      7       eco_route           8,042   14
scan, spares        21      7       post_func           760     14
cts                 186     7       final, stream       10      14
repair_func, shift  116     7       fill                158     14
decap               2       7       views, pin table    201     14
global_route        696     7       signoff             1,479   14
own checks          172     1
=================== ======= ======= =================== ======= =======

``eco_route`` took 8,042 s against 5,738 s in run 32. Its detailed
route took 33 iterations to 0 violations. The antenna check then found
79 nets, whose reroute took 23 more iterations to 0, then 5 nets (4
iterations), and then none (``logs/eco_route.log``).

Global route and congestion
===========================

The congestion map of run 37's global-route database
(``flow/congestion_map.tcl``, at 1 thread, from the same settings):

::

    gcells outside the macros: 53036
    at or over 100% usage: 3942
    at or over 90% usage: 5255
    at or over 80% usage: 7447
    Total          2973426        481680           16.20%             0 /  0 /  0

.. figure:: r37_congestion.png

   Figure 1. Usage of the fullest layer in each gcell of run 37's global
   route; the full bins are the SRAMs, the power stripes and the
   channels beside the SRAMs.

The global route had 0 overflow. After its repair the estimate read
-0.187 ns of setup, with hold +0.134 ns slow and +0.050 ns fast. The
detailed route therefore started short of the +0.1 ns margin then set
for starting it, as runs/r33_tie_and_clock_repair.rst says.

ECO stages
==========

Table 2. The flow's own figures on its extraction (``reports/``).

=========== ============= ============= ============= =============
Stage       Setup, slow   Hold, slow    Hold, typ     Hold, fast
=========== ============= ============= ============= =============
eco_func    -0.043 before -0.238 before -0.143 before -0.096 before
eco_func    +0.087 after  +0.058 after  +0.090 after  +0.050 after
eco_shift   +4.158        +0.063 after  +0.088 after  +0.050 after
post_func   +0.028 after  +0.216 after  +0.155 after  +0.100 after
=========== ============= ============= ============= =============

``post_func`` shared out two tie nets (``tie_high_net_546``, 0.357 ns,
and ``tie_high_net_544``, 0.320 ns, two tie cells added) and put a tree
buffer beside bank 7's request gate (1.323 ns of load slew); the ten
other core_clk nets over 0.30 ns are driven by ``sg13g2_buf_8`` and were
left as they are.

Sign-off
========

``make signoff THREADS=14`` at 4f9eeab (1,479 s) gave:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 98 s
    FAIL  slack        41 of 42 items passed, 98 s
    PASS  clocks       16 of 16 items passed, 168 s
    PASS  ir           2 of 2 items passed, 430 s
    PASS  lvs          11 of 11 items passed, 564 s
    PASS  drc          3 of 3 items passed, 1475 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wrangel_ras (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, levels, faults, record

Every other check passed (design, size, structure, placement, antenna,
bench, crossings, equiv, grid, coverage, parasitics, macros, corners,
constrained, exceptions, sdc, gatesim, mutants, power, routing, rtl).
lock is not applicable in the clone, which has no lock folder beside it.

Table 3. Worst setup and hold path of each mode and corner
(``report.json``).

===== ======== ======== ==============================================================
Mode  Corner   Slack    Path
===== ======== ======== ==============================================================
func  slow     -0.009   setup: bank 3 SRAM ``A_DOUT[0]`` to the same SRAM's ``A_DIN[9]``
func  slow     +0.222   hold: ``g_bank[4].drain_increment[3]_reg`` to bank 5's ``expect_ones_q_reg/SCD``
func  typ      +2.132   setup: ``raster_ready`` to ``bank_read_valid[4]_reg/D``
func  typ      +0.164   hold: ``g_bank[3].drain_increment[3]_reg`` to bank 3's ``slot[4]_reg/SCD``
func  fast     +3.047   setup: ``raster_ready`` to ``bank_read_valid[4]_reg/D``
func  fast     +0.097   hold: bank 5's ``entry_word[5]_reg`` to ``entry_increment[32]_reg/SCD``
shift slow     +6.884   setup: ``core_rst_n`` to ``ANTENNA_343/A``
shift slow     +0.222   hold: as func slow
shift typ      +7.492   setup: ``core_rst_n`` to ``ANTENNA_343/A``
shift typ      +0.145   hold: ``desc_data[27]`` to ``u_desc_queue.g_skid[1].entry[27]_reg/D``
shift fast     +7.835   setup: ``core_rst_n`` to ``ANTENNA_343/A``
shift fast     +0.070   hold: ``sample_data[13]`` to ``u_lane_control.g_skid[1].data_q[13]_reg/D``
===== ======== ======== ==============================================================

The one failing endpoint is the read-modify-write of bank 3, the same
path class that was worst in run 34 (+0.042 ns): the SRAM's clock to
``A_DOUT[0]`` takes 6.869 ns, and 14 cells, among them a ``sg13g2_buf_1``
(``place14233``) driving five loads, take it back to ``A_DIN[9]`` at
11.470 ns against 11.461 ns required. ``post_func`` read +0.028 ns on
the same path on its own extraction; sign-off's extraction is 0.037 ns
worse. ``eco_post`` only inserts buffers on the routed database, since
``replace_cell`` on a net read from the SPEF stops the estimator
(EST-0104), so the ``sg13g2_buf_1`` on the path was not sized up.
The endpoint is listed in signoff/pending; the sign-off above ran before
that row was added.

Own checks
==========

::

    8 passed, 0 failed                                   (check-scan-shift)
    15 passed, 0 failed                                  (check-reset-x)
    FAIL clock_skew: core_clk at slow: 4905 flops, insertion 3.075 to 4.033 ns
        (mean 3.388), skew 0.959 ns, at most 0.43
    FAIL clock_skew: core_clk at fast: 4905 flops, insertion 1.389 to 1.922 ns
        (mean 1.512), skew 0.533 ns, at most 0.43
    check_layout: 1 failed
    BIST FAULTS PASS wrangel_ras: 4 of 4 cases as expected

check_layout passed utilization (53.66%), decap (5.8% of a row's cell
width at least, 0 rows short), spares (83 of 83 groups, 195.6 um at
most), the pin sides and order, ahb_hclk skew 0.341 ns, tap_tck skew
0.171 ns and the SRAM leads, 0.839 to 1.266 ns at slow for all ten.
Core_clk skew is the best of any run (run 34: 1.047 ns at slow), but
still over its target.

Table 4. Run 37 against run 34 (sign-off and own checks).

========================== ============= =============
Figure                     Run 34        Run 37
========================== ============= =============
Setup, func, slow          +0.042        -0.009
Setup, shift, slow         +7.125        +6.884
Hold, worst of both modes  +0.075 (fast) +0.070 (fast)
Electrical, pins over      0             0
IR drop, VDD / VSS         0.485 / 0.519 0.495 / 0.496 %
Power, workload            97.37 mW      97.50 mW
Cell area                  754,798 um2   754,986 um2
Wire length                3,570,430 um  3,577,860 um
core_clk skew, slow / fast 1.047 / 0.693 0.959 / 0.533
SRAM leads, slow           0.80 to 1.39  0.84 to 1.27
========================== ============= =============

The IR report with the tap currents and maps is runs/r37_ir_report.rst,
and the layout picture (GDS before fill, ``flow/layout_image.py``) is
runs/r37_layout.png. runs/signoff.csv holds run 37's figures, written by
``--record``, and doc/checklist.rst is generated from run 37.

What was not run
================

- ``--release`` was not run on run 37, since its sign-off fails.
- The analysis of the skew's spread by estimate against extraction
  (runs/r33_tie_and_clock_repair.rst) was made on run 34, not repeated
  on run 37.
- No repair of the failing endpoint was tried on run 37's routed
  database.
