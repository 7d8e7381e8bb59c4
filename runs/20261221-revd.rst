======================================================
Run 20261221-revd: revision D and the four-level build
======================================================

A clean checkout of commit 9a3a555 was built from an empty build folder by
``make signoff SIGNOFF_FLAGS=--record THREADS=8``. It synthesized, placed and
routed revision A, ran the revision B and revision C stages on it, built
revision D from its own patched RTL, wrote the hand-off views of all four,
and ran the whole sign-off and the project's own checks of each. The record
renewed ``runs/signoff.csv``. Revisions A, B and C came out byte for byte
equal to the DEF files of run 20261221-revc, which release 1.1 holds.

1. Result
=========

All four levels pass sign-off (``20261221-revd/signoff-summary.txt``)::

   PASS  bench        16 of 16 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  electrical   19 of 19 items passed, 209 s
   PASS  slack        42 of 42 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 261 s
   PASS  clocks       16 of 16 items passed, 372 s
   PASS  gatesim      24 of 24 items passed, 445 s
   PASS  routing      6 of 6 items passed, 595 s
   PASS  mutants      2 of 2 items passed, 618 s
   PASS  ir           2 of 2 items passed, 719 s
   PASS  rtl          7 of 7 items passed, 948 s
   PASS  drc          3 of 3 items passed, 1096 s
   PASS  lvs          11 of 11 items passed, 1104 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pbex: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pbex_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS pbex_revc: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS pbex_revd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clean checkout stood in a folder with no locked copy of the limits beside
it, so the lock check was not applicable there. Revision D's earlier whole
run in the work tree passed it (3 of 3 items) on the same files.

Revision D's own checks passed (``20261221-revd/own-checks.txt``)::

   clock_tree slow: PASS, core_clk insertion 1.981 ns (limit 2.7), skew 0.472 ns (limit 0.6), 5194 sinks with 9 of 9 macros
   clock_tree fast: PASS, core_clk insertion 0.837 ns (limit 2.7), skew 0.221 ns (limit 0.6), 5194 sinks with 9 of 9 macros
   utilization: PASS, pbex_revd utilization 62.09% (target 62.0% +- 1.5), core aspect 1.600:1 (target 1.6 within 2%)
   hold_buffers: PASS, 0.82% of standard-cell area (limit 10%), 564 cells of 5536 um2
   XPROP PASS: 0 unknown control outputs in 4456 cycles, 16 FCH and 8 DL-MAP beats
   SCAN PASS: 8 chains give their patterns out after exactly their lengths (longest 741, 64 bits compared a chain)
   reset_tree slow: PASS, pbex_revd recovery slack +4.926 ns (limit 2.0 ns), removal slack +0.515 ns
   spares: PASS, 408 spare cells (1.00% of 40995 placed, target 0.9%) in 24 places, 24 scan flops, 0 tie cells, 0 faults; sites in build/pbex_revd/final/spares.txt

The table gives the main figures of revision D beside revisions A and C.

.. table:: Figures of run 20261221-revd

   ==============================================  ============================  ============================  ============================
   Figure                                          Revision A                    Revision C                    Revision D
   ==============================================  ============================  ============================  ============================
   Die                                             3,764,673 um2                 3,764,673 um2                 3,175,097 um2
   Setup WNS, func, slow / typical / fast          +0.431 / +0.820 / +1.034 ns   +0.431 / +0.820 / +1.034 ns   +0.410 / +0.845 / +1.040 ns
   Hold WNS, func, slow / typical / fast           +0.228 / +0.130 / +0.083 ns   +0.213 / +0.112 / +0.052 ns   +0.310 / +0.181 / +0.099 ns
   Hold WNS, shift, fast                           +0.039 ns                     +0.052 ns                     +0.054 ns
   Core insertion and skew, slow (own script)      2.315 ns, 0.502 ns            2.319 ns, 0.500 ns            1.981 ns, 0.472 ns
   Core insertion and skew, fast (own script)      1.006 ns, 0.266 ns            1.008 ns, 0.269 ns            0.837 ns, 0.221 ns
   Core reset recovery, slow (own script)          +1.086 ns, 27 cells           not measured                  +4.926 ns, 5 cells
   Placed cells, registers                         41,816, 5,218                 42,259, 5,219                 40,995, 5,242
   Standard-cell area, utilization                 698,199 um2, 53.00%           703,216 um2, 53.13%           671,132 um2, 62.09%
   Hold cells (own script)                         631 cells, 0.84% of area      641 cells, 0.85% of area      564 cells, 0.82% of area
   Routed wire length                              3.53 m                        3.56 m                        3.48 m
   Power (workload), IR drop                       39.6 mW, VDD 1.98 mV          39.7 mW, VDD 1.97 mV          38.4 mW, VSS 2.71 mV (0.23%)
   Mutants caught, all and control                 26 of 30, 20 of 20            26 of 30, 19 of 20            28 of 30, 19 of 20
   Drain cycles of two PUSC columns                720                           720                           720
   ==============================================  ============================  ============================  ============================

Revision D's registers include its 24 spare flops.

2. Area by item
===============

The table gives each item that revision D recovers or adds, measured on the
routed layouts of revision A (release 1.1) and revision D. Implementation
notes section 8.3 describe each.

.. table:: Area by item, before and after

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

Tie sharing at a reach of 40 um left 1,492 tie cells on the first layout of
revision D. At 80 um it leaves 1,039 (``3_1_ties.rpt``), and repair adds 20.

3. Floorplan trials
===================

The first layout of revision D put revision A's floorplan into the new outline
with the sequencer fence sized to 45% fill over the whole north band, a lane
select strip of 100 um and revision A's placement density of 0.55. Its global
routes ended 281 tracks over revision A's reserve, nearly all of them
horizontal, in the channels' last 50 um before the east mouths::

   Metal3          403547        138037           34.21%             2 /  0 / 129
   Metal5          734649        172471           23.48%             2 /  0 / 147
   Total          1895218        494192           26.08%             4 /  2 / 281

The cause was the east region. It is 201 um narrower than revision A's, so
the demappers, the packer and the permutation engines (about 300,000 um2)
would fill it to 73%, and the placer spread the demappers along both channels
from end to end (``units.png`` of the first build). Their nets then cross the
channel mouths twice, beside all read data of the eight macros. Each trial
below changed one cause and was judged at global routing. The overflow is the
sum over the congestion report of the first global route and of the route
after repair on global routes, in tracks; the slack is the flow's setup slack
after the tree.

.. table:: Floorplan trials of revision D, judged at global routing

   =====  ====================================================  ==========  ==========  ========
   Trial  Change                                                Overflow    Overflow    Setup
                                                                (first)     (repaired)  (tree)
   =====  ====================================================  ==========  ==========  ========
   first  revision A's floorplan in the new outline             281         311         +0.220
   e1     lane select strip 150 um                              921         794         +0.243
   e2     sequencer fence ends at the lane select's strip,      1,908       40          +0.313
          leaving the corner under the burst table to the
          east units; density 0.60
   e3     e2 with a strip of 150 um and channels of 140 um      212         173         +0.254
   e5     e3 with density 0.65                                  157         135         +0.242
   e6     e5 with channel A 160 um and channel B 130 um         48          53          +0.274
   e9     e6 with Metal1 counted in global routing              7           16          +0.018
   f1     e9 with a vertical channel of 80 um (west strip       3           3           +0.197
          80 um)
   f5     f1 with channel B 135 um                              3           1           +0.354
   f6     f5 with channel A 165 um                              1           1           +0.189
   g1     f5 with channel B 140 um                              4           5           +0.190
   g2     f5 with the lane select 10 um from the array          1,762       1,920       +0.113
   h1     f5 with wider padding in the lane select (4 sites)    1           6           +0.337
   =====  ====================================================  ==========  ==========  ========

Trials e1, e4, e7 and e8 (strip, density and channel changes alone) were
worse than their starting points and are not listed beyond e1. The settings
of trial f5 were taken, because it left the fewest tracks over after repair
with the best slack. The track that it leaves over lies at the north edge of
channel B, at the west edge of the lane select's strip. Detailed routing ends
with no violation.
Counting Metal1 in global routing follows detailed routing, which uses Metal1
on every level.

The fences' cost in wire length was measured on a copy of the flow that
creates no fence, with every other setting of the final floorplan. Without
them the placer packs the sequencer and the parser into the array's north
edge, and global routing overflows by 3,888 tracks, most of them vertical.

.. table:: Fences against none, final floorplan

   ==========================  ==============  ==============
   Figure                      No fences       Fences
   ==========================  ==============  ==============
   Global routing overflow     3,888 tracks    3 tracks
   Routed wire length          2.83 m          3.48 m (+23%)
   Setup after the tree        +0.360 ns       +0.354 ns
   ==========================  ==============  ==============

4. Fill by region
=================

The fences were sized from D's synthesis after the scan swap
(``3_1_regions.rpt``)::

   region        cells um2     area um2    fill
   lanes             18374       161946   11.3%
   sequencer        222137       493638   45.0%

The sequencer and parser fence spans the north band from x = 35 um to the
east edge of the lane select's strip (x = 1,909 um), and beside the burst
table from x = 35 um to the table. The sequencer's one-cycle step, timed after detailed
placement, keeps 1.52 ns (``pre_owner[3]``), against 0.92 ns in revision A.
The permutation engines, which are not fenced, were placed in the west strip
beside the array, next to the address inputs of both channels
(``20261221-revd/units.png``: blue sequencer, green parser, red lane select,
pink demappers, cyan packer, purple permutation, yellow read capture).

5. Worst paths
==============

The worst paths of revision D at sign-off are listed below.

.. table:: Worst paths of revision D

   ==========================================  ===================================================  ===========
   Check                                       Path                                                 Slack
   ==========================================  ===================================================  ===========
   Setup, func, slow                           lane 0 demapper ``component_magnitude[16]`` to       +0.410 ns
                                               ``product[55]``
   Setup, func, slow, ports                    ``s_axi_wvalid`` to ``s_axi_wready``                 +0.497 ns
   Hold, shift, fast                           ``s_axi_aresetn`` to ``u_axi_reset.stages[0]``       +0.054 ns
   Hold, func, fast                            ``u_column_writer.wr_data[63]`` to column 2 bank 1   +0.099 ns
                                               ``A_DIN``
   Recovery, func, slow                        core reset to the spare flop in the west strip       +4.926 ns
   ==========================================  ===================================================  ===========

6. Reset tree and spares
========================

The core reset tree has 2,731 loads, the 24 spare flops included, under one
``sg13g2_buf_16`` beside the synchronizer: 8 and 64 ``sg13g2_buf_16`` and 512
``sg13g2_buf_4``, each driving at most 8 pins (``3_1_reset_tree.rpt``). The
worst recovery path passes the bypass multiplexer and four tree buffers::

   reset_tree_root/X (sg13g2_buf_16)    8 loads   0.152 ns
   reset_tree_2_0/X (sg13g2_buf_16)     8 loads   0.696 ns
   reset_tree_1_0/X (sg13g2_buf_16)     8 loads   0.263 ns
   reset_tree_0_15/X (sg13g2_buf_4)     6 loads   0.451 ns

The 408 spares stand in 24 places. ``make spares`` lists their sites in
``spares.txt`` beside the final DEF and checks that every gate input is tied,
that every spare flop's clock comes from a tree leaf and that its scan input
is in a chain. The scan shift run passes through all eight chains with the
spare flops in them, and the clock-tree script counts them among its 5,194
sinks.

7. Hand-off views
=================

``make revd-views-figures`` read every SDC, SPEF, LEF and Liberty view of
revision D back into fresh sessions (12 of 12 items passed) and set the port
timing of the Liberty views beside flat timing with the parasitics of D's
sign-off run. They agree within 38 ps (``20261221-revd/view-figures.txt``).
The pin order of the abstract (``20261221-revd/pins.txt``) has revision A's
edges and order, pin for pin.

8. Checks of the project's own scripts
======================================

The assertion of lane 1's permutation engine was seen to fire once. In a
throw-away copy of D's RTL whose sequencer hands lane 1 the steps of a FUSC
row, the bench run ``test=zones`` stopped at
``g_lane[1].u_permutation.g_no_fusc.a_no_fusc_step``; the copy was then
deleted.

Each of revision D's own checks was seen to fail on revision A's layout,
which misses D's targets::

   reset_tree slow: FAIL, pbex_revd recovery slack +1.086 ns (limit 2.0 ns), removal slack +0.971 ns
   spares: FAIL, 0 spare cells (0.00% of 41816 placed, target 0.9%) in 0 places, 0 scan flops, 0 tie cells, 0 faults; sites in spares.txt beside that DEF
   utilization: FAIL, pbex_revd utilization 53.00% (target 62.0% +- 1.5), core aspect 1.601:1 (target 1.6 within 2%)
   FAIL core as in settings          2225.76 x 1391.04 um
   FAIL utilization                  52.5% (target 62%, placed window -6.0 to +1.0)
   FAIL west strip                   120.00 um
   FAIL column gap                   40.16 um
   FAIL channel A                    148.86 um
   FAIL channel B                    148.86 um
   FAIL pins map_*                   11 on right, wrong: {map_data[0] on right at 0.75} {map_data[1] on right at 0.75} {map_data[2] on right at 0.75}

9. Not checked
==============

The four-state reset run on D's routed netlist reports ``eq_ready`` unknown
from checked cycle 33. The same run on revision C's routed netlist of release
1.1 does so too, and both RTLs pass, so the run on a netlist is not counted;
its cause was not traced (design review W-13). The SRAM macros are black
boxes to DRC and LVS, and the DRC leaves out the kit's extra rules and the
density check at this size, as in every earlier run.

10. Demappers by region
=======================

The demappers are not fenced. Their cells were counted by region on D's final
layout, rebuilt from the code of commit 9a3a555 and byte for byte equal to
this run's (``final/pbex.def``, sha256 333741d42eb9dbd7), with the units that
its global placement assigned (``3_1_units.txt``)::

   python3 scripts/unit_regions.py build/pbex_revd/final/pbex.def \
     --units build/pbex_revd/reports/3_1_units.txt \
     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

The script takes the regions from the placed macros and the lane select's
fence and counts a cell where its centre stands. The channels run between the
macro rows from the array's west edge at x = 90.24 um to its east edge at
1,739.20 um, channel A from y = 750.78 to 910.98 um and channel B from 214.02
to 347.76 um. The lane strip reaches from the array to the fence's east edge
at 1,909.20 um. The north band lies above the array, and the east region east
of the strip and below the burst table. Logic takes the lane of the demapper
registers that it feeds. The table gives the cells and area of each demapper
(lane 0 is ``g_lane[0].u_soft_demapper``) by region.

.. table:: Demapper cells by region, final layout of revision D

   ============  ==========  ==========  ==========  ==========
   Region        Lane 0      Lane 0      Lane 1      Lane 1
                 cells       (um2)       cells       (um2)
   ============  ==========  ==========  ==========  ==========
   West strip    0           0           0           0
   Channel A     3,640       47,996      319         3,843
   Channel B     1           7           3,434       45,061
   North band    0           0           0           0
   Lane strip    59          760         53          1,354
   East region   3,042       40,428      3,011       39,265
   All           6,742       89,192      6,817       89,522
   ============  ==========  ==========  ==========  ==========

The vertical channel, a hard blockage, holds no cell. Another 35 cells in
channel A feed both demappers and 2 feed no demapper register (282 um2
together), and they are left out of the table. The units file also names 1,414
demapper cells that the layout does not hold: 900 tie cells of the floorplan,
which D's shared ties replaced, and 514 buffers and inverters of synthesis
that the layout removed. Cells that the layout added carry no unit and are not
counted.

Half of each demapper stands along its own channel, lane 0 in channel A from
x = 328 um and lane 1 in channel B from x = 180 um, both as far as the east
mouths, and most of the rest stands in the east region beside the packer.
Lane data is captured beside the macros in the channels, crosses the east
mouths to the lane select, comes back west along the channels into the
demappers and crosses the mouths once more to the packer. This is the pattern
that section 3 gives as the cause of the first layout's congestion, and the
track that D's final route leaves over lies at the mouth of channel B. The
nets between each demapper and the lane select and packer were measured on
the same layout, with the buffers that the layout put on them and over the
whole routed length of each net::

   g_lane[0].u_soft_demapper nets from the lane select     103 nets     39.09 mm routed
   g_lane[0].u_soft_demapper nets to the packer            105 nets     42.37 mm routed
   g_lane[1].u_soft_demapper nets from the lane select     104 nets     36.45 mm routed
   g_lane[1].u_soft_demapper nets to the packer            111 nets     39.74 mm routed

Together they hold 158 mm of wire, 4.5% of the layout's 3.48 m. The same
command gives the fill of the regions concerned by all standard cells::

   region               rows um2  cells um2    fill  demappers
   channel A              243877     103662   42.5%      52115
   channel B              200250      77887   38.9%      45068
   east region            429360     194578   45.3%      79699

A later placement could hold the demappers in a region east of the lane
select's strip, beside the packer. That would take 97,183 um2 of demapper
cells out of the channels, half of channel A's cell area and 58% of channel
B's, which would then be 21% and 16% full. The lane data would cross the
mouths only once, on its way east. The east region would then hold 291,761 um2
in 429,360 um2 of rows (68%), above the placement density of 0.65. To stay at
the 45% to which the sequencer fence was sized it would need about 219,000 um2
more, some 165 um of width that D's outline does not have. Such a region
therefore belongs to a revision built again from RTL, with floorplan trials of
its own. Revision E is a metal-only ECO on D's routed database. It cannot move
cells, so it keeps this placement and these nets.
