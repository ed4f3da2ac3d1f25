==========================================================================
Run 38: eco_post sizes on the extracted route, without weak-driver buffers
==========================================================================

Run 38 takes run 37's build (runs/r37_clean_build.rst) from the ECO
route on, and runs ``eco_post`` and every later stage again with the
settings of 2d49b03. Its sign-off gives SIGNOFF PASS.

How it ran
==========

- The build is run 37's, in the same clone. Every stage through
  ``eco_route`` was up to date by content, so none of them ran again.
- ``make gds views THREADS=14`` ran ``post_func`` (stage ``eco_post``),
  the final stage, the GDS, fill and the views. The clone held the
  settings of 2d49b03, uncommitted at that point.
- ``signoff run --only slack`` on that build read setup +0.031 ns. The
  settings were then committed (2d49b03). The views and the pending list
  without its setup row were committed next (edef69e), and the clone was
  brought to edef69e. No stage input changed.
- ``make signoff THREADS=14`` at edef69e found every stage up to date.
  It ran the whole sign-off with ``--record`` and the own checks.
- A trial route of its own (6 threads, outside the flow) ran beside the
  sign-off and the own checks, so their wall times in Table 4 are longer
  than they would be alone.

Cause of run 37's setup miss
============================

Run 37 missed by -0.009 ns on bank 3's read-modify-write, from
``A_DOUT[0]`` to ``A_DIN[9]``. Before ``eco_post``, on the extraction of
the ECO route, that path was at -0.003 ns. ``eco_post``'s weak-driver
repair (``buffer_weak_drivers``) put three buffers on it. Their trials
read a gain of 0.094 ns:

- ``_40321_``: -0.003 to +0.018 ns;
- ``_40333_``: +0.018 to +0.091 ns;
- ``_40336_``: +0.132 to +0.177 ns.

Once the path was routed, the buffers had gained nothing. Table 1 sets
the stage delays from the extraction of the ECO route (``14_eco.odb``
with the stage's own SPEF) against sign-off's SPEF of run 37's final
database. The timer was run on both by a scratch script; the figures
are that script's.

Table 1. Stage delays at slow in ns, with the load of each driver.

============================== ================== ==================================
Stage                          Before eco_post    Run 37, sign-off
============================== ================== ==================================
``_40321_`` (o21ai_1)          0.291 (0.015 pF)   0.171 (0.004 pF)
``post_weak_022356`` (buf_2)   -                  0.177 (0.014 pF)
``_40323_`` (nand2_2)          0.141              0.086
Sum of the three               0.432              0.434
``_40333_`` (nand3_1)          0.261 (0.018 pF)   0.171 (0.009 pF)
``post_weak_122360`` (buf_4)   -                  0.190 (0.015 pF)
``place14233`` (buf_1)         0.302              0.211
Sum of the three               0.563              0.572
============================== ================== ==================================

The trial puts the buffer on the driver's pin. The driver's new net is
then estimated at about the buffer's input pin alone: the stage's
estimate after legalization gave ``_40333_`` 0.004 pF, against 0.009 pF
routed. That slowed the driver and, through its slew, the buffer by
0.08 ns together. The sizing repair came after the buffers. It saw the
path at +0.09 ns on these estimates, above its margin of 0.08 ns, so it
left the path alone.

Trials on run 37's ECO route
============================

A copy of ``eco_post.tcl`` ran the stage's repair on ``14_eco.odb``,
read the stage's SPEF, legalized and stopped before the route. It was
run three times, each with other settings (Table 2). Figures are the
estimate after legalization.

Table 2. Trials (estimate after legalization, slow, func).

=================== ======== ======= ===== ======== ============ ============
Settings            Buffers  Resized Swaps WNS      Bank 3       Bank 0
                                                    ``A_DIN[9]`` ``A_DIN[3]``
=================== ======== ======= ===== ======== ============ ============
weak 3, margin 0.08 3        0       2     +0.028   +0.091       +0.028
weak 0, margin 0.08 0        1       3     +0.028   +0.087       +0.028
weak 0, margin 0.12 0        1       11    +0.028   +0.112       +0.028
=================== ======== ======= ===== ======== ============ ============

The first row is run 37's settings, and it repeats run 37's stage. In
the other two, the sizing raises ``place14233`` from ``sg13g2_buf_1``
to ``sg13g2_buf_2``. Bank 0's path holds a chain of nine
``rebuffer`` buffers from the resizer's earlier repairs, which sizing
does not shorten. In every row, 217 hold buffers were inserted at hold
+0.100 ns.

The flow takes the last row (2d49b03):

- ``eco_post_weak_rounds`` is 0, so no weak-driver buffer goes in.
- ``eco_post_setup_margin`` is 0.12 ns.

A sizing keeps the net topology and moves no load onto a new net. Its
estimate error comes only from the sized cell's own nets, which are
routed again.

Sign-off
========

``make signoff THREADS=14`` at edef69e (1,902 s) gave:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 86 s
    PASS  slack        42 of 42 items passed, 87 s
    PASS  clocks       16 of 16 items passed, 175 s
    PASS  ir           2 of 2 items passed, 545 s
    PASS  lvs          11 of 11 items passed, 739 s
    PASS  drc          3 of 3 items passed, 1894 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wrangel_ras: 29 passed; not applicable: lock, frozen, levels, faults, record

Every other check passed as well: design, size, structure, antenna,
placement, bench, crossings, parasitics, corners, grid, equiv, macros,
coverage, constrained, exceptions, sdc, gatesim, power, routing, rtl
and mutants. lock is not applicable in the clone, which has no lock
folder beside it.

Table 3. Worst setup and hold path of each mode and corner
(``report.json``).

===== ======== ======== ==============================================================
Mode  Corner   Slack    Path
===== ======== ======== ==============================================================
func  slow     +0.031   setup: bank 0 SRAM ``A_DOUT[1]`` to the same SRAM's ``A_DIN[3]``
func  slow     +0.211   hold: ``g_bank[4].drain_increment[3]_reg`` to bank 5's ``expect_ones_q_reg/SCD``
func  typ      +2.137   setup: ``raster_ready`` to ``bank_read_valid[4]_reg/D``
func  typ      +0.164   hold: ``head_data[115]_reg`` to bank 0's ``readout_data[25]_reg/SCD``
func  fast     +3.050   setup: ``raster_ready`` to ``bank_read_valid[4]_reg/D``
func  fast     +0.097   hold: bank 5's ``entry_word[5]_reg`` to ``entry_increment[32]_reg/SCD``
shift slow     +6.884   setup: ``core_rst_n`` to ``ANTENNA_343/A``
shift slow     +0.211   hold: as func slow
shift typ      +7.492   setup: ``core_rst_n`` to ``ANTENNA_343/A``
shift typ      +0.145   hold: ``desc_data[27]`` to ``u_desc_queue.g_skid[1].entry[27]_reg/D``
shift fast     +7.835   setup: ``core_rst_n`` to ``ANTENNA_343/A``
shift fast     +0.070   hold: ``sample_data[13]`` to ``u_lane_control.g_skid[1].data_q[13]_reg/D``
===== ======== ======== ==============================================================

The scratch script, run on run 38's final database with sign-off's
SPEF, puts bank 3's ``A_DIN[9]`` at +0.068 ns, against the stage's
estimate of +0.112 ns. On this sized path the estimate was 0.044 ns
optimistic, within the 0.12 ns margin. The worst endpoint, bank 0's
``A_DIN[3]``, read +0.028 ns in the stage and +0.031 ns in sign-off.

Own checks
==========

::

    8 passed, 0 failed                                   (check-scan-shift)
    15 passed, 0 failed                                  (check-reset-x)
    FAIL clock_skew: core_clk at slow: 4905 flops, insertion 3.074 to 4.034 ns
        (mean 3.388), skew 0.959 ns, at most 0.43
    FAIL clock_skew: core_clk at fast: 4905 flops, insertion 1.389 to 1.922 ns
        (mean 1.512), skew 0.533 ns, at most 0.43
    BIST FAULTS PASS wrangel_ras: 4 of 4 cases as expected

So ``make signoff`` exits with a failure, on core_clk register skew
alone, which stays in signoff/pending. The stage made the same clock-net
changes as in run 37 (two clock-driver buffers and three clock-pin slew
buffers), and the skew equals run 37's to the figures shown. check_layout passed
every other item: utilization, decap, spares, pin sides and order,
ahb_hclk and tap_tck skew (0.341 and 0.171 ns), and the SRAM leads
(0.839 to 1.266 ns at slow).

Table 4. Stage times of run 38 (``stage_times.tsv``; seconds, 14
threads; own checks 1 thread).

=================== ======= =================== =======
Stage               Seconds Stage               Seconds
=================== ======= =================== =======
post_func           722     views, pin table    269
final, stream       13      signoff             1,902
fill                213     own checks          260
=================== ======= =================== =======

Table 5. Run 38 against run 37 (sign-off and own checks).

========================== ============= =============
Figure                     Run 37        Run 38
========================== ============= =============
Setup, func, slow          -0.009        +0.031
Setup, shift, slow         +6.884        +6.884
Hold, worst of both modes  +0.070 (fast) +0.070 (fast)
Electrical, pins over      0             0
IR drop, VDD / VSS         0.495 / 0.496 0.495 / 0.496 %
Power, workload            97.50 mW      97.50 mW
Cell area                  754,986 um2   754,988 um2
Wire length                3,577,860 um  3,577,964 um
core_clk skew, slow / fast 0.959 / 0.533 0.959 / 0.533
========================== ============= =============

runs/signoff.csv holds run 38's figures, written by ``--record``.
doc/checklist.rst is generated from run 38 (34 of 35 met; core_clk skew
is not). The layout picture, runs/r38_layout.png, is the GDS before fill
(``flow/layout_image.py``). Run 38's IR figures equal run 37's to the
figures shown, and its IR report and maps were not drawn again; they are
runs/r37_ir_report.rst.

What was not run
================

- Table 1's and the trials' figures come from scratch scripts, not from
  the flow.
- No uninterrupted ``make signoff`` from an empty build was made. Run 38
  rests on run 37's route. A fresh clone of edef69e built at 14 threads
  would give run 38 again only if every stage repeats at that count.
  Synthesis through global routing gave byte-identical databases at 7
  and 8 threads (a fresh clone of 6716765, ``make global_route
  THREADS=8``, against run 37's build); 14 threads was not tried for
  those stages.
