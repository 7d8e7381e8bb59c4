==================================
Run 20261223-release6: release 3.2
==================================

A fresh clone of commit ff18421 was built from an empty build folder by
``make signoff SIGNOFF_FLAGS=--release THREADS=8``, beside the project's
shared folder. It synthesized, placed and routed revision A, ran the revision
B and revision C stages, built revision D from its patched RTL, ran revision
E's stage on D's routed database, built revision F from its patched RTL in
D's die with D's pins, wrote the hand-off views of all six, and ran the
release sign-off and the project's own checks of each. Commit ff18421 holds
the code of commit 403acf7, from which run 20261223-revf3 was built, with
the one sentence of F's specification section 4.5 that commit 776dbdb adds
to F's patch, and the figures that run recorded. The run took 64 minutes and
ended with exit 0.

Every level ends in SIGNOFF PASS under ``--release``, with the lock and record
checks passing (``20261223-release6/signoff-summary.txt``, from each level's
report).

.. table:: Release sign-off verdicts

   ===============  ============  ==============================================
   Level            Verdict       Checks
   ===============  ============  ==============================================
   ``pbex``         PASS          30 passed, record 16 of 16 figures
   ``pbex_revb``    PASS          31 passed, record 17 of 17 figures
   ``pbex_revc``    PASS          31 passed, record 17 of 17 figures
   ``pbex_revd``    PASS          30 passed, record 16 of 16 figures
   ``pbex_reve``    PASS          31 passed, record 16 of 16 figures
   ``pbex_revf``    PASS          30 passed, record 16 of 16 figures
   ===============  ============  ==============================================

No check failed or stayed open at any level. All six layouts came out byte
for byte equal to those of run 20261223-revf3, so revisions A to E are also
equal to the layouts of releases 2.1 to 3.1.

.. table:: Final DEF files of run 20261223-release6

   =========  ==================  ==========================================
   Level      sha256              Against run 20261223-revf3
   =========  ==================  ==========================================
   A          1b2ce19f7c24b328    equal, and equal to releases 2.1 to 3.1
   B          884fcab159e1d302    equal, and equal to releases 2.1 to 3.1
   C          2fbd864b0e4d1200    equal, and equal to releases 2.1 to 3.1
   D          333741d42eb9dbd7    equal, and equal to releases 2.1 to 3.1
   E          937897f798be7ad3    equal, and equal to releases 2.1 to 3.1
   F          e84f69cb1e7361c5    equal
   =========  ==================  ==========================================

The own checks passed on all six layouts with the same result lines as in
run 20261223-revf3 (``20261223-release6/own-checks.txt``): clock tree at both
corners, utilization, hold-buffer area, the four-state reset runs, scan shift
through all eight chains, core reset recovery, spares, revision B's estimate
on revision A, and F's 364 signal pins at D's positions.

Revision F's figures in this run equal the record: setup +0.054 ns at
134.4 MHz, hold +0.089 ns, 657,047 um2 of standard cells, 43.90 mW at the
workload, 720 drain cycles, and 0.590 ns of skew over all sinks at the slow
corner against the 0.6 ns limit (W-16). Its mutant run caught 26 of 30 (19 of
20 in the control class), with the survivors of W-15.

1. Not checked, and open
========================

At this size the release run leaves out the kit's extra DRC rules and the
density check (the drc notes say so), and the SRAM macros are black boxes to
DRC and LVS. The early run is not part of the release sign-off: its tool row
for ``pbex_revc`` (``signoff/pending``) was run again by ``make early-revc`` in
the CI run of commit 403acf7 with signoff 1.6d and stayed open on the same
exceptions item, so the row stays. F's hand-off views of this run were not
read back; those of run 20261223-revf3, on the same layout, were.
