==================================
Run 20261223-release7: release 3.3
==================================

A fresh clone of commit f397030 was built from an empty build folder by
``make signoff SIGNOFF_FLAGS=--release THREADS=8``, beside the project's
shared folder. It built all six levels, wrote their hand-off views, and ran
the release sign-off and the project's own checks of each. Commit f397030
holds the code of commit ebf361f, from which run 20261223-revf4 was built,
and the figures that run recorded. The run took 59 minutes and its log holds
no make error.

Every level ends in SIGNOFF PASS under ``--release``, with the lock and record
checks passing (``20261223-release7/signoff-summary.txt``, from each level's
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

No check failed or stayed open at any level. All six final DEFs came out byte
for byte equal to those of run 20261223-revf4 (sha256 prefixes 1b2ce19f,
884fcab1, 2fbd864b, 333741d4, 937897f7 and 12481319), so revisions A to E are
also equal to the layouts of releases 2.1 to 3.2. The own checks passed on all
six layouts with the same result lines as in run 20261223-revf4
(``20261223-release7/own-checks.txt``).

1. Not checked, and open
========================

At this size the release run leaves out the kit's extra DRC rules and the
density check (the drc notes say so), and the SRAM macros are black boxes to
DRC and LVS. The early run is not part of the release sign-off: its tool row
for ``pbex_revc`` (``signoff/pending``) was run again in the CI run of commit
f397030 with signoff 1.6d and stayed open on the same exceptions item, so the
row stays. F's hand-off views of this run were not read back; those of run
20261223-revf4, on the same layout, were.
