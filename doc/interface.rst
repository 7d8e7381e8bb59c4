=====================================
Pokhara-BEX: Ports and Registers
=====================================

1. Ports
========

Every port is sampled or driven on the rising edge of its clock. All streams use
valid and ready. A transfer takes place in a cycle in which both are high. A
source keeps its valid and data until the transfer. No port accepts a transfer
while the logic behind it is in reset.

1.1 Clocks, resets and scan
---------------------------

.. table:: Clock, reset and scan ports

   ==================  =====  ======  ===============================================
   Port                Dir    Width   Function
   ==================  =====  ======  ===============================================
   ``clk``             in     1       Core clock, 123.2 MHz
   ``rst_n``           in     1       Core reset, active low, asynchronous assertion
   ``s_axi_aclk``      in     1       AXI clock, 61.6 MHz, aligned with ``clk``
   ``s_axi_aresetn``   in     1       AXI reset, active low, asynchronous assertion
   ``scan_en``         in     1       Scan shift enable
   ``scan_mode``       in     1       Test mode, bypasses the reset synchronizers
   ``scan_in``         in     8       Scan chain inputs; chain 7 is the AXI domain's
   ``scan_out``        out    8       Scan chain outputs
   ==================  =====  ======  ===============================================

1.2 Equalizer bins (core clock)
-------------------------------

.. table:: Equalizer ports

   ====================  =====  ======  ================================================
   Port                  Dir    Width   Function
   ====================  =====  ======  ================================================
   ``eq_valid``          in     1       A bin is offered
   ``eq_ready``          out    1       The bin is taken
   ``eq_data``           in     64      Layer ``l`` in bits ``32l+31`` to ``32l``:
                                        I in bits 11 to 0, Q in 23 to 12, CSI in 31 to
                                        24 of the layer
   ``eq_bin``            in     10      Bin number, 0 to 1,023
   ``eq_symbol_start``   in     1       First beat of a symbol
   ``eq_symbol_last``    in     1       Last beat of a symbol
   ``eq_frame_start``    in     1       First beat of symbol 1 of a frame; comes with
                                        ``eq_symbol_start``
   ====================  =====  ======  ================================================

A symbol is a run of beats from one with ``eq_symbol_start`` to one with
``eq_symbol_last``, which may be the same beat. A symbol is complete when its
last beat is taken. Bins within a symbol may come in any order, and a bin sent
twice keeps its later data. A symbol may start only after the previous symbol's
last beat. A beat that comes between symbols without ``eq_symbol_start`` is
accepted and dropped.

``eq_ready`` depends on ``eq_symbol_start`` and ``eq_frame_start`` in the same
cycle. Within a symbol it is high. For a beat that starts a symbol it is high
when that symbol's column is free, and for a beat that starts a frame it is high
when no frame is in progress.

1.3 Map bytes (core clock)
--------------------------

.. table:: Map ports

   ================  =====  ======  ==================================================
   Port              Dir    Width   Function
   ================  =====  ======  ==================================================
   ``map_valid``     in     1       A byte is offered
   ``map_ready``     out    1       The byte is taken
   ``map_data``      in     8       FCH or DL-MAP byte, in message order
   ``map_last``      in     1       Last byte of the message
   ================  =====  ======  ==================================================

The first message of a frame is taken as the FCH and the second as the DL-MAP.
A message is taken only while the frame waits for it, and a frame waits for its
FCH from the second edge after its frame-start beat is taken (section 4.1 of
the specification). Any other message, including a late one after an abort
that begins before the next frame waits for its FCH, is accepted and dropped up
to its last byte. The parser may hold ``map_ready`` low for a few cycles while it writes
the burst table.

1.4 LLR beats (core clock)
--------------------------

.. table:: LLR ports

   ================  =====  ======  ==================================================
   Port              Dir    Width   Function
   ================  =====  ======  ==================================================
   ``llr_valid``     out    1       A beat is offered
   ``llr_ready``     in     1       The beat is taken
   ``llr_data``      out    144     24 LLRs, LLR ``i`` in bits ``6i+5`` to ``6i``
   ``llr_burst``     out    7       0 to 63 data burst, 64 FCH, 65 DL-MAP
   ``llr_last``      out    1       Last beat of the FCH, of the DL-MAP or of a burst
   ================  =====  ======  ==================================================

The beat order and the LLR format are given in sections 6 and 7 of the
specification.

1.5 AXI4-Lite (AXI clock)
-------------------------

The AXI4-Lite slave has 8-bit byte addresses and 32-bit data. It carries
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata`` and
``s_axi_rresp``. There are no protection signals.

The slave takes one write and one read at a time. It takes a write when both the
address and the data are offered, in the same cycle, and answers on B in the
next cycle. It takes a read and answers on R in the next cycle. Both responses
are OKAY. Address bits 1 to 0 are ignored. Byte strobes apply to read-write
fields.

2. Registers
============

The registers are listed below. Reserved bits read as zero. An address that is
not listed reads as zero and ignores writes. Core status registers read as zero
while the core domain is in reset. Counters wrap.

.. table:: Register map

   ========  ==============  ====  ============================================================
   Address   Name            Type  Fields
   ========  ==============  ====  ============================================================
   0x00      CONTROL         RW    Bit 0 enable. Frames start only while it is set. Reset 0
   0x04      CELL            RW    Bits 4 to 0 IDcell, bits 9 to 8 segment. Reset 0
   0x08      STATUS          RO    Bit 0 core out of reset, bit 1 frame active
   0x0C      FRAMES          RO    Bits 15 to 0 frames whose data pass ended
   0x10      ABORT_HCS       RO    Bits 7 to 0 count of cause 0
   0x14      ABORT_CRC       RO    Bits 7 to 0 count of cause 1
   0x18      ABORT_FORMAT    RO    Bits 7 to 0 count of cause 2
   0x1C      ABORT_OVERFLOW  RO    Bits 7 to 0 count of cause 3
   0x20      ABORT_FCH       RO    Bits 7 to 0 count of cause 4
   0x24      ABORT_TIMEOUT   RO    Bits 7 to 0 count of cause 5
   0x28      ABORT_AXI       RO    Bits 7 to 0 count of cause 6
   0x2C      ABORT_CUT       RO    Bits 7 to 0 count of cause 7
   0x40      PROFILE0        RW    Bits 1 to 0 modulation of DIUC 0. Reset 0
   ...       ...             RW    ...
   0x70      PROFILE12       RW    Bits 1 to 0 modulation of DIUC 12. Reset 0
   ========  ==============  ====  ============================================================

Modulation code 0 is QPSK, 1 is 16-QAM, and 2 and 3 are 64-QAM. STATUS bit 0
reads 1 whenever the core is out of reset. The abort counters and FRAMES belong
to the core domain and are cleared by a core reset alone.

3. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given
below.

.. table:: Outcomes

   ===============================================  ==============================================
   Case                                             Outcome
   ===============================================  ==============================================
   AXI read and write of one register in the same   The read returns the value before the write
   cycle
   Writer needs a column that is still full         ``eq_ready`` is low for the symbol's first beat
                                                    until the sequencer frees the column
   Parser writes the burst table while the          Cannot happen: the sequencer reads the table
   sequencer reads it                               only after the parse has ended; the parser wins
   Profile write during a DL-MAP parse              Order is free per rectangle: each rectangle
                                                    takes the value held when it is written
   Profile write at any other time                  Applies to maps parsed after it
   CELL or CONTROL write during a frame             Applies from the next frame start
   FCH or DL-MAP that arrives late                  Taken if the frame still waits for it, else
                                                    dropped; the deadline of cause TIMEOUT
                                                    decides
   DL-MAP timer start                               The later of the FCH reply and the last map
                                                    row becoming full
   Frame start while the frame waits for a symbol   Frame aborted with cause CUT; the new frame
                                                    starts
   Frame start while the frame gathers stored rows  ``eq_ready`` low until the frame ends
   or waits for a message
   Map message open when a frame starts             Dropped up to its last byte; the next
                                                    message is the FCH
   Core reset alone                                 Frame ended, not counted; AXI registers and
                                                    column contents kept; core status reads zero
                                                    until the core is out of reset
   AXI reset alone                                  AXI registers cleared; frame in progress
                                                    aborted with cause AXI_RESET, or counted in
                                                    FRAMES if its last gather step has ended
                                                    (section 10.2 of the specification); no
                                                    frame starts until enable is set again
   First cycle after a reset ends                   A transfer offered then waits; the domain's
                                                    ports can first take one at the fourth edge
                                                    of its clock after the reset input rises,
                                                    and the other domain's ports at once
   ===============================================  ==============================================
