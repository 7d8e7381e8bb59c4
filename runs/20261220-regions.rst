======================================================
Run 20261220-regions: fenced units and routing reserve
======================================================

The flow was run at commit a005c24 from the RTL to a routed, filled GDS for
revision A, and the revision B stage on its routed database. The units are
fenced, global routing keeps a reserve on every layer, the routed extraction is
read at each corner with sign-off's capacitance scaling, and the tree's skew is
bounded at 0.30 ns. The whole
sign-off of both levels was then run by ``make signoff SIGNOFF_FLAGS=--record``,
which wrote ``runs/signoff.csv``. The RTL is unchanged since RTL freeze.

1. Result
=========

Both levels pass sign-off (``20261220-regions/signoff-summary.txt`` and
``20261220-regions-revb/signoff-summary.txt``)::

   PASS  drc          3 of 3 items passed, 1200 s
   PASS  lvs          11 of 11 items passed, 1163 s
   SIGNOFF PASS pbex: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 441 s
   SIGNOFF PASS pbex_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The table gives the main figures of the two runs and of the project's own
scripts on the same layouts.

.. table:: Figures of run 20261220-regions

   ==============================================  ============================  ============================
   Figure                                          Revision A                    Revision B
   ==============================================  ============================  ============================
   Setup WNS, func, slow / typical / fast          +0.431 / +0.820 / +1.034 ns   +0.431 / +0.820 / +1.034 ns
   Hold WNS, func, slow / typical / fast           +0.228 / +0.130 / +0.083 ns   +0.211 / +0.111 / +0.052 ns
   Hold WNS, shift, fast                           +0.039 ns                     +0.019 ns
   Core clock mean arrival, skew, slow (sign-off)  2.112 ns, 0.399 ns            2.112 ns, 0.399 ns
   Core insertion and skew, slow (own script)      2.315 ns, 0.502 ns            2.315 ns, 0.497 ns
   Core insertion and skew, fast (own script)      1.006 ns, 0.266 ns            1.006 ns, 0.268 ns
   Worst transition against its limit              0.409 of 0.595 ns             0.785 of 1.0 ns
   Placed cells, registers                         41,816, 5,218                 41,892, 5,218
   Standard-cell area, utilization                 698,199 um2, 53.00%           699,965 um2, 53.04%
   Hold cells (own script)                         631 cells, 0.84% of area      640 cells, 0.85% of area
   Routed wire length, router violations           3.53 m, 0                     3.51 m, 0
   Power (workload), IR drop VDD                   39.6 mW, 1.98 mV (0.165%)     39.7 mW, 1.97 mV (0.164%)
   Edited instances (ECO stage)                    n/a                           1.15%
   ==============================================  ============================  ============================

2. Fences and routing reserve
=============================

On the first routed layout (run 20261220-route) the lane select muxes stood at
the mouths of both channels, where about 190 of their nets crossed row 2 in the
40 um vertical channel between the macro columns. Global routing needed every
track, so it ran with no reserve. The coloured placement of that layout
(``units-before.png``) also showed the slot sequencer and the map parser in a
wide band along the north edge west of centre, the permutation engines in the
north-west corner and in channel A, and empty rows under the burst table.

Synthesis names only registers and macros by unit. Each other cell now joins the
unit whose registers its output reaches most, found by a walk back from every
register's data inputs, and a cell that reaches none joins the unit of most of
its neighbours. The placement step writes these units, and ``make
units-picture`` draws them (``units.png``: orange column writer, red lane
select, yellow read capture, green map parser, blue slot sequencer, purple
permutation, pink demapper, cyan packer, olive AXI registers, grey clock and
port buffers).

The lane select is fenced in a strip 150 um wide, 20 um east of the array and
as high as both channels, and the map parser and slot sequencer in the band
north of the east macro column and the strip west of the burst table. With
only the lane select fenced, its nets still reached the vertical channel
through repair buffers that placement had put there, between the macro rows.
The probe's congestion report named the read capture nets of channel A, which
fed buffers in channel B. The vertical channel beside the macro rows is now a
hard placement blockage.

Three other arrangements were placed and routed globally and then dropped:

* The demappers, packer and permutation fenced east with the lane select
  filled the fence to 55%. Repair after global routing then found 2,046 reset
  and macro input nets that switching neighbours could flip, added 3,572
  buffers, and left recovery on the reset tree 3.7 ns short.
* The placer keeps other cells out of a fence. With the lane select fenced
  and the datapath units free, the east strip stayed empty and the demappers
  moved west, for 5.13 m of global route and a setup miss of 4.6 ns.
* The demappers and packer fenced east of the lane select and in the middle
  of the channels under the east column overflowed global routing by 5,661
  tracks.

The demappers, packer and permutation engines are therefore left free. The
packer stands beside the ``llr_`` pins, and the demappers east of the lane
select and in the middle of both channels, so that a few of their nets cross
between the channels. Those crossings hold the routing overflow that is left.

.. table:: Global routing before and after

   ==================================================  =======================  =======================
   Figure                                              Before (20261220-route)  After
   ==================================================  =======================  =======================
   Overflow, reserve 0.65 / 0.5 / 0.15 / 0.15          2,957 tracks, 716 edges  not used
   Overflow, reserve 0.30 / 0.30 / 0.15 / 0.15         1,247 tracks             10 tracks, 10 edges
   of which Metal2 / Metal3 / Metal4 / Metal5          765 / 1 / 481 / 0        7 / 0 / 3 / 0
   Overflow, no reserve                                0                        not used
   Global route wire length                            3.92 m                   4.35 m
   Setup WNS at global route, slow (flow)              -0.905 ns, no reserve    +0.107 ns
   Routed wire length (sign-off)                       3.05 m                   3.53 m
   Router violations after detailed routing            0                        0
   ==================================================  =======================  =======================

The reserve of 30% on Metal2 and Metal3 and 15% on Metal4 and Metal5 is met
but for one track on each of 10 edges, 7 of them on Metal2 at the top of the
vertical channel beside row 2 and the others on Metal4 at the mouth of channel
B and in channel A. A reserve of 15% or 20% on every layer, tried on the same
placement, left 2 to 4 such edges, so the excess comes from the crossing nets
and not from the size of the reserve. The fences lengthen the
routed wires by 16%, because the sequencer and the demappers now stand
further from the AXI registers and the macros' west column.

The routed core tree then read 0.611 ns of skew over every sink, the nine SRAM
clock pins included, against the 0.6 ns limit, because the map parser's
registers in the north-east corner are the last sinks of the tree. The tree's
own skew bound was lowered from 0.35 to 0.30 ns, which gives 0.502 ns at the slow corner.

3. Hold at the SRAM inputs
==========================

On the first routed layout sign-off read the worst fast-corner hold at the
column SRAMs' ``A_DIN`` pins about 30 ps below the flow, on both revisions.
Sign-off extracts once and reads the wires with 12% more capacitance at the
slow corner and 12% less at the fast one (``C_UNIT`` 1.12 and 0.88 in its
SPEF files). The flow read one nominal extraction at both corners, so its fast
wires were slower and its hold larger. The SRAM's fast model, the derates and
the pin loads were the same in both.

From detailed routing on, the flow now writes its extraction and reads it at
each corner with the same scaling. The table gives the same paths read both
ways.

.. table:: Hold into the column SRAMs, fast corner

   ====================================================  ===========  ===========  ===========
   Layout and path                                       Flow before  Flow after   Sign-off
   ====================================================  ===========  ===========  ===========
   20261220-route, ``wr_data[16]`` to column 2 bank 0    0.101 ns     0.078 ns     0.073 ns
   This run, ``wr_data[13]`` to column 2 bank 1          n/a          0.100 ns     0.098 ns
   ====================================================  ===========  ===========  ===========

The paths are the worst into any column SRAM's ``A_DIN`` at each reading. The
scaled reading stays within 5 ps of sign-off's, where the unscaled one was 28
ps high, and the hold margin of 0.1 ns covers the rest. Revision B's worst hold into the column SRAMs with its
60 ps of uncertainty was 0.033 ns in run 20261220-revb and is 0.052 ns here.
Its worst hold overall is now in shift mode, 0.019 ns from ``scan_in[7]`` to
the first flop of the AXI chain, a port path that neither revision's hold
repair sees, since the flow repairs the functional mode alone.

4. Mutants
==========

The bench now resets the core and the AXI domain alone during LLR drains, over
the last cycles of a row and of a frame, under backpressure and with traffic in
the first cycle after each reset. The free-mask trail that kept its contents
through a core reset (mutant 24) is caught by ``test=resets``::

   symbol 5 taken into column 0 before the DL-MAP came back

The check passes with 26 of 30 drawn mutants caught (85% needed). Two of the
four survivors are lane 1's FUSC mapping, which no schedule uses. The other two
keep the owner table of bank 1 through a reset. An owner-table entry reaches the
slot walker only when a slot of a data row is taken, and a data row's
subchannel can be taken only if its bit is set in the row's mask. That mask is
cleared when the data row is loaded, and a bit is set only while a claim
writes the same entry of the row's own bank in the same cycle. Every entry that
a data row reads was therefore written during that row's build, and no port
can show what the table held at reset.

5. Not checked
==============

The timing and IR summaries in both run folders were written by ``make
summaries`` from these sign-off runs. ``units.png`` was drawn by ``make
units-picture``, ``units-before.png`` by the same script from the units that
``flow/units.tcl`` gives on run 20261220-route's placed database, and the
layout pictures by the finishing stage (reduced to 800 pixels wide).

The overflow of section 2 is left to detailed routing, which closes it. The 432
compare points of the demapper's thresholds rest on 20,000 random cycles in the
rtl check, not on a proof. The static IR figure is for ideal supplies on the
TopMetal1 pins, with no share of the chip's grid. An AXI reset during the FCH
or DL-MAP pass is not tried by the bench.
