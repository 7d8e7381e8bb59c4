=================================
Pokhara-BEX: Integration Notes
=================================

1. Decoder interface
====================

The decoder takes LLR beats on ``llr_`` and returns the FCH and the DL-MAP on
``map_``. The LLR order within a slot is the gather order of the specification
(sections 4.4 and 7.1), not the standard's order within a PUSC slot. In a PUSC
slot, data subcarrier ``k`` of the first symbol is followed by data subcarrier
``k`` of the second symbol. The decoder's deinterleaver must take the LLRs by
this index. In an AMC 2x3 slot the order follows the lane schedule of section
4.4, and in a FUSC slot it is the subcarrier order.

The FCH is sent as 4 QPSK slots of one layer with tag 64, 16 beats in all. The
DL-MAP is sent with tag 65 in map slot order, 4 beats a slot. Data beats carry
the index of their rectangle among the DIUC 0 to 12 IEs of the DL-MAP, which
the decoder also parses, so it can pair each beat with its burst.

The decoder must return the FCH within 25,344 cycles (two symbol times) of the
end of symbol 2, and the DL-MAP within 25,344 cycles of the later of the FCH
reply and the end of the last DL-MAP symbol. A later reply aborts the frame with
cause TIMEOUT and is dropped. The decoder's HARQ budget may count on at most
8 cycles from the last gather address of a beat to the beat, without
backpressure.

2. Equalizer interface
======================

The equalizer sends the downlink symbols after the preamble, from symbol 1,
every used bin of each symbol in any order. It marks the first beat of each
symbol with ``eq_symbol_start``, the last with ``eq_symbol_last`` and the first
beat of symbol 1 with ``eq_frame_start``. Its scaling must give a constellation
of unit average power an amplitude of 1,024, and its FUSC pilots must follow the
layout of specification section 5.2.

``eq_ready`` is low while the next symbol's column is held. The ring holds four
symbols, so a DL-MAP that arrives late stalls the equalizer and corrupts
nothing.

3. Software
===========

After reset, software writes the segment and IDcell into CELL, the modulation
of each DIUC from the DCD into PROFILE0 to PROFILE12, and then sets the enable
bit in CONTROL. The block starts at the next frame start. A profile write
applies to DL-MAPs parsed after it. A CELL write applies from the next frame
start. An AXI reset clears all registers and aborts the frame in progress, so
software must write them again and set the enable bit.

4. Clocks and resets
====================

``clk`` and ``s_axi_aclk`` must come from one PLL with the rising edges of
``s_axi_aclk`` aligned with every second rising edge of ``clk``. The two clock
trees are balanced inside the block. The core-clock insertion delay is at most
2.7 ns, so that the modem can balance it with the equalizer and the decoder.
Each reset may be asserted at any time and is released inside the block through
two flops of its own clock.

5. Physical integration
=======================

The block is delivered as the files below, made for each revision by
``make views`` and ``make revb-views``. The timing and IR figures of each
revision are in ``timing-summary.txt`` and ``ir-summary.txt`` of its run folder.

.. table:: Hand-off views

   ==================================  ==============================================
   File                                Contents
   ==================================  ==============================================
   ``pbex.gds``                        Layout
   ``pbex.lef``, ``pbex.pins.txt``     Abstract, and its signal pins by edge
   ``pbex.v``                          Netlist of the routed layout
   ``pbex_CORNER.lib``                 Timing view of the functional mode at the
                                       slow, typical and fast corner
   ``pbex_CORNER.spef``                Parasitics at the same three corners
   ``pbex_func.sdc``,                  Constraints of each mode
   ``pbex_shift.sdc``
   ==================================  ==============================================

Signals use Metal1 to Metal5. The supply pins are the TopMetal1 straps, and
TopMetal2 is left to the chip's grid, which must join the straps from above.
The static IR-drop limit of 3% a rail is the sum of the chip's share and the
block's share, and the block's own drop is given in its IR summary.

The ``eq_`` pins lie on the west edge, ``map_`` and ``llr_`` on the east edge
and ``s_axi_`` on the north edge, with ``clk``, ``rst_n`` and the scan pins at
the north edge's centre.

The timing views are written without port drivers and must be timed with
propagated clocks. Their clock-to-output arcs hold delays before derating,
while their setup and hold arcs already include the block's 5% derates, so
the chip's own cell derates complete them. Timed so, they agree with flat
timing of the layout within 40 ps at the ports compared. The bound on
``scan_out`` in functional mode is set with ``-to`` and is not in the views.

The typical SPEF is extracted with the kit's nominal rules. The slow and fast
SPEF hold the same extraction with every capacitance scaled by 1.12 and 0.88,
as sign-off extracts them. The SDC counts the port budgets of each clock from
the clock pin of one register near the mean arrival (``-reference_pin``), so
it must be read with the netlist ``pbex.v``.

6. Test
=======

The block has full scan with eight chains. Chain 7 holds the AXI domain and
chains 0 to 6 the core domain. In shift mode ``scan_en`` and ``scan_mode`` are
high and both clocks run at 25 MHz. Memory test is not part of this block, and
the SRAM BIST ports are tied inactive.
