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
