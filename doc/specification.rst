=====================================================
Pokhara-BEX Downlink Burst Extractor: Specification
=====================================================

1. Design
=========

Pokhara-BEX is the downlink OFDMA burst extractor of an IEEE 802.16e handset
modem with a 1,024-point FFT. It sits between the receive equalizer and the
channel decoder. It stores the equalized bins of four OFDMA symbols, learns the
frame layout from the FCH and DL-MAP that the decoder returns, gathers the data
subcarriers of every burst in slot order, demaps each to 6-bit max-log LLRs and
sends them to the decoder in 144-bit beats, each tagged with its burst.

The block is one flat level, ``pbex``, in IHP SG13G2. The core clock runs at
123.2 MHz, eleven times the 11.2 MHz sample rate, and the AXI4-Lite clock at
61.6 MHz. Revision A is signed off at the base figures. Revision B is a timing
ECO on revision A's routed database with tightened hold uncertainty and maximum
transition (section 13).

The units are listed below with their planned size. The RTL holds one module a
file. ``LANES`` is a constant of ``pbex_pkg`` and is 2.

.. table:: Units

   ====================  ==========================================================  ===============
   Module                Function                                                    Cells (plan)
   ====================  ==========================================================  ===============
   ``column_writer``     Accepts bins, owns the column ring, writes the SRAMs        1,500
   ``column_memory``     Eight ``sram_512x64``, address muxes, read capture, lane    4,000
                         select
   ``map_parser``        FCH, MAC header and HCS, CRC-32, DL-MAP IEs, zone table,    3,500
                         burst table in ``sram_64x64``
   ``slot_sequencer``    Frame control, passes, slot-row walk, gather steps, status  2,500
   ``permutation``       Subchannel, symbol and index to physical bin (one a lane)   3,500 a lane
   ``soft_demapper``     Boosting and CSI scaling, max-log LLRs (one a lane)         3,500 a lane
   ``llr_packer``        Beat packing, burst tag, skid buffer, output register       3,500
   ``axi_registers``     AXI4-Lite slave, profile table, cell identity, status       1,500
   Wrappers              ``sram_512x64``, ``sram_64x64``, ``clock_gate``,            500
                         ``reset_sync``
   ====================  ==========================================================  ===============

2. Frame structure
==================

2.1 Symbols
-----------

The equalizer delivers the downlink symbols of a frame after the preamble.
Symbols are numbered as in the standard, with the preamble as symbol 0, so the
first delivered symbol is symbol 1. The DL-MAP's symbol offsets count the same
way. Symbol numbers run to 255.

2.2 Bins
--------

A symbol has 1,024 bins, numbered 0 to 1,023 from the lowest frequency. Bin 512
is the DC subcarrier. The used band of each permutation is listed below. A used
subcarrier is numbered ``u`` from 0, from the lowest frequency, with DC left
out, and lies in bin ``first + u`` for ``u`` below ``half`` and ``first + u + 1``
above.

.. table:: Used bands

   ============  ==========  ==========  ==============  ================
   Permutation   ``first``   ``half``    Used (no DC)    Data a symbol
   ============  ==========  ==========  ==============  ================
   PUSC          92          420         840             720
   FUSC          92          420         840             768
   AMC 2x3       80          432         864             768
   ============  ==========  ==========  ==============  ================

2.3 Zones and slot rows
-----------------------

A zone is a run of symbols with one permutation. The first zone starts at symbol
1, uses PUSC with DL_PermBase equal to IDcell and carries one layer. Each
STC_DL_Zone IE in the DL-MAP starts a further zone at its symbol offset. Up to
eight zones are held.

A slot row is the set of symbols that one slot spans in a zone. Rows are counted
from the zone's first symbol. The symbol phase of a symbol is its position in
its row, counted from 0, except in FUSC, where it is the parity of its distance
from the zone's first symbol.

.. table:: Slot rows

   ============  ===============  ====================  =========================
   Permutation   Symbols a row    Subchannels a row     Data subcarriers a slot
   ============  ===============  ====================  =========================
   PUSC          2                30                    24 in each symbol
   FUSC          1                16                    48
   AMC 2x3       3                48                    16 in each symbol
   ============  ===============  ====================  =========================

2.4 Layers
----------

Each bin carries two spatial layers from the equalizer. A zone carries two
layers when its STC_DL_Zone IE has STC = 0b01 and matrix indicator = 0b01
(matrix B), and one layer otherwise. With one layer only layer 0 is demapped.
The FCH and DL-MAP always have one layer.

3. Column store
===============

3.1 Columns and banks
---------------------

The column store is a ring of four columns. A column holds the 1,024 bins of one
symbol in two ``sram_512x64`` banks. Bin bit 9 selects the bank and bits 8 to 0
are the word address. A word is the 64-bit equalizer data of one bin. Symbol
``s`` of a frame is always written into column ``(s - 1) mod 4``, so the first
symbol of every frame lands in column 0.

3.2 Column states
-----------------

A column is free, filling or full. A free column becomes filling when the first
beat of its symbol is accepted, and full when the beat with ``eq_symbol_last``
is accepted. A full column holds its symbol until the sequencer frees it. The
writer never writes a full column, and the gather never reads a column that is
not full, so a column is never written and read in the same cycle.

When the column for the next symbol is not free, the writer deasserts
``eq_ready`` for the beat that starts that symbol. Bins that the equalizer does
not send hold stale data. The equalizer must send every used bin of every
symbol, in any order, and may send guard bins.

3.3 Freeing
-----------

The sequencer frees the columns of a slot row once every slot of that row that
it has to gather has been gathered. A row that lies wholly within the FCH and
DL-MAP is freed by the DL-MAP pass. The row that holds the last DL-MAP slot is
held until the data pass has gathered it. All columns are freed when a frame
ends or is aborted.

4. Extraction
=============

4.1 Frame start
---------------

A frame starts when the writer accepts a beat with ``eq_frame_start``. That beat
must also carry ``eq_symbol_start``. While the previous frame is still in
progress, the beat waits with ``eq_ready`` low, except for the case of cause CUT
(section 9). Once no frame is in progress the beat is accepted. The frame is
taken if the CONTROL enable bit is set and the AXI domain is out of reset, and
is otherwise dropped, so a block that software has not enabled never stalls
the equalizer. The segment and IDcell are copied from the AXI registers into
the core when the frame starts and stay fixed for the frame. Beats of a frame
that was not taken, and beats after a frame has ended, are accepted and dropped
until the next ``eq_frame_start``.

A taken frame waits for its FCH from the second rising edge of ``clk`` after
the edge that takes its frame-start beat. The first message whose first byte is
taken at that edge or later is the FCH, even before symbols 1 and 2 are full. A
message whose first byte was taken earlier is accepted and dropped up to its
last byte. This includes a message that began before the frame start and ends
after it, and the FCH is then the next message. Note that a late reply to an
earlier frame that begins from the second edge on is taken as the FCH.

4.2 Three passes
----------------

A frame is extracted in three passes over the same columns.

1. FCH pass. When symbols 1 and 2 are full, the four FCH slots are gathered.
   They are the slots of row 0 in subchannels ``f`` to ``f + 3``, where ``f`` is
   0, 10 and 20 for segments 0, 1 and 2 (segment value 3 acts as 2). The beats
   carry tag 64 and QPSK, one layer, normal boosting.
2. DL-MAP pass. When the FCH bytes return, the DL-MAP length ``L`` in slots is
   known. Map slot ``j`` (0 to ``L - 1``) is slot ``j`` of the first zone in
   frequency-first order over all 30 subchannels, row by row from row 0,
   skipping the four FCH slots. Each row's map slots are gathered as soon as its
   columns are full. The beats carry tag 65, QPSK, one layer, normal boosting.
   Row ``Rm`` is the row of the last map slot, and ``Xm`` its subchannel.
3. Data pass. When the DL-MAP has been parsed and its CRC-32 is good, the
   sequencer walks the slot rows from row ``Rm`` onwards, in time order, through
   every zone, up to the last row that any rectangle reaches. It waits for each
   row's columns to be full, gathers that row's data slots, and frees the row.
   The frame then ends.

The FCH and the last map slot's beat carry ``llr_last``. In the data pass,
``llr_last`` marks the last beat of a burst.

4.3 Walk order within a row
---------------------------

Within a row, the sequencer visits the subchannels from 0 upwards. A subchannel
belongs to the rectangle that covers it in this row. Where rectangles overlap,
the one written later in the DL-MAP owns the slot. Subchannels that no rectangle
covers are skipped without a cycle. So the rectangles that cross a row are
visited in order of subchannel offset, and each burst sees its own slots in
frequency-first order. Beats of several bursts interleave at slot boundaries.

The sequencer builds the owner table of the next row from the burst table while
the current row is gathered, so the step from one slot to the next, and from one
row to the next, costs no cycle once the next row's columns are full.

4.4 Gather schedule within a slot
---------------------------------

A slot is gathered in steps of one cycle. In each step each lane reads one data
subcarrier of one column. The table gives the subcarrier that each lane reads in
step ``c``. ``k`` and ``d`` are the indices of sections 5.1 to 5.3, and ``m`` is
the symbol phase.

.. table:: Gather schedule

   ============  ===========  ==================================  ==================================
   Permutation   Steps        Lane 0                              Lane 1
   ============  ===========  ==================================  ==================================
   PUSC          24           ``m = 0``, ``k = c``                ``m = 1``, ``k = c``
   FUSC          48           ``k = c``                           idle
   AMC 2x3       24           ``m = 0``, ``d = c`` for c < 16;    ``m = 2``, ``d = c`` for c < 8;
                              ``m = 2``, ``d = c - 8`` after      ``m = 1``, ``d = c - 8`` after
   ============  ===========  ==================================  ==================================

No two lanes read one column in the same step.

5. Permutations
===============

The permutations follow IEEE Std 802.16e, section 8.4.6.1.2 (downlink PUSC and
FUSC) and section 8.4.6.3 (AMC), for the 1,024-point FFT. DL_PermBase is the
zone's. The constants below are those of the standard's 1,024-FFT tables, except
the FUSC pilot layout of section 5.2.

5.1 PUSC
--------

The 840 used subcarriers form 60 physical clusters of 14. Physical cluster ``p``
holds ``u = 14p`` to ``14p + 13``. In each cluster the pilots lie at cluster
positions 4 and 8 for symbol phase 0 and at 0 and 12 for phase 1. The other 12
positions, in increasing order, are the cluster's data positions 0 to 11.

Physical cluster ``p`` is logical cluster ``R[(p + 13 * P) mod 60]``, where
``R`` is the renumbering sequence below and ``P`` is DL_PermBase when the zone's
use-all-subchannels indicator is 1, and 0 otherwise (the first zone has 0)::

   R = 6 48 37 21 31 40 42 56 32 47 30 33 54 18 10 15 50 51 58 46
       23 45 16 57 39 35 7 55 25 59 53 11 22 38 28 19 17 3 27 12
       29 26 5 41 49 44 9 8 1 13 36 14 43 2 20 24 52 4 34 0

Logical clusters form six major groups, listed below with their subchannels.

.. table:: PUSC major groups

   =======  ===================  ===============  =============================
   Group    Logical clusters     Subchannels      Permutation base
   =======  ===================  ===============  =============================
   0        0 to 11              0 to 5           3 2 0 4 5 1
   1        12 to 19             6 to 9           3 0 2 1
   2        20 to 31             10 to 15         3 2 0 4 5 1
   3        32 to 39             16 to 19         3 0 2 1
   4        40 to 51             20 to 25         3 2 0 4 5 1
   5        52 to 59             26 to 29         3 0 2 1
   =======  ===================  ===============  =============================

Within a group of ``N`` subchannels (6 or 4), the data positions of its clusters
are numbered ``g`` from 0, cluster by cluster in logical order, 12 to a cluster.
Data subcarrier ``k`` (0 to 23) of the group's subchannel ``s`` (0 to ``N - 1``)
is group position::

   n = (k + 13 * s) mod 24
   g = N * n + (B[(n mod N + s) mod N] + DL_PermBase) mod N

where ``B`` is the group's permutation base. Data position ``g mod 12`` of the
group's logical cluster ``g / 12`` gives the physical cluster and its position.

5.2 FUSC
--------

The 768 data subcarriers of a symbol are numbered ``d`` from 0 in increasing
frequency. Data subcarrier ``k`` (0 to 47) of subchannel ``s`` (0 to 15) is::

   n = (k + 13 * s) mod 48
   d = 16 * n + (B16[(n mod 16 + s) mod 16] + DL_PermBase) mod 16
   B16 = 6 14 2 3 10 8 11 15 9 1 13 12 5 7 4 0

The pilot layout is simplified. Every run of 12 used subcarriers from ``u = 0``
holds one pilot, at its position 0 for symbol phase 0 and 6 for phase 1, and 11
data subcarriers. Data subcarrier ``d`` is used subcarrier::

   b = d / 11,  o = d mod 11
   u = 12 * b + o + 1              (phase 0)
   u = 12 * b + o + (o >= 6)       (phase 1)

The standard's constant pilot set is not carved out (deviation D-1, section 14).

5.3 AMC 2x3
-----------

The 864 used subcarriers form 96 bins of nine. AMC bin ``a`` holds ``u = 9a``
to ``9a + 8``, with its pilot at bin position ``3m + 1`` for symbol phase ``m``.
The other eight positions, in increasing order, are the bin's data positions.
Slot ``j`` (subchannel 0 to 47) of a row covers AMC bins ``2j`` and ``2j + 1``.
Its data subcarrier ``d`` (0 to 15) in each symbol is data position ``d mod 8``
of AMC bin ``2j + d / 8``. DL_PermBase does not move AMC subcarriers.

6. Soft demapping
=================

6.1 Input scaling
-----------------

The equalizer scales each subcarrier so that a constellation of unit average
power has amplitude 1,024. Each layer carries a signed 12-bit I and Q and an
unsigned 8-bit CSI, where a larger CSI means a more reliable subcarrier.

Boosting is undone by a gain ``G`` from the burst's 3-bit boosting code, in
units of 1/128. The scale of a subcarrier is ``S = G * CSI`` (unsigned, 18
bits), and the scaled components are ``a = I * S`` and ``b = Q * S`` (signed,
30 bits).

.. table:: Boosting gains

   ======  ==========  ======
   Code    Boosting    ``G``
   ======  ==========  ======
   0b000   0 dB        128
   0b001   +6 dB       64
   0b010   -6 dB       255
   0b011   +9 dB       45
   0b100   +3 dB       91
   0b101   -3 dB       181
   0b110   -9 dB       361
   0b111   -12 dB      510
   ======  ==========  ======

6.2 Metrics
-----------

The metrics of one layer are listed below in bit order. ``T`` values are the
decision thresholds at amplitude 1,024: ``T16 = 648``, ``T64a = 632`` and
``T64b = 316``. ``|x|`` is the magnitude.

.. table:: Max-log metrics

   ==========  =======================================================================
   Modulation  Metrics in bit order
   ==========  =======================================================================
   QPSK        ``a``, ``b``
   16-QAM      ``a``, ``T16*S - |a|``, ``b``, ``T16*S - |b|``
   64-QAM      ``a``, ``T64a*S - |a|``, ``T64b*S - | |a| - T64a*S |``, and the same for ``b``
   ==========  =======================================================================

A positive LLR favours bit value 0. The labels are Gray coded on each axis. For
16-QAM the levels +1, +3, -1 and -3 carry the axis bits 00, 01, 10 and 11. For
64-QAM the levels +1, +3, +5 and +7 carry 001, 000, 010 and 011, and negative
levels the same with the first bit set. The decoder maps these bits to the
standard's labels of section 8.4.9.4.2.

6.3 Rounding
------------

Each metric ``M`` becomes the LLR ``(M + 2^19) >>> 20`` (arithmetic shift),
saturated to -31 and +31, as a 6-bit two's-complement number.

7. Beats
========

7.1 Order within a slot
-----------------------

A slot's LLRs are numbered in the order below and packed 24 to a beat, LLR ``i``
of a beat in ``llr_data[6i+5:6i]``. Steps are taken in order. Within a step,
lane 0 comes before lane 1. Within a lane, layer 0 comes before layer 1. Within
a layer, the bits come in the order of section 6.2. This order differs from the
standard's order within a PUSC slot. The decoder's deinterleaver takes it by
index (section 1 of the integration notes).

Every slot fills a whole number of beats, so a beat never holds two slots or two
bursts. The table gives the beats a slot.

.. table:: Beats a slot

   ==========  ===========  ============
   Modulation  One layer    Two layers
   ==========  ===========  ============
   QPSK        4            8
   16-QAM      8            16
   64-QAM      12           24
   ==========  ===========  ============

7.2 Tags
--------

``llr_burst`` is 64 for the FCH, 65 for the DL-MAP, and the burst index for
data. The burst index is the position of the rectangle among the data IEs of the
DL-MAP (DIUC 0 to 12), from 0.

8. Map parsing
==============

8.1 FCH
-------

The decoder returns the DL_Frame_Prefix as three bytes, most significant bit
first, the third with ``map_last``. Its fields are the used subchannel bitmap
(6 bits), a reserved bit, the repetition coding indication (2), the coding
indication (3), the DL-MAP length in slots (8) and 4 reserved bits. The FCH is
bad, and the frame is aborted with cause FCH, if the bitmap is not 0x3F, the
length is 0, or ``map_last`` comes on another byte.

8.2 DL-MAP
----------

The DL-MAP returns as one message, its last byte with ``map_last``.

.. table:: DL-MAP message

   ==============  =======  =============================================================
   Bytes           Field    Rule
   ==============  =======  =============================================================
   0 to 5          Header   Generic MAC header; HT = 0, CI = 1; LEN is the whole message
   5               HCS      CRC-8 ``x^8 + x^2 + x + 1`` over bytes 0 to 4, initial 0,
                            most significant bit first
   6               Type     2 (DL-MAP)
   7 to 18         Fixed    PHY synchronization (4), DCD count (1), base station ID (6),
                            number of OFDMA symbols (1); not used
   19 to LEN - 5   IEs      DL-MAP IEs, nibble packed, a padding nibble at the end if odd
   LEN-4 to LEN-1  CRC-32   IEEE 802.3 CRC-32 over bytes 0 to LEN - 5
   ==============  =======  =============================================================

The header is the standard's generic MAC header. HT is bit 7 of byte 0, CI is
bit 6 of byte 1, and LEN is bits 2 to 0 of byte 1 followed by byte 2. The IE
area ends with a padding nibble when it holds an odd number of nibbles. A single
nibble left after the last IE is taken as padding, whatever its value.

The CRC-32 is the one of IEEE 802.3: polynomial 0x04C11DB7, initial value all
ones, each byte taken least significant bit first, result complemented and sent
least significant byte first.

The IEs are read as a nibble stream, the high nibble of each byte first.

.. table:: IEs

   =========  =============================================================  ============
   DIUC       Fields after the DIUC (bits)                                   Action
   =========  =============================================================  ============
   0 to 12    Symbol offset (8), subchannel offset (6), boosting (3),        Rectangle
              symbols (7), subchannels (6), repetition (2)
   13         As DIUC 0 to 12                                                Skipped
   14         Extended-2 DIUC (4), length in bytes (8), data                 Skipped
   15         Extended DIUC (4), length in bytes (4), data                   Zone if the
                                                                             extended DIUC
                                                                             is 0x1, else
                                                                             skipped
   =========  =============================================================  ============

STC_DL_Zone (extended DIUC 0x1, length 4) holds the symbol offset (8),
permutation (2), use-all-subchannels indicator (1), STC (2), matrix indicator
(2), DL_PermBase (5), PRBS_ID (2), AMC type (2), and 8 bits that are not used.
Permutation 0 is PUSC, 1 is FUSC and 3 is AMC, which needs AMC type 0b01 (2x3).

8.3 Checks
----------

A DL-MAP is aborted with cause FORMAT when any of the following holds, and
with cause OVERFLOW when it holds more than 64 rectangles or more than eight
zones. The first cause found is counted.

* LEN is below 23, or ``map_last`` does not come on byte LEN - 1.
* HT is not 0, CI is not 1, or the type is not 2.
* An IE runs past the last IE byte.
* A zone IE has a length other than 4, permutation 2, AMC type other than 0b01,
  or a symbol offset not after the previous zone's start, not on the previous
  zone's row grid, before the end of a previous rectangle of that zone, or
  before the end of row ``Rm``.
* A rectangle has zero symbols or subchannels, starts before its zone, is not
  on its zone's row grid, has a symbol count that is not a multiple of the row
  height, or has subchannels beyond the zone's count.
* A rectangle of the first zone starts before row ``Rm``, or in row ``Rm`` at a
  subchannel not above ``Xm``.

The first zone counts toward the eight zones. The checks do not compare a
rectangle with the FCH slots. A map whose rectangle in row 0 covers FCH
subchannels above ``Xm`` has those slots gathered as data. Where a later
rectangle takes the last slot of an earlier one, the earlier burst's last beat
carries no ``llr_last``.

A bad HCS aborts with cause HCS once byte 5 is taken, and a bad CRC-32 with
cause CRC at the last byte. The rest of an aborted message is accepted and
dropped.

8.4 Burst table
---------------

Each rectangle is written into one ``sram_64x64`` word as it is parsed, with its
zone index and the modulation that the DIUC's profile register holds at that
moment. A profile write therefore applies to maps parsed after it. The table is
used only once the CRC-32 is good.

9. Aborts
=========

A frame is aborted for any of the causes below. An abort frees all columns, ends
the frame's gathers at a slot boundary, counts the cause in its register, and
makes the writer drop beats until the next ``eq_frame_start``. A message that
then arrives on ``map_`` is accepted and dropped.

.. table:: Abort causes

   =======  ===========  ==========================================================
   Code     Name         Cause
   =======  ===========  ==========================================================
   0        HCS          DL-MAP header check sequence fails
   1        CRC          DL-MAP CRC-32 fails
   2        FORMAT       A check of section 8.3 fails
   3        OVERFLOW     More than 64 rectangles or more than eight zones
   4        FCH          Bad FCH (section 8.1)
   5        TIMEOUT      No FCH within 25,344 cycles of symbol 2 becoming full, or no
                         DL-MAP within 25,344 cycles of the last map row becoming full
   6        AXI_RESET    The AXI domain was reset during the frame
   7        CUT          A frame start arrived while the frame waited for a symbol
   =======  ===========  ==========================================================

A data row that is being gathered when an abort arrives stops after the current
slot. Beats already in the pipeline are delivered. An abort while the frame
waits for its FCH or DL-MAP drops the rest of that message, and no beat of a
later pass is delivered. The edges that decide an abort by AXI reset are given
in section 10.2.

10. Clocks, resets and modes
============================

10.1 Clocks
-----------

.. table:: Clocks

   ==============  ============  ======================================================  ===========
   Port            SDC clock     Function                                                Shift
   ==============  ============  ======================================================  ===========
   ``clk``         core_clk      123.2 MHz, period 8.1169 ns                             40 ns
   ``s_axi_aclk``  axi_clk       61.6 MHz, period 16.2338 ns, rising edges aligned       40 ns
                                 with every second ``clk`` edge
   ==============  ============  ======================================================  ===========

Both clocks come from one PLL and are timed together. No data crosses through a
synchronizer. The core reads the AXI registers, and the AXI domain reads the
core's status, on timed paths.

10.2 Resets
-----------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Each is
active low, asserted asynchronously and released through ``reset_sync``. Each
domain sees the other's reset through a second ``reset_sync``. A domain leaves
reset at the second rising edge of its clock after its reset input rises. Its
ports can first take a transfer at the fourth edge, and a transfer offered
earlier waits with its ready low.

A core reset ends any frame without counting it. It holds ``eq_ready``,
``map_ready`` and ``llr_valid`` low, and every beat not yet transferred is
lost. Core status reads as zero while the core is in reset. An AXI reset clears
every AXI register, so the enable bit falls, and drops a B or R response that
has not been taken. The core aborts the frame in progress with cause AXI_RESET,
and no frame starts until software sets the enable bit again.

The table gives what each reset alone leaves in place.

.. table:: State kept by a reset of one domain

   ===================================  =============================  =============================
   State                                Core reset alone               AXI reset alone
   ===================================  =============================  =============================
   CONTROL, CELL and PROFILE registers  Kept                           Cleared
   FRAMES and abort counters            Cleared                        Kept
   STATUS                               Reads zero until the core is   Kept
                                        out of reset
   Frame in progress                    Ended, not counted             Aborted with cause AXI_RESET,
                                                                       as given below
   Column ring                          Every column free              Every column freed by the
                                                                       abort
   Column contents                      Kept                           Kept
   Parser and open message              Cleared; later bytes start a   Kept; the open message is
                                        new message                    dropped up to its last byte
   Burst table contents                 Kept, unused until a DL-MAP    Kept
                                        writes it again
   Gather pipeline and skid buffer      Cleared                        Drained as in section 9
   ===================================  =============================  =============================

A frame after a core reset reads, in every bin that the equalizer does not send
again, what the column held before the reset.

The core sees an AXI reset at the first rising edge of ``clk`` after
``s_axi_aresetn`` falls. No slot starts at or after that edge. A slot whose
first gather step was issued at an earlier edge is gathered whole and its beats
are delivered. The frame is counted in FRAMES if the last gather step of its
last slot ended at an earlier edge, and as an AXI_RESET abort otherwise.

With ``llr_ready`` high and the skid buffer empty, a slot's last beat is
transferred at the 12th edge after the edge that ends its last gather step. A
slot of ``S`` steps (24, or 48 in FUSC) ends its last step ``S`` edges after it
issues its first. Let the frame's last beat be transferred at edge ``T`` when no
reset comes. The outcome then depends on the edge at which the core sees the
reset, as listed below.

.. table:: AXI reset against the last beat of a frame

   ===============================  ===============================  ==========
   Edge the reset is seen           Beats delivered                  Counted in
   ===============================  ===============================  ==========
   ``T - 11`` or later              Every beat                       FRAMES
   ``T - 11 - S`` to ``T - 12``     Every beat, ``llr_last``         ABORT_AXI
                                    included
   Before ``T - 11 - S``            Up to the last slot that was     ABORT_AXI
                                    started, by the rule above
   ===============================  ===============================  ==========

Backpressure stops the gather, so these edges move later by the cycles in which
the gather stands still.

10.3 Modes
----------

In functional mode ``scan_en`` and ``scan_mode`` are low. In shift mode both are
high, both clocks run at 25 MHz, the clock gates are transparent and the reset
synchronizers are bypassed. The design has full scan with eight chains, one of
them for the AXI domain.

11. Latency and throughput
==========================

The gather latency is counted from the clock edge at which a column SRAM takes
the last gather address whose LLRs a beat carries, to the edge that loads that
beat into ``llr_data``. It is at most 8 cycles without backpressure, that is
with ``llr_ready`` high and the skid buffer empty. After a stall the skid buffer
drains at one beat a cycle, and a beat waits behind the beats ahead of it. An
assertion in the RTL checks the bound.

.. table:: Gather pipeline

   ======  ===================================================
   Edge    Stage
   ======  ===================================================
   0       SRAM takes the address
   1       Read data captured beside the macro
   2       Bank and lane select
   3       Boosting and CSI scale
   4       Scaled components and thresholds
   5       Metrics, rounding and saturation
   6       Packing into the beat
   7       Output register driving ``llr_data``
   ======  ===================================================

The sequencer's step from one slot to the next takes one cycle. A full PUSC row
of 30 slots at 64-QAM with two layers gives one beat a cycle, so its 720 beats
leave in 720 consecutive cycles with ``llr_ready`` high. Backpressure stops the
whole gather pipeline through one registered enable, and a skid buffer of four
beats in the packer takes the beats in flight.

12. Floorplan and clocking
==========================

The floorplan and clock plan are described in the physical design notes of the
implementation document, which derive the outline from the first synthesis.

13. Revision B
==============

Revision B tightens the hold uncertainty from 40 ps to 60 ps and the maximum
transition from 1.5 ns to 1.0 ns. It is a script on revision A's routed
database that may add, resize or move at most 3% of the instances, adds no
flop, and leaves the RTL, the clock-tree topology and the macro placement as
they are.

14. Deviations
==============

.. table:: Deviations from the standard

   ====  ==================================================================
   Item  Deviation
   ====  ==================================================================
   D-1   FUSC pilots follow the layout of section 5.2, not the standard's
         variable and constant sets; the equalizer must use the same layout.
   D-2   The DL-MAP's CID switch IE is skipped, so INC_CID stays 0 and no IE
         carries a CID list.
   D-3   Optional FUSC, AMC types other than 2x3, and a used subchannel
         bitmap other than 0x3F are not supported and abort the frame.
   ====  ==================================================================
