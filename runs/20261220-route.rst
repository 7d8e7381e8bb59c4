=========================================
Run 20261220-route: first routed layout
=========================================

The flow was run from the RTL to a routed, filled GDS at commit b5b2011 with
four threads (``make gds``), in about 5 minutes, and the whole sign-off was run
twice on the result: once as it stood (21 minutes), and once more with the
unused AXI fields listed and ``--record``, which wrote ``runs/signoff.csv``.

1. Result
=========

The first sign-off run passed 27 checks, among them bench, gate-level
simulation, coverage, equivalence, rtl, crossings, slack, clocks, electrical,
grid, IR, routing, antennas, DRC and LVS. It failed structure on AXI fields
that the register map leaves unused (the OKAY responses, read data above bit
15, address bits 1 to 0 and unheld write data), which were then listed under
``[[allow]]`` with their reason, and record, which needs ``--record``. The
second run closed both (``20261220-route/signoff-summary.txt``)::

   PASS  drc          3 of 3 items passed, 1656 s
   PASS  lvs          11 of 11 items passed, 1662 s
   SIGNOFF OPEN pbex (not signed off): 28 passed; open: mutants

The table gives the main figures of the sign-off run and of the project's own
scripts on the same layout.

.. table:: Figures of run 20261220-route

   ==============================================  =======================
   Figure                                          Value
   ==============================================  =======================
   Setup WNS, func, slow / typical / fast          +0.445 / +0.881 / +1.048 ns
   Hold WNS, func, slow / typical / fast           +0.254 / +0.148 / +0.073 ns
   Hold WNS, shift, fast                           +0.062 ns
   Clock latency, clock skew (sign-off)            1.783 ns, 0.181 ns
   Core insertion and skew, slow (own script)      1.857 ns, 0.462 ns
   Core insertion and skew, fast (own script)      0.884 ns, 0.255 ns
   Tree gap, core less AXI, slow / fast            -0.028 / +0.031 ns
   Placed cells, registers                         40,508, 5,218
   Standard-cell area                              684,660 um2
   Utilization, core aspect                        52.63%, 1.601
   Hold cells                                      291 cells, 0.46% of cell area
   Router violations, DRC markers                  0, 0
   Power (workload), IR drop                       38.7 mW, 2.31 mV (0.19%)
   Revision B estimate                             79 edits, 0.19% of instances
   ==============================================  =======================

The own scripts measure every sink of the core clock, the nine SRAM clock pins
included, at nominal delay. The sign-off figures count registers only, so its
skew is lower.

2. Runs on the way
==================

The first clock tree left the AXI tree early by 1.53 ns at the slow corner and
0.74 ns at the fast corner, and hold failed by 0.84 ns on the AXI-to-core
crossings (``u_slot_sequencer.frame_idcell``). A buffer chain at the AXI root,
sized at the fast corner from extraction-based estimates, now keeps the gap
within about 30 ps.

With the routing reserve of 0.65, 0.5 and 0.15 on Metal2, Metal3 and above,
global routing overflowed 2,957 tracks on 716 edges, 2,899 of them in the
vertical channel between the macro columns. About 190 nets cross row 2 there
from the lane select muxes, which placement put at the channel mouths. With no
reserve global routing had no overflow, and detailed routing ended with no
violation in about a minute. Fencing the lane select into the east region would
take these nets out of the channel, and is left for a later run.

The first electrical check failed at 1.99 ns transition on a write data net
that detours round a channel, because the platform's RC script sets vias at
2 ohm where the kit gives 20. The stages from the clock tree on now use the
kit's values. The next check failed at 1.53 ns on the scan enable tree, which
its case analysis hid from repair. Repair now lifts that case, and the routed
repair keeps 25% of the transition limit in hand.

Hold repair on the routed design first added 780 buffers for three endpoints
under the margin. Restricted to missed endpoints it adds two.

.. table:: Before and after

   ======================================  ==============  ==============
   Figure                                  Before          After
   ======================================  ==============  ==============
   AXI-to-core hold, fast                  -0.84 ns        +0.073 ns
   Global route overflow                   2,957 tracks    0
   Worst transition (sign-off)             1.99 ns         within 1.5 ns
   Hold buffers on the routed design       780             2
   ======================================  ==============  ==============

3. Not checked
==============

The 427 compare points of the demapper's thresholds rest on 20,000 random
cycles in the rtl check, not on a proof. The static IR figure is for ideal
supplies on the TopMetal1 pins, with no share of the chip's grid.
