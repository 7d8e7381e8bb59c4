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

The decoder must return the FCH within two symbol times of the end of symbol
2, and the DL-MAP within two symbol times of the later of the FCH reply and
the end of the last DL-MAP symbol. Two symbol times are 25,344 cycles of
``clk`` in revisions A to E and 27,648 cycles in revision F, 205.7 us at the
clock of each. A later reply aborts the frame with cause TIMEOUT and is
dropped.

Revision F's specification (section 9) gives the edges that the deadlines
count, and revision E meets the same edges with 25,344 cycles. A reply arrives
4 cycles after the edge that takes its byte with ``map_last``. The FCH
deadline starts at the edge that takes the last beat of symbol 2. The DL-MAP
deadline starts at the later of the FCH's arrival and the edge that takes the
last beat of the second symbol of the last map row. A reply that arrives on
the last cycle of its deadline is taken.

Revision C checks the whole map once the CRC-32 is good and before the first
data beat, and the data pass starts that much later. The check builds every
data row's owner table once, at ``N + 7`` cycles a row for ``N`` rectangles, so
it takes ``W = R (N + 7)`` cycles for ``R`` rows from row ``Rm`` to the last.
The decoder must therefore return the DL-MAP's last byte within ``T - W``
cycles of the deadline's start for the ring to keep pace, where ``T`` is the
deadline. With 64 rectangles and a FUSC zone that runs from symbol 3 to
symbol 255 (``R`` = 254), ``W`` is 254 x 71 = 18,034 cycles. Revision F
checks two rows a pass and links the rectangles that start in them, so its
``W`` is at most ``ceil(R / 2) (N + 10) + N - 4`` cycles, 9,458 cycles for this
map (specification section 4.5), and its data pass never starts later than
revision E's. The allowance for this largest map is given below.

.. table:: DL-MAP allowance for the largest map

   ==============  ================  ==========================
   Revisions       Deadline ``T``    Allowance ``T - W``
   ==============  ================  ==========================
   A, B            25,344 cycles     25,344 cycles, no check
   C to E          25,344 cycles     7,310 cycles (59.3 us)
   F               27,648 cycles     at least 18,190 cycles (135.3 us)
   ==============  ================  ==========================

The check counts work rather than time, so it takes as many cycles at
revision F's clock, and the allowance stays short of the 205.7 us of two
symbol times. This shortfall comes from revision C, and revision F narrows it
without closing it. A map that comes later but within ``T`` cycles is still
extracted, and the equalizer may then be stalled while the ring is full. The
check does not change the TIMEOUT bound. The decoder's HARQ budget may count
on at most 8 cycles from the last gather address of a beat to the beat,
without backpressure.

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

The equalizer must raise ``eq_valid`` without waiting for ``eq_ready``. In
revisions E and F ``eq_ready`` depends on ``eq_valid`` in the same cycle
(section 7), and a source whose ``eq_valid`` waits on ``eq_ready`` would close
a combinational loop through the block.

3. Software
===========

After reset, software writes the segment and IDcell into CELL, the modulation
of each DIUC from the DCD into PROFILE0 to PROFILE12, and then sets the enable
bit in CONTROL. The block starts at the next frame start. A profile write
applies to DL-MAPs parsed after it. A CELL write applies from the next frame
start. An AXI reset clears all registers and aborts the frame in progress, so
software must write them again and set the enable bit.

Revision F has the same registers and fields, but takes each AXI transfer one
edge later than revisions A to E, since its readies are registers. A ready is
high for one cycle after the edge at which its valids were seen high.
``s_axi_awready`` and ``s_axi_wready`` rise together once ``s_axi_awvalid``
and ``s_axi_wvalid`` were both high, and ``s_axi_arready`` once
``s_axi_arvalid`` was high. A ready does not rise while the previous response
of its channel waits. A transfer whose valids rise after edge ``k`` is
therefore taken at edge ``k + 2``, and B or R answers in the cycle after the
take as before. A write and a read offered together are taken at the same
edge, and the read returns the value before the write. A transfer offered
from the release of ``s_axi_aresetn`` is still taken at the fourth edge after
the release. No ready is high while its valid is low, so the bus must raise
each valid without waiting for its ready, as AXI requires (Ports and
Registers, section 1.5).

4. Clocks and resets
====================

``clk`` and ``s_axi_aclk`` must come from one source, with the rising edges of
``s_axi_aclk`` at the block's pins aligned with every second rising edge of
``clk``. Their frequencies in functional mode are given below.

.. table:: Functional clocks

   ==============  ======================  ======================
   Clock           Revisions A to E        Revision F
   ==============  ======================  ======================
   ``clk``         123.2 MHz, 8.1169 ns    134.4 MHz, 7.4404 ns
   ``s_axi_aclk``  61.6 MHz, 16.2338 ns    67.2 MHz, 14.8808 ns
   ==============  ======================  ======================

The port budgets of the specification keep their values in nanoseconds in
revision F. The chip's share of each port path is therefore the same as for
revision D, and the shorter period is taken from the block's share.

The block balances its two trees to each other, so the chip must deliver
both clocks to the pins with the same delay from their source. The chip's own
tree must balance the block's insertion delay, given below as the
mean arrival at the block's registers, against the equalizer and the decoder.

.. table:: Clock trees of each revision, slow / typical / fast (run 20261220-regions)

   ==============  ===========  =========================  =========================
   Clock           Figure       Revision A                 Revision B
   ==============  ===========  =========================  =========================
   ``clk``         Mean         2.112 / 1.345 / 0.902 ns   2.112 / 1.345 / 0.902 ns
   ``clk``         Skew         0.399 / 0.255 / 0.183 ns   0.399 / 0.255 / 0.183 ns
   ``clk``         Latest sink  2.315 / 1.484 / 1.006 ns   2.315 / 1.484 / 1.006 ns
   ``s_axi_aclk``  Mean         2.038 / 1.286 / 0.891 ns   2.038 / 1.286 / 0.891 ns
   ==============  ===========  =========================  =========================

The mean and skew are sign-off's, over the registers. The SRAM clock pins come
as early as 1.813 ns at the slow corner, about 0.1 ns before the earliest
register, and with them the core tree's skew is 0.50 ns, within the 0.6 ns
limit.

Revision F clocks each column macro ahead of its capture registers, because
at 7.4404 ns the macros' access time leaves the read paths no room otherwise.
Revision F's core tree then has 0.405 ns of skew over all sinks, macros
included, at the slow corner and 0.210 ns at the fast corner, against 0.334
ns over the registers alone at the slow corner. Its insertion delay is 1.833
and 0.822 ns (run 20261223-revf4). A chip that balances its clocks to revision F's Liberty views must
take the latency that those views give, since the registers' mean does not
describe the macros.

Each reset may be asserted at any time and is released inside the block
through two flops of its own clock, so the reset pins need no timing of their
own. A core reset (``rst_n``) ends any frame, clears the column ring, the
parser, the counters and the pipeline, and holds ``eq_ready``, ``map_ready``
and ``llr_valid`` low while it lasts. The AXI registers keep their values. An
AXI reset (``s_axi_aresetn``) clears every AXI register, so the enable bit
falls, the frame in progress is aborted with cause AXI_RESET, and the AXI ready
signals are low while it lasts. The specification's section 10.2 gives both
in full.

In revision F each domain takes the other's reset through two flops of its
own clock, so the other domain sees a reset two edges after it falls, and
both clocks must run while a reset is asserted for that edge to come. The
core then aborts the frame at the first ``clk`` edge after the second
``s_axi_aclk`` edge that follows the fall of ``s_axi_aresetn``, and STATUS,
FRAMES and the abort counters read zero from the first ``s_axi_aclk`` edge
after the second ``clk`` edge that follows the fall of ``rst_n``. In
revisions A to E the other domain sees a reset as it falls, at an edge that
can differ between its registers.

5. Physical integration
=======================

5.1 Views
---------

The block is delivered as the files below, made for each revision by
``make views``, ``make revb-views``, ``make revc-views``, ``make revd-views``,
``make reve-views`` and ``make revf-views``. The timing and IR figures of each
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

The timing views are written without port drivers and must be timed with
propagated clocks. Each corner's view is written in a session that loads that
corner alone, since with several corners loaded the fast view would take the
slow clock-to-output delays and hide hold misses at the chip. Their clock-to-output arcs hold delays before derating,
while their setup and hold arcs already include the block's 5% derates, so
the chip's own cell derates complete them. Timed so, they agree with flat
timing of the layout within 47 ps at the ports compared (46 ps in revisions A
and B, 47 ps in revision C, read late at ``eq_ready`` at the slow corner, and
38 ps in revisions D and E). The bound on
``scan_out`` in functional mode is set with ``-to`` and is not in the views.

The typical SPEF is extracted with the kit's nominal rules. The slow and fast
SPEF hold the same extraction with every capacitance scaled by 1.12 and 0.88,
as sign-off extracts them. The SDC counts the port budgets of each clock from
the clock pin of one register near the mean arrival (``-reference_pin``), so
it must be read with the netlist ``pbex.v``.

5.2 Outline and pins
--------------------

The die is 2,447.04 by 1,538.46 um, the same for revisions A to C, and
revision D's smaller die, which revisions E and F keep, is given in section 7.
Its 364 signal pins stand on three edges, on Metal2 along the north edge and
on Metal3 along the east and west edges, two tracks apart. ``pbex.pins.txt`` lists them by
edge in order with their positions. Revisions B and C keep revision A's pins
and order exactly, and revision D keeps their edges and order. Revisions E
and F keep revision D's pins exactly. Every signal pin of revision F stands
at revision D's position on the same layer, and ``make revf-pins`` compares
revision F's layout with revision D's pin by pin.

.. table:: Pin edges

   ==========================  ======  =======  =====================================
   Ports                       Edge    Pins     Position
   ==========================  ======  =======  =====================================
   ``eq_*``                    West    79       Middle, between the two channels
   ``map_*``                   East    165      Upper half
   ``llr_*``                   East             Middle
   ``s_axi_*``                 North   120      West of centre
   ``clk``, ``rst_n``,         North            Centre
   ``scan_*``
   ==========================  ======  =======  =====================================

The south edge holds no pins. The abstract covers Metal1 to TopMetal1 over the
whole die, so the chip must not route over the block below TopMetal2.

5.3 Supplies
------------

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps
(36 and 32 pin shapes). TopMetal2 is left to the chip's grid, which must join
the straps from above along their length. The static IR-drop limit of 3% a rail
is shared between the block and the chip. The block's own drop with ideal
supplies on the straps is 1.98 mV (0.165%) on ``VDD`` and 1.38 mV on ``VSS`` in revision A and
the same within 0.01 mV in revision B, which leaves about 2.8% to the chip's
grid. Revision D's drop is 1.74 mV on ``VDD`` and 2.71 mV (0.23%) on ``VSS``
(run 20261221-revd).

6. Test
=======

The block has full scan with eight chains, stitched by location. In shift mode
``scan_en`` and ``scan_mode`` are high, both clocks run at 25 MHz, the clock
gates are transparent and the reset synchronizers are bypassed. In functional
mode both must be held low.

.. table:: Scan chains

   =======  ==========  ======================  ==============
   Chain    Domain      Flops, revisions A, B   Revision C
   =======  ==========  ======================  ==============
   0        core        738                     738
   1        core        737                     738
   2        core        737                     737
   3        core        738                     738
   4 to 6   core        737                     737
   7        AXI         57                      57
   =======  ==========  ======================  ==============

Revision C's added register, ``u_slot_sequencer.map_checked``, stands in
chain 1 right after ``u_slot_sequencer.plan_state[0]``. Test patterns of
revisions A and B must be regenerated for revision C. Revision D has chains
of its own, which revision E keeps, and so has revision F (section 7).

Memory test is not part of this block. Each SRAM's BIST port is tied inactive,
its ``A_DLY`` pin is tied high as the macro's datasheet asks, and its byte
masks are tied to all ones.

7. Revisions A to F
===================

Revision B is a timing ECO on revision A's routed database. It holds revision
A's RTL, netlist logic, clock-tree topology, macros, pins, pin order and
outline, so the chip's floorplan, pin assignment and clocking serve both.
Revision B tightens the hold uncertainty from 40 to 60 ps and the maximum
transition from 1.5 to 1.0 ns. To meet them it adds hold buffers and resizes
and moves a few cells (1.15% of the instances), so its timing views and
its SPEF differ from revision A's and must not be mixed with them.

Revision C is a functional ECO on revision B's routed database. It adds the
map check: a DL-MAP whose rectangles share a slot, or that puts a rectangle on
an FCH slot of row 0, is aborted with cause FORMAT before any data beat, where
revisions A and B gather it with the later rectangle winning. A map that passes
gives exactly revision B's beats, later by the check's time (section 1). A
frame takes its FCH reply only once its FCH row is being gathered, so a late
reply to the frame before is dropped. An AXI reset seen in a frame's last slot
lets the frame end and count in FRAMES. No register, field or abort code is
added, so software is the same. Revision C keeps revision B's cells, clock
tree, macros, pins, pin order and outline, and adds 367 cells (0.87% of the
instances) with one scan register, so its netlist, timing views, SPEF and scan
patterns are its own.

.. table:: Differences between the revisions

   ==========================  ================  ================  =======================
   Item                        A                 B                 C
   ==========================  ================  ================  =======================
   Hold uncertainty            40 ps             60 ps             60 ps
   Maximum transition          1.5 ns            1.0 ns            1.0 ns
   Overlapping rectangles      later one wins    later one wins    FORMAT abort
   Rectangle on an FCH slot    gathered as data  gathered as data  FORMAT abort
   FCH reply taken from        2nd edge after    2nd edge after    FCH row taken for
                               frame start       frame start       gathering
   AXI reset in last slot      ABORT_AXI         ABORT_AXI         counted in FRAMES
   DL-MAP allowance            25,344 cycles     25,344 cycles     25,344 - W cycles
   Registers                   5,218 scan flops  5,218             5,219
   Chain 1 length              737               737               738
   ==========================  ================  ================  =======================

Revision D carries revision C's function for a smaller chip and is built
again from RTL, so it shares no layout, netlist or view with the other
revisions. Its ports, port budgets, clocks, function, throughput and
latencies are revision C's, and its limits are revision B's. The chip must
take the items below into account.

.. table:: What differs in revision D

   ==========================  ====================================================
   Item                        Revision D
   ==========================  ====================================================
   Die                         2,245.92 x 1,413.72 um (3,175,097 um2), core
                               2,225.76 x 1,391.04 um
   Pins                        Revision A's sides and order. The positions along
                               each edge scale with the die, and the ``map_``
                               pins stand at 0.88 of the east edge's height,
                               beside the sequencer and parser, where revision A
                               has them at 0.75. ``pbex.pins.txt`` of revision D
                               gives every position
   Supplies                    The same TopMetal1 straps and pitch, over the
                               smaller die
   ``llr_data`` after reset    Unknown until the first beat, since its bits and
                               the data registers of the gather path have no
                               reset. ``llr_valid``, ``llr_burst``, ``llr_last``
                               and every other output are reset as in revision C
   Lane 1                      No FUSC mapping, as no schedule gives it a FUSC
                               row; no port sees a difference
   Scan                        Scan flops without QN, eight chains of 741, 741,
                               741, 740, 741, 741, 740 and 57 flops, the 24
                               spare flops included
   Spares                      408 cells in 24 places for a metal-only ECO; their
                               sites are listed in ``spares.txt`` beside the
                               final DEF
   ==========================  ====================================================

Software, registers and test patterns follow revision C, except that scan
patterns must be generated for revision D's own chains.

Revision E is a metal-only ECO on revision D's routed database, with the same
cells in the same places, revision D's masks from Metal5 up and its outline,
pins, pin order, clocks, scan chains and limits. It changes ``eq_ready``
between beats alone. While ``eq_valid`` is low, revision D's ``eq_ready``
follows the two start flags in the same cycle, so in a gate-level simulation
it is unknown whenever the equalizer leaves its flags unknown between beats,
and in silicon it toggles with idle flags. Revision E gives ``eq_ready`` the
value of the core's reset state while ``eq_valid`` is low: low from
``rst_n`` falling until the third rising edge of ``clk`` after ``rst_n``
rises, and high after that. While ``eq_valid`` is high it is revision D's, so
every transfer is the same.

This adds a same-cycle timing arc from ``eq_valid`` to ``eq_ready``, which
revision E's Liberty views carry beside the arcs from ``eq_frame_start`` and
``eq_symbol_start``. Revision E can replace revision D only where the chip's
timing finds no path from ``eq_ready`` back to ``eq_valid``, since such a path
would close a combinational loop through the equalizer. The chip's timing of
the ``eq_`` ports must be run again with revision E's views, as the gates cost
port-to-port slack. With the specification's budgets of 3.2 ns each way,
revision E meets the ports' paths at the slow corner with 37 ps to spare,
from ``eq_symbol_start`` (run 20261221-reve2), against revision D's 529 ps.

.. table:: What differs in revision E

   ==========================  ====================================================
   Item                        Revision E
   ==========================  ====================================================
   ``eq_ready`` between beats  ``out_of_reset`` of the core, whatever the flags
   Arcs to ``eq_ready``        From ``eq_valid``, ``eq_frame_start`` and
                               ``eq_symbol_start``
   Masks                       Metal1 to Metal3, Via1 and Via2 differ from
                               revision D, the rest are revision D's
   ``eq_ready`` output path    Revision D's output cell, driven through a spare
                               multiplexer between revision D's two inverters
   Spares                      One of the 408 is used; ``spares.txt`` beside
                               the final DEF marks each used or free
   ==========================  ====================================================

Software, registers, scan chains and test patterns are revision D's.

Revision F runs revision E's function at 134.4 MHz. It is built again from
RTL in revision D's die, with revision D's macro array and pin positions, so
that it takes revision D's slot in the chip, and it shares no netlist, layout
or view with the other revisions. Every transfer on the ``eq_``, ``map_`` and
``llr_`` ports is taken in the same cycle as in revision E, except for the
zone IEs, row steps and reset edges in the table below, and a gather address
still reaches its beat in 7 cycles. Only the AXI transfers come an
edge later (section 3). Its limits are revision B's. The chip must take the
items below into account.

.. table:: What differs in revision F

   ==========================  ====================================================
   Item                        Revision F
   ==========================  ====================================================
   Clocks                      ``clk`` at 134.4 MHz (7.4404 ns), ``s_axi_aclk`` at
                               67.2 MHz (14.8808 ns), synchronous at 2:1 with
                               aligned rising edges
   Die, macros and pins        Revision D's die, macro array and straps. Every
                               signal pin stands at revision D's position, which
                               ``make revf-pins`` checks against revision D's
                               layout
   FCH and DL-MAP deadline     27,648 cycles, counted on the edges of section 1
   DL-MAP allowance            At least 18,190 cycles (135.3 us) for the largest
                               map, short of two symbol times (section 1)
   Zone IEs                    The AMC type is judged only in an AMC zone, so a
                               PUSC or FUSC zone IE with AMC type 0, as the
                               standard sets it, is taken where revisions A to
                               E abort the frame with cause FORMAT
   Row step                    The step from one row to the next costs no cycle
                               once the next row's columns are full, for every
                               map (specification section 4.3), where revisions
                               A to E lose cycles after a row of few slots
   First data beat             No later than in revision E for every map, as
                               the map check takes two rows a pass
                               (specification section 4.5)
   Reset edges                 Each domain sees the other's reset at an edge of
                               its own clock, two edges after the reset falls,
                               and a status read returns the value before a
                               core reset or zero (specification section 10.2)
   AXI transfers               Readies from registers, so each transfer is taken
                               one edge later. The first transfer after an AXI
                               reset is still taken at the fourth edge, and a
                               write and a read offered together are taken
                               together
   ``eq_ready``                Revision E's value in every cycle, with the same
                               arcs from ``eq_valid``, ``eq_frame_start`` and
                               ``eq_symbol_start``. The ring's terms are
                               registered, and two cells stand between the flags
                               and the port
   Column macros' clocks       Ahead of their capture registers, 0.405 ns of
                               skew over all sinks at the slow corner (section 4)
   Registers without reset     2,587 bits, 135 more than revision D (the
                               demapper's 16 side bits, the 4 flops of the reset
                               levels, and the 81 status and 34 configuration
                               bits that clear at an edge). ``llr_data`` after
                               reset is as in revision D
   Scan                        Revision F's own chains
   Power                       43.9 mW at the workload, against revision D's
                               38.4 mW
   ==========================  ====================================================

The power is sign-off's figure at the typical corner over the workload run
of run 20261223-revf4. Of revision F's 43.86 mW the macros take 19.32 mW,
the sequential cells 11.91 mW, the clock network 6.06 mW and the
combinational cells 6.58 mW. The 9% shorter period accounts for most of the
difference from revision D.

Revision F keeps revision E's arc from ``eq_valid`` to ``eq_ready``, so it can
replace revision D only where the chip's timing finds no path from
``eq_ready`` back to ``eq_valid``, as for revision E. The chip's timing of the
``eq_`` ports must be run with revision F's views. With the specification's
budgets of 3.2 ns each way, the ports' paths keep 125 ps at the slow corner
from ``eq_frame_start``, 110 ps from ``eq_symbol_start`` and 126 ps from
``eq_valid`` (sign-off extraction of run 20261223-revf4's layout).

Software and registers follow revision E, with the AXI take edges of
section 3. Scan patterns must be generated for revision F's own chains.
