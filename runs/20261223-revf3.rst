=======================================================
Run 20261223-revf3: revision F's row build, six levels
=======================================================

Release 3.1's owner-table build of revision F lost cycles at the step from a
row of one slot into a row where more than four rectangles start, and its map
check started the data pass later than release 3.0. This run was one ``make
signoff SIGNOFF_FLAGS=--record THREADS=6`` from a clean checkout of commit
403acf7 with an empty build folder, beside the project's shared folder, on a
replaced machine. It rebuilt all six levels, wrote their hand-off views, ran
the whole sign-off of each and the project's own checks, and recorded
``runs/signoff.csv``. A CI run of the same commit (``.ci/run`` with an empty
HOME, in another clone) ran beside it for its first 14 minutes and passed 22
of 22 steps.

1. Faults and tests
===================

Both faults came from one cause. A data row's build began only when the
current row was taken and followed the links one read at a time, ready
``3k + 7`` cycles later for ``k`` reads, which a row of 24 or 48 steps cannot
cover for more than four (PUSC) or twelve (FUSC) reads. The check's link
writes took read cycles, and row ``Rm``'s build then took ``3k + 7`` where
release 3.0 took ``N + 7``.

The cases were written from the specification as released in 3.0 and run on
release 3.1's RTL, on release 3.0's RTL and on the new RTL. Every check of
the table fails on release 3.1's RTL. Release 3.0's RTL also loses the row
steps marked with its figure.

.. table:: Row steps, cycles from A's last beat to B1's first

   ==============================================  ===========  ===========  ========
   Map                                             Release 3.1  Release 3.0  New RTL
   ==============================================  ===========  ===========  ========
   PUSC, 8 starting in row 1                       13           6            6
   PUSC, 24 starting in row 1                      61           15           6
   PUSC, 30 starting in row 1, 33 in later rows    82           54           6
   FUSC, 16 starting in the next row               19           12           12
   FUSC, 16 starting, 47 in later rows             22           36           12
   PUSC, 8 and 24 in reverse order                 13, 61       6, 15        6, 6
   PUSC, 15 and 30 in scrambled order              34, 79       6, 21        6, 6
   PUSC, 2 continuing and 28 starting, mixed       32           6            6
   PUSC, 10 rectangles 1 to 4 subchannels wide     19           6            6
   PUSC, 8 starting, A last in the map             13           6            6
   FUSC, 16 scrambled; 16 reversed, A last         19, 19       12, 12       12, 12
   ==============================================  ===========  ===========  ========

.. table:: First data beat, cycles after the edge that takes the DL-MAP's last byte

   ==============================================  ===========  ===========  ========
   Map                                             Release 3.1  Release 3.0  New RTL
   ==============================================  ===========  ===========  ========
   30 over rows 0 and 1, in the given order        208          137          100
   24 in row 0 (subchannels 6 to 29)               156          88           88
   23 in row 0 (subchannels 6 to 28)               152          86           86
   64 over rows 0 to 2                             380          310          238
   1 in row 0                                      43           42           42
   4 over rows 0 to 2, last row listed first       72           70           59
   FUSC zone, 6 over symbols 3 to 6                124          124          94
   ==============================================  ===========  ===========  ========

Release 3.0's figures are the bounds of the data-start cases. The maps of one
row start exactly as in release 3.0, since their check and links take the
cycles that release 3.0's check and build of row ``Rm`` took.

2. Design
=========

The map check takes two rows a pass and, after each pass, links the
rectangles that start in its rows in order of row and subchannel. Each data
row's build merges those start links with the row's continuing rectangles,
also in order of subchannel, so the walker takes a row with its first claim.
Implementation notes section 10.3 gives the mechanism and specification
sections 4.3 and 4.5 the rules and cycle counts.

The first layout of that RTL kept modulation and boost in both owner tables.
Its synthesis gave 34,751 cells and 540,723 um2 of standard cells against
release 3.1's 33,003 and 520,397, and the flow's routed database came to
701,619 um2 of cells, over the 690,000 um2 cap. A synthesis of the sequencer
alone without the two fields gave 40,900 um2 less, so each claim now queues
them in walk order and the tables keep index and last flag.

.. table:: Layouts of the new RTL in the work tree

   =========================================  =========  =========  ===========  =================
   Form                                       Setup      Hold       Cell area    Judged by
   =========================================  =========  =========  ===========  =================
   Modulation and boost in the owner tables   -0.122     +0.076     701,619      the flow's report
   Queue of modulation and boost              +0.054     +0.077     656,970      sign-off; mutants
                                                                                  25 of 30 caught
   Without the planner's hold after a         +0.054     +0.089     657,050      sign-off
   one-pass check
   =========================================  =========  =========  ===========  =================

The flow's report times port paths from one chosen register, so its -0.122 ns
on ``eq_ready`` is not sign-off's figure. The second form's mutant run left a
survivor in the planner's hold of row ``Rm`` after a check of one pass. A
bench run with the hold removed gave the same first-beat cycle for every map,
since the links of that pass always take as long as the planner's two cycles
of settling, so the hold was removed as dead logic, and the step past a pass
lost a closing test that the pass now makes.

3. Random maps
==============

``make revf-stress STRESS_SEEDS=200`` on commit 403acf7 ran 1,200 frames of up
to 64 rectangles in one to three zones, half of them alternating rows of one
rectangle with rows of many, at ``llr_ready`` duty cycles of 100%, 40% and
5%. All 200 seeds passed: 410,160 beats matched the model, no assertion
failed, no walker cycle was lost with the next row's columns full, and every
check took the model's cycles. The same case fails on a copy whose data-row
build waits for the walker's slot to end (5 to 8 cycles lost a frame).

A comparison on scratch copies of the bench, not kept, ran 900 frames of the
same generator on the new RTL and on release 3.0's RTL. In the 858 frames
whose first data slot did not wait for an equalizer symbol, the new RTL's
first data slot came no later than release 3.0's (0 to 286 cycles earlier,
40 in the median). In the other 42 the symbols' arrival set the start, and
in six of them the new RTL started 2 to 4 cycles later, because the earlier
frames' different timing had shifted the equalizer's stream.

4. Verdicts
===========

Every level ends in SIGNOFF PASS (``signoff-summary.txt`` beside this record,
from each level's report), and every own check passes (``own-checks.txt``,
from the run's log). The run took 69 minutes and its log holds no make error.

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
equal to the layouts of releases 2.1 to 3.1, and their rows of
``runs/signoff.csv`` are unchanged. The table gives the first eight hex digits
of the SHA-256 of each final DEF.

.. table:: Final DEFs

   ===============  ==========  ============================================
   Level            DEF         Equal to
   ===============  ==========  ============================================
   ``pbex``         1b2ce19f    releases 2.1 to 3.1
   ``pbex_revb``    884fcab1    releases 2.1 to 3.1
   ``pbex_revc``    2fbd864b    releases 2.1 to 3.1
   ``pbex_revd``    333741d4    releases 2.1 to 3.1
   ``pbex_reve``    937897f7    releases 2.1 to 3.1
   ``pbex_revf``    e84f69cb    new layout of the new RTL
   ===============  ==========  ============================================

5. Revision F's figures
=======================

The table sets this run's revision F beside release 3.1's, whose figures are
those of the record of run 20261222-revf2. Setup is judged at the slow corner
and hold at the fast corner. This run's port paths and column reads were read
in a timing session of the layout with this run's sign-off parasitics and
effective constraints at the slow corner, and the path from
``eq_frame_start`` gave sign-off's +0.054 ns there.

.. table:: Revision F in runs 20261222-revf2 and 20261223-revf3

   ==================================  ==================  ==================
   Figure                              Release 3.1         This run
   ==================================  ==================  ==================
   Setup WNS, slow                     +0.082 ns           +0.054 ns
   Hold WNS, fast                      +0.075 ns           +0.089 ns
   ``eq_frame_start`` to ``eq_ready``  +0.096 ns           +0.054 ns
   ``eq_symbol_start`` to ``eq_ready`` +0.082 ns           +0.074 ns
   ``eq_valid`` to ``eq_ready``        +0.137 ns           +0.123 ns
   Column reads                        +0.138 ns           +0.155 ns
   Worst transition, slow              0.358 ns of 0.595   0.494 ns of 0.595
   Standard-cell area                  679,897 um2         657,047 um2
   Synthesized cells                   32,994              32,716
   Registers                           5,322               4,984
   Placed cells                        41,491              40,828
   Timed endpoints                     28,675              26,647
   Wire length                         3.404 m             3.433 m
   Static IR drop, worst rail          0.188%              0.189%
   Power at the workload               42.36 mW            43.90 mW
   Mutants caught                      29 of 30            26 of 30
   Control mutants caught              18 of 20            19 of 20
   Coverage, lines and branches        100%, 99.4%         99.9%, 99.3%
   Excepted endpoints                  50                  50
   ==================================  ==================  ==================

The worst setup path is the port-to-port path from ``eq_frame_start`` through
its input buffer, an ``sg13g2_a221oi_1``, an ``sg13g2_mux2_1`` and the output
buffer to ``eq_ready``, 0.737 ns of the 0.790 ns that the budgets leave. The
worst transition is the clock pin of the macro of column 2, bank 0. The
new F has 338 registers fewer than release 3.1's, as its owner tables hold
index and last flag alone. Power rose by 1.54 mW, of which the clock network
takes 0.55 mW, the sequential cells 0.73 mW and the combinational cells
0.26 mW; the cause was not analysed. The four mutant survivors and the
control survivor are those of W-15. The uncovered points are the two
synchronizer bypasses in scan mode, the planner's FCH step whose test a frame
start always makes true, and the walker's wait for the build of its own row
(``row_waiting`` set at a slot's end with no claimed subchannel left while
the row is still open), which no bench frame reached, since the build always
claimed ahead of the walker.

.. table:: Own checks of revision F

   =============================  ================================================
   Check                          Result
   =============================  ================================================
   Clock tree, slow               insertion 1.911 ns, skew 0.590 ns over 4,959
                                  sinks with the 9 macros; 0.277 ns over the
                                  registers alone
   Clock tree, fast               insertion 0.823 ns, skew 0.277 ns; 0.128 ns
                                  over the registers alone
   Utilization                    61.64% (target 62% within 1.5), aspect 1.600:1
   Hold buffers                   0.57% of standard-cell area, 332 cells
   Four-state reset run           no unknown control output in 4,488 cycles, on
                                  F's RTL and on its routed netlist
   Scan shift                     8 chains, the longest 708 flops
   Core reset recovery            +4.411 ns (target 2 ns), removal +1.077 ns
   Spares                         408 cells, 1.00% of 40,828 placed, 24 places
   Pins                           364 of 364 at revision D's positions
   =============================  ================================================

The skew over all sinks, 0.590 ns, leaves 0.010 ns of the 0.6 ns limit
(W-16). The earliest sink is the clock pin of the macro of column 0, bank 1,
at 1.321 ns against the latest register at 1.911 ns. The routed repair put
that macro's floor at 1.429 ns on the flow's extraction, but its lead buffer
was already the slowest of the list (``sg13g2_buf_4``), so the repair could
only keep it at 1.384 ns there, with +0.529 ns of read slack.

After the run, ``make revf-views-readback``'s script passed 12 of 12 items on
F's hand-off views, with the arcs from ``eq_valid``, ``eq_frame_start`` and
``eq_symbol_start`` to ``eq_ready`` present at every corner, and the script
of ``make revf-views-figures`` found the Liberty views within 24 ps of flat
timing at the slow corner, 12 ps at the typical corner and 7 ps at the fast
corner (both scripts run by hand on this run's build folder, with the
arguments that the targets give, since the targets would have applied F's
patch again).

6. Not checked
==============

This run is not a release sign-off. Sign-off's comparison of F's routed
netlist with its RTL proved all but 428 of 17,698 compare points and judged
those by 20,000 random cycles with no difference.

The data-start and row-step cases and the random comparison bound the first
data beat by release 3.0 only for the maps they draw. The argument for every
map is the cycle count of specification section 4.5 against release 3.0's
``R (N + 7)`` and ``N + 7``. The stress case reads internal signals and runs
on RTL only. The two random runs of the bench draw the same frames in the
simulator, as before (README).
