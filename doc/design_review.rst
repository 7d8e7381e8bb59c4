==================================
Pokhara-BEX: Design Review Record
==================================

1. Scope
========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan against the
requirements. Each finding below is a failing case that was shown on the plan,
with its fix and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``) in the testbench. In sections 2 to 4 the status
column gives the result of the bench runs and sign-off checks of run
20261221-revd, which rebuilt revisions A, B and C equal to run 20261221-revc
and built revision D, and of the project's own scripts on those routed
databases (run record "Run 20261221-revd: revision D and the four-level
build"). Sections 6 to 9 review the plan's sections on revisions C, D, E and
F, and each names the run that its status comes from.

2. First review
===============

The findings of the first review are listed below. DR-1 to DR-11 are serious and
DR-12 to DR-16 minor.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 7 27 27 19 9

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Serious
     - A DL-MAP of 52 slots fills all four columns, and one of 76 slots needs symbol 6 while columns 0 to 3 wait for it, so the ring deadlocks
     - FCH and DL-MAP gathered pair by pair as pairs fill; a column is freed once every slot in it is gathered; only the pair of the last map slot waits
     - Bench ``test=long_maps``
     - Passed
   * - DR-2
     - Serious
     - A map with a bad HCS or CRC-32, too many IEs, an IE past the message, or no reply holds its columns until reset
     - Abort path for every cause, including a map that does not return within 25,344 cycles; the next frame is extracted
     - Bench ``test=aborts``, ``test=format``
     - Passed
   * - DR-3
     - Serious
     - Two lanes on two symbols cannot give the standard's order within a PUSC slot without a slot-sized buffer
     - Beat order within a slot is the lanes' order, stated in the specification (section 7.1) and the integration notes
     - Every bench run checks the model's order
     - Passed
   * - DR-4
     - Serious
     - The first pair of a frame carries FCH, DL-MAP and data in three passes and cannot drain in 720 cycles
     - ``drain_cycles`` is measured over pairs that hold data bursts only
     - Bench ``test=workload``, goal ``bench_drain_cycles``
     - Passed, 720
   * - DR-5
     - Serious
     - Walking one rectangle at a time needs symbol 7 while symbols 3 and 4 still hold another burst, so the ring deadlocks
     - Slot rows walked in time order, every rectangle of a row by subchannel offset, owner table built during the previous row
     - Bench ``test=bursts``
     - Passed
   * - DR-6
     - Serious
     - AMC 2x3 needs three columns at once
     - The drain takes as many columns as the row has symbols; lanes share the third AMC column in disjoint steps; FUSC runs at one subcarrier a cycle
     - Bench ``test=zones``
     - Passed
   * - DR-7
     - Serious
     - A QPSK beat takes three gather cycles, so its first address reaches ``llr_data`` after 9 cycles
     - Latency counted from the last gather address of a beat; every slot fills whole beats
     - RTL assertion in the packer, active in every bench run
     - Passed
   * - DR-8
     - Serious
     - A profile read live from the AXI domain changes constellation in mid-slot, and an AXI reset clears it mid-burst
     - Modulation copied into the burst table; any AXI reset aborts the frame; core status reads zero in core reset; each domain sees the other's reset
     - Bench ``test=resets``
     - Passed
   * - DR-9
     - Serious
     - FCH position and the first zone's DL_PermBase depend on segment and IDcell
     - AXI registers for segment and IDcell, copied at frame start
     - Bench ``test=segments``
     - Passed
   * - DR-10
     - Serious
     - Metal1 and Metal5 are both horizontal, so Metal5 straps leave channel rails floating
     - Rails joined to vertical TopMetal1 straps; Metal5 straps only over the macros
     - Sign-off grid and IR checks on the routed layout
     - Passed
   * - DR-11
     - Serious
     - An outline sized from the pre-scan netlist routes at 56%, not 53%
     - Outline from synthesized area plus the scan swap and clock, hold and tie cells
     - Utilization script on the routed database
     - Passed, 52.63%
   * - DR-12
     - Minor
     - SRAM data inputs need 1.05 ns of hold at the slow corner, not 0.85 ns
     - About two delay cells a data input, about 4% of cell area
     - Hold-buffer area script
     - Passed, 0.46%
   * - DR-13
     - Minor
     - A fixed 0.3 ns SRAM clock lead uses half the skew budget
     - SRAM clock offset chosen from placed timing and counted in the skew budget
     - Insertion-delay and skew script
     - Passed, 0.462 ns
   * - DR-14
     - Minor
     - AXI-to-core crossings keep only 0.05 ns of hold at the fast corner before tree mismatch
     - Tree latency gap bounded at each corner; missing endpoints padded
     - Hold slack at both corners in sign-off
     - Passed
   * - DR-15
     - Minor
     - Read-data nets of 860 to 1,250 um pass 1.5 ns and fail 1.0 ns transition
     - Placement room at the channels' east ends; edit count estimated from the first routed database
     - Revision B estimate script
     - Passed, 0.19%
   * - DR-16
     - Minor
     - Clock to ``A_DOUT`` is 6.48 ns, not 6.42 ns
     - Figure corrected; capture register beside the macro
     - Sign-off slack on the capture registers
     - Passed

3. Second review
================

The second review worked five cases through the plan. Each held for the plan and
was fixed in the specification.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 32 32 18 9

   * - Case
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R2-1
     - No FCH reply: the map deadline never starts, columns 0 and 1 stay held and the ring stops
     - Cause TIMEOUT also when no FCH returns within 25,344 cycles of symbol 2 being full
     - Bench ``test=aborts``
     - Passed
   * - R2-2
     - An AXI reset outside a parse clears IDcell in mid-burst, and one between the FCH and DL-MAP replies leaves a cleared profile table
     - Segment and IDcell copied at frame start; every AXI reset aborts the frame; no frame starts until enable is set again
     - Bench ``test=resets``
     - Passed
   * - R2-3
     - A frame that ends early leaves a half-filled row and the new frame's FCH is never gathered
     - Cause CUT: a frame start while the frame waits for a symbol aborts it
     - Bench ``test=aborts``
     - Passed
   * - R2-4
     - The equalizer port does not say when a symbol is complete
     - ``eq_symbol_last`` added; a column is full when that beat is taken; every used bin must be sent
     - Every bench run
     - Passed
   * - R2-5
     - LLR order within a slot is defined only for two-layer PUSC, and the FCH's layer count is open
     - Gather schedule for PUSC, FUSC and AMC and the layer rule stated (specification sections 2.4, 4.4 and 7.1)
     - Every bench run
     - Passed

4. Closure cases
================

The cases below were found on the first routed layout and its sign-off runs,
and were closed in run 20261220-regions.

.. list-table:: Closure cases
   :header-rows: 1
   :widths: 6 32 32 18 9

   * - Case
     - Failing case
     - Fix
     - Covered by
     - Status
   * - C-1
     - A core reset within the gather pipeline's depth after a frame's last slot, with a frame start offered in the first cycle after it: a gather trail that kept its contents through the reset would end the new frame or free a column that holds data
     - Bench sweep of core resets over the last cycles of a frame, under backpressure and at the end of row 0, with the next frame extracted whole
     - Bench ``test=resets``, mutants
     - Passed
   * - C-2
     - Each reset alone during an LLR drain, at the last cycles of a row's and of a frame's pipeline, with traffic in the first cycle after it
     - Bench points for the core reset and the AXI reset alone, with the model deciding the abort counts, the LLRs and the next frame
     - Bench ``test=resets``
     - Passed
   * - C-3
     - About 190 lane select nets cross the vertical channel, and global routing needs all tracks on every layer
     - Lane select fenced east of the array, vertical channel a hard placement blockage, reserve of 30% on Metal2 and Metal3 and 15% above
     - Run 20261220-regions
     - 10 tracks over, one an edge (W-11)
   * - C-4
     - The notes placed the map parser and slot sequencer under the burst table, which the layout did not
     - Both fenced under and beside the burst table; the notes describe the unfenced units
     - Implementation section 3.2
     - Passed
   * - C-5
     - Sign-off read hold at the column SRAMs' ``A_DIN`` about 30 ps below the flow
     - The flow reads its extraction with sign-off's capacitance scaling at each corner
     - Run 20261220-regions
     - Passed

5. Known weaknesses
===================

The cases below were found by reasoning or by the verification work and are
not fixed. Each is stated in the specification, in the implementation notes,
in a run record or in this table.

.. list-table:: Known weaknesses
   :header-rows: 1
   :widths: 6 50 44

   * - Item
     - Case
     - Handling
   * - W-1
     - A data rectangle of row 0 may cover FCH subchannels above ``Xm``; the checks do not compare rectangles with the FCH slots
     - Stated in specification section 8.3; the slots are gathered as data. Revision C aborts such a map (RC-3); stays a weakness of A and B
   * - W-2
     - A later rectangle that takes an earlier burst's last slot leaves that burst without ``llr_last``
     - Stated in specification section 8.3. Revision C aborts such a map (RC-1); stays a weakness of A and B
   * - W-3
     - A row that reaches beyond symbol 255 never becomes complete
     - Frames end well before symbol 255; such a frame waits until the next frame start cuts it
   * - W-4
     - Four drawn mutants survive (26 of 30 caught). Lane 1's FUSC path is never valid, and the owner-table entries are read only where the row's own build wrote them, so no port shows a table that kept its contents through a reset
     - The argument is given in ``runs/20261220-regions.rst``. In revision D the two lane 1 mutants are gone with the mapping, and 28 of 30 are caught; both survivors are the owner-table reset of bank 1, drawn twice
   * - W-5
     - A row with few slots followed by a row of many rectangles leaves a gap while the owner table is built from the burst table
     - Throughput is stated for full PUSC rows, which meet 720 cycles. Revisions A to E keep the gap; revision F has none once the next row's columns are full (RF-13)
   * - W-6
     - Lane 1's permutation engine holds the FUSC mapping, which the gather schedule never uses because FUSC rows run on lane 0 alone; the mutant report shows it
     - Left as frozen at RTL freeze in revisions A to C. Revision D removes it, and an assertion fires if lane 1 is given a FUSC step
   * - W-7
     - A map message that is open when a frame starts is dropped whole, and any message that begins from the second edge after the frame start is taken as the FCH, a late reply to the frame before included
     - Stated in specification section 4.1 and checked in the aborts run; changed in revision C (section 6), stays a weakness of A and B
   * - W-8
     - An AXI reset stops the frame after the slots already started, and the frame counts in FRAMES only if its last gather step ended before the core saw the reset. A reset seen from 35 to 12 edges before the last beat of a frame whose last slot has 24 steps, with ``llr_ready`` high, aborts a frame whose every beat, ``llr_last`` included, is delivered
     - Stated in specification section 10.2. The resets run predicts the beats and counters of every point from the model, with the points on both sides of each edge; changed in revision C (section 6), stays a weakness of A and B
   * - W-9
     - An AXI reset while the frame waits for its FCH or DL-MAP
     - The aborts run resets the AXI domain ahead of each FCH byte and of DL-MAP bytes 0, 1, 5 and 18 and the four CRC-32 bytes; each frame is aborted as specification section 9 states
   * - W-10
     - Only one point of the core-reset sweep (12 cycles before the frame's final beat) exposes a gather trail that keeps its contents through a reset
     - The sweep calibrates its points on two whole frames and fails if a point lands elsewhere, so an RTL timing change shows rather than hides it
   * - W-11
     - The demappers are not fenced and stand in both channels as well as east of the lane select, so a few of their nets cross between the channels through the vertical channel, where global routing ends one track over on each of 10 edges; the fences lengthened the routed wires by 16%
     - Detailed routing ends with no violation; described in implementation section 3.2. Revision D's unfenced demappers stand the same way, with 54% of lane 0's cell area in channel A, 50% of lane 1's in channel B and 44 to 45% of each east of the lane select (run record "Run 20261221-revd: revision D and the four-level build", section 10, Demappers by region). Revision F keeps this placement. One lanes region for the lane select, both demappers and the packer shortened the lane nets by 59 to 61% and ended the first global route without overflow (4 and 2 tracks in D's floorplan), but setup after placement was worse in both draws (WNS -2.181 and -1.849 ns against -1.002 and -0.870 ns), so it was not kept (RF-5)
   * - W-12
     - Revision B's worst hold with its 60 ps of uncertainty is 19 ps, in shift mode from ``scan_in[7]`` to the first flop of the AXI chain; the flow repairs hold in the functional mode alone, so shift-mode port paths keep what placement gives them
     - Met at sign-off. Revision C's stage repairs hold in shift mode as well, and so does revision D's flow
   * - W-13
     - The four-state reset run on a routed netlist, with the kit's cell models, reports ``eq_ready`` unknown from checked cycle 33 on the netlists of revisions A, B, C and D, where the same run on the RTL of each passes. Traced cell by cell on D's netlist, the unknown comes from the multiplexer that selects the frame-start branch on ``eq_frame_start``, which the run leaves unknown while ``eq_valid`` is low; its inputs differ once the first frame-start beat has made the frame-start branch low while ``out_of_reset`` is high. The RTL's ``if`` takes its ``else`` branch on an unknown flag
     - Closed in revision E, whose ``eq_ready`` follows ``out_of_reset`` while ``eq_valid`` is low: its four-state run passes on the RTL and on the routed netlist. Revisions A to D keep the weakness and ship as released. The trace and the runs on all five netlists are in section 1 of the run record "Run 20261221-reve: revision E, a metal-only ECO on revision D", and the run on the netlist of E's final form in run 20261221-reve2
   * - W-14
     - Revision D's global routing keeps revision A's reserve but ends one track over it on one edge, at the north edge of channel B beside the lane select's strip, after 13 floorplan trials; its fences lengthen the routed wires by 23%
     - Detailed routing ends with no violation. The trials and the fences' cost are in section 3 of the run record "Run 20261221-revd: revision D and the four-level build". Its section 10 (Demappers by region) finds 97,183 um2 of the unfenced demappers in the channels and 79,699 um2 east of the lane select, whose 158 mm of lane data and LLR nets cross the channel mouths twice. Revision E, a metal-only ECO, keeps this placement, and so does revision F. In F's lanes region trial the channels emptied, 64 to 73 read capture registers stood more than 100 um from their macros (18 to 22 in D's floorplan), and the gates of ``eq_ready`` moved 490 to 730 um from the west edge (run record "Run 20261222-revf-layout: revision F's floorplan, clock tree and closure", section 2)
   * - W-15
     - In revision F four of 30 drawn mutants and one of 20 control mutants survive, none of which a port can show. The FCH mask's bit 42 inverted in the starter set of the check: row 0 is a PUSC row, whose rectangles the parser keeps below subchannel 30. ``running && map_checked`` held at 1 in the merge's state: the merge is cleared at the edge after either falls, and in that cycle every read, write and claim is gated by ``running``. Bit 0 of the next list's first subchannel inverted while the merge is idle: the field is read only after a continuing rectangle has written it. The queue's count reset to 2: the count only bounds how far the build runs ahead, and two queued rectangles already keep every row step free, as the row-step cases and the dense-map stress show. The control survivor is ``s_axi_arvalid`` held at 1 in the read take term of the AXI registers (``read_ready && s_axi_arvalid``): the read ready rises only after ``s_axi_arvalid`` was seen high, and the AXI rule keeps a valid high until its transfer
     - Sign-off's mutant check passes with 26 of 30 and 19 of 20 caught, with the same survivors in runs 20261223-revf3 and 20261223-revf4. A test of the AXI survivor would need a source that breaks the AXI rule. Release 3.1's survivors, the owner-table reset of D and E and the planner's FCH step of C to E, are not among this draw's survivors
   * - W-16
     - Revision F's core tree has 0.405 ns of skew over all sinks at the slow corner against the 0.6 ns limit, where the registers alone have 0.334 ns (run 20261223-revf4; 0.590 and 0.277 ns in release 3.2, 0.510 and 0.275 ns in release 3.1, 0.519 and 0.276 ns in release 3.0). The column macros' lead spends the difference. Routing moves the latest registers up to 0.2 ns later than the tree's estimate, and on the first layout of release 3.1's RTL the skew reached 0.653 ns. In release 3.2's layout (run 20261223-revf3) the earliest sink, the macro of column 0 bank 1, stayed 0.045 ns under the routed repair's floor on the flow's extraction, because its lead buffer was already the slowest of the list (``sg13g2_buf_4``); the skew thus follows the placement draw
     - The lead is bounded at 0.45 ns under the latest register at the tree, and on extracted wires the buffer over the latest registers is sized up and each lead buffer sized again within 0.55 ns (column reads +0.117 ns in run 20261223-revf4). The clock-tree check prints the skew over all sinks and over the registers alone, and fails above 0.6 ns, which leaves 0.195 ns in run 20261223-revf4
   * - W-17
     - Revision F's port-to-port path from the ``eq_`` flags to ``eq_ready`` keeps +0.110 ns of its 0.790 ns at sign-off extraction (from ``eq_symbol_start``; +0.125 ns from ``eq_frame_start`` and +0.126 ns from ``eq_valid``, run 20261223-revf4; +0.054 ns in release 3.2, +0.082 ns in release 3.1 and +0.132 ns in release 3.0). The corrected RTL's synthesis gives an ``sg13g2_a221oi_1`` on it. One delay cell from hold repair on it, about 0.3 ns at the slow corner, makes it fail
     - The flow holds the gates, the input buffers and their nets from the inputs and registers to ``eq_ready`` after setup repair, so hold repair leaves the path alone. Section 4 of the run record "Run 20261222-revf-layout: revision F's floorplan, clock tree and closure" and section 2 of "Run 20261222-revf2: revision F's corrections, six levels" give the failing forms
   * - W-20
     - In revision F the registers that the other domain reads have no asynchronous reset and keep their values until the edge after the reset's copy falls. An event of the cycle in which ``rst_n`` falls is taken from logic that the reset is clearing, so that edge may or may not count it before the registers clear
     - Stated in specification section 10.2 as a read returning the value before the reset or zero. No simulation without cell delays can show it
   * - W-18
     - Revision F's sequencer, register to register, kept +0.069 ns at sign-off extraction on the layout of commit e9d9ca6 and +0.629 ns on run 20261222-revf's, with +0.503 ns on the first layout of F's RTL, so its margin follows the placement draw rather than one path. On run 20261223-revf3's layout of the row build's RTL its registers kept +0.372 ns (from ``map_checked`` to the burst table's address register), and on run 20261223-revf4's +0.412 ns (from ``remaining`` to ``next_mask``)
     - Met at sign-off. Each layout of F is judged by sign-off's setup slack, and section 5 of the run record "Run 20261222-revf-layout: revision F's floorplan, clock tree and closure" gives the class figures

6. Review of revision C
=======================

The plan's section on revision C was reviewed as written, by reviewers who had
the requirements, the plan and the released specification. The plan was then
changed as below. The status is that of run 20261221-revc and of the sign-off
run recorded from it.

.. list-table:: Review of revision C
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - RC-1
     - Serious
     - Segment 0, ``Rm`` = 0, ``Xm`` = 13; rectangle 0 on subchannels 14 to 29 of rows 0 and 1, rectangles 1 and 2 sharing subchannels 5 to 9 of row 2. A check run one row ahead of the gather aborts in row 1 and cuts the legal burst 0 after 17 of its 32 slots
     - The whole map is checked after the CRC-32 and before the first data beat, at ``N + 7`` cycles a row, taken from the decoder's DL-MAP allowance
     - Revision C bench, ``test=format``: clashes in row ``Rm``, a middle row and the last row, no data beat, each followed by a legal map delivered exactly; the largest map checked against ``W = R (N + 7)``
     - Passed
   * - RC-2
     - Serious
     - A case judged by revision C's specification in the released bench fails revisions A and B for good, so sign-off of the released levels could never pass again
     - Revision C's tests stand only in its patch; the released bench gains only cases that the released specification decides, and the released specification states what A and B do where it was silent
     - ``make signoff``: ``pbex`` and ``pbex_revb`` with the released bench and ``pbex_revc`` with the patched one, in one run
     - Passed
   * - RC-3
     - Minor
     - The comparison with the DL-MAP's own slots can never fire, since the parser already rejects a rectangle that could reach them, and its mutants would survive
     - Only the FCH slots of row 0 are compared
     - Revision C bench, ``test=format``: segment 1, FCH length 8 (``Xm`` = 7), a rectangle at subchannel 8 of row 0 over FCH subchannels 10 and 11
     - Passed

The released bench and specification work found two behaviours of revisions A
and B that the modem cannot use (W-7 and W-8). Revision C changes both, as
below. They stay weaknesses of A and B.

.. list-table:: Behaviours changed in revision C
   :header-rows: 1
   :widths: 6 44 30 20

   * - Item
     - Case
     - Change in revision C
     - Covered by
   * - W-7
     - A late reply to the frame before, for example its DL-MAP after a TIMEOUT abort, that begins from the second edge after a frame start is taken as the new frame's FCH, and the new frame is lost too
     - A frame waits for its FCH once its FCH row is taken for gathering
     - Revision C bench, ``test=aborts``
   * - W-8
     - An AXI reset seen once the frame's last slot has started counts the frame as an AXI_RESET abort, although every beat and ``llr_last`` are delivered
     - The frame ends and counts in FRAMES
     - Revision C bench, ``test=resets``


7. Review of revision D
=======================

The plan's section on revision D was reviewed as first written, with a slot of
3,050,000 um2, by two reviewers who had the requirements, the plan and the
released project. The plan was then changed as below. The status is that of
run 20261221-revd (``runs/20261221-revd.rst``).

.. list-table:: Review of revision D
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - RD-1
     - Serious
     - At 3,050,000 um2 the sequencer and parser fence drawn as in revision A shrinks from 0.541 to 0.248 mm2 against 0.20 to 0.23 mm2 of cells (81 to 90% full), and the east strip is about 59% full, where a fence at 55% needed 3,500 repair buffers and missed recovery by 3.7 ns
     - A slot of 3,200,000 um2; each fence sized from D's first synthesis at no more than 45% fill; the sequencer fence spans the north band west of the burst table; the channels give height where routing allows; the slot step timed on D's first placement
     - D's placement record: fence fill and the sequencer's step slack after detailed placement (implementation notes section 8.2); the run that signs D off
     - Passed
   * - RD-2
     - Serious
     - (0.67 + 1.25) mm2 in a 2.97 mm2 core is 64.7%, and the project's utilization and floorplan checks hold 53% within 1.5 points, so they fail D on every run
     - D's target is 62% within 1.5 points, and the checks read the target of the level that they judge
     - ``make utilization`` and ``make check-floorplan`` on all four levels in ``make signoff`` and CI
     - Passed
   * - RD-3
     - Serious
     - If the packer's whole beat, skid and output registers lose their reset, ``llr_burst`` and ``llr_last`` are unknown until the first beat, and the four-state reset run fails for good
     - Only the 144 data bits lose their reset; the tag and last fields keep it
     - Four-state reset run on D's RTL (``make xprop``), and sign-off's gate-level runs of the bench from random starts on D's netlists. The four-state run on a routed netlist reports ``eq_ready`` unknown from checked cycle 33 on the netlists of A to D, a cause outside this item that revision E traces and closes (W-13)
     - Passed on RTL
   * - RD-4
     - Serious
     - A spare flop on a tied clock stops scan stitching, fails the chain and scan-enable checks if left out of the chains, never shifts if stitched, and cannot be used later without a new clock sink
     - Each spare flop is clocked from the core tree, takes ``scan_en`` and the control reset, and is stitched into its region's chain with D tied
     - Scan shift run through every chain and the clock-tree script on D's layout, and ``make spares``
     - Passed
   * - RD-5
     - Minor
     - The plan gave revision A's worst path as the reset, where its worst setup path is ``eq_symbol_start`` to ``eq_ready`` at +0.431 ns and its recovery slack was not recorded
     - Revision A's recovery slack is read again from the same run as D's, and D's target is at least 2 ns at the slow corner
     - ``make reset-tree`` on revisions A and D in run 20261221-revd
     - Passed

8. Review of revision E
=======================

The plan's section on revision E was reviewed before any edit, by reviewers
who had the requirements, the plan and the released project. The plan was
then changed as below. The status is that of run 20261221-reve2 (run record
"Run 20261221-reve2: revision E signed off").

.. list-table:: Review of revision E
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - RE-1
     - Serious
     - The plan used 4.1 ns of output delay for ``eq_ready``, where the constraints give the ``eq_`` outputs 3.2 ns, so the path has 1.467 ns. D's sign-off leaves +0.529 ns on it from ``eq_symbol_start``, and a spare multiplexer with 115 to 155 um of new wire on each leg can use it up, with no cell to resize or move afterwards
     - Budget corrected; the connection timed on D's extracted layout before any edit, and the gates chosen by that timing; a miss after three attempts listed
     - The estimate of every form at two spare places (``make reve-estimate``), in the run record beside E's sign-off slack on every ``eq_`` input to ``eq_ready``
     - Passed: the spare multiplexer between D's two output inverters signs off at +0.037 ns from ``eq_symbol_start`` and +0.409 ns from ``eq_valid``; the six forms built before it missed by 0.036 ns or more, or did not route
   * - RE-2
     - Serious
     - A same-cycle path from ``eq_valid`` to ``eq_ready`` can close a loop in a chip whose equalizer raises ``eq_valid`` only while ``eq_ready`` is high; such a source works with D
     - E's interface notes state the valid/ready rule and the new arc, E's Liberty views carry it, and the integration notes make the absence of a path from ``eq_ready`` to ``eq_valid`` a condition for replacing D with E
     - ``make reve-views-readback``, which fails unless each Liberty view has the arc (seen to fail on D's views), and the integration notes, section 7
     - Passed
   * - RE-3
     - Minor
     - D's spares check reports every spare input not driven by a tie cell as a fault, so a used spare fails it, and it cannot list used and free spares
     - The check takes the used spares from the level's configuration, reports them as used and holds the rest to D's targets; ``spares.txt`` marks each spare used or free
     - ``make spares`` on E's layout, seen to fail with one used spare left off the list
     - Passed
   * - RE-4
     - Minor
     - A bench case that compares ``eq_ready`` with ``out_of_reset`` reads a register that the flat netlist does not name, so it would not elaborate in sign-off's gate-level runs
     - The case predicts ``eq_ready`` from the ports alone: low from ``rst_n`` falling until the third ``clk`` edge after ``rst_n`` rises, high after that, while ``eq_valid`` is low
     - The idle-ready case of E's bench, seen to fail on D's RTL, and sign-off's gate-level runs of E's bench on E's netlist
     - Passed

9. Review of revision F
=======================

The plan's section on revision F was reviewed as first written, against the
requirements and the released project, once for faults in ordinary operation
and once for faults at limits, errors, mode changes and budgets. Both readings
took in the locked testbench, the RTL, revision D's run record and the kit's
slow-corner Liberty. The plan was then changed as below. The locked bench ran
on F unchanged until F's corrections of section 10, whose patch moves the
AXI-reset points to F's reset edge and mends the model's zone check. The timing status is
that of run 20261222-revf, which rebuilt all six revisions from a clean
checkout of commit c327705.

.. list-table:: Review of revision F
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - RF-1
     - Serious
     - A registered ``eq_ready`` behind a skid buffer takes a beat that the released interface refuses. In the locked workload run frame 1's frame-start beat is offered while frame 0 drains its last row. D holds it with ``eq_ready`` low, but a ready registered high at the edge before lets the skid buffer take it and then falls inside the symbol ("eq_ready low within a symbol"). The resets run then sees symbol 5 taken into column 0 before the DL-MAP returns, and E's idle-ready case sees ``eq_ready`` low between beats
     - No skid buffer. Three registers in the column writer hold E's terms for the current cycle, loaded from the next state of the writer and of the frame state, and an AND-OR gate and a multiplexer on ``eq_valid`` form the port within the 0.790 ns budget. The flow holds that path's gates after setup repair
     - The locked bench on F, E's idle-ready case, assertions on each register against E's expression, the four-state reset run on F's RTL and routed netlist, and sign-off's slack from every ``eq_`` input to ``eq_ready``
     - Passed: +0.132 ns at sign-off extraction (W-17); the idle-ready case passes over 9,430 idle cycles
   * - RF-2
     - Serious
     - The locked model sends a slot's last beat 12 edges after its last gather step (specification section 10.2). With an eighth pipeline cycle in the demapper, the resets sweep point that puts an AXI reset 37 edges before the frame's final beat sees F start the last slot an edge earlier, deliver it and count the frame, where the model expects an AXI abort without that slot. The FUSC-tail point and C's FCH-row cases fail the same way
     - Latency stays 7 cycles. Stage 1 decides which side of the outer 64-QAM metric applies (magnitude at most 632), stage 3 computes it with one subtraction, and the 12 x 17 multiply stays in stage 2
     - ``a_gather_latency`` with ``a_beat_latency`` in every bench run (seen to fire when set to 5), the locked bench on F, an exhaustive comparison with E's demapper, and sign-off's setup slack on the demappers
     - Passed: 7 cycles, all 16,777,216 inputs match, demappers +0.306 ns
   * - RF-3
     - Serious
     - The kit's slow-corner Liberty gives the column SRAMs 6.42 to 6.73 ns from clock to ``A_DOUT``, about 6.8 ns with derate, and the capture register's setup 0.25 to 0.35 ns, so at 7.4404 ns little is left for wire and skew. D's routed layout at F's clocks fails 120 read endpoints of column 1 by up to 0.151 ns, with the macro clocked 0.197 ns after its capture register (run 20261222-revf-on-revd), and no RTL change shortens the path
     - The column macros are clocked ahead of their capture registers, each through a lead buffer of its own on an ancestor net of its leaf, chosen by read slack with a reserve on the macro's inputs and a bound under the latest register. Skew is taken over all sinks, macros included, within 0.6 ns
     - The lead report of F's clock tree, sign-off's setup slack on the ``A_DOUT`` paths, and the clock-tree check's skew over all sinks
     - Passed: column reads +0.204 ns at sign-off extraction, leads 0.19 to 0.45 ns, skew 0.519 ns over all sinks (W-16). Three forms came first: a fixed lead with the buffer at the macro's pin (+0.010 ns at the tree), a lead by slack with the buffer at the pin (-0.117 ns after routing), and the buffer at the ancestor's driver (+0.168 ns after routing), which is kept with a skew bound of 0.45 ns
   * - RF-4
     - Serious
     - AXI readies registered in the same way as D's fail the locked bench. A ready that is high while idle takes a lone write address ("taken with only its address offered"). A write ready that waits a cycle while ``s_axi_arready`` stays D's splits a write and a read offered together ("taken apart"). A read ready delayed from the AXI reset's release takes the first read on the fifth edge, where the bench wants the fourth
     - Each ready rises for one cycle after the edge at which its valids were seen, read like write, from registers released by the AXI reset synchronizer one edge ahead, so that the first read stays on the fourth edge. ``s_axi_bvalid``, ``s_axi_rvalid`` and ``s_axi_rdata`` keep their timing relative to the take, and the interface notes state the extra cycle
     - The locked bench on F, F's AXI take case in the resets run (seen to fail on E's RTL with "read taken at edge 2, expected at edge 3"), sign-off's slack on the ``s_axi_`` ports, and the mutants
     - Passed; one control mutant survives (W-15)
   * - RF-5
     - Serious
     - Lane 0 reads column (start - 1) mod 4 and lane 1 the next, so both lanes read from either channel, and a lane fenced at one channel's mouth draws its data 400 to 700 um from the other. Revision D's run record finds D's east region 68% full with the demappers, about 165 um short of width
     - One lanes region for the lane select, both demappers and the packer, centred between the mouths beside the ``llr_`` pins and sized at about 45% fill from F's synthesis, kept only where it beats D's unfenced placement on lane-net length, overflow and placed timing; D's placement is the fallback
     - F's floorplan trial (run record "Run 20261222-revf-layout: revision F's floorplan, clock tree and closure", section 2)
     - Trial lost: D's die gives the region 57.8 to 60.2% fill, and setup after placement is worse in both draws. D's placement is kept, and W-11 and W-14 stay open
   * - RF-6
     - Minor
     - The plan capped F's standard-cell area at 700,000 um2, A's size, above D's own 680,000 um2 goal, without a derivation
     - 690,000 um2: D's 671,132 um2 and about 3% for repair at the shorter period, as F adds only a few registers. D's goal stays D's
     - Sign-off's goal on standard-cell area
     - Passed, 671,121 um2
   * - RF-7
     - Minor
     - The plan took the launch clock's insertion delay off the output paths, leaving about 1.2 ns on the LLR stream, where sign-off counts port budgets from the registers' mean clock arrival and gives an output its whole 3.09 ns less its register's offset from the mean
     - Text corrected; the port registers stand beside their pins
     - Sign-off's port budget and port-register checks
     - Passed: LLR ports +0.487 ns, map ports +0.722 ns

10. Review of revision F's corrections
======================================

Three faults of revision F's RTL and four points of its documents were found
after release 3.0, each by working a case through the specification, the
standard and the RTL. The changes were then reviewed as the plan was, once for
ordinary operation and once for limits, resets and budgets. The timing status
is that of F's sign-off on the layout of its mended RTL.

.. list-table:: Review of revision F's corrections
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - RF-8
     - Serious
     - A DL-MAP whose STC_DL_Zone IEs for a PUSC zone at symbol 3 and a FUSC zone at symbol 5 carry AMC type 0b00, as the standard sets it outside AMC zones, is aborted with cause FORMAT, and no data beat leaves. The zone check judged the AMC type of every zone IE
     - The AMC type is judged only when the permutation field is 3, in the parser and in the reference model; an AMC zone with another AMC type still aborts
     - The AMC types case of the zones run, which fails on the released RTL (0 of 40 data beats) and checks AMC zones of types 0, 2 and 3
     - Passed
   * - RF-9
     - Serious
     - With ``N`` rectangles, rectangle A alone in row 0 and B alone in row 1, B's first beat follows A's last by 6 cycles up to ``N`` = 16 and by 54 at ``N`` = 64 (FUSC rows 12 and 36). The next row's owner table read all ``N`` words from the take of the current row, ``N + 7`` cycles, longer than a row of one slot
     - The map check links the rectangles in the order of their first rows, and each data row reads only the rectangles that continue into it, on a list that the previous build links, and those that start in it; the table is ready ``3k + 7`` cycles after the current row is taken for ``k`` reads. A 64-bit set of continuing rectangles was built first and replaced for its area
     - The row-steps case of the bursts run (PUSC ``N`` = 2 to 64, FUSC ``N`` = 2 to 64, rectangles of later rows first in the map), which fails on the released RTL at ``N`` = 17 and 41; the largest map timed against the model's check cycles in the format run; the whole bench, mutants and coverage
     - Passed: 6 and 12 cycles at every ``N``. The build of this fix still lost cycles when many rectangles started after a row of one slot, and its check delayed the data pass, which RF-13 and RF-14 mend
   * - RF-10
     - Serious
     - An asynchronous fall of ``s_axi_aresetn`` reached the sequencer's registers through ``axi_up``, which the AXI reset cleared at once, by paths of different depths, so an edge inside their spread could start a slot while its step count did not restart. A read of STATUS or FRAMES taken as ``rst_n`` falls could mix old bits and zeros
     - Each domain's reset level passes two flops of its own clock, and only that copy reaches the other domain. The registers that the other domain reads are cleared at the edge after the copy falls and keep their values until then
     - The AXI reset edge case of the resets run, which fails on the released RTL, with the AXI-reset points moved to the new edge; sign-off's crossing, RTL and gate-level checks; the four-state reset run on RTL and routed netlist. A zero-delay simulation cannot show the race itself, which the structure removes
     - Passed
   * - RF-11
     - Minor
     - The route script's comment said that global routing keeps no reserve on any layer, while the settings reserve 30% of Metal2 and Metal3 and 15% of Metal4 and Metal5
     - The comment states the reserve and why it is below the usual one; no layout changes
     - Reading; the layouts of revisions A to E rebuild equal to release 3.0's
     - Passed
   * - RF-12
     - Minor
     - The specification, ports notes and integration notes left ten points open at the ports: a frame start while a map row is incomplete, the order of abort causes, CONTROL and CELL against a frame start, an AXI ready after a response, the bound on ``map_ready``, a DL-MAP without a rectangle, a profile write during a parse, the time of a cut, a freed column against a waiting symbol start, and the largest map's check time
     - Each point stated where a reader looks for it, as revision F does it; the largest map is a FUSC zone from symbol 3 to 255 with 64 rectangles
     - Reading against the RTL and the bench; no test
     - Passed

11. Review of revision F's row build
====================================

Two faults of the owner-table build of section 10 (RF-9) were found after
release 3.1 by working the step after a row of one slot and the data pass's
start against the specification as released in 3.0. The new build was reviewed
for ordinary operation and for limits and timing as in section 10, and the
dense-map stress of the run record gives its random evidence.

.. list-table:: Review of revision F's row build
   :header-rows: 1
   :widths: 6 7 30 27 20 10

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - RF-13
     - Serious
     - Rectangle A alone in row 0 (one PUSC slot) and 8 to 30 rectangles starting in row 1: B1's first beat follows A's last by 13 to 82 cycles instead of 6, and by 19 to 22 instead of 12 in FUSC. The next row's build began only when the current row was taken and followed the links one read at a time, ready ``3k + 7`` cycles later, which one slot of 24 or 48 steps cannot cover
     - The map check links the starters of each row in order of subchannel, the build merges them with the continuing rectangles, claims each as it is known to be the lowest, and hands the row to the walker with its first claim. Modulation and boost travel in a queue in walk order, so the owner tables hold only index and last flag. A row without rectangles is passed once its columns are full
     - The row-step maps of the bursts run (8, 24 and 30 plus 33 starters in PUSC, 16 and 16 plus 47 in FUSC, reversed and scrambled DL-MAP orders, continuing and wide rectangles, A first and last), all failing on release 3.1's RTL; the existing row-steps case; the assertions ``a_row_no_gap``, ``a_build_ahead`` and ``a_table_apart`` in every run; the dense-map stress
     - Passed: 6 and 12 cycles in every case
   * - RF-14
     - Serious
     - A DL-MAP of 30 rectangles over rows 0 and 1 gives its first data beat 208 cycles after its last byte against 137 in release 3.0, 24 rectangles in row 0 156 against 88, and 64 over rows 0 to 2 380 against 310. The check's link writes took read cycles, up to ``N - 1``, and row ``Rm``'s build then took ``3k + 7`` cycles where release 3.0 took ``N + 7``
     - The check takes two rows a pass and writes its links after each pass's reads, so ``W`` is at most ``ceil(R / 2) (N + 10) + N - 4``, 9,458 cycles for the largest map, and the data pass starts with the first claim of row ``Rm``
     - The data-start maps of the bursts run, bounded by release 3.0's figures and failing on release 3.1's RTL; the largest map against the model's ``check_time`` in the format run; the clash timing of the format run taken from the model's passes
     - Passed: no later than release 3.0 in every case
