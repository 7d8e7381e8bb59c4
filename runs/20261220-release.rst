=================================
Run 20261220-release: release 1.0
=================================

A fresh clone of commit e73f7e3 was built from an empty build folder by
``make signoff SIGNOFF_FLAGS=--release THREADS=8``, which synthesized, placed
and routed revision A, ran the revision B stage, wrote the hand-off views of
both, and ran the release sign-off and the project's own checks of each. The
code and settings are those of commit a005c24, from which run 20261220-regions
was built. Both layouts came out byte for byte equal to that run's DEF files,
and every recorded figure matched ``runs/signoff.csv``.

The verdict lines were (``20261220-release/pbex-release.txt`` and
``20261220-release/pbex_revb-release.txt``)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbex: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pbex_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

The own checks printed, for each revision in turn::

   clock_tree slow: PASS, core_clk insertion 2.315 ns (limit 2.7), skew 0.502 ns (limit 0.6), 5170 sinks with 9 of 9 macros
   clock_tree fast: PASS, core_clk insertion 1.006 ns (limit 2.7), skew 0.266 ns (limit 0.6), 5170 sinks with 9 of 9 macros
   utilization: PASS, utilization 53.00% (target 53.0% +- 1.5), core aspect 1.601:1 (target 1.6 within 2%)
   hold_buffers: PASS, 0.84% of standard-cell area (limit 10%), 631 cells of 5888 um2
   revb_estimate: PASS, 8 edits in 41825 instances, 0.02% (budget 3%)
   XPROP PASS: 0 unknown control outputs in 4456 cycles, 16 FCH and 8 DL-MAP beats
   SCAN PASS: 8 chains give their patterns out after exactly their lengths (longest 738, 64 bits compared a chain)
   clock_tree slow: PASS, core_clk insertion 2.315 ns (limit 2.7), skew 0.497 ns (limit 0.6), 5170 sinks with 9 of 9 macros
   clock_tree fast: PASS, core_clk insertion 1.006 ns (limit 2.7), skew 0.268 ns (limit 0.6), 5170 sinks with 9 of 9 macros
   utilization: PASS, utilization 53.04% (target 53.0% +- 1.5), core aspect 1.601:1 (target 1.6 within 2%)
   hold_buffers: PASS, 0.85% of standard-cell area (limit 10%), 640 cells of 5977 um2

1. Not checked
==============

The lock check found no locked copy of the limits to compare with in the
clone and was not applicable there. In the two verdict files its reason line
is restated in these terms and marked so; every other line is as printed. It passed in the recorded runs of 20261220-regions. At
this size the release run leaves out the kit's extra DRC rules and the density
check (the drc notes say so), and the SRAM macros are black boxes to DRC and
LVS. The GDS files differ from the earlier build only in their header's time
stamps.
