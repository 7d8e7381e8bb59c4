==========================================================
Run 20261222-revf2: revision F's corrections, six levels
==========================================================

Revision F's RTL of release 3.0 had three faults: a PUSC or FUSC zone IE with
AMC type 0 aborted the frame, the owner table of each data row read the whole
burst table so that the step from a short row cost up to 48 cycles, and each
domain's view of the other's reset fell asynchronously into data logic. This
run was one ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` from a clean
checkout of commit 86cc020 with an empty build folder, beside the project's
shared folder. It rebuilt all six levels, wrote their hand-off views, ran the
whole sign-off of each and the project's own checks, and recorded
``runs/signoff.csv``. A CI run of the same commit ran beside it for its
first 17 minutes.

1. Faults and tests
===================

Each fault got a bench case in F's patch before its mend, written from the
specification, and each case fails on the RTL of release 3.0 with the mended
model and passes on the new RTL. All twelve bench runs pass on the new RTL.

.. table:: Bench cases of the corrections on the RTL of release 3.0

   ==================  =================  ==============================================
   Case                Run                First failing lines on release 3.0's RTL
   ==================  =================  ==============================================
   AMC types           zones              ``0 of 40 data beats delivered``;
                                          ``FRAMES 3 and ABORT_FORMAT 2, expected 4
                                          and 1``
   Row steps           bursts             ``PUSC rows, N = 17: B's first beat 7 cycles
                                          after A's last, required 6``; 30 at 40 and 54
                                          at 64; FUSC 13 at 41 and 36 at 64
   AXI reset edge      resets             ``AXI reset falling after last slot start -
                                          3: 236 of 248 beats came``
   ==================  =================  ==============================================

On the new RTL the row-steps case measures 6 cycles in PUSC rows and 12 in
FUSC rows at every map size from 2 to 64 rectangles. An experiment on a copy
of the bench, not kept, put ``S`` rectangles that start in the row after a row
of one slot:

::

   PUSC, S = 1 to 4: 6 cycles      S = 5: 7     S = 6: 10    S = 7: 13    S = 8: 16
   FUSC, S = 11, 12: 12 cycles     S = 13: 13   S = 14: 16

which the build time of ``3k + 7`` cycles for ``k`` reads of the burst table
predicts (specification section 4.3, W-19).

2. Layouts of the mended RTL
============================

The mended RTL was laid out in the work tree five times before the flow was
changed, each judged by ``signoff run --only slack,electrical`` and the
clock-tree check on sign-off's parasitics. The table gives each.

.. table:: Layouts of the mended RTL

   ==============================  =========  =========  ===========  ===========================
   Form                            Setup      Hold       Cell area    Worst path or check
   ==============================  =========  =========  ===========  ===========================
   Release 3.0 rebuilt             +0.132     +0.054     671,121      DEF ebd29c79, equal
   64-bit set of continuing        +0.088     +0.074     688,770      1,230 um2 under the cap
   rectangles
   Lists in the burst table        +0.043     +0.065     679,260      column 3 bank 0 reads;
                                                                      ``eq_valid``'s input
                                                                      buffer a delay cell
   Input buffers held              -0.033     +0.075     679,894      column 3 bank 0 reads;
                                                                      skew 0.653 ns
   Lead buffers sized on           -0.033     +0.075     679,894      no size above the floor
   extracted wires
   Latest registers' buffer and    +0.082     +0.075     679,897      ``eq_symbol_start`` to
   lead buffers sized                                                 ``eq_ready``; skew 0.510 ns
   ==============================  =========  =========  ===========  ===========================

The set of continuing rectangles, 64 flops with a search for the lowest, cost
about 9,000 um2 at synthesis, so the lists, which keep one 6-bit link a word
in spare bits of the burst table, replaced it.

On the lists' layout hold repair had turned the input buffer of ``eq_valid``
into a delay cell of 0.27 ns, since the held path stopped at the input
buffers. The held path now includes them, with a branch buffer for their
other loads.

The next layout failed the read paths of column 3 bank 0 by 0.033 ns and the
skew limit with 0.653 ns. The capture registers of that column stood at 1.640
ns, the earliest registers, and the routed wire of its 4-drive lead buffer
took 0.16 ns more than the tree's estimate, while the latest registers, 59
registers of the column memory's side band under an 8-drive buffer with 0.2
pF of wire, came 0.2 ns later than the estimate::

   late  1.992 u_column_memory.read_side[14]$_DFF_PP0_/CLK
   early 1.340 u_column_memory.g_column[2].g_bank[1].u_sram.u_macro/A_CLK
   clock_tree slow: FAIL, core_clk insertion 1.992 ns (limit 2.7), skew 0.653 ns (limit 0.6)

Sizing the lead buffers again on extracted wires found no size for column 3
bank 0 above the skew floor. Sizing up the buffer over the latest registers
first moved them 0.088 ns earlier, and the lead buffers then kept every
column's reads at +0.15 ns or more (``5_route.read_repair.rpt``)::

   latest register 2.111 ns at u_column_memory.read_side[14]$_DFF_PP0_/CLK
     clkbuf_2_1__f__00592_ sg13g2_buf_8 to sg13g2_buf_16: latest register 2.023 ns
   u_column_memory.g_column\[3\].g_bank\[0\].u_sram.u_macro sg13g2_buf_4   sg13g2_buf_8     +0.150   +1.203    1.515

The port path from ``eq_symbol_start`` to ``eq_ready`` keeps +0.082 ns,
against release 3.0's +0.132 ns, since synthesis now gives an
``sg13g2_a221oi_1`` and an ``sg13g2_mux2_1`` on it (W-17).

3. Verdicts
===========

Every level ends in SIGNOFF PASS (``signoff-summary.txt`` beside this record,
from each level's report), and every own check passes. The run took 78
minutes and exited with code 0. Its log is interleaved with that of a second
copy (section 6), so the own checks were run again on this run's layouts and
sign-off parasitics after it, with the same results (``own-checks.txt``).

.. table:: Sign-off verdicts

   ===============  ============  ==============================================
   Level            Verdict       Checks
   ===============  ============  ==============================================
   ``pbex``         PASS          29 passed
   ``pbex_revb``    PASS          30 passed
   ``pbex_revc``    PASS          30 passed
   ``pbex_revd``    PASS          29 passed
   ``pbex_reve``    PASS          30 passed
   ``pbex_revf``    PASS          29 passed
   ===============  ============  ==============================================

Every count includes the lock check. Revisions A to E came out byte for byte
equal to the layouts of releases 2.1 and 3.0, the route script's new comment
notwithstanding. The table gives the first eight hex digits of the SHA-256 of
each final DEF.

.. table:: Final DEFs

   ===============  ==========  ============================================
   Level            DEF         Equal to
   ===============  ==========  ============================================
   ``pbex``         1b2ce19f    releases 2.1 and 3.0
   ``pbex_revb``    884fcab1    releases 2.1 and 3.0
   ``pbex_revc``    2fbd864b    releases 2.1 and 3.0
   ``pbex_revd``    333741d4    releases 2.1 and 3.0
   ``pbex_reve``    937897f7    releases 2.1 and 3.0
   ``pbex_revf``    65749684    the work tree's build of the same RTL and flow
   ===============  ==========  ============================================

4. Revision F before and after
==============================

The table sets the corrected revision F beside release 3.0's, both from
sign-off.

.. table:: Revision F in runs 20261222-revf and 20261222-revf2

   ================================  ==================  ==================
   Figure                            Release 3.0         This run
   ================================  ==================  ==================
   Setup WNS, slow                   +0.132 ns           +0.082 ns
   Hold WNS, fast                    +0.054 ns           +0.075 ns
   ``eq_`` ports to ``eq_ready``     +0.132 ns           +0.082 ns
   Column reads                      +0.204 ns           +0.138 ns
   Worst transition, slow            0.794 ns of 1.0     0.358 ns of 0.595
   Standard-cell area                671,121 um2         679,897 um2
   Synthesized cells                 32,784              32,994
   Registers                         5,238               5,322
   Placed cells                      40,947              41,491
   Wire length                       3.452 m             3.404 m
   Static IR drop, worst rail        0.272%              0.188%
   Power at the workload             41.99 mW            42.36 mW
   Mutants caught                    27 of 30            29 of 30
   Control mutants caught            18 of 20            18 of 20
   Coverage, lines and branches      100%, 99.6%         100%, 99.4%
   Excepted endpoints                48                  50
   ================================  ==================  ==================

The two new excepted endpoints are the first flops of ``u_core_level`` and
``u_axi_level``, which the bounds from ``rst_n`` and ``s_axi_aresetn``
reach. Of the 8,776 um2 of added cell area, the sequencer's links and list
state take about 7,600 um2 at synthesis. The uncovered branches are the
bypasses of the two synchronizer modules in scan mode and the planner's FCH
step, whose test a frame start always makes true (W-15).

5. Revision F's own checks
==========================

.. table:: Own checks of revision F

   =============================  ================================================
   Check                          Result
   =============================  ================================================
   Clock tree, slow               insertion 1.915 ns, skew 0.510 ns over 5,297
                                  sinks with the 9 macros; 0.275 ns over the
                                  registers alone
   Clock tree, fast               insertion 0.849 ns, skew 0.289 ns; 0.176 ns
                                  over the registers alone
   Utilization                    62.38% (target 62% within 1.5), aspect 1.600:1
   Hold buffers                   0.82% of standard-cell area, 552 cells
   Four-state reset run           no unknown control output in 4,488 cycles, on
                                  F's RTL and on its routed netlist
   Scan shift                     8 chains, the longest 756 flops
   Core reset recovery            +4.453 ns (target 2 ns), removal +1.000 ns
   Spares                         408 cells, 0.98% of 41,491 placed, 24 places
   Pins                           364 of 364 at revision D's positions
   =============================  ================================================

6. Not checked
==============

This run is not a release sign-off. Sign-off's comparison of F's routed
netlist with its RTL proved 4,890 of 5,322 registers' next states and judged
the others by 64 random runs of 20,000 cycles with no difference, and proved
the routed netlist equal to the synthesized one in every register. The race
that the reset levels remove cannot be shown by a simulation without cell
delays, so RF-10 rests on the structure, which sign-off's crossing check
reads. F's hand-off views were written by the run, and after the run ``make
revf-views-readback`` passed 12 of 12 items on them, with the arcs from
``eq_valid``, ``eq_frame_start`` and ``eq_symbol_start`` to ``eq_ready``
present at every corner, and ``make revf-views-figures`` found the Liberty
views within 37 ps of flat timing at the slow corner, 22 ps at the typical
corner and 15 ps at the fast corner. A second copy of the same ``make
signoff`` ran by mistake beside this one in another folder without the shared
folder, where the lock check had nothing to compare; it gave the same verdicts
otherwise, and only this run's outputs are used.
