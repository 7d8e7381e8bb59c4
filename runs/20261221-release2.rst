==================================
Run 20261221-release2: release 2.0
==================================

A fresh clone of commit f159242 was built from an empty build folder by
``make signoff SIGNOFF_FLAGS=--release THREADS=8``, which synthesized, placed
and routed revision A, ran the revision B and revision C stages, built
revision D from its patched RTL, wrote the hand-off views of all four, and ran
the release sign-off and the project's own checks of each. Commit f159242
holds the code of commit 9a3a555, from which run 20261221-revd was built, the
figures that run recorded, and a Makefile change that only names the level in
the own checks' lines of revisions B and C. All four layouts came out byte
for byte equal to that run's DEF files, so revisions A, B and C are also
equal to release 1.1's.

The verdict lines were (``20261221-release2/signoff-summary.txt``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbex: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pbex_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pbex_revc: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbex_revd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed on all four layouts with the lines of run
20261221-revd (``20261221-release2/own-checks.txt``).

1. Not checked
==============

At this size the release run leaves out the kit's extra DRC rules and the
density check (the drc notes say so), and the SRAM macros are black boxes to
DRC and LVS. The commits after f159242 change documents and run records only.
