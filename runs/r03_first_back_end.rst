=========================================
Run 03: first pass after placement
=========================================

Run 03 took the placed design of run 02 (six merge entries) through the
back-end stages of ``flow/back_end.mk`` (commit 211b3c4) at 4 threads, and detailed
routing at 6 threads. The pass reached a routed database with no
router violation. The ECO stage failed, and fill, the GDS, DRC and LVS
were not reached.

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

Detailed routing converged slowly: 20,092 violations after the first
pass, 1,255 after the eighth, 228 after the fourteenth and none after
28 iterations. Two antenna rounds (72, then 8 nets) left no antenna
violation, with 3,479,424 um of wire and 318,616 vias. The ECO stage
then stopped with RSZ-0074 (no tree from the incremental global routes
for net16040), so fill, GDS, DRC, LVS, power and IR drop were not run.

Sign-off groups were run on the routed database (``-D stage=13_route``).
placement, macros, grid, routing, antenna, crossings, equiv,
parasitics, corners, constrained, exceptions and sdc pass. structure
fails on the shared tie net of the constant ports, which the flow has
since fixed. slack, clocks and electrical fail::

    setup/func/slow  -3.8713 ns  g_bank[0].u_bank_port.readout_data_valid_reg/Q
                                 to u_readout_engine.fifo_entry[49]_reg/D;
                                 1764 of 12353 endpoints miss
    hold/func/slow   -0.5284 ns  hit_word[28]_reg/Q to bank_hit_word[172]_reg/D
    hold/func/fast   -0.2499 ns  59 endpoints
    capacitance      g_bank[3].u_bank_port.readout_data[38]_reg/Q 587.5 fF (300)
    clocks           clock-pin slew 284.68 ps at typical; TAP port skew 3.00 ns
                     in shift

The worst setup path is new: the readout data and its valid return from
every bank port over the macros to one FIFO in the west zone, driven by
``_1`` flops with no repair after routing, which is the risk the
requirements name for the 512 bits of read data. The next pass must
fix first: repair at global route with margin before detailed routing
(drive and buffering of the readout return and of the crossbar copy
registers), the clock balance of the gated merge entries, and the ECO
stage's RSZ-0074.

Table 2. Run 03 against run 02.

==================== ========== ==========
Figure               Run 02     Run 03
==================== ========== ==========
instances            33,515     41,110 (1)
setup WNS slow (ns)  -0.003 (2) -3.871 (3)
hold WNS slow (ns)   +0.069 (2) -0.528 (3)
routing overflow     -          0
antenna violations   -          0 (4)
router violations    -          0
==================== ========== ==========

(1) After global routing, with 3,361 decap cells, 456 spare cells, the
clock trees and the hold buffers. (2) Ideal clocks with the SRAM lead.
(3) Sign-off timing on the routed database with extracted
parasitics. (4) Sign-off antenna check on the routed database.
