=========================================
Wrangel-RAS Interface Specification
=========================================

1 Ports
=======

Wrangel-RAS is one flat block. Its ports are listed in Table 1 by
interface. The function behind them is given in the *Wrangel-RAS
Overlay Rasterizer* specification, which this document calls the plan.

Table 1. Ports.

====================== ===== ====== ========== ===== ==========================================
Port                   Dir   Width  Clock      Edge  Function
====================== ===== ====== ========== ===== ==========================================
``core_clk``           in    1                 south core clock, 117.5 MHz
``core_rst_n``         in    1                 south core reset, asynchronous assertion
``ahb_hclk``           in    1                 south AHB clock, 60 MHz
``ahb_hresetn``        in    1      ahb_hclk   south AHB reset, released on a rising HCLK
``test_rst_n``         in    1                 south TAP reset (TRST)
``desc_valid``         in    1      core_clk   west  descriptor valid
``desc_ready``         out   1      core_clk   west  descriptor ready
``desc_data``          in    64     core_clk   west  descriptor (plan, Table 1)
``fetch_valid``        out   1      core_clk   west  fetch request valid
``fetch_ready``        in    1      core_clk   west  fetch request ready
``fetch_data``         out   32     core_clk   west  fetch request (plan, Table 2)
``sample_valid``       in    1      core_clk   west  sample beat valid
``sample_ready``       out   1      core_clk   west  sample beat ready
``sample_data``        in    32     core_clk   west  four samples, lane i on bits 8i+7:8i
``raster_valid``       out   1      core_clk   west  raster word valid
``raster_ready``       in    1      core_clk   west  raster word ready
``raster_data``        out   64     core_clk   west  four bins (plan, Section 2.4)
``ahb_hsel``           in    1      ahb_hclk   north AHB-Lite slave select
``ahb_haddr``          in    12     ahb_hclk   north byte address
``ahb_htrans``         in    2      ahb_hclk   north transfer type
``ahb_hwrite``         in    1      ahb_hclk   north write
``ahb_hsize``          in    3      ahb_hclk   north transfer size
``ahb_hwdata``         in    32     ahb_hclk   north write data
``ahb_hready``         in    1      ahb_hclk   north previous transfer done
``ahb_hrdata``         out   32     ahb_hclk   north read data
``ahb_hreadyout``      out   1      ahb_hclk   north slave ready
``ahb_hresp``          out   1      ahb_hclk   north 1 for ERROR
``tap_tck``            in    1                 south test clock, 20 MHz
``tap_tms``            in    1      tap_tck    south test mode select
``tap_tdi``            in    1      tap_tck    south test data in
``tap_tdo``            out   1      tap_tck    south test data out, changes on falling TCK
``tap_tdo_en``         out   1      tap_tck    south TDO pad enable, changes on falling
                                                     TCK, high in Shift-DR and Shift-IR only
``test_mode``          in    1                 south 1 in scan test
``scan_en``            in    1      tap_tck    south 1 in scan shift
``scan_in``            in    8      tap_tck    south scan chain inputs
``scan_out``           out   8      tap_tck    south scan chain outputs
====================== ===== ====== ========== ===== ==========================================

In functional use ``test_mode`` and ``scan_en`` are low.

2 Valid/ready interfaces
========================

The four memory-controller interfaces transfer a word in every cycle in
which valid and ready are both high at a rising edge of ``core_clk``.
Every input lands in a two-entry skid buffer at the west edge, and every
valid and ready output comes from a flop. An output's valid, once high,
stays high with its data unchanged until the word is taken. Ready may
fall in any cycle, and each port takes any pattern of back-pressure
without losing or repeating a word.

``desc_ready`` and ``sample_ready`` are low during a core reset, during
the 512-cycle clear after it, and during a memory BIST run.
``fetch_valid`` and ``raster_valid`` are low in those times too.
Outside a core reset, the clear and a BIST run, ``desc_ready`` is low
for at most 8 cycles in a row. The controller must keep the descriptor
credit rule and the sample return order of the plan's Sections 5.1 and
5.3. A sample beat that arrives
with no fetched segment outstanding is dropped.

Table 2 gives the outcome wherever two requests meet on one resource.

Table 2. Requests that meet.

=============================================== =======================================================
Case                                            Outcome
=============================================== =======================================================
descriptor push and head refill on the          the refill reads first and the push waits in the skid
descriptor SRAM                                 buffer; both complete and the order of the issued
                                                segments does not depend on it
template write and lane reads                   the write waits until no segment in the lanes uses its
                                                template, then takes one cycle and the lanes freeze for
                                                one beat; no segment that uses the template is issued
                                                while the write is pending
readout and rendering                           never overlap: a closed plane or a command is read only
                                                with issue held and the pipeline empty, and issue
                                                resumes after the last word is taken
memory BIST start and traffic                   a start while the core is not idle is refused and
                                                shown in the BIST status; during a run the west ports
                                                are not ready
AHB access while the core is in reset or        reads and configuration writes complete with OKAY; a
clearing                                        copy can also complete during the clear, and the whole
                                                configuration is copied again once ``core_ready``
                                                rises; ``COMMAND`` and ``TMPL_DATA_HI`` writes get
                                                ERROR
equal timestamps                                the lower channel is issued first
closed plane and host command at one issue      the closed plane is read first, then the command
point
two closed planes                               cannot occur: a plane is read as soon as it closes
=============================================== =======================================================

3 AHB-Lite slave
================

The slave takes 32-bit transfers (``ahb_hsize`` = 2) with zero wait
states, except a write to ``COMMAND``, which takes one wait state
because its plane is checked in the data phase. That write then ends
with OKAY, or with the two-cycle ERROR response when it is refused. A transfer of another size gets a two-cycle ERROR response and
has no effect. IDLE and BUSY transfers get OKAY and have no effect.
Addresses that Table 3 does not list read as zero and ignore writes. A
write that Table 4 refuses gets a two-cycle ERROR response and changes
nothing. ``ahb_hreadyout`` is high while ``ahb_hresetn`` is low.

Table 3. Registers.

======= =================== ====== ============ ===============================================
Offset  Name                Access Reset        Function
======= =================== ====== ============ ===============================================
0x000   ``ID``              RO     0x57520100   block identifier and version
0x004   ``CHAN_EN``         RW     0x0          bits 3:0 enable channels 0 to 3
0x008   ``STATUS``          RO     see Table 5  crossing and command state
0x00C   ``COMMAND``         WO                  bits 2:0 plane to read out (0 to 3 quarter,
                                                4 full raster); reads as zero
0x010   ``SEG_COUNT_Q0``    RW     0x0          bits 15:0 segment count of quarter plane 0
0x014   ``SEG_COUNT_Q1``    RW     0x0          the same for quarter plane 1
0x018   ``SEG_COUNT_Q2``    RW     0x0          the same for quarter plane 2
0x01C   ``SEG_COUNT_Q3``    RW     0x0          the same for quarter plane 3
0x020   ``SEG_COUNT_FULL``  RW     0x0          the same for the full raster
0x030   ``TMPL_ADDR``       RW     0x0          bits 7:0 template word address {template, word}
0x034   ``TMPL_DATA_LO``    RW     0x0          bits 31:0 of the template word (columns 0, 1)
0x038   ``TMPL_DATA_HI``    RW     0x0          bits 63:32 of the template word (columns 2, 3);
                                                a write posts {``TMPL_DATA_HI``,
                                                ``TMPL_DATA_LO``} to word ``TMPL_ADDR``
======= =================== ====== ============ ===============================================

Unused register bits read as zero. Table 4 lists the writes that are
refused.

Table 4. Refused writes.

================= =====================================================
Register          Refused when
================= =====================================================
``COMMAND``       ``CORE_READY`` is 0, ``COMMAND_BUSY`` is 1, or the
                  plane is above 4
``TMPL_DATA_HI``  ``CORE_READY`` is 0 or ``TEMPLATE_BUSY`` is 1
================= =====================================================

The ``STATUS`` bits are given in Table 5.

Table 5. STATUS bits.

==== ======================= ===== =====================================================
Bit  Name                    Reset Meaning
==== ======================= ===== =====================================================
0    ``CORE_READY``          0     the core is out of reset and its clear is done;
                                   reads 0 for two HCLK cycles after ``ahb_hresetn``
                                   rises
1    ``CONFIG_BUSY``         1     a configuration copy is pending or in progress
2    ``COMMAND_BUSY``        0     a readout command is pending or in progress
3    ``TEMPLATE_BUSY``       0     a posted template write is not yet written
4    ``COMMAND_CANCELLED``   0     the last command was cancelled by a core reset;
                                   cleared by the next accepted ``COMMAND`` write
5    ``TEMPLATE_CANCELLED``  0     the last template write was cancelled by a core
                                   reset and may or may not have been written; cleared
                                   by the next accepted ``TMPL_DATA_HI`` write
==== ======================= ===== =====================================================

A write to ``CHAN_EN`` or a ``SEG_COUNT`` register marks the whole
configuration for a copy into the core, as do the AHB reset and every
rise of ``CORE_READY``. A copy is in force at most 12 HCLK plus 20
core cycles after the write, and a newer write during a copy causes one
more copy. ``CONFIG_BUSY`` falls
when the core holds the values that the registers read. A new
``CHAN_EN`` applies from the next issue decision, and a new count from
the next segment issued into its plane.

``COMMAND_BUSY`` stays high until the readout of the command has sent
its last word. After an AHB reset ``COMMAND_BUSY`` reads 0 while the
core finishes a command accepted before it, and a command accepted then
is served after that one. Such a command waits in the core, and if a
further AHB reset comes while it waits, ``COMMAND_BUSY`` reads 1 after
that reset until the readout of the earlier command has ended. No
segment is issued later than
3 HCLK plus 8 core cycles after an accepted ``COMMAND`` write before its
readout. ``TEMPLATE_BUSY`` stays high until the word is written into the
template SRAM, which can take as long as the segments in flight that
use its template. ``TEMPLATE_BUSY`` falls within 24 HCLK cycles of a
write whose template no segment in flight uses. After an AHB reset
``TEMPLATE_BUSY`` reads 0 even while a word posted before it still
waits to be written, and that word is written. A second word posted
before the reset that waits behind it is written too, and
``TEMPLATE_BUSY`` then reads 1 until the first has been written. No
segment is issued while a posted word waits behind another, so none
that uses its template is issued before it is written.

4 Readout on the raster port
============================

A readout sends the words of one plane in the order of the plan's Table
5 and clears each word it sends. A plane is read when it closes by its
segment count or by a ``COMMAND`` write. Readouts follow issue order,
and the raster port carries no plane number, so the receiver counts
words (4,096 for the full raster, 1,024 for a quarter plane). The first
word of a readout is offered at most 120 core cycles after the last
sample beat of the segments issued before it.

5 TAP and memory BIST
=====================

The TAP follows IEEE 1149.1 with four wires and no TRST pin.
``test_rst_n`` resets it, and five TCK cycles with TMS high also enter
Test-Logic-Reset. The instruction register is 4 bits, captures 0101, and
resets to ``IDCODE``. TDO changes on the falling edge of TCK, and data
registers shift least significant bit first.

Table 6. Instructions.

====== ================ ===== =========================================================
Code   Instruction      DR    Function
====== ================ ===== =========================================================
0001   ``IDCODE``       32    captures 0x0A510001
1000   ``BIST_START``   1     Update-DR with a 1 requests a memory BIST run
1001   ``BIST_STATUS``  16    captures the BIST status of Table 7
1111   ``BYPASS``       1     captures 0; every other code selects it too
====== ================ ===== =========================================================

Table 7. BIST status.

====== =============== =========================================================
Bits   Name            Meaning
====== =============== =========================================================
0      ``busy``        a run is in progress
1      ``done``        a run has ended since the last start or core reset
2      ``refused``     the last start was refused because the core was not idle
3      ``fail``        some SRAM failed in the last run
13:4   ``fail_ram``    bit 4 descriptor SRAM, bit 5 template SRAM, bits 6 to 13
                       banks 0 to 7
15:14                  zero
====== =============== =========================================================

A start request crosses into the core by a four-phase handshake, so TCK
must keep running for at least eight cycles after Update-DR. ``done``,
``refused`` and the fail bits clear when the next start is taken. A run
takes 5,120 core cycles plus a few for the handshake. At the end of a
run the templates are zero and must be loaded again.

6 Resets
========

What a reset of one domain alone does to the other two is given in the
plan's Table 7. A transfer is never accepted while the logic behind its
port is in reset. The first cycle after each reset ends already
accepts: a descriptor or sample beat once ``desc_ready`` or
``sample_ready`` is high, an AHB transfer whose address phase is in the
first HCLK cycle after ``ahb_hresetn`` rises, and a TAP step on the first
TCK edge after ``test_rst_n`` rises.

7 Integration
=============

The memory controller must be reset by ``core_rst_n`` with the block
(plan, Section 5.3). ``tap_tdo_en`` drives the enable of the chip's TDO
pad. In functional use ``test_mode`` and ``scan_en`` are tied low.
