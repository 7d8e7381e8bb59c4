=================================
Run 20261221-release: release 1.1
=================================

A fresh clone of commit a15bcb5 was built from an empty build folder by
``make signoff SIGNOFF_FLAGS=--release THREADS=8``, which synthesized, placed
and routed revision A, ran the revision B and revision C stages, wrote the
hand-off views of all three, and ran the release sign-off and the project's
own checks of each. Commit a15bcb5 holds the code of commit f51eea0, from
which run 20261221-revc was built, and the figures that run recorded. All
three layouts came out byte for byte equal to that run's DEF files, and the
record check found every recorded figure again.

The verdict lines were (``20261221-release/signoff-summary.txt``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbex: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pbex_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pbex_revc: 31 passed; not applicable: rebuilt, levels, faults

The own checks passed on all three layouts with the lines of run 20261221-revc
(``20261221-release/own-checks.txt``).

1. Not checked
==============

At this size the release run leaves out the kit's extra DRC rules and the
density check (the drc notes say so), and the SRAM macros are black boxes to
DRC and LVS. The commits after a15bcb5 add the early sign-off of revisions B
and C to CI with its pending row, and change documents and run records; none
of them changes a layout or a check of the whole runs.
