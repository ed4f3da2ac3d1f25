=========================================
Wrangel-RAS Overlay Rasterizer
=========================================

1 Design
========

Wrangel-RAS is the overlay rasterizer of a four-channel fast-frame
oscilloscope acquisition ASIC. It replays the stored trigger segments of
the four channels in timestamp order and renders them into a display
histogram of 128 columns by 128 rows. Each bin is a 15-bit saturating hit
count with a sticky out-of-limit flag, so a display can highlight where a
trace left its mask template.

The block is one flat level named ``wrangel_ras`` on IHP SG13G2. It holds
about 31,000 standard-cell instances and ten single-port SRAMs, and its
core clock runs at 117.5 MHz. It renders four samples per clock when
every column receives one sample, and at least 3.5 samples per clock over
the workload's decimation mix (Section 12).

The memory controller pushes 64-bit segment descriptors, which are queued
by channel in the descriptor SRAM. The scheduler holds the oldest
descriptor of each channel, picks the smallest timestamp and sends a
fetch request. The controller returns the segment's samples four to a
beat. Four lanes map each sample to a column and a row and compare it
with the column's limits from the template SRAM. The crossbar steers each
hit to the merge buffer of the bank that holds its column. A merge buffer
folds hits on one word into one entry and drains its entries to the bank
port, which adds the increments to the stored bins in one
read-modify-write. The readout engine reads every word of a plane out on
the raster port and writes it back as zero.

The ports, registers and all orderings that can be seen outside are
specified in the *Wrangel-RAS Interface Specification*. This document
gives the function, the internal rules behind it, and the main sizes and
margins of the implementation.

2 Data formats
==============

2.1 Descriptor
--------------

A descriptor enters on ``desc_data`` with the fields in Table 1.

Table 1. Descriptor fields.

======== ============= ==================================================
Bits     Field         Meaning
======== ============= ==================================================
47:0     timestamp     trigger time, unsigned
49:48    channel       ring that the descriptor joins
51:50    decim         log2 of samples per column (0 to 3)
52       quarter       1 renders into quarter plane ``plane``, 0 into
                       the full raster
54:53    plane         quarter plane, rows 32p to 32p+31
57:55    template      template used for the limit compare
62:58    tag           returned in the fetch request
63       last          closes the channel once this segment is issued
======== ============= ==================================================

2.2 Fetch request
-----------------

A fetch request leaves on ``fetch_data`` with the fields in Table 2. Bits
31 to 18 are zero.

Table 2. Fetch request fields.

======== ============= ==================================================
Bits     Field         Meaning
======== ============= ==================================================
4:0      tag           tag of the descriptor
6:5      channel       channel of the descriptor
8:7      decim         decim of the descriptor
17:9     beats         beats of samples that the segment returns,
                       32 times 2^decim (32 to 256)
======== ============= ==================================================

2.3 Samples
-----------

A segment holds 128 times 2^decim samples of 8 bits, returned in fetch
order as 32 times 2^decim beats on ``sample_data``. Beat b of a segment
carries samples 4b to 4b+3, sample 4b+i on ``sample_data[8i+7:8i]``
(lane i). Sample s of a segment falls in column s >> decim, so every
column receives 2^decim samples.

2.4 Raster word
---------------

A raster word holds four bins. Bin k lies on bits 16k+15 to 16k, with
its out-of-limit flag on bit 16k+15 and its count on bits 16k+14 to 16k.
A count saturates at 32,767. A flag, once set, stays set until the bin
is read out.

3 Mappings
==========

3.1 Rows and planes
-------------------

A segment renders into one of five planes. Plane 4 is the full raster,
whose row is ``sample[7:1]``. Planes 0 to 3 are the quarter planes, and a
segment with ``quarter`` set renders into quarter plane p = ``plane``
with row {p, ``sample[7:3]``}. The quarter planes therefore cover the
same bins as the full raster, rows 32p to 32p+31 each.

3.2 Banks, words and bins
-------------------------

The raster is held in eight bank SRAMs of 512 words. Table 3 gives where
the bin of column ``col`` and row ``row`` lies. Because the bank is the
low column bits, four adjacent columns of a beat fall in four banks, and
because four adjacent rows share a word, consecutive samples of a slow
trace fall into one word and can merge.

Table 3. Bin location.

================ ==========================
Item             Value
================ ==========================
bank             ``col[2:0]``
word in bank     {``col[6:3]``, ``row[6:2]``}
bin in word      ``row[1:0]``
================ ==========================

3.3 Templates
-------------

The template SRAM holds eight templates of 32 words. Word w of template t
lies at address {t, w} and holds the limits of columns 4w to 4w+3. Column
4w+k has its lower limit on bits 16k+7 to 16k and its upper limit on
bits 16k+15 to 16k+8. A sample is out of limit when it is below the lower
limit or above the upper one, so a template word of 0xFF00 for a column
never flags. Each beat needs exactly one template word, at {template,
column of lane 0 >> 2}, because the four samples of a beat lie in one
group of four columns for every decim.

4 Pipeline
==========

A sample beat passes the stages in Table 4. A sample reaches its bin by
cycle 9 after it was accepted when no bank is held up, and its
read-modify-write is complete at the end of that cycle.

Table 4. Pipeline.

====== ============================================ ===================
Cycle  Stage                                        Place
====== ============================================ ===================
0      beat accepted into the sample skid buffer    west edge
1      column, row and bank computed; template      west zone
       word already prefetched
2      limit compare, hit formed                    west zone
3      crossbar register                            west zone
4      merge or allocate in the merge buffer        west zone
5      oldest entry selected for drain              west zone
6, 7   drain request registered, then carried east  west zone, channel
8      bank SRAM read                               pin edge
9      saturating add and masked write              pin edge
====== ============================================ ===================

The lanes and the crossbar register advance together. They freeze for a
cycle when the crossbar beat cannot pass (Section 6.1) or when a template
write takes the template SRAM (Section 5.6).

5 Scheduler
===========

5.1 Descriptor rings and credits
--------------------------------

Each channel has a ring of 128 descriptors in the descriptor SRAM at
address {channel, slot}, and a head register that holds its oldest
descriptor. The controller keeps a credit of 128 for each channel,
spends one for each descriptor it pushes and regains one for each fetch
request of that channel. A ring therefore never overflows, and the
descriptor port never blocks on a full ring, so one channel cannot hold
back another.

A head is refilled from its ring as soon as it is empty and the ring is
not. A head being refilled counts as not valid. The descriptor SRAM
serves one access a cycle, and a refill read goes ahead of a push write,
which waits in the skid buffer. A push that would overflow a ring breaks
the credit rule and is dropped.

5.2 Issue rule
--------------

A channel takes part in the merge while its bit in ``CHAN_EN`` is set
and it is open. Every channel is open after a core reset. The scheduler
issues a segment only when every enabled and open channel has a valid
head, and then issues the head with the smallest timestamp. Equal
timestamps go to the lower channel.

A descriptor with ``last`` closes its channel once it is issued. The
head of a closed channel is held, and is not eligible, until no enabled
channel is open. All four channels, enabled or not, are then opened
together, at the same edge as the issue that closed the last open
enabled channel, or in the cycle after a change of ``CHAN_EN`` that
leaves no enabled channel open. A reopen that came later would let an
enable written in between start the next acquisition while the other
channels are still closed.
This closes every channel of one acquisition before the next one starts,
so segments of the next acquisition are merged in timestamp order
however the controller interleaves their pushes.

Issue also needs a free entry in the four-entry in-flight FIFO and an
empty fetch register, and is held by the rules of Sections 5.4 to 5.6.
An issued segment sends its fetch request and enters the in-flight FIFO,
which holds its decim, plane and template until the lanes take it at its
first beat. The lanes hold the segment they render in a register of
their own, so up to five segments are in flight.

5.3 Controller obligations
--------------------------

The controller must return the samples of each fetch, in fetch order,
with exactly 32 times 2^decim beats. A channel that is enabled must
eventually receive descriptors or be disabled, because the scheduler
waits for it. ``core_rst_n`` must also reset the controller's side of
the four interfaces, so that its credits return to 128 and no beat of a
fetch made before the reset is sent after it.

5.4 Planes, segment counts and readout
--------------------------------------

Each plane p has a segment-count register ``SEG_COUNT`` and an issued
count n(p), which counts the segments issued into the plane since its
last readout. When a segment issued into plane p brings n(p) to a
non-zero ``SEG_COUNT`` or above it, plane p closes, so a count lowered
below n(p) closes the plane at its next segment. The scheduler then issues
nothing, waits until the pipeline is empty, and the readout engine reads
and clears plane p. n(p) returns to zero and issue resumes. Readout
therefore follows issue order, and the last group of an acquisition is
read without waiting for a later segment.

A count of zero leaves readout to the host. A ``COMMAND`` write for
plane p is served at the next issue decision, or at once when no segment
can be issued, in the same way as a closed plane, whether or not the
plane has contents. A
closed plane is served before a command. A command reads the rows of its
plane as they stand. While planes of the other kind (Section 5.5) hold
contents, it therefore returns and clears their hits in those rows and
leaves their issued counts as they are, so the host must read a plane
with contents before it commands a readout of a plane of the other
kind.

The pipeline is empty when the in-flight FIFO, the lanes, the crossbar,
every merge buffer and every drain path hold nothing.

5.5 Quarter and full planes
---------------------------

Because the quarter planes cover the bins of the full raster, the two
kinds never hold contents at the same time. A segment whose ``quarter``
bit differs from that of the segment issued before it is held until the
pipeline is empty and every plane of the other kind has an issued count
of zero. A plane of the other kind with contents and a count of zero is
read out only by a host command, so the host must arrange its counts or
its commands before it mixes the kinds.

5.6 Template writes
-------------------

A template write from the host is posted into a one-word buffer on the
core side. While it is pending, the scheduler issues no segment that
uses that template. From the cycle in which the core has synchronized a write until the
write enters the buffer, which includes any wait behind the write in the
buffer (Section 8.2), the scheduler issues no segment at all. The write waits until no issued segment that uses
the template is in the FIFO or in the lanes, then takes one template SRAM cycle,
for which the lanes freeze for one beat, and the buffer frees. The wait
is therefore bounded by the segments already in flight, at most five.

The lanes read each template word once and keep using ``A_DOUT`` until
the next read. This relies on the kit's SRAM, whose read data changes
only on a clock edge with ``A_MEN`` and ``A_REN`` high on the selected
port (functional or BIST) and holds through writes, which the design
never issues with ``A_REN`` high. The BIST fault check
(scripts/check_bist_faults.sh) asserts this hold on all ten SRAMs in
every case.

6 Merge buffers and bank ports
==============================

6.1 Free-entry check
--------------------

Each of the eight merge buffers has ``MERGE_ENTRIES`` entries and keeps a
registered count of its free entries. The crossbar register passes its
beat on only if every bank that the beat targets has at least as many
free entries as the hits that the beat sends it. Otherwise the lanes and
the crossbar freeze for that cycle. At one sample per column a beat sends
one hit to each of four banks, so every bank needs one free entry. At
eight samples per column two beats send eight hits to one bank, and the
bank's next column comes sixteen cycles later, in which its port drains
eight entries. With the six entries of Section 12.4 and hits that never
merge, the second beat of each column waits four cycles for two entries
to drain, so such a segment renders at 8 / 6 = 1.33 samples per clock.
Eight entries would render it at 4.0. Samples of a real trace fall into
one or two words of a column, and the mix of Section 12.3 renders at
4.0 with six entries.

Each merge buffer applies the freeze itself. It compares and places the
hits of a frozen beat like those of any other, but in a freeze it loads
no entry, marks no entry valid and moves neither its tail nor its free
count. The hit valid bits therefore reach the compares straight from
the crossbar register, and the free counts of the eight banks lie only
ahead of the entry clock enables, the valid flags and the count. The
registers load what they would load if the crossbar passed a frozen beat
on as empty: scripts/check_merge_freeze.sh runs the buffer in lockstep
with that form of it (the buffer of commit 0b9ab54) and compares every
register before each clock edge.

6.2 Merging
-----------

An entry holds a word address, four 4-bit bin increments and four flags.
A hit on the word of a valid entry that has not been drained adds to
that entry, and hits of one beat on one word fold into one entry. Any
other hit allocates a free entry. A bin receives at most eight hits
while its entry is held, because a column receives at most eight samples
of a segment and a column recurs only 32 beats later, so four bits
never overflow.

6.3 Drain and read-modify-write
-------------------------------

Every second cycle the oldest valid entry is selected for drain. The
entry is released when its drain is sent, and takes no merge after that.
The drain request is registered, carried east in a second register, and
presented to the bank SRAM, which reads the word in one cycle. In the
next cycle the bank port adds the increments to the counts, saturating
at 32,767, ORs in the flags, and writes the changed bins with a bit mask.
The same SRAM cycle therefore carries the read data through the adder
into its own data input.

A bank port serves one drain every two cycles and never loses a slot. A
later drain of the same word reads the SRAM after the earlier write,
because the drain path has a fixed delay.

6.4 Clear after reset
---------------------

After a core reset the eight bank ports write zero into all 512 words
of their banks, eight banks at once, in 512 cycles. The west ports stay
not ready until the clear is done.

7 Readout
=========

The readout engine reads each word of a plane, sends it on the raster
port and writes it back as zero through the bank port. Words leave in
the order of Table 5, bank fastest, so that each bank is read once every
eight words. A full-raster readout sends 4,096 words and a quarter-plane
readout 1,024 words. ``raster_ready`` held low stalls the readout and
loses no word.

Table 5. Readout order.

============== =================================== ==================
Plane          Word n                              Words
============== =================================== ==================
full raster    {``col[6:3]``, ``row[6:2]``,         4,096
               ``col[2:0]``}
quarter p      {``col[6:3]``, ``row[4:2]``,         1,024
               ``col[2:0]``}, row[6:5] = p
============== =================================== ==================

8 Clocks, resets and crossings
==============================

8.1 Clocks
----------

The three clocks of Table 6 are asynchronous to each other.

Table 6. Clocks.

============ ============ ================ ==================== =====================
Clock        Period       Setup            Hold uncertainty     Drives
                          uncertainty
============ ============ ================ ==================== =====================
core_clk     8.5106 ns    0.2553 ns        0.05 ns              rendering, SRAMs,
                                                                memory BIST
ahb_hclk     16.6667 ns   0.5 ns           0.05 ns              AHB slave, registers
tap_tck      50 ns        1.5 ns           0.05 ns              TAP; every flop in
                                                                scan shift
============ ============ ================ ==================== =====================

A ``clock_mux`` at the root of the core tree and of the AHB tree selects
``tap_tck`` while ``test_mode`` is high. Clock gates are explicit
``clock_gate`` instances whose enables come from the control path, and
``scan_en`` holds every gate open.

8.2 Crossings
-------------

Configuration is held in ``ahb_hclk`` registers and copied into the core
domain. Configuration copies, readout commands and template writes cross
from the AHB domain, and memory BIST starts from the TAP, each over its
own four-phase request and acknowledge handshake through ``sync_2ff``
wrappers. The data of a crossing is held stable in the sender from the
rising request to the acknowledge, and a reset of the sender does not
change it. The sender's data registers therefore have no reset, and
after an AHB reset no new copy, command or template write loads them
before two HCLK cycles have passed, by which time the core has taken
any request that rose before the reset. Nor does a new command or
template write load them while the core holds one that it has taken
and not yet started.

A receiver acts only on a rising edge of request that follows a low
level seen since its own reset. After its reset, a receiver acknowledges
a request that is already high without acting on it, so a sender that
was not reset completes its handshake and never hangs. A reset of the
sender returns its request low. A request that the receiver has already
synchronized is then carried out with its own data, and any other is
cancelled.

The command and template receivers take a new request as soon as they
have synchronized it, also while the command or write before it is
still in service. The new one then waits in the core, and an owed
level, synchronized back to the AHB side, holds ``COMMAND_BUSY`` or
``TEMPLATE_BUSY`` high until it starts, through any AHB reset. So at
most one command and one template write wait, and no new one is
accepted while they do. A receiver acknowledges a command or write when
it completes, and only while its request is still high. ``STATUS``
reports as cancelled only the commands and writes accepted since the
last AHB reset.

The scheduler makes no issue decision while a command whose request
the core has synchronized has not yet reached it, and none in the cycle
after a configuration copy is loaded, whose full flags still follow the
counts before it.

The BIST status crosses to ``tap_tck`` one bit at a time through
``sync_2ff`` wrappers, and the bits of one change reach the first stages
up to 8.5 ns apart. The TAP takes the synchronized word for Capture-DR
only when two successive TCK samples of it agree, so a capture reads the
word before a change or the word after it.

The core domain reports ``core_ready`` (out of reset, with the clear of
Section 6.4 done) to the AHB domain through a synchronizer. Every
rising edge of ``core_ready`` marks the whole configuration for another
copy. A command or template write whose handshake sees ``core_ready``
low is reported as cancelled in ``STATUS``. Every crossing's data path is
bounded by a maximum delay of 8.5 ns.

8.3 Resets
----------

Each domain has its own reset. ``core_rst_n`` is asserted
asynchronously and released through a ``reset_sync``. So that its
assertion cannot disturb a template write at a clock edge, the template
SRAM's write is decided a cycle ahead into a flop that the reset clears
only on a clock edge, and the posted word and its address come from
flops without a reset. A write that the reset cuts is then made at its
edge with the posted word or not made at all. ``ahb_hresetn`` is
used directly and is timed as a synchronous input of ``ahb_hclk``,
because AHB releases HRESETn on a rising edge of HCLK and a synchronizer
would lose the transfer in the first cycle after reset. ``test_rst_n``
resets the TAP directly, as a TRST would, so the first TCK edge after
its release already takes TMS.

Table 7 gives what a reset of one domain alone does. No port accepts a
transfer while the logic behind it is in reset.

Table 7. Reset of one domain alone.

============== ======================================= =======================================
Reset          In its own domain                       In the other domains
============== ======================================= =======================================
core_rst_n     queues, heads, pipeline, merge          AHB: ``core_ready`` falls, a pending
               buffers, issued counts, template        or running command, or a pending
               buffer and BIST state cleared; channels template write, is reported cancelled,
               open; configuration copy at reset       and the whole configuration is copied
               values; raster cleared in 512 cycles;   again once ``core_ready`` rises. TAP:
               template SRAM keeps its contents        a BIST start not yet taken is dropped,
                                                       and the status reads neither busy nor
                                                       done.
ahb_hresetn    registers at reset values; requests     core: keeps rendering; receives the
               low; configuration marked for a copy    reset configuration (all channels
                                                       disabled, counts zero) once the copy
                                                       completes; a command whose request had
                                                       not been seen is not started
test_rst_n     TAP in Test-Logic-Reset, instruction    core: a BIST start whose request had
               IDCODE, BIST start request low          not been seen is not started; a run
                                                       in progress completes
============== ======================================= =======================================

9 Memories
==========

All ten SRAMs sit behind the ``sram_512x64`` and ``sram_256x64``
wrappers, listed in Table 8. ``A_DLY`` is tied to 1 as the datasheet
asks, ``VDDARRAY!`` joins VDD, ``A_BIST_CLK`` is the core clock, and the
BIST ports are driven only by ``mbist_controller``.

Table 8. Memories.

==================================== =================================== ==========================================
Instance                             Macro                               Use
==================================== =================================== ==========================================
``u_desc_ram``                       RM_IHPSG13_1P_512x64_c2_bm_bist     four rings of 128 descriptors
``u_tmpl_ram``                       RM_IHPSG13_1P_256x64_c2_bm_bist     eight templates of 32 words
``g_bank[b].u_bank_ram``, b = 0 to 7 RM_IHPSG13_1P_512x64_c2_bm_bist     bins of columns with ``col[2:0]`` = b,
                                                                         written by bit mask
==================================== =================================== ==========================================

10 Test
=======

10.1 Scan
---------

Full scan has eight chains, seven in the core domain and one in the AHB
domain, stitched by location, on ``scan_in[i]`` and ``scan_out[i]``.
Chain 7 is the AHB chain. The TAP controller and its registers and the
spare cells stay off the chains, and no chain ends on the first stage of
a synchronizer. In shift mode (``test_mode`` and ``scan_en`` high) every
flop is clocked by ``tap_tck``, every ``reset_sync`` passes its reset
pin through, and every clock gate is open.

10.2 Memory BIST
----------------

``mbist_controller`` runs March C- on all ten SRAMs at once at core
clock through their BIST ports: {w0 up or down; r0,w1 up; r1,w0 up;
r0,w1 down; r1,w0 down; r0 up or down} with all-zero and all-one words,
one operation a cycle. A run over 512 words takes 5,120 cycles, and the
template SRAM ends its shorter run earlier. Each read is compared at the
SRAM's own collar, so only a fail flag per SRAM returns.

A start comes from the TAP (Section 5 of the *Wrangel-RAS Interface
Specification*). It is taken only while the core is idle: every ring and
head empty, nothing in flight, the pipeline empty, no readout pending or
running, no template write pending and the reset clear done. Otherwise
it is refused and the refusal is shown in the BIST status. A start that
arrives during a run is decided by the same rule when the run ends. The
controller keeps a start from the cycle it has synchronized its request
until that decision, so a TAP reset that returns the request low in the
meantime does not cancel it; the acknowledge is then not given. A
template write posted during a run is written after it, and it still
counts as pending at that decision. The west ports are not ready during
a run. At its end the ring pointers, heads,
merge buffers and issued counts are cleared, every channel is open, the
raster is zero, and the templates are zero until they are loaded again.
The configuration copy is kept.

11 Floorplan, sizes and margins
===============================

11.1 Area and outline
---------------------

The macro area is nine 512x64 macros of 784.48 by 191.34 um and one
256x64 macro of 784.48 by 118.78 um, 1,444,101 um2 in all. The core is
(macro area + standard-cell area) / 0.52 at an aspect of 1.5:1, the long
edge running east. With the first estimate of 0.64 mm2 of standard
cells, the core was 4.01 mm2, about 2,450 by 1,635 um. Run 02 measured
540,936 um2 of standard cells after scan replacement at six merge
entries, so the core is (1,444,101 + 540,936) / 0.52 = 3,817,381 um2,
which gives 2,392.80 by 1,595.16 um at 1.5:1 on whole rows of 3.78 um,
and a die of 2,416.80 by 1,617.84 um with a margin of 11 to 12 um for the
pins. The floorplan stage derives the outline in this way from every
synthesis, and the power sources of the sign-off follow the die.

At RTL freeze the outline is derived in the same way from the
standard-cell area of the routed database of the first full pass (run
04), which holds the scan flops, clock trees, repair and hold buffers,
tie cells, spares and antenna diodes, and no fill or decap: 688,703 um2
over 37,832 cells. The core is (1,444,101 + 688,703) / 0.52 =
4,101,546 um2, which gives 437 rows of 3.78 um (1,651.86 um) by
5,163 sites of 0.48 um (2,478.24 um) at 1.5:1, and a die of 2,502.24
by 1,674.54 um with the same pin margins. The power sources then stand
at x = 250.22, 750.67, 1,251.12, 1,751.57 and 2,252.02 um. Run 04 was
placed on the earlier outline, at 55.9% utilization.

11.2 Macro placement
--------------------

The macros stand in two columns east of a west logic zone about 800 um
wide, in R0 or MX only. Pairs face each other across 150 um channels
that hold their bank ports, and the channels of the two columns line up,
so drain requests and readout data run straight east. Table 9 gives the
first placement, with y from the core's south edge. Rows in the 20 um
gaps between macros that stand back to back are cut, so that those gaps
hold no site. Column B stands against the east edge and column A 120 um
west of it. That gap holds no row either, because it is the only
vertical routing through the middle of the die between the channels and
the area north of column B.

Table 9. Macro placement.

====== =============================== ======================= ================
Column Macro (orientation)             y (um)                  Channel
====== =============================== ======================= ================
A      ``u_desc_ram`` (MX)             0 to 191                A1 with bank 0
A      bank 0 (R0), bank 1 (MX)        341 to 533, 553 to 744  A1, A2
A      bank 2 (R0), bank 3 (MX)        894 to 1085, 1105 to    A2, A3
                                       1297
A      ``u_tmpl_ram`` (R0)             1447 to 1566            A3 with bank 3
B      bank 4 (MX), bank 5 (R0)        0 to 191, 341 to 533    B1, with A1
B      bank 6 (MX), bank 7 (R0)        553 to 744, 894 to 1085 B2, with A2
====== =============================== ======================= ================

The west zone holds the port registers, the descriptor queue, the
scheduler, the lanes, the crossbar, all eight merge buffers, the readout
engine and the TAP. Column B north of bank 7 holds the AHB register file
under the AHB pins, the memory BIST controller and spare groups.

11.3 Pins
---------

The four memory-controller interfaces use 200 pins on the west edge of
1,635 um (8.2 um apart on average), in the controller's pin order. The
AHB-Lite slave uses 86 pins on the north edge, and the 28 clock, reset,
TAP, test and scan pins sit on the south edge under the west zone, with
the clock roots beside them.

11.4 SRAM path budgets
----------------------

At the slow corner the 512x64 read takes 6.31 to 6.73 ns from
``A_CLK`` to ``A_DOUT`` and the 256x64 read 5.04 to 5.46 ns. ``A_DIN``
and ``A_BM`` have a setup of -0.94 ns and a hold of 1.05 ns, ``A_ADDR``
-0.74 and 0.85 ns, ``A_WEN`` and ``A_MEN`` 0.31 and 0.37 ns. Table 10
gives the budgets that follow, with 5% OCV on the read and the 0.2553 ns
setup uncertainty.

Table 10. SRAM path budgets at the slow corner.

=================================== ===================================== ===========
Path                                Budget                                Slack
=================================== ===================================== ===========
bank read through the saturating    8.511 + 0.94 - 1.05 x 6.73 - 0.255    2.13 ns
add into ``A_DIN`` of the same
macro
``A_DOUT`` of a 512x64 into a flop  8.511 + 1.0 (skew) - 1.05 x 6.73      about 1.9 ns
50 um away                          - 0.255 - setup and wire
``A_DOUT`` of the 256x64 into a     8.511 + 1.0 - 1.05 x 5.46 - 0.255     about 3.2 ns
flop                                - setup and wire
flop into ``A_DIN`` hold            1.0 (skew) + clock-to-output          0.2 ns or
                                    - 1.05 - 0.05                         more
=================================== ===================================== ===========

11.5 Useful skew
----------------

The SRAM clock pins are tapped about 1 ns ahead of the flops around
them. This gives every read path the same 1 ns and meets the 1.05 ns
input hold at the slow corner without delay cells. At the fast corner
the skew shrinks to about 0.45 ns against a need of 0.46 ns (0.41 ns of
hold and 0.05 ns of uncertainty), so some hold buffers remain there. If
the tree cannot be built this way, about 2,800 SRAM input pins need hold
buffers.

11.6 Register skew
------------------

The core register paths have about 0.45 ns of slack at placement with
ideal clocks, which leaves about 5% of each period to the skew between
registers of one clock. Table 11 gives the skew targets at the slow
corner, which the tree is built to and scripts/check_layout.tcl holds.
The SRAM clock pins are not counted, since they lead by design.

Table 11. Register skew targets at the slow corner.

=========== =========== ==============
Clock       Period      Skew target
=========== =========== ==============
core_clk    8.511 ns    0.43 ns
ahb_hclk    16.667 ns   0.83 ns
tap_tck     50.0 ns     0.6 ns
=========== =========== ==============

The tap_tck target is set by the port registers rather than the period,
because the TAP and the chain ends share the test clock in scan shift
and must stay within 300 ps of their mean there. The tree builder
balances the branches behind clock gates against the free-running tree
only on average, so the flow adds buffers ahead of each leaf driver that
is early against a percentile of its clock's leaves, and delays the
TAP's tree to the mean of the core port registers. At global route, and
again on the routed design, a register that launches a path missing
setup loses such a buffer above it where every cell clocked below has
the room: setup slack at its data inputs and hold slack at its outputs,
the paths into scan data inputs left out at global route.

11.7 Power and IR drop
----------------------

An access costs about 69 pJ to read and 80 pJ to write a 512x64 word
at the typical corner. At full rate each bank port reads and writes
every second cycle, so the eight banks draw about 70 mW and the
template SRAM about 6 mW, and peak power is estimated at 120 mW. Peak
power comes from full-rate rendering at one sample per column with every
merge missing, which is the workload run of Section 12.

The static drop limit is 2% of 1.2 V at 1.25 times peak power. Static
drop scales with current, so the limit at the measured peak power is
1.6%. The chip's TopMetal2 feeds each rail at five taps on the north
edge and five on the south edge, at x = (2i+1)W/10 for VDD and 40 um east
of those for VSS, and these ten taps are the only feed points of each
rail. The grid uses Metal1 followpins, horizontal Metal5 straps and
vertical TopMetal1 straps, with wide TopMetal1 trunks under the taps and
a Metal5 macro grid across each SRAM's Metal4 supply stripes. Pairs of
narrow TopMetal1 straps stand at the other twentieths of the width. A
pair that would stand within 10 um of an SRAM column's west edge is moved
to end 10 um west of it, because its via stacks down to the followpins
take Metal3 and Metal5 tracks at the mouth of the channels between the
SRAMs, where the horizontal load is highest.

11.8 Antennas at the SRAMs
--------------------------

The SRAM abstracts give each pin part of the macro's own wire and none
of its gates, so the router's antenna check cannot judge a net that
crosses an SRAM's edge. An SRAM pin's own wire takes up to 41% of the
limit. Every SRAM input and every gate that an SRAM output drives
therefore has an ``sg13g2_antennanp`` of its own within 20 um, so that
the router joins it on the lowest metal. The diodes are placed before
global routing, and each later stage that puts a cell between a driver
and such a pin adds a diode for the new net. A net keeps one diode for
each such pin, matched nearest first; a diode that the match leaves
over is taken out, since its wire loads the net for nothing.

The final GDS, with the SRAMs' layouts, is checked with a strict copy of
the kit's antenna deck, in which a diffusion protects a gate only from
the metal layer that joins it to the gate. The metal limit is a
cumulative ratio of 200, and a ratio up to 220 may stand with this
copy. Every via ratio is held to its limit of 20.

12 Verification
===============

12.1 Reference model and testbench
----------------------------------

A transaction-level reference model computes the fetch requests, the
raster words and their order from the descriptors, templates, register
writes and samples. The self-checking testbench compares the block with
it and is written from this specification and the *Wrangel-RAS
Interface Specification*.

12.2 Throughput figures
-----------------------

The rate of a run is four times the beats accepted divided by the
cycles from the first accepted beat to the last, both counted, so a run
that loses no cycle gives exactly 4.0. The ``test=workload`` run replays
segments with decim 0 into the full raster with random samples, so no
hit can merge, and prints it as ``FIGURE peak_samples_per_clock``. It
also prints the times of the first and last accepted beats as
``FIGURE first_beat_ns`` and ``FIGURE last_beat_ns``, which bound the
power window.

12.3 Decimation mix
-------------------

The workload's decimation mix stands for a fast-frame acquisition that
is viewed at several timebases. Segments repeat the decim sequence
0, 1, 0, 2, 0, 1, 3, 0 and render into the full raster. Each segment
carries one period of a sine wave centred on code 128 with an amplitude
of 96 codes over its 128 columns, sampled at each sample's own position,
with uniform noise of plus or minus 3 codes. The ``test=mix`` run prints
its rate as ``FIGURE mix_samples_per_clock``. The rate must be at least
4.0 for the workload and 3.5 for the mix.

12.4 Merge entries
------------------

``MERGE_ENTRIES`` is the number of entries of each merge buffer, within
4 to 12. It is set to the value whose layout comes nearest 31,000
instances among those at which the workload reaches 4.0 and the mix 3.5.
Table 12 gives the study that set it, from the bench and from placement
with the flow of run 02.

Table 12. Merge entries study.

======= ========= ====== ========== ==========
Entries Workload  Mix    No merge   Instances
                                    placed
======= ========= ====== ========== ==========
4       4.0000    2.4498 not done   27,384
5       4.0000    3.2778 1.0022     29,909
6       4.0000    4.0000 1.3359     33,515
7       4.0000    4.0000 2.0029     37,262
8       4.0000    4.0000 4.0000     39,628
10      4.0000    4.0000 4.0000     45,141
12      4.0000    4.0000 4.0000     49,318
======= ========= ====== ========== ==========

Six entries is the smallest count that meets both rates, and its
33,515 placed instances lie nearest 31,000, so ``MERGE_ENTRIES`` is 6.
The no-merge case at four entries did not end within the run's
watchdog. The planned size is corrected to about 35,000 instances in
the layout, because the measured logic is larger than the first
estimate of Table 5 in the plan's first issue (26,000 logic cells): at
six entries Yosys maps about 26,000 logic cells, and placement adds
repair buffers for the fanout limit of 8 and shared tie cells.

12.5 Surviving mutants
----------------------

Sign-off draws mutants of the RTL and runs the testbench on each. Table
13 lists the mutants that survived the draw and the answer to each. Two
are caught by checks in the named runs. The others are explained below.

Table 13. Surviving mutants.

====================== ========================= ================================= ===============
File and line          Instance                  Change                            Answer
====================== ========================= ================================= ===============
``clock_gate.sv`` 13   bank 7 merge entry 1 gate ``CLK`` inverted                  explained below
``wrangel_ras.sv`` 208 ``core_idle``             ``~tmpl_write_pending`` held at 1 ``test=bist``
``sram_256x64.sv`` 24  template SRAM             bit 6 of ``A_BIST_ADDR`` inverted explained below
``hit_crossbar.sv`` 95 bank 2 beat copy gate     ``~freeze`` held at 1             explained below
``ahb_regs.sv`` 588    ``config_low_seen``       reset removed                     ``test=ahb``
``scheduler.sv`` 439   ``command_served``        reset removed                     explained below
``ahb_regs.sv`` 707    ``template_stale``        ``template_request_seen`` at 1    explained below
====================== ========================= ================================= ===============

**Merge entry clock.** With the clock inverted at ``.CLK (clk),`` of
``clock_gate.sv``, the gate's latch is open while ``core_clk`` is high,
and the entry registers load at the falling edge in the middle of the
cycle what they would load at the next rising edge. Every input of the
entry comes from registers that change only on rising edges, so the
values are the same and appear half a cycle early. Three places read
the entry. The match compare masks it with ``entry_open``, and an entry
that is newly allocated is not valid in that cycle, while a merged entry
keeps its word. The entry's own next value is loaded only at its next
falling edge. The drain register loads only when the head entry is
released, and a released entry is neither merged into nor allocated in
that cycle. No register outside the entry can therefore load another
value.

**BIST address of the template SRAM.** With bit 6 inverted at
``.A_BIST_ADDR (bist_addr),`` of ``sram_256x64.sv``, every BIST access
to the template SRAM goes to another word of the 256, and no functional
access changes. Each March element then visits the same words in
another order, and each descending element is still the exact reverse
of the ascending ones. A fault-free SRAM returns at every read what the
earlier elements wrote to that word, so no collar flag changes, and the
run leaves every word zero. Nothing else reaches the template SRAM
during a run, because the west ports are closed and template writes
wait for its end. Only a defective SRAM could answer the two orders
differently.

**Beat copy of bank 2.** With ``~freeze`` held at 1 in
``.enable (~freeze & (|target[b])),`` of ``hit_crossbar.sv``, the beat
copy of bank 2 also loads during a freeze, from the beat that the lanes
hold behind the frozen one. The merge buffer of bank 2 sees the change
only if both beats send it hits. Two consecutive beats of a segment
share a bank only as the two beats of one column at decim 3, and the
last beat of a segment lies in banks 4 to 7 while the first beat of the
next lies in banks 0 to 3. The first beat of a column at decim 3 never
freezes, because it needs four free entries and its bank holds at most
two. At decim 0 and 1 a bank receives no more than one hit every two
cycles on average, which its port drains as they come. At decim 2 and 3
a bank's next column comes seven or more beats after its last one, and
by then its port has drained all but at most two entries.

**Served command flag.** With ``command_served <= 1'b0;`` removed from
the reset branch in ``scheduler.sv``, the flag still loads
``command_valid & (command_served | (clear_served & serve_command))``
at every edge and
is read only as ``command_valid & ~command_served``. ``command_valid``
is reset together with it and stays low for at least two edges after
the release, while the command receiver waits for its synchronizer to
settle. The first edge after the release therefore loads zero, and
before that edge every read is masked, so the flag always holds the
value of the reset design.

**Stale template request.** With ``template_request_seen`` held at 1
in ``assign template_stale = core_settled & template_request_seen &
...`` of ``ahb_regs.sv``, the receiver also acknowledges a low request
in a cycle where ``template_low_seen``, ``template_ack`` and
``template_owner`` are all low. ``template_low_seen`` is set at every
edge where the settled receiver sees the request low, so such a cycle
needs the request to read low for the first time. After a catch,
``template_owner`` or ``template_ack`` is high in that cycle, so the only
such cycle is the first settled cycle after a core reset with the
request low. The mutant then raises the acknowledge for one core cycle.
The AHB side reads a rising acknowledge only to lower a request that is
already low, and a post pending at that moment starts at most one HCLK
cycle later. None can be pending, because the core reset holds
``CORE_READY`` low, so the AHB side refuses every post, from two HCLK
cycles after the reset until the raster clear of 512 core cycles ends,
and a post accepted before the reset keeps its request high through the
reset. The specifications fix nothing that differs, so the testbench has
nothing to check, and the mutant remains a survivor within the bar of
the control-logic draw.
