===============================================
Run 20261220-revb: revision B timing ECO
===============================================

Revision B was made by the stage ``flow/eco_revb.tcl`` (``make revb``) on
revision A's routed database of run 20261220-route, at commit 8e7a291, with
four threads. Revision A was rebuilt for it in a separate folder, and that
rebuild's DEF equals the one of run 20261220-route byte for byte. The whole
sign-off of revision B was then run with ``--record``.

1. Result
=========

At revision B's limits, 60 ps of hold uncertainty and 1.0 ns of maximum
transition, revision A had 35 pins over 1.0 ns, the worst at 1.10 ns::

   Pin                                    Limit    Slew   Slack
   _45794_/A                               1.00    1.10   -0.10 (VIOLATED)

The stage cleared all of them in three rounds. The whole sign-off of revision
B ends in SIGNOFF OPEN with 29 checks passed, frozen and the edit goal among
them, and mutants open as for revision A (``20261220-revb/signoff-summary.txt``)::

   PASS  frozen       5 of 5 items passed, 440 s
   PASS  drc          3 of 3 items passed, 1194 s
   SIGNOFF OPEN pbex_revb (not signed off): 29 passed; open: mutants

The table gives the figures of the sign-off run and of the stage's own count.

.. table:: Figures of run 20261220-revb

   ==============================================  =======================
   Figure                                          Value
   ==============================================  =======================
   Setup WNS, func, slow / typical / fast          +0.445 / +0.881 / +1.048 ns
   Hold WNS, both modes, slow / typical / fast     +0.149 / +0.108 / +0.033 ns
   Worst transition, slow                          0.841 ns
   Cells added / resized / moved / removed         46 / 228 / 81 / 0
   Edited share of 40,554 placed cells             0.88% (limit 3%)
   Hold cells                                      293 cells, 3,195 um2, 0.47%
   Nets routed again                               621
   Router violations, DRC markers                  0, 0
   Frozen logic, clock tree, pins, order, outline  0 changes
   Core skew, slow / fast (own script)             0.467 / 0.257 ns
   ==============================================  =======================

The 81 moved cells are resized cells that legalization shifted. No unchanged
cell moved, because every unchanged cell is locked during the detailed
placement of each round.

2. Runs on the way
==================

A first version repaired slew on estimated wires. Its buffers landed in the
crowded vertical channel between the macro columns, their routed wires
detoured up to 2.8 mm, and 16 pins stayed over 1.0 ns. The stage now sizes up
the drivers of pins over 0.75 ns on the extracted wires before each repair,
and repeats sizing, repair and routing in rounds. Without the lock, repair also
shifted 34 neighbouring cells, a clock buffer among them.

.. table:: Before and after

   ======================================  ==============  ==============
   Figure                                  Revision A      Revision B
   ======================================  ==============  ==============
   Pins over 1.0 ns                        35              0
   Pins over 0.75 ns                       603             0
   Hold WNS with 60 ps, fast               not judged      +0.033 ns
   Hold cells                              291             293
   ======================================  ==============  ==============

3. Not checked
==============

The worst hold end is ``wr_data[24]`` into ``A_DIN[24]`` of column 1, bank 1.
Sign-off reads hold there about 30 ps below the flow on both revisions, so its
margin of 33 ps is thin. The stage's antenna branch did not run in the final
build, since no rerouted net broke an antenna rule.
