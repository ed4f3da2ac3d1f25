=========================================
Runs 11 to 14: repair on the extracted timing
=========================================

The ECO stage repairs the routed design on its own extraction and routes
the repaired placement again (``flow/eco.tcl``, ``flow/eco_route.tcl``).
Runs 11, 13 and 14 take run 07's routed database through three versions
of that stage, and run 12 is the first ``make signoff`` from a clean
checkout. Each went through the whole ``signoff run`` and the own checks.
Runs 11, 13 and 14 were driven stage by stage on copies of run 07's
folder, and only run 12 was recorded in runs/signoff.csv.

Sign-off's capacitance
======================

Run 11 (ECO of commit c0f9028, repair at nominal RC) estimated +0.009 ns
of setup after its repair, and sign-off then read -0.637 ns. Sign-off's
SPEF files hold the same extraction for each corner with a different
unit: ``*C_UNIT 1.12 PF`` at slow_1p08V_125C, ``1 PF`` at typical and
``0.88 PF`` at fast. Its worst path ran through two weak gates on long
wires whose slew was just inside the limit at nominal and 2.66 ns at
slow::

    1  207.7772    2.6583    2.1344    8.1814 ^ _30865_/Y (sg13g2_a22oi_1)
    1  130.2789    1.9821    2.5147   10.6961 v _30870_/Y (sg13g2_nand3_1)

The ECO now writes a copy of its extraction for each corner with
sign-off's factor and reads them by corner. With those copies its timing
of run 07's routed database before repair (-0.351 ns setup, -0.395 ns
hold at slow) equals sign-off's of run 07 to the picosecond.

Other causes and fixes
======================

Table 1 gives each class that failed in runs 11 and 13, its cause and
the change in the ECO.

Table 1. Causes and fixes in the ECO.

=================== ============================================= ============================================
Class               Cause                                         Fix (commit)
=================== ============================================= ============================================
Setup, hold         Repair at nominal capacitance                 Corner factors 1.12 and 0.88 (c2ccfee),
                                                                  typical corner added (2873e8e)
Clock-pin slew      Leaf buffers placed up to 650 um from their   A buf_8 beside each group of clock pins over
                    registers (``need_q[17..23]``)                0.16 ns at slow (c2ccfee)
Port buffers        scan_in[3..7] and scan_out[0..7] joined to    A buf_4 at each port that meets anything but
                    their chains after the ports were buffered    one buffer or delay cell (c2ccfee)
Scan-enable slew    The enable is under case analysis in both     Its tree repaired with the case lifted
                    modes                                         (c2ccfee)
Port skew, core_clk ``position[0]_reg`` 0.543 ns after the mean   Late port registers lose a balance buffer
                    (run 11)                                      on their leaf's path (dbfeaf4)
Capacitance         repair_design buffers by its own wire         A buf_8 beside each driver within 15% of its
                    estimate, about a third of the routed         limit at slow (93b5601)
                    capacitance of the long nets by the SRAMs
tap_tck port skew   Run 07's repair predates the TAP delay        The TAP tree delayed in the shift session
                                                                  too (6b81a38)
Setup               Capture leaves early against their launch     Useful skew within hold and launch slack
                                                                  (ffbced1)
=================== ============================================= ============================================

Results
=======

Table 2 compares sign-off's figures. Timing is at the slow corner in
``func`` unless a corner is named.

Table 2. Sign-off of run 07 before and after the ECO.

=========================== ================= ================= =================
Figure                      Run 07 (no ECO)   Run 11            Run 13
=========================== ================= ================= =================
Setup WNS                   -0.351 ns         -0.637 ns         -0.200 ns
Setup endpoints missing     42                70                39
Hold WNS, worst corner      -0.395 ns slow    -0.199 ns slow    -0.142 ns fast
Removal                     met               met               -0.020 ns typical
Clock-pin slew, typical     330.74 ps, 41     224.13 ps, 50     288.99 ps, 1
tap_tck port skew, shift    2.915 ns          2.923 ns          2.944 ns
core_clk port skew          met               0.543 ns          met
Capacitance misses, slow    32                33                33
Slew misses, slow           15                21                11
Ports without a buffer      13                11                0
Decap rows short (own)      7                 7                 0
core_clk skew, slow (own)   -                 1.561 ns          1.792 ns
Power, test=workload        95.64 mW          95.67 mW          95.97 mW
Router violations, DRC, LVS 0, 0, clean       0, 0, clean       0, 0, clean
=========================== ================= ================= =================

Run 13 is the ECO of commit c2ccfee. Its eco_route took 93 minutes at 6
threads (126 decap cells topped up, 0 router violations after three
antenna rounds), and the whole sign-off 32 minutes at 8 jobs. Scan shift
passes in 8 of 8 chains, reset 15 of 15, BIST faults 4 of 4, and every
SRAM lead lies in 0.71 to 1.36 ns.

Not yet fixed in run 13: the worst setup path (``slot_valid[5]`` into
``fetch_data[4]``), hold at the scan inputs of the bank registers at
fast and at SRAM inputs at typical, removal on one bank register at
typical, one clock pin of ``slot_valid[21]`` at 288.99 ps, and the
core_clk register skew of the own check, which the clock-pin buffers
widened from 1.561 to 1.792 ns.

Run 14
======

Run 14 is run 07's routed database through the ECO of commit 2873e8e,
which adds the long-net buffers, the typical corner, useful skew, the
port-skew trim and the TAP delay in ``shift``. The ECO's own timing on
the extraction, with estimates on the nets it changed:

======== =========== =========== ============
Scene    Setup WNS   Hold WNS    Hold, before
======== =========== =========== ============
slow     -0.007 ns   +0.053 ns   -0.395 ns
typical  +2.243 ns   +0.080 ns   -0.186 ns
fast     +3.197 ns   +0.050 ns   -0.138 ns
======== =========== =========== ============

It added 73 long-net buffers, 15 port buffers, 53 clock-pin buffers and
10 TAP delay cells, and removed 5 balance buffers. Its detailed route
converged more slowly than run 13's (9 violations after 2 hours 25
minutes at 5 threads, still in the first route before the antenna
rounds) and was stopped to land this session, so run 14 has no
sign-off. It was run again to the end in a later session, with the
same ECO databases and the antenna rounds of commit 0f706c5; its
sign-off is in r14_routes.rst.

Run 12
======

Run 12 is the first ``make signoff THREADS=6`` in a fresh clone. The
stages up to detailed routing ran at commit e331310 and the rest at
93b5601, whose inputs to those stages are the same, so make found them
up to date. Table 3 gives the wall time of each stage.

Table 3. Stage times of run 12 at 6 threads.

=================== ========== =================== ==========
Stage               Minutes    Stage               Minutes
=================== ========== =================== ==========
synthesis           0.5        detailed route      136
placement           1.5        ECO repair          3.5
scan, spares        0.3        ECO route           153
clock tree          3.0        final, GDS, fill    3.0
repair              2.5        views               3.5
global route        18         sign-off            27
own checks          3.2
=================== ========== =================== ==========

Its global route read -1.276 ns (run 09: -0.424 ns with the kit's
Liberty files). Timed with the kit's files, the same global routes read
-1.427 ns, so the Liberty change is not the cause; the placement and
tree came out differently from synthesis on. On its extraction the ECO
took setup from -1.297 to -0.179 ns (71 long-net buffers, 39 clock-pin
buffers, 24 useful-skew buffers, 217 repair buffers) and hold from
-0.767 to +0.050 ns. After the new route sign-off read:

- setup -0.613 ns slow (bank 0 ``readout_data_valid`` into the enable
  of the plane-4 count gate), 180 endpoints;
- hold -0.104 ns slow, -0.136 ns typical, -0.133 ns fast, removal
  -0.089 ns on one bank register;
- port registers 0.641 ns from their mean on core_clk and 0.584 ns on
  ahb_hclk, tap_tck port registers 2.932 ns apart in ``shift``;
- 24 slew and 5 capacitance misses (``readout_data`` registers, 450.2 fF);
- one antenna violation (``net19902``, ratio 213.75), left by the third
  antenna round of the ECO route;
- clock-pin slew, port buffers, DRC (0 markers), LVS, IR drop (0.480%
  VDD, 0.453% VSS) and power (97.35 mW) pass.

The own checks pass scan shift (8 of 8 chains), reset (0 of 15
unknown), BIST faults (4 of 4), decap (least 6.4%) and spares (194.0
um), and fail core_clk skew (2.357 ns slow) and the bank 7 SRAM lead
(1.629 ns against 1.50). The release run on the same build gives SIGNOFF
FAIL. The gap between the ECO's estimate and sign-off (about 0.4 ns on
run 12, 0.2 ns on run 13) comes from routing the whole placement again.
A routed ECO that keeps the unchanged wires would remove it, and the
router's faults on its own wire ends (DRT-1010) stand in the way.
