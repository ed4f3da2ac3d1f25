=========================================
Runs 07, 09 and 11: routed on the frozen outline
=========================================

Run 07 (clock balance of Table 1 in r06_clock_balance.rst) and run 09
(the same tree balanced again on the global routes) were detail-routed
side by side at 6 threads. Run 07's router took 71 minutes to 0
violations and three antenna rounds (93, 8 and 1 nets) another 25; run
09 took about the same. Both went to a filled GDS without an ECO, and
through the whole ``signoff run`` (32 minutes at 6 jobs). Run 11 is run
07's routed design through the ECO stage of commit c0f9028: repair on
the extracted timing in ``func`` and ``shift``, then a new global and
detailed route of the repaired placement.

ECO stage
=========

The ECO's incremental detailed route failed on run 07's database in two
ways, and was replaced:

- Read back from the database, and also from its DEF, the router took
  its own wire ends at off-grid SRAM pins and ports, which carry an
  explicit extension of 0, for non-orthogonal wires and stopped
  (DRT-1010 on 67 nets, all 67 among the 2,118 nets with such an end).
- With those ends rewritten to the default extension, or with those
  2,118 nets routed again under new guides, the first pass reported
  about 580,000 violations (287,525 shorts on Metal3, 112,611 minimum
  area on Metal2) against 27,965 in the first pass of the original
  route.

The ECO now repairs on the extracted timing and routes the repaired
placement again from new guides (``flow/eco.tcl``,
``flow/eco_route.tcl``), which costs one more detailed route.

Sign-off of run 07
==================

Run 07 without an ECO is SIGNOFF FAIL with 24 checks passing. Table 1
gives what failed or stayed open. The structure and DRC rows of the
pending list no longer had anything under them: the per-port tie cells
and the fixed-grid fill cleared both (0 DRC markers over 862 rules with
density). LVS is clean, power 95.64 mW on ``test=workload``, and IR
drop 0.537% on VSS and 0.487% on VDD.

Table 1. Run 07, checks that did not pass.

=========== ==========================================================================
Check       Figure
=========== ==========================================================================
slack       setup -0.351 ns slow in ``func`` (bank 2 ``readout_data_valid`` into the
            enable of the scheduler's plane-4 count gate), 42 endpoints; hold
            -0.395 ns slow, -0.186 ns typical, -0.138 ns fast, 32 to 95 endpoints
clocks      clock-pin slew 330.74 ps at typical (``need_q[23]``), 41 of 5,320 pins
            over 150 ps; tap_tck port registers 2.915 ns apart at slow in ``shift``
            (the TAP at 3.45 ns against a mean of 6.36 ns)
electrical  15 slew misses (scan-enable buffers, 2.83 ns against 2.51), 32
            capacitance misses (bank 0 ``readout_data`` registers, 397.8 fF against
            300), 13 scan inputs without a buffer
structure   pass (the pending row was left over)
drc         pass (the pending row was left over)
record      not written (no ``--record``)
=========== ==========================================================================

The own checks on run 07's final netlist and layout: scan shift 8 of 8
chains, reset 0 of 15 outputs unknown, BIST faults 4 of 4 cases
(fault-free pass, stuck bits on bank 3, descriptor and template SRAMs
detected and named), spare distance 194.8 um, pins pass, SRAM leads 0.87
to 1.32 ns at slow. Decap fails in 7 rows with no decap at all, rows
that had no logic at the decap stage and received cells later. The
core_clk skew is 1.508 ns at slow (3.050 to 4.558 ns) and 0.647 ns at
fast, against 0.43 ns.

Sign-off of run 09: the recorded run
====================================

Run 09 is the run recorded in runs/signoff.csv (``signoff run
signoff/wrangel_ras.toml -D build=build/r09 -j 8 --record``, 33 minutes).
Its routed database is the flow's detailed route of the run 09 global
routes (commit 47ab113 for the global-route stage, earlier stages as in
runs 06 and 07), with no ECO, and its final stage, GDS, fill and netlist view are of
commit c0f9028. The verdict is SIGNOFF OPEN: 26 checks pass and slack,
clocks and electrical fail, each on its row of signoff/pending.

Table 2. Run 09 against run 07.

====================================== ============ ============
Figure                                 Run 07       Run 09
====================================== ============ ============
Setup, slow, func (ns)                 -0.351       -0.841
Hold, slow / typical / fast (ns)       -0.395 /     -0.462 /
                                       -0.186 /     -0.229 /
                                       -0.138       -0.134
Clock-pin slew, typical (ps)           330.74       307.64
tap_tck port skew, shift, slow (ns)    2.915        2.956
Slew / capacitance misses, slow        15 / 32      18 / 33
DRC markers, LVS                       0, clean     0, clean
IR drop VSS / VDD (%)                  0.537/0.487  0.543/0.489
Power on test=workload (mW)            95.64        96.05
Placed cells, utilization              40,731,      41,270,
                                       53.15%       53.35%
Wire length (m)                        3.595        3.602
====================================== ============ ============

The global-route rebalance gave run 09 the better estimate (-0.424 ns
against -0.578 ns), but the routed design reads worse: its worst path is
now the readout return from bank 5 over the macros into the readout
FIFO, which the estimate did not rank first. Global routing of run 09
used 20.1% of Metal2, 28.6% of Metal3, 6.5% of Metal4 and 10.3% of
Metal5, with no overflow; the congestion map was not drawn.

The worst path of each mode and corner, as sign-off's report.json gives
them, is::

    setup/func/slow_1p08V_125C       fail  -0.84097 ns (at least 0), g_bank[5].u_bank_port.readout_data_valid_reg/Q to u_readout_engine.fifo_entry[227]_reg/D; 42 of 12353 endpoints miss, by 5.381 ns in all
    hold/func/slow_1p08V_125C        fail  -0.46179 ns (at least 0), g_bank[7].drain_increment[11]_reg/Q to g_bank[7].u_bank_port.increment_q[11]_reg/D; 32 of 12173 endpoints miss, by 5.13 ns in all
    setup/func/typ_1p20V_25C         pass  2.2068 ns (at least 0), raster_ready to bank_read_word[4]_reg/D
    hold/func/typ_1p20V_25C          fail  -0.22937 ns (at least 0), g_bank[7].drain_increment[11]_reg/Q to g_bank[7].u_bank_port.increment_q[11]_reg/D; 36 of 12173 endpoints miss, by 2.885 ns in all
    setup/func/fast_1p32V_m40C       pass  3.1694 ns (at least 0), raster_ready to bank_read_word[4]_reg/D
    hold/func/fast_1p32V_m40C        fail  -0.13426 ns (at least 0), g_bank[4].u_merge_buffer.entry_increment[95]_reg/Q to g_bank[4].u_merge_buffer.entry_increment[28]_reg/SCD; 78 of 12173 endpoints miss, by 3.467
    setup/shift/slow_1p08V_125C      pass  22.398 ns (at least 0), u_tap_controller.shift_ir_reg/Q to tap_tdo_reg/D
    hold/shift/slow_1p08V_125C       fail  -0.46174 ns (at least 0), g_bank[7].drain_increment[11]_reg/Q to g_bank[7].u_bank_port.increment_q[11]_reg/D; 33 of 12360 endpoints miss, by 5.165 ns in all
    setup/shift/typ_1p20V_25C        pass  22.833 ns (at least 0), u_tap_controller.shift_ir_reg/Q to tap_tdo_reg/D
    hold/shift/typ_1p20V_25C         fail  -0.22938 ns (at least 0), g_bank[7].drain_increment[11]_reg/Q to g_bank[7].u_bank_port.increment_q[11]_reg/D; 45 of 12360 endpoints miss, by 3.129 ns in all
    setup/shift/fast_1p32V_m40C      pass  23.066 ns (at least 0), u_tap_controller.shift_ir_reg/Q to tap_tdo_reg/D
    hold/shift/fast_1p32V_m40C       fail  -0.13427 ns (at least 0), g_bank[4].u_merge_buffer.entry_increment[95]_reg/Q to g_bank[4].u_merge_buffer.entry_increment[28]_reg/SCD; 99 of 12360 endpoints miss, by 4.309

Hold misses are within the bank ports and merge buffers, between
registers on one leaf of the tree or on leaves that routing moved apart
(core_clk skew 1.460 ns at slow).

The own checks on run 09's final netlist and layout gave the same
verdicts as run 07: scan shift 8 of 8 chains, reset 0 of 15 unknown,
BIST faults 4 of 4, spares 194.8 um, pins pass, SRAM leads 0.87 to
1.24 ns at slow; decap fails in the same 7 rows and core_clk skew is
1.460 ns at slow and 0.661 ns at fast.

The pictures of run 09 are runs/r09_layout.png (routing layers of the
GDS before fill, flow/layout_image.py) and runs/r09_ir_vdd.png and
runs/r09_ir_vss.png (scripts/ir_report.py from sign-off's ir output).
The IR excerpt's table of tap currents sums to 0.12 mA against 79.70 mA
drawn, so that part of scripts/ir_report.py is wrong on sign-off's
output and is not used here.

Run 11
======

Run 11 repaired run 07's routed design on its extracted timing: at slow
in ``func`` the repair started from -0.195 ns setup and -0.278 ns hold
and its own estimate ended at +0.009 ns and +0.050 ns after 16 resized
cells, 21 buffers and 6 hold buffers; ``shift`` added none. The new route
of the repaired placement was still in its detailed route (181
violations after 8 passes, at 5 threads) when the session had to land,
so run 11 has no sign-off figures.

Table 3. Class by class, run 04 against run 09.

=========== ====================================== ====================================== ======================================
Class       Run 04                                 Cause and fix                          Run 09
=========== ====================================== ====================================== ======================================
clocks      slew 284.68 ps, tap_tck port skew      leaf balance, TAP delay (func only),   slew 307.64 ps, port skew 2.956 ns in
            3.003 ns                               SRAM-tap delay buffers                 shift; SRAM leads within 0.87-1.24 ns
setup       -3.871 ns                              clock balance, repair on global routes -0.841 ns (readout return)
hold        -0.528 ns slow, -0.250 ns fast         repair at the tree and global route;   -0.462 ns slow, -0.134 ns fast
                                                   no ECO
electrical  299 slew, 137 cap, 10 fanout           repair_design with margins at global   18 slew, 33 cap, 0 fanout, 13 scan
                                                   route; kit SRAM views                  inputs unbuffered
structure   shared tie net                         one tie cell a port                    pass
scan chain  7 of 8                                 as above; netlist writer check         8 of 8
routing/ECO DRT-1010                               incremental route dropped; repair and  ECO not in run 09; run 11 unfinished
                                                   route again
decap       2 rows at 3.8% and 4.8%                decap FIRM after its stage; top-up     7 rows at 0% (top-up not yet run)
                                                   in the ECO route
fill        AFil.g, M2.j                           fixed-grid fill (commit 51b65cb)       0 markers
record      not written                            --record                               written (runs/signoff.csv)
=========== ====================================== ====================================== ======================================
