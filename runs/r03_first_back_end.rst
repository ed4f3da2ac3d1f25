=========================================
Run 03: first pass after placement
=========================================

Run 03 took the placed design of run 02 (six merge entries) through the
back-end stages of ``flow/back_end.mk`` (commit 211b3c4) at 4 threads, and detailed
routing at 6 threads. The pass reached detailed routing. The ECO stage,
fill, the GDS and the whole sign-off were not reached in the session
that ran it, so this record has no sign-off figures.

Scan stitching made eight chains by location: seven core chains of 677
flops and the AHB chain of 325. The clock trees gave the SRAM clock pins
a lead of 0.70 to 1.00 ns over the flops around them (the plan asks
about 1 ns), read from ``cts_macro_taps.txt``::

    Macro                          Flops (ns) Clock (ns)  Lead (ns)
    g_bank[3].u_bank_ram.u_macro       1.634      0.630      1.003
    g_bank[5].u_bank_ram.u_macro       1.625      0.925      0.700
    u_desc_ram.u_macro                 1.615      0.655      0.960

After the tree, setup and hold were repaired in ``func`` (28 buffers,
395 hold buffers) and in ``shift`` (206 hold buffers). Decap cells were
added in every row (3,361 cells), and 57 spare groups at a pitch of
280 um. Global routing had no overflow, and antenna repair ended with
no violation after three rounds.

Table 1. Timing of run 03 at each stage, estimated parasitics.

=================== ========= ========= ========= =========
Stage               Setup WNS Setup TNS Hold WNS  Hold WNS
                    slow (ns) slow (ns) slow (ns) fast (ns)
=================== ========= ========= ========= =========
repair, func        -0.152    -0.152    +0.165    +0.050
repair, shift       +4.597    0.000     +0.165    +0.050
global route, func  -1.432    -429.883  +0.037    -0.160
=================== ========= ========= ========= =========

The global-route estimate lost 1.3 ns against the tree. Its worst path
runs from a crossbar copy register into the merge-buffer entries of
bank 4, 24 cells deep::

    3.69  clock network delay (launch)
    1.51  bank_hit_word[150]_reg/Q (sg13g2_sdfrbpq_1)
    1.00  _19821_/Y (sg13g2_xnor2_1)
     ...
   12.51  g_bank[4].u_merge_buffer.entry_increment[47]_reg/D
    3.05  clock network delay (capture)
   -1.43  slack (VIOLATED)

Two causes stand out. The launching register is a ``_1`` flop that
drives every entry's word compare of its bank, so its output takes
1.51 ns, and the capture clock, behind the entry clock gates, arrives
0.64 ns before the launch clock. The next pass must fix these first: a
stronger or duplicated crossbar copy register for the compare fanout,
and clock-tree balance between the crossbar and the gated entry
registers, then repair at global route before detailed routing starts.

Detailed routing converged slowly on this database: 20,092 violations
after the first pass, 1,255 after the eighth, and 228 after the
fourteenth, when this record was written.

Table 2. Run 03 against run 02.

==================== ========== ==========
Figure               Run 02     Run 03
==================== ========== ==========
instances            33,515     41,110 (1)
setup WNS slow (ns)  -0.003 (2) -1.432 (3)
routing overflow     -          0
antenna violations   -          0 (4)
==================== ========== ==========

(1) After global routing, with 3,361 decap cells, 456 spare cells, the
clock trees and the hold buffers. (2) Ideal clocks with the SRAM lead.
(3) Propagated clocks and global-route parasitics. (4) Global-route
antenna check.
