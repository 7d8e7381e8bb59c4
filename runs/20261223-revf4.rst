=====================================================================
Run 20261223-revf4: revision F's map check after an early DL-MAP
=====================================================================

Release 3.2's revision F lost the map slots of the last map row when the
DL-MAP was taken while that row still waited for its columns. This run was
one ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` from a clean checkout of
commit ebf361f with an empty build folder, beside the project's shared
folder. It rebuilt all six levels, wrote their hand-off views, ran the whole
sign-off of each and the project's own checks, and recorded
``runs/signoff.csv``. It took 62 minutes, and its log holds no make error.

1. Fault and tests
==================

The ports notes (section 1.3) let a frame take its DL-MAP from the fifth edge
after the edge that takes the FCH's last byte, and specification section 9
starts the DL-MAP deadline at the later of the FCH's arrival and the last map
row becoming full, so a DL-MAP can be taken before the map pass has ended. In
release 3.2 the planner moved to its data state as soon as the DL-MAP was
seen, and the map check's first pass wrote data row ``Rm`` and its claims
into the planner's next row and mask while the last map row could still be
loaded there. The walker then took that row in the map row's place as a data
row, with an empty coding queue: the row's map slots never came, and
``a_queue_ready`` failed at the first data slot. Release 3.1's planner waited
for the loaded row to leave before its check.

The check now starts only once no row is loaded (``check_start`` gains
``!next_loaded``), as the data start and the path for a map without a
rectangle already did. The check's claims and its pass over the owner tables
follow its start. The start links use the walker's lookup only with no slot
left in the walked row and no row loaded, so they needed no change. A new
assertion, ``a_map_row_kept``, requires a row of the FCH or DL-MAP pass to
stay as loaded until the walker takes it. Specification section 4.5 now
starts the check once the CRC-32 is good and row ``Rm``'s map slots have been
taken for gathering.

The bench gained a frame setting, ``map_after_fch``, that offers the DL-MAP
from the first edge at which the frame waits for it instead of after the last
map beat. A trial on a copy of the bench showed the edge: an offer one edge
earlier is dropped as a stray message and the frame ends in TIMEOUT. The
cases were run alone, one a run, on release 3.2's RTL, on release 3.1's RTL
and on the mended RTL, in the work tree before commit ebf361f.

.. table:: Early DL-MAP cases of the bursts run

   ==============================================  =================  ===========  ========
   Case                                            Release 3.2        Release 3.1  New RTL
   ==============================================  =================  ===========  ========
   One slot in row 2, pause before symbol 5        fails (a)          passes       passes
   Rectangles in rows 2 and 3                      fails (a)          passes       passes
   One rectangle over all of row 3                 fails              passes       passes
   DL-MAP parsed with row 1 gathered               fails (a)          passes       passes
   ``Rm`` = 1, no pause                            fails (a)          passes       passes
   FUSC zone after ``Rm``                          fails (a)          passes       passes
   ``Rm`` = 0, six map slots, both messages early  fails (a)          passes       passes
   ``Rm`` = 0, row 0 full, both messages early     fails (a)          passes       passes
   Five random maps of 27 to 150 map slots         each fails         passes       passes
   ==============================================  =================  ===========  ========

Every failure on release 3.2 is a data beat in the place of a map beat; (a)
marks the runs in which ``a_queue_ready`` also failed. With only the new
assertion added to release 3.2's RTL, ``a_map_row_kept`` failed first in the
whole bursts run. In each case the DL-MAP's last byte was taken 203 to 9,460
cycles before the last map beat, which the case checks.

2. Unchanged timing
===================

The bursts run on the new RTL gives the same row steps as release 3.2 (6
cycles in PUSC and 12 in FUSC for every row-step map) and the same first data
beats after the DL-MAP: 100, 88, 86, 238, 42, 59 and 94 cycles for the seven
data-start maps, against release 3.0's bounds of 137, 88, 86, 310, 42, 70 and
124. For a DL-MAP taken after the map pass no row is loaded when the check
could start, so the added term changes no cycle there.

``make revf-stress STRESS_SEEDS=200`` on the source of commit ebf361f in the
work tree ran 1,200 frames: all 200 seeds passed, 410,160 beats matched the
model, no assertion failed, no walker cycle was lost with the next row's
columns full, and every check took the model's cycles. Its frames offer the
DL-MAP after the map pass.

3. Verdicts
===========

Every level ends in SIGNOFF PASS (``signoff-summary.txt`` beside this record,
from each level's report), and every own check passes (``own-checks.txt``,
from the run's log).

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
equal to the layouts of releases 2.1 to 3.2, and their rows of
``runs/signoff.csv`` are unchanged. The table gives the first eight hex digits
of the SHA-256 of each final DEF.

.. table:: Final DEFs

   ===============  ==========  ============================================
   Level            DEF         Equal to
   ===============  ==========  ============================================
   ``pbex``         1b2ce19f    releases 2.1 to 3.2
   ``pbex_revb``    884fcab1    releases 2.1 to 3.2
   ``pbex_revc``    2fbd864b    releases 2.1 to 3.2
   ``pbex_revd``    333741d4    releases 2.1 to 3.2
   ``pbex_reve``    937897f7    releases 2.1 to 3.2
   ``pbex_revf``    12481319    new layout of the mended RTL
   ===============  ==========  ============================================

A layout of the same RTL in the work tree, timed before this run by
``signoff run --only slack,electrical``, gave the same DEF
(``20261223-revf4-work`` in ``runs/runs.rst``).

4. Revision F's figures
=======================

The table sets this run's revision F beside release 3.2's, whose figures are
those of run 20261223-revf3. Setup is judged at the slow corner and hold at
the fast corner. The port paths, the column reads and the sequencer's
register-to-register slack were read in a timing session of the layout with
this run's sign-off parasitics and effective constraints at the slow corner,
with the output loads set as sign-off's; the path from ``eq_symbol_start``
gave sign-off's +0.110 ns there.

.. table:: Revision F in runs 20261223-revf3 and 20261223-revf4

   ==================================  ==================  ==================
   Figure                              Release 3.2         This run
   ==================================  ==================  ==================
   Setup WNS, slow                     +0.054 ns           +0.110 ns
   Hold WNS, fast                      +0.089 ns           +0.073 ns (shift)
   ``eq_frame_start`` to ``eq_ready``  +0.054 ns           +0.125 ns
   ``eq_symbol_start`` to ``eq_ready`` +0.074 ns           +0.110 ns
   ``eq_valid`` to ``eq_ready``        +0.123 ns           +0.126 ns
   Column reads                        +0.155 ns           +0.117 ns
   Sequencer, register to register     +0.372 ns           +0.412 ns
   Worst transition against its limit  0.494 of 0.595 ns   0.758 of 1.000 ns
   Standard-cell area                  657,047 um2         658,856 um2
   Synthesized cells                   32,716              32,908
   Registers                           4,984               4,984
   Placed cells                        40,828              41,072
   Timed endpoints                     26,647              26,648
   Wire length                         3.433 m             3.358 m
   Static IR drop, worst rail          0.189%              0.244%
   Power at the workload               43.90 mW            43.86 mW
   Mutants caught                      26 of 30            26 of 30
   Control mutants caught              19 of 20            19 of 20
   Coverage, lines and branches        99.9%, 99.3%        99.9%, 99.3%
   Excepted endpoints                  50                  52
   ==================================  ==================  ==================

The worst setup path is the port-to-port path from ``eq_symbol_start``
through its input buffer, an ``sg13g2_a221oi_1``, an ``sg13g2_mux2_1`` and the
output buffer to ``eq_ready``. The worst transition against its limit is a
spare flop's reset pin at the slow corner (0.758 ns of 1.0 ns); the macro
clock pins stay under 0.12 ns at the fast corner. The hold WNS of +0.073 ns
is in shift mode at the fast corner, and func mode keeps +0.086 ns there. The
sequencer's worst register path runs from ``remaining`` to ``next_mask``. The
mutant survivors and the control survivor are those of release 3.2 (W-15),
and the uncovered points are the same: the two synchronizer bypasses in scan
mode, the planner's FCH step whose test a frame start always makes true, and
the walker's wait for the build of its own row. The flow's own final report
gives -0.064 ns on ``eq_ready``; it times port paths from one chosen register
and is not sign-off's figure.

.. table:: Own checks of revision F

   =============================  ================================================
   Check                          Result
   =============================  ================================================
   Clock tree, slow               insertion 1.833 ns, skew 0.405 ns over 4,959
                                  sinks with the 9 macros; 0.334 ns over the
                                  registers alone
   Clock tree, fast               insertion 0.822 ns, skew 0.210 ns
   Utilization                    61.70% (target 62% within 1.5), aspect 1.600:1
   Hold buffers                   0.86% of standard-cell area, 535 cells
   Four-state reset run           no unknown control output in 4,488 cycles, on
                                  F's RTL and on its routed netlist
   Scan shift                     8 chains, the longest 708 flops
   Core reset recovery            +4.371 ns (target 2 ns), removal +0.938 ns
   Spares                         408 cells, 0.99% of 41,072 placed, 24 places
   Pins                           364 of 364 at revision D's positions
   =============================  ================================================

After the run, the scripts of ``make revf-views-readback`` and ``make
revf-views-figures`` were run by hand on this run's build folder, with the
arguments that the targets give, since the targets would have applied F's
patch again. The readback passed 12 of 12 items on F's hand-off views, with
the arcs from ``eq_valid``, ``eq_frame_start`` and ``eq_symbol_start`` to
``eq_ready`` present at every corner, and the Liberty views came within 37 ps
of flat timing at the slow corner (the setup of ``s_axi_awaddr[2]``), 20 ps at
the typical corner and 11 ps at the fast corner.

5. Not checked
==============

This run is not a release sign-off. Sign-off's comparison of F's routed
netlist with its RTL proved all but 429 of 17,698 compare points and judged
those by 20,000 random cycles with no difference.

The early DL-MAP cases draw the maps and pauses listed above. The argument
for every map is that the check now starts only with no row loaded, which the
assertion ``a_map_row_kept`` watches in every bench run. The dense-map stress
offers its DL-MAPs after the map pass only. A clash found by the check while
row ``Rm``'s map slots are still gathered aborts the frame after the current
slot, as specification section 9 gives for every abort, and no bench case
times that.
