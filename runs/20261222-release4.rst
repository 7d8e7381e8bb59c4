==================================
Run 20261222-release4: release 3.0
==================================

A fresh clone of commit 696a77a was built from an empty build folder by
``make signoff SIGNOFF_FLAGS=--release THREADS=8``, which synthesized, placed
and routed revision A, ran the revision B and revision C stages, built
revision D from its patched RTL, ran revision E's stage on D's routed
database, built revision F from its patched RTL in D's die with D's pins,
wrote the hand-off views of all six, and ran the release sign-off and the
project's own checks of each. Commit 696a77a holds the layout code of commit
c327705, from which run 20261222-revf was built, the figures that run
recorded, and the bench case of commit 2a047c3 in F's patch. The run took
127 minutes and ended with exit 0.

The verdict lines were (``20261222-release4/signoff-summary.txt``, which
keeps every check line, note and figure line of the six runs)::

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
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbex_reve: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbex_revf: 30 passed; not applicable: frozen, rebuilt, levels, faults

No check failed or stayed open at any level. The record check of each level
found every figure of ``runs/signoff.csv`` again, F's 16 among them.

All six layouts came out byte for byte equal to those of run 20261222-revf,
so revisions A to E are also equal to release 2.1's.

.. table:: Final DEF files of run 20261222-release4

   =========  ==================  ================================
   Level      sha256              Against run 20261222-revf
   =========  ==================  ================================
   A          1b2ce19f7c24b328    equal, and equal to release 2.1
   B          884fcab159e1d302    equal, and equal to release 2.1
   C          2fbd864b0e4d1200    equal, and equal to release 2.1
   D          333741d42eb9dbd7    equal, and equal to release 2.1
   E          937897f798be7ad3    equal, and equal to release 2.1
   F          ebd29c7963fa39c6    equal
   =========  ==================  ================================

The own checks passed on all six layouts (``20261222-release4/own-checks.txt``)
with the lines of run 20261222-revf: clock tree at both corners, utilization,
hold-buffer area, the four-state reset runs, scan shift through all eight
chains, core reset recovery, spares, revision B's estimate on revision A, and
F's 364 signal pins at D's positions.

Revision F's figures in this run equal the record: setup +0.132 ns at
134.4 MHz, hold +0.054 ns, 671,121 um2 of standard cells, 41.99 mW at the
workload, 720 drain cycles. Its mutant run caught 28 of 30 (18 of 20 in the
control class), with the bench case of commit 2a047c3; the survivors are
the owner table's missing reset (two draws), the planner's next-mask case and
the AXI read take with ``s_axi_arvalid`` held at 1 (W-15).

1. Not checked, and open
========================

At this size the release run leaves out the kit's extra DRC rules and the
density check (the drc notes say so), and the SRAM macros are black boxes to
DRC and LVS. The early run is not part of the release sign-off: its tool row
for ``pbex_revc`` (``signoff/pending``) was run again on the day of this run by
``make early-revc`` with signoff 1.6d and failed the same way, with the four
scan-port exceptions of the synthesized netlist matching no path, so the row
stays. The commits after 696a77a change documents and run records only.
