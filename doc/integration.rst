=========================================
Wrangel-RAS Integration Notes
=========================================

1 Block
=======

Wrangel-RAS is delivered as one hardened, flat block named
``wrangel_ras`` for the acquisition ASIC. The chip places it with its
west edge against the memory controller, feeds its two rails from
TopMetal2 at ten taps each, and routes its AHB-Lite, clock, reset, TAP
and test pins to the chip's fabric and test logic. This document gives
what the chip must provide and what it receives. Ports, registers and
protocols are specified in the *Wrangel-RAS Interface Specification*.

1.1 Outline
-----------

The outline was frozen at RTL freeze (plan Section 11.1) and is given in
Table 1. The core sits centred in the die, with a margin of 12.0 um on
the west and east edges and 11.34 um on the north and south edges for
the pins.

Table 1. Outline.

=========== =========================== =================================
Item        Size (um)                   Note
=========== =========================== =================================
die         2,502.24 x 1,674.54         the LEF ``SIZE``, origin at its
                                        south-west corner
core        2,478.24 x 1,651.86         437 rows of 3.78 um, 5,163 sites
                                        of 0.48 um
=========== =========================== =================================

The block is placed in R0. The pin order and the tap positions below
are given for R0, and a mirrored placement reverses the order of the
west edge, which must then be matched by the controller.

2 Pins
======

A signal pin lies on the die edge, 1.0 um deep and 0.3 um wide, on
a grid of 0.42 um along the west edge and 0.48 um along the others. Table 2 gives the pins of each edge. Positions are those of
the placed database of run 06, which has the frozen outline, and are
kept by the later stages.

Table 2. Pins by edge.

====== ====== ========= ========================= =============================
Edge   Pins   Layer     Span of pin centres (um)  Content
====== ====== ========= ========================= =============================
west   200    Metal3    y = 87.36 to 1,587.18     the four memory-controller
                                                  interfaces
north  86     Metal2    x = 1,805.28 to 2,448.48  AHB-Lite slave
south  28     Metal2    x = 259.20 to 741.60      clocks, resets, TAP, test
                                                  and scan
east   none
====== ====== ========= ========================= =============================

The west edge follows the memory controller's order of
``flow/pin_order.txt``, south to north: ``desc_valid``, ``desc_ready``,
``desc_data[0]`` to ``desc_data[63]``, then the fetch, sample and
raster interfaces in the same pattern, each bus from bit 0 upward. The
north edge runs west to east from ``ahb_hsel`` to ``ahb_hresp`` and the
south edge from ``test_rst_n`` to ``ahb_hresetn``, in the order of the
same file. The position of each pin is listed in the pin table
(Section 9), which fails if the west edge departs from the
controller's order.

The clock muxes of ``core_clk`` and ``ahb_hclk`` stand in the first row
of the core above their pins, so the chip's clock wires end at the
south edge beside them.

3 Power
=======

3.1 Grid
--------

The block has one power rail (``VDD``) and one ground rail (``VSS``) at
1.2 V, with no other domain. The SRAMs' ``VDD!`` and ``VDDARRAY!`` join
``VDD`` and ``VSS!`` joins ``VSS`` inside the block. The grid uses Metal1
followpins, vertical TopMetal1 straps and trunks over the whole core,
and Metal5 straps over each SRAM's Metal4 supply stripes. Both rails are
block pins on TopMetal1, where the trunks and straps are drawn as pin
shapes in the abstract.

3.2 Feed taps
-------------

Each rail is fed from the chip's TopMetal2 at ten taps, five on
the north edge and five on the south edge, which land through TopVia2
on the block's 20 um wide TopMetal1 trunks. A VDD trunk runs the full
die height under each VDD tap, and each VSS trunk stands 40 um east of
its VDD trunk. Table 3 gives the tap positions. The taps lie 1 um inside
the die, at y = 1.00 um on the south edge and y = 1,673.54 um on the
north edge.

Table 3. Feed taps, x from the die's west edge.

====== =============================================================
Rail   x (um)
====== =============================================================
VDD    250.22, 750.67, 1,251.12, 1,751.57, 2,252.02
VSS    290.22, 790.67, 1,291.12, 1,791.57, 2,292.02
====== =============================================================

These are the only feed points assumed by the block's IR analysis, so
the chip must provide all of them. The narrow TopMetal1 straps
between the trunks are pins as well, but the analysis does not feed
them.

3.3 Drop
--------

Peak power is estimated at 120 mW at the typical corner, drawn by
full-rate rendering with one sample per column. The block's grid is
held to a static drop of 1.6% of 1.2 V at its measured peak power, fed
only at the taps of Table 3, which is 2% at 1.25 times that power. The
drop in the chip's TopMetal2 feed adds to the block's own, so the chip
must keep its share of the budget from the taps outward. The measured
drop of each rail, its worst points and the current of each tap are
given by the IR report (Section 9) once a sign-off run of the routed
layout exists.

4 Routing and keep-outs
=======================

Signals are routed on Metal2 to Metal5, clock nets on Metal3 to Metal5,
and cells use Metal1. The supply grid uses Metal1, Metal5 and TopMetal1.
TopMetal2 is left entirely to the chip. The abstract obstructs Metal1
to Metal5 and TopMetal1 over the block, so the chip may route across it
on TopMetal2 only, and must leave room there for its feed taps.

The abstract is made with bloated obstructions, which reach as far as
the block's shapes do. The obstructions of the placed trial end at the
core's east edge, so the 12 um east margin holds no obstruction,
although it holds no shape either. The chip should keep its wires
out of the whole die outline on Metal1 to TopMetal1 to avoid relying on
that margin.

Each SRAM is surrounded by a placement keep-out of 4.8 um in x and
3.78 um in y inside the block, which concerns only the block's
cells.

5 Clocks
========

The three clocks of Table 4 are asynchronous to each other, and the
chip must not relate them. The uncertainties are those of the block's
constraints.

Table 4. Clocks.

============ ============ =========== ============ ===================================
Clock        Period (ns)  Frequency   Setup        Drives
                                      uncertainty
                                      (ns)
============ ============ =========== ============ ===================================
core_clk     8.5106       117.5 MHz   0.2553       rendering, SRAMs, memory BIST
ahb_hclk     16.6667      60 MHz      0.5          AHB slave and registers
tap_tck      50.0         20 MHz      1.5          TAP, and every flop in scan shift
============ ============ =========== ============ ===================================

The hold uncertainty is 0.05 ns on all three clocks. A clock mux at the root
of the core tree and of the AHB tree selects ``tap_tck`` while
``test_mode`` is high. Configuration, readout commands and template
writes cross from ``ahb_hclk`` to ``core_clk``, and BIST starts from
``tap_tck`` to ``core_clk``, each over a four-phase handshake through
two-flop synchronizers. Each crossing is bounded by a maximum delay of
8.5 ns inside the block, so the chip needs no constraint between the
clocks.

6 Resets
========

6.1 Each reset alone
--------------------

Each domain has its own active-low reset. ``core_rst_n`` may be asserted
at any time and is released inside the block through a synchronizer.
``ahb_hresetn`` is used directly and must be released on a rising edge
of ``ahb_hclk``, as AHB requires. ``test_rst_n`` is the chip's power-on
reset of the test domain and acts as TRST of the TAP. Table 5 gives what
each reset does when it is asserted alone. No port accepts a transfer
while the logic behind it is in reset.

Table 5. Reset of one domain alone.

============== ======================================= =======================================
Reset          Own domain                              Other domains
============== ======================================= =======================================
core_rst_n     queues, heads, pipeline, merge          AHB: ``CORE_READY`` falls, a pending
               buffers, issued counts, template        or running command, or a pending
               buffer and BIST state cleared, every    template write, is reported cancelled
               channel open, configuration copy at     in ``STATUS``, and the whole
               reset values, raster cleared in 512     configuration is copied again once
               cycles. The template SRAM keeps its     ``CORE_READY`` rises. TAP: a BIST start
               contents.                               not yet taken is dropped, and the
                                                       status reads neither busy nor done.
ahb_hresetn    registers at reset values, requests     core: keeps rendering and receives the
               low, configuration marked for a copy    reset configuration (all channels
                                                       disabled, counts zero) once the copy
                                                       completes. A command whose request had
                                                       not been seen is not started.
test_rst_n     TAP in Test-Logic-Reset, instruction    core: a BIST start whose request had
               ``IDCODE``, BIST start request low      not been seen is not started, and a
                                                       run in progress completes.
============== ======================================= =======================================

6.2 Controller after a core reset
---------------------------------

The memory controller must be reset by the same ``core_rst_n`` as the
block, because the block's queues start empty. After the reset the
controller must:

- hold a descriptor credit of 128 for each channel again, spend one for
  each descriptor it pushes and regain one for each fetch request of
  that channel,
- send no sample beat of a fetch made before the reset,
- wait for ``desc_ready`` and ``sample_ready``, which stay low during
  the 512-cycle clear of the raster,
- return the samples of each fetch in fetch order, with exactly
  32 x 2^decim beats, and
- keep each enabled channel supplied with descriptors, or have it
  disabled, because the scheduler waits for all enabled channels.

The host must also load the templates again after a memory BIST run,
which leaves them at zero.

7 Port timing
=============

The four memory-controller interfaces are timed at 3.4 ns of input and
output delay on each side of the boundary, and the AHB-Lite slave at
8.3 ns of input and 7.5 ns of output delay from the distant bridge. TAP
and test ports take 10 ns of the 50 ns TCK period, and so does each
port in scan shift. Port delays count from the mean clock arrival at
the block's port registers. Inputs are driven by ``sg13g2_buf_4``, and
outputs are loaded with 10 fF, AHB outputs with 20 fF. Each valid/ready
interface is registered on both sides, so the abutting controller needs
no combinational path through the boundary.

8 Test
======

``test_mode`` and ``scan_en`` are tied low in functional use. In scan
shift both are high, ``tap_tck`` clocks every flop through the clock
muxes, and eight chains run from ``scan_in[i]`` to ``scan_out[i]``,
chain 7 in the AHB domain. ``tap_tdo_en`` enables the chip's TDO pad in
Shift-DR and Shift-IR only. Memory BIST is started and read through the
TAP.

9 Views
=======

9.1 Sources
-----------

Each view is built from the final database (``15_final.odb``) of the
flow folder, ``build/wrangel_ras`` by default, and is written to its
``views`` folder. Each view is written in a separate session, and the
LEF and Liberty files name their generator and make target in their
header. Table 6 gives each view with the make target that builds it.

Table 6. Hand-off views.

=================== ============================== ============================================
View                Make target                    File
=================== ============================== ============================================
layout              ``gds``                        ``15_final.gds``, filled, top cell
                                                   ``wrangel_ras``
abstract            ``view_lef``                   ``views/wrangel_ras.lef``
netlist             ``view_netlist``               ``views/wrangel_ras.v``, scan-inserted,
                                                   without fill and decap cells
netlist with        ``view_netlist_supply``        ``views/wrangel_ras_supply.v``, with the
supplies                                           ``VDD`` and ``VSS`` connections
timing models       ``view_liberty_slow``,         ``views/wrangel_ras_slow.lib``,
                    ``_typ``, ``_fast``            ``_typ.lib``, ``_fast.lib``
parasitics          ``view_spef_slow``,            ``views/wrangel_ras_slow.spef``,
                    ``_typ``, ``_fast``            ``_typ.spef``, ``_fast.spef``
constraints         ``view_sdc_func``,             ``views/wrangel_ras_func.sdc``,
                    ``view_sdc_shift``             ``_shift.sdc``
pin table           ``pin-table``                  ``views/wrangel_ras_pins.rst`` and ``.csv``
IR report           ``ir-report``                  ``build/signoff/wrangel_ras/ir_report.rst``
                                                   and ``ir_map_VDD.png``, ``ir_map_VSS.png``
checklist           ``checklist``                  ``doc/checklist.rst``
=================== ============================== ============================================

The netlist views are refused when a net carries the name of a port
that it is not connected to, because the netlist would then read it as
that port. The netlist with supplies is refused when a supply pin is on
no net, and the abstract when it lacks the outline, a pin or a pin's
layer, a Metal1 to Metal5 obstruction, or the TopMetal1 shapes of a
rail.

9.2 Timing models
-----------------

The Liberty models describe mode ``func`` at the corners of Table 7,
each written in a session that loads only that corner, with parasitics
extracted from the final layout. The kit ships one set of extraction
rules, so every corner carries the nominal RC. Sign-off times the slow
corner with maximum and the fast corner with minimum RC, which the models
and the SPEF views do not carry.

Table 7. Timing-model corners.

====== ====================== ========================
Corner Standard cells         SRAMs
====== ====================== ========================
slow   ``slow_1p08V_125C``    ``slow_1p08V_125C``
typ    ``typ_1p20V_25C``      ``typ_1p20V_25C``
fast   ``fast_1p32V_m40C``    ``fast_1p32V_m55C``
====== ====================== ========================

The models leave out:

- mode ``shift``, which has an SDC but no model,
- ``test_mode`` and ``scan_en``, which are held at 0 in ``func``, and
  with them the scan paths,
- the constant outputs ``fetch_data[13:9]`` and ``fetch_data[31:18]``
  and the unread inputs ``ahb_haddr[1:0]`` and ``ahb_htrans[0]``, which
  have no arc,
- the driving cell of the inputs, because the model would count it into
  every arc, so the chip's drivers must be timed against the
  model's pin capacitances,
- power, and the paths inside the block between its clocks.

The supply ports are written as ``pg_pin`` on a voltage map, with
``VDD`` at the corner's voltage and ``VSS`` at 0 V. The clock pins carry
the insertion delay of each tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs.

9.3 Constraints
---------------

The SDC of each mode is the block's constraint file as read on the
final database and written back by the timer, so its port budgets are
already resolved against the measured mean clock arrival at the port
registers.
