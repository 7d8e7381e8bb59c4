======================================
Run 20261220-place: first placement
======================================

The flow was run through detailed placement at commit a1767f0 with four
threads (``make place``), in 35 seconds.

.. table:: Placement figures

   ==========================================  ====================
   Figure                                      Value
   ==========================================  ====================
   Core                                        2,426.88 x 1,515.78 um
   Utilization (cells and macros over core)    52.4%
   Standard-cell area                          674,523 um2
   Scan flops, chains                          5,132 in 8 chains
   Worst setup slack, slow, ideal clocks       +0.366 ns
   Total negative slack                        0
   ==========================================  ====================

An earlier trial with the default port buffers (``sg13g2_buf_1``) lost 0.7 ns
on the ``eq_`` paths and ended at -0.224 ns. The ports are now buffered with
``sg13g2_buf_4``, the driver that the limits give every port, which gave
+0.12 ns on that trial and +0.366 ns here. The worst path is now the reset
recovery from the core reset synchronizer to the capture registers of the
column memory, through a chain of about 35 buffers that timing-driven
placement left on the reset net. It meets by 0.37 ns and is to be rebuilt as a
tree at the clock-tree stage.

Before repair, global placement left -3.5 ns in the column writer. The column
SRAM reads into their capture flops meet by 0.55 ns, the burst table reads by
0.98 ns, the sequencer's register paths by 0.34 ns and the SRAM inputs by
2.5 ns. A trial global route showed 17.7% usage with five Metal2 edges over by
one track, in the vertical channel between the macro columns and at the east
mouth of channel B.

Not checked at this stage: clock trees, hold, routing and IR drop.
