========================================================================
Run 20261222-revf-layout: revision F's floorplan, clock tree and closure
========================================================================

Revision F was first laid out on revision E's RTL at F's periods, while F's
RTL was written, and then on F's RTL. Each run below is one ``make
revf-final`` (about 3 minutes on 4 threads) from the commit named. Slack is at
the slow corner for setup and at the fast corner for hold. Stage figures come
from the flow's reports and the class figures from
``scripts/revf_on_revd.tcl`` on the run's final layout, with the flow's
extraction unless sign-off's is named.

1. First placement
==================

With revision D's settings, no clock lead and E's RTL (commit ec4abb9 before
the lead step, and its first run with the step), the failing classes were
those that D's layout showed at F's clocks, with the column reads worse:

.. table:: E's RTL at 7.4404 ns in D's floorplan, worst setup by class after the tree

   =================================================  ==========
   Class                                              Slack (ns)
   =================================================  ==========
   ``s_axi_wvalid`` to ``s_axi_wready``               -0.905
   ``eq_frame_start`` to ``eq_ready``                 -0.824
   lane 1 demapper ``product[27]``                    -0.509
   column 1, bank 1 capture ``capture[42]``           -0.300
   ``eq_frame_start`` into ``symbols_complete[5]``    -0.239
   =================================================  ==========

The column path ran from a macro clocked at 2.061 ns, ten buffer levels deep,
to a capture register clocked at 1.819 ns behind its clock gate, with 6.817 ns
from clock to ``A_DOUT``::

    2.061 ^ u_column_memory.g_column[1].g_bank[1].u_sram.u_macro/A_CLK
    8.878 ^ u_column_memory.g_column[1].g_bank[1].u_sram.u_macro/A_DOUT[42]
    9.040 ^ u_column_memory.g_column[1].g_bank[1].capture[42]$_DFF_P_/D
   -0.300   slack (VIOLATED)

Global placement read -1.521 ns, detailed placement -0.901 ns and the tree
-0.839 ns (TNS -12.27 ns). The first global route ended 5 tracks over on 5
edges at the east mouth of the channels. F's RTL removed the AXI, ``eq_ready``
and writer paths (section 4), and the demapper closed after the tree on every
run of F's RTL.

2. Floorplan trial: one lanes region
====================================

Revision D leaves the demappers and the packer unfenced. Half of each
demapper then stands in a channel, and the lane data and LLR nets cross the
channels' east mouths twice (design review W-11 and W-14). The trial puts the
lane select, both demappers and the packer into one lanes region in place of
the lane select's strip. A trial change to ``flow/place_global.tcl``, which is not kept, built it
from the placed macros. The region spans the room
east of the array, from a gap beside the array to a margin of 30 um at the
east edge where the port buffers stand. It is centred between the two channel
mouths and is as high as a fill of 45% needs. Any height that the array's span
cannot give goes to the corner under the burst table, east of the sequencer's
band.

D's die cannot give that fill. After the scan swap the four units hold
315,138 um2, which needs 700,307 um2 at 45%. The east side offers 545,104 um2
with a gap of 20 um and 523,511 um2 with a gap of 40 um. The region therefore
takes all of that room, at a fill of 57.8% and 60.2% respectively. That is
more than the 55% at which a fence of revision A missed recovery. The 40 um
variant gives::

   lanes region: 176795 um2 short of a fill of 0.45
   region        cells um2     area um2    fill
   lanes            315138       523511   60.2%
   sequencer        222137       493638   45.0%

The first trial used the 20 um gap. A fence keeps out every cell that is not
one of its members. Leaf clock buffers for the region's registers, and repair
buffers between the region and its neighbours, can therefore stand only in
the gap and the east margin. Without the demappers the channels are 13 to 22%
full, and read capture registers drift east towards the lane select. Four of
them found no site beside the lane select and were placed in the east margin,
up to 741 um from their macro. The variant widened the gap to 40 um. After
that no capture register went to the margin, but more of them drifted into
the gap. In the variant 64 to 73 capture registers stand more than 100 um
from their macro's pins, against 18 to 22 in D's floorplan. The causes that
remain lie outside the region's shape, fill, gap and units, so no second
variant was run.

Each floorplan except the first trial was placed twice, once with the
placer's default seed and once with seed 2. A single draw moves one path class
by a few tenths of a nanosecond. The table gives the figures for D's
floorplan and for the lanes region with each gap, on E's RTL at F's periods.
Where two values are given, the first is the default draw and the second is
seed 2. Stage slacks come from the flow's timing reports. The class figures
were timed again on the saved stage databases. Lane nets are the nets from the
lane select to the demappers and from the demappers to the packer. They were
measured by ``scripts/unit_regions.py`` with ``--strip-east 1909.2``.

.. table:: D's floorplan against the lanes region, E's RTL at 7.4404 ns

   ==========================================  ====================  ==============  ====================
   Figure                                      D's floorplan         Region, 20 um   Region, 40 um
   ==========================================  ====================  ==============  ====================
   Fill of the lanes fence by its units        11.3%                 57.8%           60.2%
   Fill of channels A and B (default draw)     41.8%, 41.3%          22.3%, 13.7%    21.9%, 13.1%
   Lane nets, half-perimeter after placement   127.4 / 146.0 mm      55.9 mm         52.4 / 57.0 mm
   Lane nets, routed                           133.9 / 151.0 mm      58.1 mm         54.4 / 60.0 mm
   Wire of the first global route              4.360 / 4.302 m       4.025 m         3.991 / 3.956 m
   Overflow of the first route (tracks)        4 / 2                 0               0 / 0
   Overflow after repair (tracks)              13 / 1                4               2 / 0
   Tightest area of the first route            109% / 101%           109%            107% / 105%
   Setup after placement, WNS (ns)             -1.002 / -0.870       -1.542          -2.181 / -1.849
   Setup after placement, TNS (ns)             -15.69 / -8.26        -25.70          -70.91 / -37.57
   Read capture after placement, TNS (ns)      -3.80 / -0.75         -18.61          -37.09 / -23.16
   ``eq_ready`` after placement (ns)           -0.722 / -0.870       -1.542          -1.472 / -1.849
   Setup after the tree, WNS (ns)              -0.840 / -0.899       -0.886          -0.840 / -0.817
   Setup after the tree, TNS (ns)              -4.05 / -4.03         -2.64           -2.40 / -2.40
   Register paths after the tree, WNS (ns)     -0.306 / -0.189       +0.077          +0.044 / +0.124
   Demapper lane 0 after the tree (ns)         -0.110 / -0.075       +0.189          +0.082 / +0.222
   Demapper lane 1 after the tree (ns)         -0.306 / -0.189       +0.183          +0.295 / +0.150
   Lane select after the tree (ns)             +1.307 / +1.273       +1.946          +1.550 / +2.305
   ``eq_ready`` after the tree (ns)            -0.578 / -0.411       -0.943          -0.765 / -0.841
   Capture registers over 100 um from macro    22 / 18               39              73 / 64
   Leaf clock buffers in the east margin       21 / 23               139             149 / 146
   Standard cells after placement (um2)        659,014 / 655,884     653,023         653,779 / 653,799
   ==========================================  ====================  ==============  ====================

The region does what it was meant to do on the lane nets. They are 59 to 61%
shorter, the first global route ends without overflow, and at the tree the
register paths and both demappers gain. In D's floorplan the worst demapper
path after the tree is ``g_lane[1].u_soft_demapper.out_llr[33]`` at -0.306 ns.
In the region it is ``g_lane[0].u_soft_demapper.high_threshold[25]`` at
+0.082 ns. The stage WNS after the tree is set mostly by the AXI readies,
which F's RTL registers. In D's floorplan the overflow lies at the channels'
east mouths, most of it at channel A's (x 1,678 to 1,735 um, y 749 to
835 um). The region's lies at the corner of that mouth (x 1,742 to 1,764 um,
y 742 um).

The region loses at placement on two path classes, in both draws. The first
is the read capture paths, which lose because their registers drift from the
macros. The macros' clock lead recovers them at the tree. The second is the
``eq_`` interface (``eq_frame_start`` into the writer, and ``eq_ready``). The
multiplexers that form ``eq_ready`` stand 490 to 730 um from the west edge,
against 40 to 110 um in D's floorplan, because the writer's control follows
the emptied channels. The tree does not recover that loss. Routing demand
also moves from the channels to the mouths. In every draw the region's
tightest global-route area lies in the gap at (1,771, 346) um, and 0.2% of
the die is above what detailed routing can fill, against 0.0 to 0.1% in D's
floorplan.

The region is not kept. Its setup WNS and TNS after placement are worse than
those of D's unfenced placement in both draws, so F keeps D's floorplan, and the
trial's change to the flow is not kept. W-11 and W-14 stay open for F as they are for D.
The trial confirms their cause and shows that one region removes the double
crossing and the overflow at the mouths. It also shows that the channels then
empty and lose their hold on the capture registers and the writer's logic.
F's RTL registers the terms of ``eq_ready`` beside the ``eq_`` pins, which
takes away one of the two losses. The capture registers would still need to
be held at their macros.

Run folders, on commit 0edea77 with the trial's change, in a build folder of
their own:
``build/lanes_base2`` and ``build/lanes_base2_seed2`` (D's floorplan),
``build/lanes_t1b`` (20 um gap), and ``build/lanes_t2b`` and
``build/lanes_t2b_seed2`` (40 um gap). Each holds ``units.png``. The first
and fourth also hold ``placed.png`` and ``congestion_map.png``. The pictures
``lanes-baseline.png`` and ``lanes-region.png`` beside this record show the
placement of each, coloured by unit as in revision D's record.

Not checked, or failed:

- The figures rest on E's RTL at F's periods. F's RTL changes the demapper
  and the ``eq_ready`` logic.
- Only two placement draws were made for each floorplan.
- Detailed routing, hold, skew after routing and sign-off were not compared.
  The routed lane net lengths are given for reference only.
- The congestion maps come from OpenROAD's global route of the tree stage's
  DEF, with the flow's layer reserve, not from the flow's own router, so they
  are indicative. On them the mean gcell usage falls from 76% to 61% in
  channel A and from 78% to 55% in channel B. It rises from 62% to 67% in the
  strip from x 1,739 to 1,800 um.
- ``scripts/unit_regions.py`` stops on a global placement DEF where a cell
  overlaps a macro, so the lane nets were measured after detailed placement.
- ``scripts/check_floorplan.tcl`` had no targets for F at the time and judged
  F by A's. It now reads D's targets for F (commit 27d2282).
- A run left the previous run's ``5_1_grt.congestion.rpt`` in place when the
  first global route ended without overflow. The reports were cleared before
  each run, the overflow figures come from the route log, and the routing
  stage now deletes old reports first.
- At commit f8f41cc, which chose the macros' clock lead by slack, the tree
  stage stopped on the default draw of D's floorplan and of the 40 um region
  ("no ancestor of clknet_leaf_15_clk can drive the lead buffer"); section 3
  gives the fix. Placement
  is byte-equal to that of 0edea77. The seed 2 draws reach routing and rank the floorplans the same
  way. After the tree, D's floorplan has -0.912 and -2.35 ns against
  -0.826 and -2.44 ns for the region, its register paths are at -0.044 ns
  against +0.089 ns, and its demappers are at +0.049 and -0.044 ns against
  +0.413 and +0.406 ns (``build/lanes_base3_seed2``, ``build/lanes_t1c``,
  ``build/lanes_t2c_seed2``).

3. Clock tree with the column macros' lead
==========================================

The read paths cannot be shortened in RTL, so the column macros are clocked
ahead of their capture registers. Five forms of the lead step were run. The
first four are below; the last is the form kept (implementation notes, section
10.4).

.. table:: Forms of the lead, worst column read

   ===  ========================================================  ==========  ===================
   Run  Form                                                      Read (ns)   Skew, all sinks
   ===  ========================================================  ==========  ===================
   1    0.30 ns ahead of the registers' mean, buffer at the       +0.010      not measured
        macro's pin, first ancestor at or before the target       (tree)
   2    each ancestor judged by read slack (target 0.30 ns),      -0.117      not measured
        buffer at the macro's pin, skew bound 0.55 ns             (routed)
   3    as 2 with the buffer at the ancestor's driver             +0.168      0.562 ns (flow)
                                                                  (routed)
   4    as 3 on F's RTL, with 4, 8 and 16 drive buffers           +0.185      0.621 ns (sign-off)
                                                                  (sign-off)
   5    as 4 with a skew bound of 0.45 ns                         +0.121      0.508 ns (sign-off)
                                                                  (sign-off)
   5    as 4 with a skew bound of 0.45 ns, D's pins               +0.204      0.519 ns (sign-off)
                                                                  (sign-off)
   ===  ========================================================  ==========  ===================

The runs of forms 4 and 5 at commits 27d2282 and e9d9ca6 placed F's pins with
the pin placer, since an edit of F's settings at commit 27d2282 had displaced
the line that names D's pin table, and F's pins then stood up to 49.6 um from
D's. A review of the documents against the layout found it, and commit
c327705 restored the line. The last row is form 5 on D's pins, which the
record run builds.

Form 1 chose among whole tree levels of about 0.2 ns, and the later repair
moved the clocks again, so two macros of column 1 kept only +0.010 ns at the
tree. Form 2 gave the reads 0.2 to 0.5 ns at the tree's estimate, but after
routing column 1, bank 0 was clocked at 2.158 ns instead of 1.566 ns: each
lead buffer stood at its macro's pin, so the long wire to it loaded the
tree's upper buffers, and one ``sg13g2_buf_4`` drove 0.291 pF at 0.468 ns of
slew::

    1.477 ^ clkbuf_5_5_0_clk/X (sg13g2_buf_4)
    1.874 ^ clkbuf_6_6_0_clk/X (sg13g2_buf_8)
    2.158 ^ clock_lead_2/X (sg13g2_buf_8)

With the buffer at the ancestor's driver (form 3) the tree above sees one
more input pin, and every column read passed after routing. On F's RTL
(form 4) the step also tries three buffer sizes on each ancestor, and leaves a
macro on its leaf where no choice fits, since a placement draw of the lanes
trial stopped the step with "no ancestor of clknet_leaf_15_clk can drive the
lead buffer". Its first sign-off run passed every timing check, but the
project's clock-tree check failed::

    core_clk registers alone: 5204 sinks  skew  0.276 ns, earliest  1.816 ns, latest  2.092 ns
    clock_tree slow: FAIL, core_clk insertion 2.092 ns (limit 2.7), skew 0.621 ns (limit 0.6)

The latest register had moved 0.1 ns later after routing than the tree's
estimate. Form 5 bounds the lead at 0.45 ns under the latest register, which
gives up about 0.06 ns of read slack for 0.11 ns of skew. Its lead report
(``lead.txt`` beside this record) gives leads of 0.19 to 0.45 ns on the
capture registers.

4. The port-to-port path
========================

On F's RTL the path from the ``eq_`` flags to ``eq_ready`` is an input
buffer, an ``sg13g2_a221oi``, an ``sg13g2_mux2`` and the output buffer. The
first runs missed by 0.019 ns, because hold repair, with its margin of
0.10 ns, had made the output cell a delay cell::

    5.458 ^ input11955/X (sg13g2_buf_8)
    5.835 v _28093_/X (sg13g2_mux2_1)
    6.143 v output12003/X (sg13g2_dlygate4sd1_1)
   -0.019   slack (VIOLATED)

Holding the output buffer alone moved the delay cell ahead of it
(``hold16214``, -0.119 ns). Holding the gates from the input buffers and
registers, after setup repair and before hold repair, left no delay cell on
the path: +0.138 ns on the flow's extraction and +0.113 ns at sign-off's, with
+0.141 ns of hold from ``eq_valid`` at the fast corner. On D's pins (commit
c327705) the path keeps +0.132 ns at sign-off's extraction.

5. Closure by class
===================

The final layout (commit c327705, with D's pins) was timed with sign-off's
parasitics of a ``signoff run --only parasitics,slack,clocks,electrical``,
which passed every item with setup +0.132 ns and hold +0.054 ns. The table gives the classes of
revision D's layout at F's clocks beside F's (``classes-slow.txt``).

.. table:: Worst setup by class at 7.4404 ns, slow corner, sign-off's extraction

   ================================  ==============  ===========
   Class                             D's layout      F's layout
   ================================  ==============  ===========
   Column SRAM read into capture     -0.151          +0.204
   Burst table read                  +0.626          +0.535
   SRAM inputs, enables              +1.325          +1.211
   ``eq_`` inputs to ``eq_ready``    -0.147          +0.132
   AXI valids to readies             -0.856          registered
   Demappers                         -0.267          +0.306
   Sequencer, register to register   +0.716          +0.629
   LLR stream ports                  +0.383          +0.487
   Reset recovery                    +4.250          +4.218
   Whole design                      -0.856          +0.132
   ================================  ==============  ===========

The ``eq_`` path to ``eq_ready`` keeps the least. The sequencer's class
moved from +0.503 ns on the first run of F's RTL to +0.069 ns on the layout of
commit e9d9ca6 and +0.629 ns on this one, so its margin follows the
placement draw rather than one path. The clock tree has 0.519 ns of skew over
all sinks at the slow corner and 0.254 ns at the fast one, and 0.276 and
0.182 ns over the registers alone.

6. Not checked
==============

Shift mode and the typical corner were left to sign-off's whole run. Only one
placement draw of each form of the lead was made, and the two draws of the
lanes trial are the only measure of the placement's spread. The trial's figures
rest on E's RTL. The whole sign-off of F is in the record of run
20261222-revf.
