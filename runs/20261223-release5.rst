==================================
Run 20261223-release5: release 3.1
==================================

A fresh clone of commit 658b540 was built from an empty build folder by
``make signoff SIGNOFF_FLAGS=--release THREADS=8``, beside the project's
shared folder. It synthesized, placed and routed revision A, ran the revision
B and revision C stages, built revision D from its patched RTL, ran revision
E's stage on D's routed database, built revision F from its patched RTL in
D's die with D's pins, wrote the hand-off views of all six, and ran the
release sign-off and the project's own checks of each. Commit 658b540 holds
the code of commit 86cc020, from which run 20261222-revf2 was built, and the
figures that run recorded. The run took 59 minutes and ended with exit 0.

Every level ends in SIGNOFF PASS under ``--release``, with the lock and record
checks passing (``20261223-release5/signoff-summary.txt``, from each level's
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
for byte equal to those of run 20261222-revf2, so revisions A to E are also
equal to the layouts of releases 2.1 and 3.0.

.. table:: Final DEF files of run 20261223-release5

   =========  ==================  ==========================================
   Level      sha256              Against run 20261222-revf2
   =========  ==================  ==========================================
   A          1b2ce19f7c24b328    equal, and equal to releases 2.1 and 3.0
   B          884fcab159e1d302    equal, and equal to releases 2.1 and 3.0
   C          2fbd864b0e4d1200    equal, and equal to releases 2.1 and 3.0
   D          333741d42eb9dbd7    equal, and equal to releases 2.1 and 3.0
   E          937897f798be7ad3    equal, and equal to releases 2.1 and 3.0
   F          65749684c9f841d2    equal
   =========  ==================  ==========================================

The own checks passed on all six layouts (``20261223-release5/own-checks.txt``)
with the result lines of run 20261222-revf2: clock tree at both corners,
utilization, hold-buffer area, the four-state reset runs, scan shift through
all eight chains, core reset recovery, spares, revision B's estimate on
revision A, and F's 364 signal pins at D's positions.

Revision F's figures in this run equal the record: setup +0.082 ns at
134.4 MHz, hold +0.075 ns, 679,897 um2 of standard cells, 42.36 mW at the
workload, 720 drain cycles. Its mutant run caught 29 of 30 (18 of 20 in the
control class); the survivors are the owner table's missing reset, the
planner's next-mask case and the AXI read take with ``s_axi_arvalid`` held at
1 (W-15).

1. Not checked, and open
========================

At this size the release run leaves out the kit's extra DRC rules and the
density check (the drc notes say so), and the SRAM macros are black boxes to
DRC and LVS. The early run is not part of the release sign-off: its tool row
for ``pbex_revc`` (``signoff/pending``) was run again by ``make early-revc`` in
the CI run of commit 86cc020 with signoff 1.6d and stayed open on the same
exceptions item, so the row stays. F's hand-off views of this run were not
read back; those of run 20261222-revf2, on the same layout, were.
