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
