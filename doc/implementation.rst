======================================
Pokhara-BEX: Physical Implementation
======================================

1. Design
=========

Pokhara-BEX is implemented flat as one level, ``pbex``, in IHP SG13G2 with the
kit's standard cells and nine single-port SRAM macros. Signals route on Metal1
to Metal5, the block's supply pins are TopMetal1 straps, and TopMetal2 is left
to the chip. Because there is one level, no flat timing across a hierarchy
applies. The flow is the project's own Tcl, one script a stage with a saved
database, driven by make. ``tools/README.rst`` names the tool that runs each
step.

2. Sizes
========

2.1 Lane count
--------------

``LANES`` sets the number of gather lanes. The first synthesis at ``LANES = 2``
gave the counts below. One lane, a permutation engine and a soft demapper,
synthesizes to about 7,700 cells, most of it the demapper's four 12 by 17
multipliers.

.. table:: Cell count by lane setting

   =========  =======================  ==========================================
   LANES      Cells (synthesis)        Source
   =========  =======================  ==========================================
   1          about 25,500 (estimate)  2-lane count less one lane; not built
   2          33,191 (31,641 without   First full synthesis, registers kept by
              buffers)                 name and polarity
   3          about 40,900 (estimate)  2-lane count plus one lane; not built
   =========  =======================  ==========================================

Two lanes come nearest the 31,000 cells of the plan and meet the throughput
target. The gather schedule of the specification (section 4.4) is written for
two lanes, one a symbol of a PUSC slot, so the other settings were estimated and
not built.

2.2 Outline
-----------

The outline was recomputed from the first full synthesis. The contributions
below, at 53% utilization in a core of 1.6:1, give 3.68 mm2.

.. table:: Outline derivation

   ==============================================  =============
   Contribution                                    Area (mm2)
   ==============================================  =============
   Synthesized standard cells                      0.514
   Scan swap, 5,132 flops at 16.3 um2              0.084
   Tie cells on unused macro pins                  0.033
   Repair in placement                             0.034
   Clock tree and hold cells (estimate)            0.035
   Nine macros                                     1.251
   Total, divided by 0.53                          3.68
   ==============================================  =============

The core is 2,426.88 by 1,515.78 um (5,056 sites by 401 rows), a ratio of
1.601. The first routed database (run 20261220-route) reached 52.63%
utilization in this core, within 0.4 points of the target, so the outline was
fixed at RTL freeze as listed below.

.. table:: Outline at RTL freeze

   ==========  ===========================  ================
   Item        Size (um)                    Area (um2)
   ==========  ===========================  ================
   Die         2,447.04 x 1,538.46          3,764,673
   Core        2,426.88 x 1,515.78          3,678,616
   ==========  ===========================  ================

3. Floorplan
============

3.1 Column array
----------------

The eight column macros form two macro columns and four rows in the west and
centre of the core. The rows face each other in pairs, so that the pins of each
pair open into one horizontal channel. The table gives each row.

.. table:: Column macro rows

   ======  ============  ===========  ========  ===================
   Row     Orientation   Pins face    Channel   Columns (bank)
   ======  ============  ===========  ========  ===================
   1       R0            south        A         0 and 1 (bank 0)
   2       MX            north        A         0 and 1 (bank 1)
   3       R0            south        B         2 and 3 (bank 0)
   4       MX            north        B         2 and 3 (bank 1)
   ======  ============  ===========  ========  ===================

Channels A and B are about 150 um high. They hold the read capture registers,
the address and control muxes and the leaf clock buffers of their four macros.
Rows 2 and 3 stand back to back with a 20 um gap under a hard placement
blockage. The two macro columns stand 40 um apart. Beside each macro row that
channel is a hard placement blockage and carries the clock trunk, since repair
buffers placed there drew the read data of both channels into it. A 120 um
strip on the west holds the column writer.

3.2 Regions
-----------

Placement fences two groups of units, each found from the placed macros. The
lane select stands in a strip 150 um wide, 20 um east of the array, across the
full height of both channels, so the read data of every macro leaves its
channel eastwards and none crosses the vertical channel. The map parser and the
slot sequencer stand in the band north of the east macro column, 20 um above
it, and in the strip west of the burst table. The burst table macro stands R0
in the north-east corner with its pins facing down onto the slot sequencer.

Synthesis names only registers and macros by unit. Every other cell joins the
unit whose registers its output reaches most, found by walking back from each
register's data inputs, and a cell that reaches none joins the unit of most of
its neighbours. ``make units-picture`` draws the placement coloured by these
units.

The placer keeps every other cell out of a fence. The demappers, the packer and
the permutation engines are therefore not fenced, and the table gives where
they stand. With the demappers and packer fenced east of the lane select as
well, the fence was 55% full and repair buffered 2,046 reset and macro input
nets against crosstalk, which left recovery on the reset tree 3.7 ns short.

.. table:: Placement of the unfenced units

   ======================  ==================================================
   Unit                    Placement
   ======================  ==================================================
   Packer                  East of the lane select, beside the ``llr_`` pins
   Demappers               East of the lane select below the packer, and the
                           middle of both channels along the full array width
   Permutation engines     North of the array's west column, next to the
                           slot sequencer and the top of the vertical channel
   AXI registers           North edge, next to the ``s_axi_`` pins
   Column writer           West strip, next to the ``eq_`` pins
   ======================  ==================================================

The band north of the array's west column holds only the permutation engines
and the AXI registers, and most of it is empty. Because the demappers stand in
both channels, a few of their nets cross between the channels through the
vertical channel. Those crossings hold most of the global routing overflow
that is left: one track over on each of 10 edges, 7 of them at the top of the
vertical channel beside row 2 (run 20261220-regions).

3.3 Pins
--------

The pins are placed by prefix as listed below.

.. table:: Pin sides

   ==========================  ======  =====================================
   Ports                       Edge    Position
   ==========================  ======  =====================================
   ``eq_*``                    West    Middle, between the two channels
   ``map_*``                   East    Upper half
   ``llr_*``                   East    Middle
   ``s_axi_*``                 North   West of centre
   ``clk``, ``rst_n``,         North   Centre
   ``scan_*``
   ==========================  ======  =====================================

3.4 Power grid
--------------

Metal1 and Metal5 are both horizontal in this kit. The Metal1 rails therefore
join vertical TopMetal1 straps through via stacks, and horizontal Metal5 straps
run only over the macros, where they cross the macros' vertical Metal4 supply
pins and join TopMetal1. The TopMetal1 straps are the block's supply pins. The
static drop limit of 3% a rail is shared with the chip's grid above.

4. Timing budgets
=================

The setup budget at the slow corner is 8.117 ns less 0.25 ns of uncertainty,
or 7.867 ns, before the 5% derate. The column SRAM read path is the tightest.
Clock to ``A_DOUT`` is 6.48 ns at the slow corner and 6.80 ns with the late
derate, and a scan flop needs about 0.37 ns of setup, which leaves about 0.68 ns
for the wire and the skew between the SRAM clock pin and the capture flop. The
read data is therefore captured by a flop beside each macro with no logic
between.

The SRAM inputs need hold of 1.05 ns on ``A_DIN`` and 0.85 ns on ``A_ADDR`` at
the slow corner (0.41 ns and 0.34 ns at the fast corner), against a flop
clock-to-output of 0.27 ns at slow and about 0.12 ns at fast. The launching
registers lie in the writer and the lanes, away from the SRAM clock pins, so
about two delay cells are planned on each data input, about 4% of cell area
against the 10% hold-buffer limit.

4.1 Parasitics
--------------

From detailed routing on, the flow extracts the wires with the kit's nominal
rules and reads the result at each corner with the wire capacitance scaled as
sign-off reads it: by 1.12 at the slow corner and by 0.88 at the fast corner.
Hold repair on the routed design aims at 0.1 ns on that reading. Read unscaled
at both corners, the extraction showed hold at the column SRAMs' ``A_DIN`` pins
28 ps above sign-off's reading of the same layout (run 20261220-regions).

5. Clock trees and test
=======================

The clock ports enter at the north edge's centre. The core tree reaches about
5,100 registers and the nine macro clock pins, with an insertion delay of at
most 2.7 ns and a skew of at most 0.6 ns, both measured by the project's clock
tree script over every sink of the core clock. The AXI tree is balanced to the
core tree, because the crossings between the domains have little hold margin at
the fast corner.

Every flop is swapped for ``sg13g2_sdfrbp_1`` after the floorplan, and eight
chains are stitched by location after global placement. Chains 0 to 6 hold the
core domain and chain 7 the AXI domain, so no chain crosses clocks.
``scan_en`` is buffered as a tree.

6. Revision B
=============

Revision B tightens the hold uncertainty to 60 ps and the maximum transition to
1.0 ns at both corners. It is the stage ``flow/eco_revb.tcl`` on revision A's
routed database, and it changes no RTL, so the folder ``eco/`` holds no patch.
The RTL, the clock-tree topology and the macro placement stay as they are, no
flop is added, and at most 3% of the instances may be added, resized or moved.

The stage works in rounds of at most four. Each round sizes up the drivers of
pins over 0.75 ns on the extracted wires, repairs slew and then hold with a
margin of 50 ps while every unchanged cell is locked in place, destroys the
wires of the touched nets and routes them again. Sizing on extracted wires
comes first because a buffer placed from an estimate can land off the path of a
wire that detours round the vertical channel. The stage stops with an error
when the edits pass 3%, the hold-cell area passes 10% or setup goes negative.

Revision B has its own sign-off configuration, ``signoff/pbex_revb.toml``. It
holds the layout to revision A's logic, clock tree, pins, pin order and
outline, and its goal bounds the share of added, resized and moved cells at 3%.

7. Revision C
=============

Revision C adds the map check of revision C's specification (section 4.5 of
the specification as the patch leaves it), and changes when a frame waits for
its FCH and how an AXI reset in a frame's last slot counts (its section 14). It is a functional ECO on revision B's routed database, under its own sign-off
configuration, ``signoff/pbex_revc.toml``, with revision B's limits. The RTL,
model, bench and specification changes are the patch ``eco/revc.patch``, which
make applies to a copy in ``build/pbex_revc/source``. The frozen files stay as
they are, so make still rebuilds revisions A and B unchanged.

7.1 Logic
---------

The check reuses the data pass's row planner. A flag, ``map_checked``, is
cleared at frame start. While it is clear, the planner builds each row's owner
table as usual but hands no row to the walker. After the last row it sets the
flag and starts again at row ``Rm``, and the data pass then runs as in revision
B. A claim that meets a subchannel already in the row's mask aborts the frame
with cause FORMAT. The check pass starts row 0's mask with the FCH subchannels
of the frame's segment, so an FCH clash is the same compare.

The plan expected no new register, with the walk in the planner's spare state
code. That form needs the row advance, the zone switch and the end-of-frame
compare a second time in gates, while the flag reuses them, so the flag was
chosen. It is one register, which joins a scan chain.

A frame takes its FCH reply only once the planner waits for the FCH and the
FCH row has left it for the walker. An AXI reset no longer aborts a frame whose
last slot is being gathered. The walker still stops at that slot's end, and
only the abort flag and its count change.

The change is written for the ECO as logic on revision B's registers
(``eco/revc_logic.v``). Each changed register's next state is a function of its
present next state in revision B and of register and port values. Synthesis
gives 331 cells. Most of them compute the claimed subchannel range again from
the claim registers, since revision B's netlist has no net that holds it.
Synthesis merged that compare into the owner tables' enables.

.. table:: Registers whose next state changes

   ==========================================  =========================================
   Register                                    Change
   ==========================================  =========================================
   ``plan_state``, ``plan_start``,             Restart at row ``Rm`` after the last
   ``plan_zone``, ``plan_age``                 checked row
   ``next_loaded``                             No row handed on while checking
   ``next_mask`` bits of the three FCH groups  FCH subchannels at the start of row 0
   ``aborting``, ``frame_abort``,              Abort on a clash, counted as FORMAT, and
   ``abort_counted``, ``abort_counted_cause``  no abort by an AXI reset in the last slot
   ``message_role``, ``byte_valid``,           A message that starts before the FCH row
   ``fch_taken`` of the parser                 is taken is dropped
   ``map_checked`` (new)                       Set after the last checked row
   ==========================================  =========================================

7.2 Stage
---------

The stage runs in three passes on revision B's database.

1. ``flow/eco_revc.tcl`` finds the registers by name. Each listed register's D
   pin moves to the logic's output, and its former net becomes the logic's
   input. The new register takes the clock leaf net, reset and scan enable of
   ``plan_state[0]`` and joins that register's scan chain right after it. The
   cells join the sequencer's region, are placed at the mean place of the
   placed cells on their nets and legalized with every revision B cell locked.
   The touched nets are routed again incrementally. Rounds of slew, setup and
   hold repair with a hold margin of 50 ps follow, as in revision B.
2. ``flow/eco_revc_shift.tcl`` times shift mode alone and repairs its hold,
   the ``scan_in`` port paths included, which revision B leaves as placed.
3. ``flow/eco_revc_finish.tcl`` counts the edits against revision B, writes the
   DEF, netlist, chain order and mode constraints, and stops on negative setup
   or an edit share over the budget.

7.3 Edit budget
---------------

The logic, its register and one inverter are 333 cells, 0.79% of revision B's
41,892 placed cells. The inverter gives the logic the parser's
``frame_closed``, a register that resets to 1 and is therefore built from a
flop that holds its complement. The logic adds 270 loads to 161 register outputs and three ports, many
of them outputs that already drive several gates of the sequencer. One in five
of these nets was expected to need a buffer for slew or fanout (32 cells), and
shift-mode hold a few more, which gives about 0.87%. The goal on added, resized
and moved cells is 1.0%, which leaves 56 cells in hand. Run 20261221-revc
added 367 cells (0.87%): the 333, 33 buffers for slew and fanout and one hold
buffer on a shift path. No cell of revision B was resized, moved or removed.

8. Revision D
=============

Revision D carries revision C's function into a smaller chip. It is built
again from RTL in the chip's slot, under ``signoff/pbex_revd.toml`` with
revision B's limits from the first run. Its RTL is the frozen RTL with
``eco/revc.patch`` and then ``revd/revd.patch`` applied to a copy in
``build/pbex_revd/source``, so it is judged by revision C's testbench. The
stages are revision A's scripts run in ``build/pbex_revd`` with
``flow/settings_revd.tcl`` read after ``flow/settings.tcl``. Two steps of its
own run inside them: ``flow/revd_place_global.tcl`` after global placement
and ``flow/revd_shift_hold.tcl`` in the routed repair. Revisions A, B and C
are built exactly as before.

8.1 Outline
-----------

The chip gives the block at most 3,200,000 um2 at 1.6:1 with revision A's pin
sides and order. 368 rows of 4,637 sites give the outline below.

.. table:: Outline of revision D

   ==========  ===========================  ================
   Item        Size (um)                    Area (um2)
   ==========  ===========================  ================
   Die         2,245.92 x 1,413.72          3,175,097
   Core        2,225.76 x 1,391.04          3,096,121
   ==========  ===========================  ================

The macros take 1,251,308 um2, 40% of the core, so the outline is reached by
utilization. The synthesized cells after the scan swap are 622,219 um2 and the
tree, hold and repair cells were expected at about 45,000 um2, which gives
62.0%. D's utilization target is therefore 62% within 1.5 points, which is a
standard-cell area of 621,800 to 714,700 um2. The first routed database
reached 62.27%, so the outline was fixed there, and the layout of run
20261221-revd has 62.09%. The goal on standard-cell area is 680,000 um2:
revision A's 698,199 um2, less the recovery of section 8.3 that the plan
expected (about 38,000 um2), plus the spares (about 4,500 um2) and an
allowance of about 15,000 um2 for the tree and repair of the denser layout.
Both goals stand in ``signoff/pbex_revd.toml``.

8.2 Floorplan and fences
------------------------

The column array keeps revision A's two macro columns and four rows. The west
strip is 80 um, since it holds only the column writer (about 7,000 um2), and
the vertical channel is 80 um, 40 um wider than in revision A. Channel A is
160 um and channel B 135 um (133.74 um on the row grid). Channel A also takes
the nets that come down the vertical channel from the north band, and at
150 um each the global routes overflowed at channel A's junction with the
vertical channel. The top of the array stands at y = 1,102.32 um, so the north
band is 300 um high. The trials that led to these sizes are listed in
``runs/20261221-revd.rst``.

Each fence is sized from the cells of its units after the scan swap. The
sequencer and parser fence takes the band under the burst table as far east as
the lane select's strip, and the band beside the table, and reaches west over
the array until it is 45% full. The corner east of the strip and under the
burst table is left to the packer and the demappers. The lane select keeps
revision A's strip of 150 um, since at 100 um its pins crowded the channels'
east mouths, where all read data leaves. The table gives the fill of each fence
on run 20261221-revd.

.. table:: Fence fill after the scan swap

   ===========  ==================  ============  ======
   Fence        Units               Cells (um2)   Fill
   ===========  ==================  ============  ======
   sequencer    map parser, slot    222,137       45.0%
                sequencer
   lanes        lane select         18,374        11.3%
   ===========  ==================  ============  ======

The sequencer's one-cycle step was timed on D's first detailed placements.
Their worst register-to-register paths kept 1.18 to 1.21 ns of slack, where
revision A's first placement left 0.92 ns (``3_2_place.sequencer.rpt``), so
the split was kept. On the final floorplan the step's worst path ends at
``pre_owner[3]`` with 1.52 ns.

The demappers, the packer and the permutation engines stay unfenced. They fill
the east region and spread into both channels, so the placement density is
0.65 against revision A's 0.55, which keeps more of them east. Global routing
also counts Metal1, which detailed routing uses on every level. With revision
A's reserve and Metal2 to Metal5 alone, the channels overflowed by 48 to 281
tracks in the trials. The final floorplan leaves one track over on one edge
after repair, at the north edge of channel B beside the lane select's strip,
and detailed routing ends with no violation. The fences lengthen the routed
wires by 23% (2.83 m to 3.48 m), against 3,888 tracks of overflow without
them.

8.3 Area recovery
-----------------

Standard-cell area is recovered where revision A spends it without need. The
table compares the routed layouts of revision A (run 20261221-revc) and
revision D (run 20261221-revd).

.. table:: Area by item, revision A against revision D

   ==========================  ===============================  ===============================  ==========
   Item                        Revision A                       Revision D                       Change
                                                                                                 (um2)
   ==========================  ===============================  ===============================  ==========
   Scan flops of the design    5,218 with QN, 360,815 um2       5,218 without QN, 332,102 um2    -28,713
   Tie cells                   1,944, 14,109 um2                1,059, 7,686 um2                 -6,423
   Lane 1's FUSC mapping       in the netlist                   removed; synthesis of C and D    -3,199
                                                                517,555 and 514,356 um2
   Core reset buffers          1,218 in 27 levels, 10,349 um2   585 in 4 levels, 10,743 um2      +394
   Spares                      none                             408 cells, 4,442 um2             +4,442
   All standard cells          698,199 um2                      671,132 um2                      -27,067
   ==========================  ===============================  ===============================  ==========

The reset buffers are counted by ``scripts/reset_tree.tcl`` from the
synchronizer's multiplexer through every buffer. No flop of revision D uses
QN, so every scan flop is ``sg13g2_sdfrbpq_1`` or ``_2``. The tie cells in
revision D also drive the 2,452 reset pins that lost their reset and the
spares' inputs. Left at one a pin, as the floorplan makes them, there would
be 4,400. The reset tree's area is about that of revision A's repair buffers,
but its depth falls from 27 cells to 4, which is what the recovery target
asks.

8.4 Registers without reset
---------------------------

Data registers whose contents are written before every read after reset lose
their reset, and their reset pins are tied inactive through the shared tie
cells, since the kit has no scan flop without reset. Control registers keep
it, and so do the tag and last fields of the packer's beat, skid and output
registers, so that ``llr_burst`` and ``llr_last`` are known from reset on. The
table lists each register with the write that precedes every read of it. ``l``
is the lane, ``c`` the column, ``b`` the bank and ``e`` the skid entry. Every
valid named is reset by the core reset, and each register keeps the clock gate
that it had in revision C. The registers hold 2,452 bits.


.. table:: Registers without reset in revision D

   =================================================  =======  ============================================  ============================================
   Register                                           Bits     Written by                                    Read only when
   =================================================  =======  ============================================  ============================================
   ``g_lane[l].u_permutation.row_n``                  7 x 2    Stage 1, at every edge of the lane's          row_valid (reset) is high: stage 2 loads
                                                               permutation gate (advance with any of its     block from it at every gate edge, but block
                                                               valids); the edge that raises row_valid from  counts only with block_valid, which copies
                                                               a valid step loads that step's row            row_valid
   ``g_lane[l].u_permutation.row_offset``             4 x 2    With row_n: the valid step's offset (AMC:     As row_n
                                                               data position) at the edge that raises
                                                               row_valid
   ``g_lane[l].u_permutation.row_shift``              6 x 2    With row_n: the renumbering shift of the      As row_n (PUSC physical cluster in stage 2)
                                                               valid step's zone at the edge that raises
                                                               row_valid
   ``g_lane[l].u_permutation.block``                  7 x 2    Stage 2, at every gate edge; the edge that    block_valid (reset) is high: rd_bin counts
                                                               raises block_valid loads it from a row with   only with rd_valid, which copies block_valid
                                                               row_valid
   ``g_lane[l].u_permutation.block_position``         4 x 2    With block, at the edge that raises           As block
                                                               block_valid
   ``g_lane[l].u_permutation.rd_bin``                 10 x 2   Stage 3, at every gate edge; the edge that    rd_valid (reset) is high: the column memory
                                                               raises rd_valid loads the bin of a block      ANDs every use of rd_bin (SRAM enable and
                                                               with block_valid                              address) with rd_valid, of its copy
                                                                                                             read_bank (capture gate) with read_valid,
                                                                                                             and select_bank (lane mux) feeds only the
                                                                                                             lane register loaded with select_valid
   ``u_column_memory.g_column[c].g_bank[b].capture``  64 x 8   Capture gate (advance, and read_valid of a    select_valid of that lane (reset) is high
                                                               lane that read column c, bank b), from the    with select_column c and select_bank b: the
                                                               SRAM word that lane's read returns            edge that loads the capture also copies
                                                                                                             read_valid, column and bank into select_*,
                                                                                                             and no two lanes read one column
   ``u_column_memory.g_lane[l].data``                 64 x 2   Lane gate (advance and select_valid[l]),      lane_valid[l] (reset) is high: it copies
                                                               from the selected capture                     select_valid[l] at the same edge; the
                                                                                                             demapper counts its input only with in_valid
                                                                                                             = lane_valid[l]
   ``g_lane[l].u_soft_demapper.scale``                34 x 2   Stage 1, at every edge of the lane's          scale_valid (reset) is high: stage 2 loads
                                                               demapper gate (advance with in_valid or a     from it at every gate edge, but that counts
                                                               stage valid); the edge that raises            only with product_valid, which copies
                                                               scale_valid loads it from valid lane data     scale_valid
   ``g_lane[l].u_soft_demapper.component_magnitude``  48 x 2   With scale, at the edge that raises           As scale
                                                               scale_valid
   ``g_lane[l].u_soft_demapper.component_negative``   4 x 2    With scale, at the edge that raises           As scale
                                                               scale_valid
   ``g_lane[l].u_soft_demapper.product``              112 x 2  Stage 2, at every demapper gate edge; the     product_valid (reset) is high: out_llr
                                                               edge that raises product_valid loads it from  counts only with out_valid, which copies
                                                               stage-1 data with scale_valid                 product_valid
   ``g_lane[l].u_soft_demapper.product_negative``     4 x 2    With product, at the edge that raises         As product
                                                               product_valid
   ``g_lane[l].u_soft_demapper.inner_threshold``      54 x 2   With product, at the edge that raises         As product
                                                               product_valid
   ``g_lane[l].u_soft_demapper.low_threshold``        54 x 2   With product, at the edge that raises         As product
                                                               product_valid
   ``g_lane[l].u_soft_demapper.high_threshold``       54 x 2   With product, at the edge that raises         As product
                                                               product_valid
   ``g_lane[l].u_soft_demapper.out_llr``              72 x 2   Stage 3, at every demapper gate edge; the     out_valid = llr_lane_valid[l] (reset) is
                                                               edge that raises out_valid loads the LLRs of  high: the packer counts a lane's pairs only
                                                               a product with product_valid                  with it, and pairs of a lane without it land
                                                                                                             past the step's pairs, so they never reach a
                                                                                                             completed beat
   ``u_llr_packer.beat_data``                         144      Beat gate (advance, step_valid and            beat_valid (reset) is high: the skid and the
                                                               complete), with the merged beat, at the edge  output register take it only with
                                                               that raises beat_valid                        beat_leaves = advance and beat_valid
   ``u_llr_packer.g_skid[e].held_data``               144 x 4  Entry gate (skid_push with write_pointer e),  skid_count (reset) is not zero and
                                                               from beat_data of a leaving beat              read_pointer is e: the output register takes
                                                                                                             skid[read_pointer] only when the skid is not
                                                                                                             empty
   ``u_llr_packer.output_data``                       144      Output gate (output_load), from the leaving   llr_valid (reset) is high: llr_data is
                                                               beat or the skid's oldest entry; drives       undefined while llr_valid is low, and
                                                               llr_data                                      unknown from reset to the first beat
   =================================================  =======  ============================================  ============================================

The RTL's four-state reset run passes on revision D's RTL, and revision C's
bench passes on it in all 12 runs.

8.5 Tie cells
-------------

After global placement every tie load is taken from its tie cell and the loads
of each level are split in halves across the longer side of their box until
each group has at most 8 pins within 80 um of half-perimeter. Each group gets
one tie cell at its centre. The fanout bound is the Liberty limit of 8, which
sign-off holds on every net. The distance bound keeps each tie net a local
route of about 80 um at most, so that tie nets take no long tracks in the
channels. At 40 um the step left 1,492 tie cells. A tie cell that drives a port, or a buffer
on the way to one, stays as it is, so that scan stitching can take the
``scan_out`` ports from it. The step gave 658 tie-high cells for 3,044 pins and
381 tie-low cells for 2,028 pins (``3_1_ties.rpt``), and repair added 20 more
for single pins, so the routed layout has 1,059.

8.6 Core reset tree
-------------------

The core reset is released by the same ``reset_sync`` as in revision C, so
every port sees reset end on the same edge. After global placement the
buffers that placement put on its net are removed, and its 2,731 loads (the
spare flops included) are split in halves across the longer side of their box
until each group has at most 8 pins. A ``sg13g2_buf_4`` at each group's centre
drives it, and the buffers are grouped again in the same way with
``sg13g2_buf_16`` until at most 8 remain, which one ``sg13g2_buf_16`` beside
the synchronizer drives. The tree has 512, 64 and 8 buffers and its root, and
it is left out of repair. The worst recovery path passes the synchronizer's
bypass multiplexer and four tree buffers. The goal of at least 2 ns of
recovery slack at the slow corner stands in ``signoff/pbex_revd.toml`` and is
read by ``scripts/reset_tree.tcl``.

.. table:: Core reset recovery at the slow corner, sign-off parasitics

   ==========  ============  ============================  ==================
   Revision    Recovery      Cells after the synchronizer  Removal
   ==========  ============  ============================  ==================
   A           +1.086 ns     27                            +0.971 ns
   D           +4.926 ns     5                             +0.515 ns
   ==========  ============  ============================  ==================

8.7 Spares
----------

About 1% of the cells are spares for the metal-only ECO that follows
release 2.0. Each of 24 places holds four ``sg13g2_nand2_1``, four
``sg13g2_nor2_1``, four ``sg13g2_inv_1``, one ``sg13g2_a21oi_1``, one
``sg13g2_mux2_1``, two ``sg13g2_buf_1`` and one ``sg13g2_sdfrbpq_1``, 408
cells in all (1.00% of the placed cells). The places are spread along each region: four in the west
strip, four in each channel, five in the north band, five in the east region
and two in the lane select's strip, and a place inside a fence joins it. The
gates' inputs are tied low and they are kept out of repair. A spare flop is
clocked from the core clock and gets a leaf of the tree when the tree is
built, takes ``scan_en`` and the core reset tree, has its D input tied low and
is stitched into the chain of its place. It counts as a sink in the clock
figures. ``make spares`` checks the connections and writes every spare's site
to ``spares.txt`` beside the final DEF, and the goals on the share and the
places stand in ``signoff/pbex_revd.toml``.

8.8 Hold in both modes
----------------------

Revision A's stages repair hold in functional mode only. In revision D the
routed repair also reads the shift constraints, with the functional
exceptions on the scan and reset ports taken back, repairs hold down to a
margin of 50 ps, and reads the functional constraints again. On run
20261221-revd the worst shift hold at that point was +0.055 ns, so no cell was
added (``5_route.shift_hold.rpt``).

9. Revision E
=============

Revision E is a metal-only ECO on revision D's routed database. It changes
``eq_ready`` between beats alone: while ``eq_valid`` is low, ``eq_ready``
equals ``out_of_reset``, and while it is high it is revision D's. Every cell of
D stays in its place with its master, fill included, and the change is made
from one of D's spares, two of D's own inverters and new wiring on Metal1 to
Metal3 with Via1 and Via2. The stage reads D's final database and writes only
its own folder, ``build/pbex_reve``.

9.1 Logic
---------

In D the ready function ends in two multiplexers near the equalizer pins, the
outer one on ``eq_frame_start`` and the inner one on ``eq_symbol_start``. Two
inverters in series (``rebuffer9143`` and ``rebuffer9144``) carry the outer
multiplexer's output to the output cell ``output11830``, a delay cell that
drives the port. Revision E puts the place's spare multiplexer between the two
inverters. Its select is ``eq_valid``, input 1 takes the inverted ready from
the first inverter, and input 0 takes an inverted copy of ``out_of_reset``
(net ``net12221``, which in D feeds the inverter ahead of the inner
multiplexer's input 0). The second inverter then drives the output cell as in
D. With ``eq_valid`` low the multiplexer passes the inverted ``out_of_reset``
whatever the flags are, and an unknown flag cannot reach ``eq_ready``.

.. table:: Cells rewired by revision E (spare place ``west_strip_2``, the nearest to the equalizer pins)

   =======================================  ==================  ==========================================================================
   Cell                                     Master              Connections
   =======================================  ==================  ==========================================================================
   ``spare_west_strip_2_sg13g2_mux2_1_0``   ``sg13g2_mux2_1``   select ``eq_valid``, input 1 inverted ready, input 0 inverted
                                                                ``out_of_reset``, out to the second inverter
   ``rebuffer9143``                         ``sg13g2_inv_2``    as in D, out to the spare multiplexer's input 1
   ``rebuffer9144``                         ``sg13g2_inv_2``    in from the spare multiplexer, out to the output cell as in D
   =======================================  ==================  ==========================================================================

Sign-off wants a buffer between every port and its logic, so ``eq_valid`` is
taken after its input buffer. That buffer drives D's 243 fF net into the core,
which climbs to Metal5, so the net keeps its wire and gains a leg from the
buffer's output pin to the select. ``net12221`` also runs on Metal5 and gains
a leg from its pin at ``rebuffer11050``.

9.2 Choice of the form
----------------------

Each form was timed before any edit (``make reve-estimate``), on D's DEF with
the parasitics of D's sign-off run and one corner a session, as sign-off times
it. A session makes the form from spares, leaves the touched nets out of the
extraction and gives each a spanning tree of its pins at the platform's
signal wire capacitance, scaled as the extraction is. A net that only gains
pins keeps its extracted capacitance and gets the leg from its nearest pin
on top. The run record of revision E gives the estimate of every form and
place beside the sign-off figure of those that were built.

Every form stands about 115 um from the ready logic, since no spare place is
nearer the equalizer pins, so each puts two legs of 150 to 170 um on some path
into ``eq_ready``. Forms that gate the two selects with ``eq_valid`` put the
legs on ``eq_valid``'s path, whose input buffer is 0.1 ns slower than the
flags' under D's load. Their best build missed by 0.036 ns. A multiplexer
after the second inverter put the legs on the flags' path and left the output
cell with a slow input edge (estimated -0.002 ns). Between the inverters, the
leg out is driven by D's first inverter (``sg13g2_inv_2``), and the second
inverter restores a sharp edge at the output cell. This form was estimated at
+0.024 ns and signed off at +0.037 ns, from ``eq_symbol_start``. The path from
``eq_valid`` has +0.409 ns, because it passes the multiplexer's select alone.

9.3 Routing
-----------

The detailed router also moves neighbouring wires when it routes a change,
so the touched nets are routed in a scratch session on the edited DEF
(``flow/eco_reve_route.tcl``). Every other signal net is made a special net
with its wires as special wires, which the router keeps as fixed metal. The
touched nets are routed on Metal1 to Metal3 alone, and ``scripts/def_splice.py``
puts their wiring into the edited DEF, which is read back and checked for
antennas and extracted (``flow/eco_reve_finish.tcl``).

A touched net whose wire lies on Metal1 to Metal3 in D loses all of it and is
routed again whole, since a branch left in place would still reach a pin that
left it. A net with wire above that only gains pins, here ``eq_valid``'s
buffered net and ``net12221``, keeps its wire. In the scratch session its
anchor pin and new pins form a net of their own, the leg, and the splice adds
the leg's wiring to the kept wire. The router marks the leg against the kept
wire where both reach the pin, and the stage fails on any other marker. A net
with wire above that loses a pin keeps its wire too, cut back by
``scripts/def_trim.py``: the pieces on the freed pins go if the kept pins stay
joined without them, then every piece left dangling, and the script fails if
the net falls apart or still reaches a freed pin. The change as built has no
such net.

9.4 Targets
-----------

Revision E keeps revision D's limits, goals and own targets. Its own targets
stand in ``signoff/pbex_reve.toml``.

* The ``[frozen]`` table starts from D's final DEF and keeps ports, clock
  tree, placement, base layers (the same cells in the same places, fill
  included), pins, pin order and outline. Every layer from Via3 up (Via3,
  Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2) is held
  under ``layers``, so only Metal1 to Metal3, Via1 and Via2 may change.
* The goal on ``nets_rerouted`` is at most 7. The net between the two
  inverters loses the second one and gains the multiplexer's input 1, the new
  net joins the multiplexer to the second inverter, and the nets of
  ``eq_valid`` and of the inverted ``out_of_reset`` gain legs. The
  multiplexer's three inputs stand on three tie nets, which change.
* The spares check takes the used spare from ``spares_used``, reports it as
  used and holds the 407 others to D's targets (0.9% of the placed cells, 24
  places, a scan flop in each).

10. Revision F
==============

Revision F is the 134.4 MHz speed grade of revision E's function. It is built
again from RTL in revision D's die, under ``signoff/pbex_revf.toml``, with
revision B's tightened limits. Its RTL is the frozen RTL with revision C's,
D's and E's patches and then ``revf/revf.patch`` applied to a copy in
``build/pbex_revf/source``. The stages are revision A's scripts run in
``build/pbex_revf`` with ``flow/settings_revd.tcl`` and then
``flow/settings_revf.tcl`` read after ``flow/settings.tcl``. The functional
constraints take the periods from ``CORE_PERIOD`` and ``AXI_PERIOD``, which
the Makefile passes from the copy's design description and the sign-off
configuration gives as mode variables. Revisions A to E are built exactly as
before.

10.1 Clocks and budgets
-----------------------

The core clock is 7.4404 ns (134.4 MHz, twelve clocks a sample) and the AXI
clock 14.8808 ns, synchronous at 2:1. Every other figure keeps its value in
nanoseconds or cycles. The port budgets then leave less time inside the block.

.. table:: Budgets at 7.4404 ns, slow corner

   ==================================  ==============================================
   Path                                Time inside the block
   ==================================  ==============================================
   ``eq_`` inputs to ``eq_ready``      7.4404 - 3.2 - 3.2 - 0.25 = 0.790 ns
   AXI valid to AXI ready              14.8808 - 7.3 - 7.3 - 0.25 = 0.031 ns
   Column SRAM read                    about 6.8 ns from clock to ``A_DOUT`` with
                                       derate, 0.32 ns of setup, so a lead of about
                                       0.3 ns on the capture register is needed
   LLR outputs                         7.4404 - 4.1 - 0.25 = 3.09 ns from the
                                       mean clock arrival
   ==================================  ==============================================

Revision D's layout was timed at these periods before any change (run record
"Run 20261222-revf-on-revd: revision D's layout at revision F's clocks"). It
failed in five classes, each of which F's RTL or clock tree answers below.

Counts that stand for a time scale with the clock. Every constant of the RTL
and every count of the specification was examined. The FCH and DL-MAP
deadline (``MAP_DEADLINE``) is two symbol times of 1,152 samples and becomes
27,648 cycles, which the 15-bit timer holds. The DL-MAP allowance follows it.
The others count work, bins, bytes or edges and stay: the map check's
``N + 7`` cycles a row, the drain of 720 cycles, the 24 and 48
steps a slot, the latency bound of 8 cycles and the 7 implemented, the slot's
last beat 12 edges after its last step, the abort edges, the three stages of
the permutation and demapper, the skid depth of four beats, the sequencer's
settling and row hand-over, the timer's compare offset, the two-flop
synchronizers and the reset edges, the parser's byte positions and the
tables. The bench's watchdog of 40,000 cycles stays above 27,648.

10.2 Logic
----------

``eq_ready`` keeps revision E's function, transfer for transfer. Three
registers in the column writer hold E's terms for the current cycle
(``ready_frame_q``, ``ready_symbol_q`` and ``ready_idle_q``), loaded from the
next state of the writer and of the sequencer's frame state, which the
sequencer exports as ``frame_idle_next``. The port is then an AND-OR gate of
the two flags and the registers, selected with ``ready_idle_q`` by
``eq_valid``. No single cell of the library forms this function, so synthesis
gives an ``sg13g2_a221oi_1`` and an ``sg13g2_mux2``. Assertions compare each
register with E's expression in every cycle.

Each AXI ready is a register that rises for one cycle after the edge at which
its valids were seen, so a transfer is taken one edge later than in revisions
A to E. The write ready waits for both valids and for the previous response to
be taken, and the read ready likewise. The registers are released by the AXI
reset synchronizer, so a transfer offered from the release is still taken at
the fourth edge, and a write and a read offered together are taken together.

The demapper decides in stage 1 which side of the outer 64-QAM metric applies
(magnitude at most 632), and stage 3 computes that metric with one
subtraction instead of three and a compare. The 12 x 17 multiply stays in
stage 2, so the latency stays 7 cycles. An exhaustive comparison with E's
demapper matched on all 16,777,216 inputs. A variant that multiplied by the
CSI in stage 1 and by the gain in stage 2 was also exact, but cost about
19,600 um2 and placed worse. The 16 side bits (``component_rising`` and
``product_rising``) are data registers without reset, written before every
read like the stage data of section 8.4, which brings the bits without reset
to 2,468. The 4 flops of the reset levels and the 115 status and
configuration bits of section 10.4 bring them to 2,587.

Three smaller changes shorten paths that F's first placements showed. The
beat decode reads only the one ready register that decides each kind of beat.
The symbol counter's increment carries a keep attribute, since without it
synthesis folded the beat's select into the carry chain, a path of -1.0 ns at
placement. A frame cut no longer enters the sequencer's stop condition, as a
cut comes only while nothing can be taken, which an assertion checks. The
latency from gather address to beat is checked in every bench run by
``a_gather_latency`` (edges 0 to 6) and ``a_beat_latency`` (edges 6 to 7).

A zone IE's AMC type is judged only when its permutation field is 3
(``zone_local_fault`` in the map parser), as the standard sets it to 0 in PUSC
and FUSC zone IEs. The reference model judges it in the same way.

10.3 Owner-table build and map check
------------------------------------

A data row's owner table is built from the rectangles that cross the row, which
come from two lists of 6-bit links kept in spare bits of the burst table words
(``start_link`` and ``live_link``, written through the macro's bit mask). Each
list is in order of subchannel, so the build merges them and claims every
rectangle as soon as it is the lowest left. Claims therefore arrive in the
order in which the walker takes the slots, and a row is handed to the walker as
its build starts. The walker takes it with its first claim, and the rest of its
claims join ``remaining`` while its first slots are gathered.

* The map check reads every word once for two rows (a pass), claiming into
  ``next_mask`` and ``pair_mask`` and into owner tables 0 and 1, where the
  entry under a rectangle's last subchannel marks that it starts in the row.
  After the pass its starters are linked in order of row and subchannel, one
  write a cycle, through the walker's two-stage lowest-slot lookup, which the
  walker leaves idle once the last map row has no slot left to take. The first
  starter of the map is held as the head. The check's first row is built in
  ``next_row`` and ``next_mask``, so the check starts only once the walker has
  taken the last map row from there, also when the DL-MAP is taken while that
  row still waits for its columns.
* A data row's build keeps the head of each list. The word that arrives is
  claimed at once when it is the lowest, and otherwise the lowest is read
  again, so a claim takes three to six cycles against at least 24 cycles a
  slot. A rectangle that continues past the row is appended to the next row's
  list by a write in a cycle that no read takes, so that list is in order of
  subchannel as well.
* The modulation and boost of each claimed rectangle go into a queue of four
  entries that the walker pops at each new rectangle, and the owner tables
  hold only the rectangle's index and its last-slot flag. A read is issued only
  with room in the queue for what it may claim. Holding modulation and boost
  in both tables would cost about 40,000 um2 at synthesis.
* A row without rectangles does not take an owner table, and it is passed as
  soon as its columns are full, also while the row before is still walked,
  unless it ends the frame. The build then moves on to the row after it.

The assertions ``a_build_ahead`` (a row's claims are all in before its last
slot ends), ``a_row_no_gap``, ``a_slot_no_gap``, ``a_table_apart`` (a row is
built only in the table that the walked row does not use), ``a_merge_hits``,
``a_queue_ready`` and ``a_map_row_kept`` (a row of the FCH or DL-MAP pass stays
as loaded until the walker takes it) are checked in every bench run. The
bench's row-step cases time the step from a one-slot row into rows of up to 30
PUSC and 16 FUSC starters, in any DL-MAP order, its data-start cases bound the
first data beat after the DL-MAP by revision E's timing, and its early DL-MAP
cases take the DL-MAP before the map pass has ended and expect every map slot
before the data pass. The reference model gives the
check's cycles exactly (``check_time``), and the largest-map case of the
format run holds the RTL to it.

10.4 Reset levels
-----------------

Each domain's reset level passes two flops of its own clock without reset
(``level_sync``), and only that copy reaches the other domain. The core reads
``axi_up`` and the configuration registers, and the AXI domain reads
``core_up`` and the status registers, all as timed paths between the two
synchronous clocks. The configuration registers (enable, IDcell, segment and
profiles) have no asynchronous reset and are cleared at the AXI edge after
``axi_up`` falls, a write taken at the same edge winning. The status registers
(FRAMES, the abort counters and a frame-active flag set at a frame start and
cleared at its end) have none either, and are cleared at the core edge after
``core_up`` falls. No event comes while the core is in reset, so they hold
their values from the fall of ``rst_n`` to that edge. Before F, ``axi_up`` and
``core_up`` were cleared asynchronously by the other domain's reset, so an
asynchronous fall could reach registers at different edges.

10.5 Floorplan and pins
-----------------------

F keeps D's die, macro array, fences, reset tree, spares and hold repair in
both modes. Every signal pin is placed from ``revf/revd_pins.txt``, revision
D's released pin table, since the pin placer's result follows the netlist and
put F's ``llr_`` pins up to 49.6 um from D's. ``make revf-pins`` compares F's
final layout with D's pin for pin, and ``revf/moved_pins.txt`` lists no moved
pin.

One lanes region for the lane select, both demappers and the packer was tried
against D's unfenced placement (run record "Run 20261222-revf-layout:
revision F's floorplan, clock tree and closure", section 2). D's die cannot
give it the planned 45% fill, and at 58 to 60% it shortened the lane nets by
about 60% and cleared the first global route's overflow, but left worse setup
after placement in both draws, so D's placement stays.

10.6 Clock tree
---------------

The column macros are clocked ahead of their capture registers by
``flow/revf_clock_lead.tcl``, which runs once the tree is built. Each column
macro gets a buffer of its own, driven from one ancestor net of its leaf and
standing beside that net's driver, so that the tree above sees one more input
pin and the buffer drives the wire to the macro. The ancestors are tried from
the leaf's parent up, each with a 4, 8 and 16 drive buffer, and the first
choice whose read paths keep the target below is kept, or else the best one. A
choice is passed over where the macro's inputs would fall under their reserve
or the pin would arrive earlier than the latest register less the skew bound.
A macro that no ancestor can lead stays on its leaf. The report
``4_cts.lead.rpt`` gives each macro's arrival before and after, its lead on
its capture registers and on all registers, and its slack.

.. table:: Settings of the lead

   =====================  ========  ===================================================
   Setting                Value     Reason
   =====================  ========  ===================================================
   Read target            0.30 ns   slack of the read paths at the tree's estimate
   Input reserve          0.50 ns   the inputs keep 1.3 ns (enables) and more in D
   Skew bound             0.45 ns   routing moved the latest register 0.1 ns later than
                                    the tree's estimate; 0.55 ns gave 0.621 ns of skew
   Lead buffers           4, 8, 16  from the slowest, for steps finer than a tree level
   =====================  ========  ===================================================

The skew over all sinks, macros included, is what the limit of 0.6 ns bounds,
and the clock-tree check also prints the registers alone.

Routed clock wires make the tree later, most of all under a buffer that
drives a long wire, and move the macros and the latest registers apart. In
the first layout of the mended RTL the latest registers hung under an 8-drive
buffer with 0.2 pF of wire and came 0.2 ns after the tree's estimate, and
column 3 bank 0 lost 0.16 ns of read slack on its routed lead wire. So
``flow/revf_read_repair.tcl`` runs in the route stage's repair on extracted
wires. It sizes up the slowest buffer on the way to the latest register while
that register comes at least 10 ps earlier and no hold path fails, and then
sizes each lead buffer again. The size kept is the one that clocks the macro
latest while its read paths keep the routed target and its inputs their
reserve, with its clock pin above the latest register less the routed skew
bound where possible. Its report is ``5_route.read_repair.rpt``.

.. table:: Settings of the routed resizing

   =====================  ========  ===================================================
   Setting                Value     Reason
   =====================  ========  ===================================================
   Routed read target     0.10 ns   slack of the read paths on extracted wires
   Routed skew bound      0.55 ns   leaves 0.05 ns of the limit for the last routing
                                    round and sign-off's extraction
   Rounds                 3         buffers sized up on the latest register's path
   =====================  ========  ===================================================

10.7 Port-to-port path
----------------------

The repairs keep a hold margin of 0.10 ns. On ``eq_valid`` to ``eq_ready`` it
made the output cell a delay cell of 0.31 ns at the slow corner, shared by all
three inputs, where sign-off's hold needs none. ``flow/revf_port_path.tcl``
runs between setup and hold repair at the tree and holds the gates from the
input buffers and registers to ``eq_ready`` with their nets, so that setup
repair has sized them and hold repair leaves them. The path from
``eq_valid`` then keeps +0.141 ns of hold at the fast corner.

In the first layout of the mended RTL hold repair turned the input buffer of
``eq_valid`` into a delay cell of 0.27 ns, as the input buffers were not held.
The step therefore also holds each input buffer at the path's start with its
net, after moving the buffer's other loads to a branch buffer beside it,
where hold repair may add the delay that those registers need.

10.8 Targets
------------

F's own targets stand in ``signoff/pbex_revf.toml`` and the project's scripts.

* Standard-cell area at most 690,000 um2, a locked goal: D's 671,132 um2 and
  about 3% for repair at a 9% shorter period.
* Utilization 62% within 1.5 points, D's target, which the area cap keeps
  (62.7% at 690,000 um2).
* Reset recovery at least 2 ns at the slow corner, spares at least 0.9% of the
  placed cells in 24 places, as in D.
* Insertion delay at most 2.7 ns and skew at most 0.6 ns over all sinks, the
  column macros' clock pins included.
* F's pins equal to D's released layout, pin for pin.
