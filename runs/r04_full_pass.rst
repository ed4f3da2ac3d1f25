=========================================
Run 04: first whole sign-off run
=========================================

Run 04 is the first whole ``signoff run signoff/wrangel_ras.toml`` on a
routed, filled GDS, in ``func`` and ``shift`` at every corner. It took
the routed database of run 03 (flow of commit 211b3c4) unchanged, since
the ECO stage still stopped on that database. ``flow/final.tcl`` placed
127,949 filler cells, ``flow/stream_gds.py`` streamed the GDS in 6 s and
``flow/metal_fill.py`` of commit 08c91bf filled it in 129 s. The whole
run took 28 minutes at 8 jobs (``-D build=build/r04``).

Table 1 gives the verdict of each failing or open check.

=========== ======= ==========================================================
Check       Verdict Figure
=========== ======= ==========================================================
slack       fail    setup -3.871 ns slow (readout return into the readout
                    FIFO); hold -0.528 ns slow, -0.322 ns typical, -0.250 ns
                    fast, in both modes
clocks      fail    clock-pin slew 284.68 ps typical at bank_port compare_q;
                    tap_tck port skew 3.003 ns slow in shift
electrical  fail    299 slew, 137 capacitance and 10 fanout misses at slow
structure   fail    constant fetch_data bits on one tie net (fixed in the
                    flow since commit dab3132, not in this database)
drc         fail    AFil.g (global Activ density, 35%) and M2.j (global
                    Metal2 density, 35%), one marker each
record      fail    runs/signoff.csv not written
=========== ======= ==========================================================

Every other check passes: lock, design, size, placement, bench,
antenna, grid, equiv, crossings, parasitics, corners, macros, coverage,
constrained, exceptions, sdc, routing, rtl, mutants, gatesim on the
synthesised and final netlists from three random starts and all ones,
power, IR drop and LVS::

    lvs top/wrangel_ras   compared 169152 instances, 38522 nets and 316 ports
    power total           92.47 mW on the run test=workload, mode func, typ_1p20V_25C
    ir drop/VSS           0.47717 % (at most 1.6), 5.73 mV at macro_clock_9_buffer
    ir drop/VDD           0.38475 % (at most 1.6), 4.62 mV at wire17834

The SRAMs take 64.0 mW of the 92.5 mW and the clock network 10.8 mW.
The worst setup and hold paths of each mode and corner are in sign-off's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. The worst setup path
is run 03's: an ``a22oi_1`` of the readout select drives 485.8 fF over
476 um from bank 0 to the FIFO (6.2 ns of slew), with the launch clock
1.0 ns after the capture clock.

The project's own checks ran on the final netlist and layout of run 04.

=================== ======= ==================================================
Check               Verdict Figure
=================== ======= ==================================================
check-reset-x       pass    0 of 15 control outputs unknown after reset
check-scan-shift    fail    7 of 8 chains flushed; chain 0 unknown, because
                            the shared tie net carries the name scan_out[0]
                            in this database (fixed by commit dab3132)
check-layout        fail    decap 3.8% and 4.8% in two rows (one decap each
                            displaced by an antenna diode); core_clk skew
                            1.419 ns slow (limit 1.2); SRAM lead 1.55 to
                            2.19 ns slow (0.70 to 1.50); utilization 55.84%,
                            spare distance 196.4 um and pin order pass
=================== ======= ==================================================

Run 05 (commit 77e2d8b, flow to global route) tried the fixes for the
tree and the estimates. With the builder's delay buffers for clock-gate
latency left out, gated registers arrive at 3.305 ns and free-running
ones at 3.256 ns (run 03: 0.6 to 1.0 ns apart). Repair on the global
routes, with wire capacitance scaled by 1.3, took the estimate from
-1.657 ns to -0.936 ns with hold met. Its worst path runs 24 cells from
``free_count[25]_reg`` to a merge-entry increment of bank 4, with the
entry clock 0.8 ns early::

    3.44  clock network delay (launch)
   11.54  g_bank[4].u_merge_buffer.entry_increment[47]_reg/D
    2.64  clock network delay (capture)
   -0.94  slack (estimate)

The ECO stage now repairs (setup estimate -2.753 to -0.022 ns, 175
buffers, 21 hold buffers) but its detailed route stops with DRT-1010 on
the router's own off-grid access to SRAM pins and ports. Those nets are
now routed again; that version had not finished when this record was
written.

The next run must fix first: the balance of each gated merge-entry
branch against the free-running tree, the fill density of Activ and
Metal2, decap in rows where antenna diodes land, the SRAM lead, and a
completed ECO stage, then detailed routing of run 05.
