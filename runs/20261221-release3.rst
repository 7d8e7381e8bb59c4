==================================
Run 20261221-release3: release 2.1
==================================

A fresh clone of commit 6c8ca16 was built from an empty build folder by
``make signoff SIGNOFF_FLAGS=--release THREADS=8``, which synthesized, placed
and routed revision A, ran the revision B and revision C stages, built
revision D from its patched RTL, ran revision E's stage on D's routed
database, wrote the hand-off views of all five, and ran the release sign-off
and the project's own checks of each. Commit 6c8ca16 holds the code of commit
ed37df1, from which run 20261221-reve2 was built, and the figures that run
recorded. The run took 102 minutes and ended with exit 0.

The verdict lines were (``20261221-release3/signoff-summary.txt``)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbex: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pbex_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pbex_revc: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbex_revd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbex_reve: 31 passed; not applicable: rebuilt, levels, faults

All five layouts came out byte for byte equal to those of run
20261221-reve2, so revisions A to D are also equal to release 2.0's.

.. table:: Final DEF files of run 20261221-release3

   =========  ==================  ================================
   Level      sha256              Against run 20261221-reve2
   =========  ==================  ================================
   A          1b2ce19f7c24b328    equal, and equal to release 2.0
   B          884fcab159e1d302    equal, and equal to release 2.0
   C          2fbd864b0e4d1200    equal, and equal to release 2.0
   D          333741d42eb9dbd7    equal, and equal to release 2.0
   E          937897f798be7ad3    equal
   =========  ==================  ================================

The own checks passed on all five layouts with the lines of run
20261221-reve2 (``20261221-release3/own-checks.txt``).

1. Not checked
==============

At this size the release run leaves out the kit's extra DRC rules and the
density check (the drc notes say so), and the SRAM macros are black boxes to
DRC and LVS. The commits after 6c8ca16 change documents and run records only.
