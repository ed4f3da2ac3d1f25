=========================================
Wrangel-RAS Integration Notes
=========================================

1 Block
=======

Wrangel-RAS is delivered as one hardened, flat block for the
acquisition ASIC. The chip places it with its west edge against the
memory controller, feeds its two rails from TopMetal2 at ten taps each,
and routes its AHB-Lite, clock, reset, TAP and test pins to the chip's
fabric and test logic. This document lists what the chip must provide
and what it receives.

2 Views
=======

The views in Table 1 are built by ``make views`` from the routed
database of the same commit.

Table 1. Hand-off views.

======================= ==========================================================
View                    Content
======================= ==========================================================
GDS                     filled layout, top cell ``wrangel_ras``
LEF                     abstract with pins on Metal2 to Metal5 and supply pins on
                        TopMetal1
Liberty                 timing views at the slow, typical and fast corners, each
                        written in its own session
netlist                 scan-inserted, routed Verilog netlist
SPEF                    parasitics at the slow and fast corners
SDC                     constraints of the ``func`` and ``shift`` modes
pin order               the west-edge order of the memory-controller interfaces
reports                 IR drop and the checklist of the targets
======================= ==========================================================

3 Clocks and resets
===================

``core_clk`` (117.5 MHz), ``ahb_hclk`` (60 MHz) and ``tap_tck``
(20 MHz) are asynchronous to each other, and the chip must not relate
them. Each clock root inside the block is a clock mux beside its pin on
the south edge.

``core_rst_n`` may be asserted at any time and is released inside the
block through a synchronizer. The memory controller must be reset by the
same ``core_rst_n``, because its descriptor credits and outstanding
fetches must start again with the block's empty queues. ``ahb_hresetn``
must be released on a rising edge of ``ahb_hclk``, as AHB requires.
``test_rst_n`` is the chip's power-on reset of the test domain and acts
as TRST of the TAP.

4 Port timing
=============

The four memory-controller interfaces are timed at 3.4 ns of input and
output delay on each side of the boundary, and the AHB-Lite slave at
8.3 ns of input and 7.5 ns of output delay from the distant bridge. Port
delays count from the mean clock arrival at the block's port registers.
Every valid/ready interface is registered on both sides, so the abutting
controller needs no combinational path through the boundary.

5 Test
======

``test_mode`` and ``scan_en`` are tied low in functional use. In scan
shift both are high, ``tap_tck`` clocks every flop through the clock
muxes, and eight chains run from ``scan_in[i]`` to ``scan_out[i]``.
``tap_tdo_en`` enables the chip's TDO pad in Shift-DR and Shift-IR only.
Memory BIST is started and read through the TAP.

6 Power
=======

Peak power is estimated at 120 mW at the typical corner, drawn by
full-rate rendering with one sample per column. The block's grid is
held to a static drop of 1.6% of 1.2 V at its measured peak power, fed
only at its ten taps per rail, which is 2% at 1.25 times that power.
The drop in the chip's TopMetal2 feed adds to the block's own, so the
chip must keep its share of the chip's budget from the taps outward.
