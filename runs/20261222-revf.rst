=====================================================
Run 20261222-revf: revision F and the six-level build
=====================================================

Revision F is the 134.4 MHz speed grade of revision E's function in revision
D's die. This run was one ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
from a clean checkout of commit c327705 with an empty build folder. It
rebuilt all six levels, wrote their hand-off views, ran the whole sign-off of
each and the project's own checks, and recorded ``runs/signoff.csv``. It took
2 hours 19 minutes and exited with code 0. Two CI runs and a sign-off of F in the
work tree ran beside it on the same machine, so it took longer than a run
alone.

1. Verdicts
===========

Every level ends in SIGNOFF PASS, and every own check passes
(``signoff-summary.txt`` and ``own-checks.txt`` beside this record).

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

Every count includes the lock check, and revision E's its frozen check. The
record check is not applicable in a run that writes the record, and the
frozen check in a level that freezes nothing. Revisions
A to E came out byte for byte equal to release 2.1's layouts. The table gives
the first eight hex digits of the SHA-256 of each final DEF.

.. table:: Final DEFs

   ===============  ==========  ============================================
   Level            DEF         Equal to
   ===============  ==========  ============================================
   ``pbex``         1b2ce19f    release 2.1
   ``pbex_revb``    884fcab1    release 2.1
   ``pbex_revc``    2fbd864b    release 2.1
   ``pbex_revd``    333741d4    release 2.1
   ``pbex_reve``    937897f7    release 2.1
   ``pbex_revf``    ebd29c79    the work tree's build of commit c327705
   ===============  ==========  ============================================

2. Revision F against revision D
================================

The table sets revision F's sign-off figures beside revision D's, both from
this run.

.. table:: Revisions D and F in run 20261222-revf

   ================================  ==================  ==================
   Figure                            Revision D          Revision F
   ================================  ==================  ==================
   Core and AXI periods              8.1169, 16.2338 ns  7.4404, 14.8808 ns
   Setup WNS, slow                   +0.410 ns           +0.132 ns
   Hold WNS, fast                    +0.054 ns           +0.054 ns
   Worst transition                  met                 0.794 ns
   Standard-cell area                671,132 um2         671,121 um2
   Synthesized cells                 32,816              32,784
   Registers                         5,218               5,238
   Wire length                       3.479 m             3.452 m
   Static IR drop, worst rail        0.226%              0.272%
   Mutants caught                    28 of 30            27 of 30
   Control mutants caught            19 of 20            18 of 20
   Coverage, lines and branches      100%, 99.6%         100%, 99.6%
   ================================  ==================  ==================

Power is sign-off's figure at the typical corner over the bench's workload
run, which is the same transfer for transfer in both revisions and lasts
269.3 us in D and 247.4 us in F.

.. table:: Power at the workload, typical corner

   ==============================  ===========  ===========  ========
   Part                            Revision D   Revision F   Change
   ==============================  ===========  ===========  ========
   Macros                          17.75 mW     19.32 mW     +8.8%
   Sequential cells                9.71 mW      10.65 mW     +9.7%
   Clock network                   4.75 mW      5.35 mW      +12.7%
   Combinational cells             6.19 mW      6.67 mW      +7.8%
   Total                           38.40 mW     41.99 mW     +9.4%
   Energy of the workload          10,342 nJ    10,389 nJ    +0.5%
   ==============================  ===========  ===========  ========

Power rises with the clock, and the workload's energy stays within 0.5%,
since F does the same work in 8% less time. The clock network rises most, by
the lead buffers and the shorter period together.

3. Revision F's own checks
==========================

.. table:: Own checks of revision F

   =============================  ================================================
   Check                          Result
   =============================  ================================================
   Clock tree, slow               insertion 2.200 ns, skew 0.519 ns over 5,213
                                  sinks with the 9 macros; 0.276 ns over the
                                  registers alone
   Clock tree, fast               insertion 0.985 ns, skew 0.254 ns; 0.182 ns
                                  over the registers alone
   Utilization                    62.09% (target 62% within 1.5), aspect 1.600:1
   Hold buffers                   0.95% of standard-cell area, 655 cells
   Four-state reset run           no unknown control output in 4,488 cycles, on
                                  F's RTL and on its routed netlist
   Scan shift                     8 chains, the longest 744 flops
   Core reset recovery            +4.218 ns (target 2 ns), removal +0.948 ns, 585
                                  tree buffers in 4 levels
   Spares                         408 cells, 1.00% of 40,947 placed, 24 places
   Pins                           364 of 364 at revision D's positions
   =============================  ================================================

The own checks of revisions A to E give release 2.1's figures on their
unchanged layouts (``own-checks.txt``). The clock-tree, reset-tree and
floorplan checks now also read revision F's targets, and the reset-tree check
follows repair buffers from the synchronizer to its bypass multiplexer, which
revision F's layout has and the others do not.

4. Views
========

F's hand-off views were written and read back on the same layout in the work
tree (final DEF ebd29c79). ``make revf-views-readback`` passed 12 of 12 items,
with the arcs from ``eq_valid``, ``eq_frame_start`` and ``eq_symbol_start``
to ``eq_ready`` present in the Liberty view of every corner, and ``make
revf-views-figures`` found the Liberty views within 39 ps of flat timing at
the slow corner, 24 ps at the typical corner and 17 ps at the fast corner.

5. Simulation targets
=====================

``make sim`` and the ``revc-`` to ``revf-sim`` targets passed a bench run
whenever the simulator exited with code 0, which it does after a failed run.
They now share one recipe, which passes a run only with exit code 0, a line
that starts with ``BENCH PASS`` and no ``BENCH FAIL``, and keeps each run's
log. Each was seen to fail once on a copy of its level's RTL whose demapper
takes a boosting gain of 127 for code 000, where the specification gives
128::

   BENCH FAIL after 14 errors
   bench run failed: +test=workload (exit code 0, /tmp/bad_a/build/logs/sim/sim__test_workload.log)

The same line came from ``make revc-sim``, ``revd-sim`` and ``reve-sim`` on
their copies, and every target passes all twelve runs on its own RTL.

6. After the run
================

Commit 2a047c3 adds the thresholds case to F's patch, which sweeps component
magnitudes across the demapper's decision points. It changes the bench alone,
so the layouts stay as they are. ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` on it passed every check, with
28 of 30 mutants and 18 of 20 control mutants caught, and CI at that commit
passed 22 of 22 steps in 22 minutes 25 seconds, beside this run. After the
run, ``signoff run signoff/pbex_revf.toml --release`` in the work tree at
commit 191a8c4, on the layout of this run and the bench of commit 2a047c3,
gave SIGNOFF PASS with 30 checks passed, the record check finding all 16
recorded figures again.

7. Not checked
==============

This run is not the release sign-off. That was run later from a fresh clone
of commit 696a77a, at all six levels, and passed (run 20261222-release4,
release 3.0). Sign-off's comparison of F's routed netlist with its RTL proved 4,804 of
5,238 registers' next states and judged the others by 64 random runs of 20,000
cycles with no difference, as for revision D (4,773 of 5,218). The
equivalence checker, which CI runs, proved F's placed netlist equal to its RTL
from reset with ``scan_en`` held at 0, and sign-off's own check proved the
routed netlist equal to the synthesized one in every register. The thresholds case of commit 2a047c3 was not in this run; the checks that
read the bench passed on their own, and the whole release sign-off of run
20261222-release4 ran it on F.
