=========================================
Run 01: first placement
=========================================

The first pass took the RTL of commit ae48932 through synthesis,
floorplan, scan replacement, grid and placement with the flow of commit
e22ed1d, at 8 threads. It was judged at the slow corner (1.08 V, 125 C)
in ``func`` with ideal clocks, 5% OCV and the 0.2553 ns setup
uncertainty.

Yosys mapped 48,804 cells with the delay-oriented ABC script, of which
10,811 ABC buffers were removed at the floorplan. Placement ended with
49,299 instances: 6,637 repair buffers and 4,644 ``sg13g2_tiehi`` cells,
one on each reset pin of a flop without reset.

Timing missed by 1.398 ns (TNS -16.674 ns). The ten worst endpoints were
all in ``core_clk``::

    u_desc_collar.fail_reg/D                      -1.40
    g_bank[5].u_bank_ram.u_macro/A_DIN[33]        -0.54
    g_bank[0].u_bank_ram.u_macro/A_DIN[1]         -0.52
    g_bank[7].u_bank_ram.u_macro/A_DIN[50]        -0.50

The worst path compared the descriptor SRAM's ``A_DOUT`` in a 64-bit
compare in the same cycle as the read. The collars of the descriptor and
template SRAMs now register ``A_DOUT`` first and compare one cycle
later, as the bank ports already did (commit e22ed1d).

The ``A_DIN`` paths were the bank port's read-modify-write, which has
about 2.1 ns from ``A_DOUT`` back into ``A_DIN`` of the same macro. In
every one of them repair_timing had strung a chain of up to 19
``rebuffer`` cells of ``sg13g2_buf_1`` between the two XOR gates of the
saturating add::

    6.786  ^ g_bank[5].u_bank_ram.u_macro/A_DOUT[33]
    6.989  ^ _58506_/X (sg13g2_xor2_1)
    7.159  ^ rebuffer24243/X (sg13g2_buf_1)
     ...     18 more rebuffer cells
    9.331  ^ _58578_/X (sg13g2_xor2_1)
    9.466  v g_bank[5].u_bank_ram.u_macro/A_DIN[33]      slack -0.541

Run 02 removes the setup repair that built the chains before the clock
tree and shares the tie cells.

Table 1. Run 01 against its start.

====================== ==========
Figure                 Run 01
====================== ==========
cells synthesized      48,804
instances placed       49,299
repair buffers         6,637
tie cells              4,644
WNS (ns)               -1.398
TNS (ns)               -16.674
utilization            53.3%
====================== ==========

Hold, routing and the clock tree were not run.
