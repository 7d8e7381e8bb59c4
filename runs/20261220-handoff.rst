======================================
Run 20261220-handoff: hand-off views
======================================

The hand-off views of both revisions were written by ``make views`` and
``make revb-views`` from the layouts of run 20261220-regions (commit a005c24),
read back by ``make views-readback`` and ``make revb-views-readback``, and set
beside sign-off's flat timing by ``make views-figures SIGNOFF_RUN=pbex`` and
``make revb-views-figures SIGNOFF_RUN_B=pbex_revb``. The pin order, the same
for both revisions, is ``20261220-regions/pins.txt``, written by
``scripts/pin_order.py``.

1. Views
========

Each corner's Liberty view is written in a session with that corner alone
loaded, from the functional constraints without ``set_driving_cell``, since a
session with several corners gives every view the slow clock-to-output times
and the port drivers would be counted into every arc. The SDC of each mode is
written in a session with all three corners loaded, so each clock's budgets
count from a register at its mean arrival at every corner, and without the
slow library's name in ``set_driving_cell``. The typical SPEF is the kit's
nominal extraction, and the slow and fast SPEF scale its capacitance by 1.12
and 0.88 as sign-off does.

2. Readback
===========

Every SDC was read into a fresh timing session on the hand-off netlist at each
corner. It had to run without any warning, name no file, variable or path,
give the clocks of the session that wrote it, and write itself back out line
for line. Every SPEF had to annotate each loaded net. The LEF and each Liberty
view were read on a wrapper netlist and had to agree on pins, directions and
size with the netlist and the die. Both revisions passed all 12 items::

   PASS  sdc func at slow: 2 clocks as written (axi_clk, core_clk), 684 port delays, 4 exceptions, 2 case values, 1066 commands equal after reading
   PASS  sdc shift at slow: 2 clocks as written (axi_clk, core_clk), 720 port delays, 0 exceptions, 2 case values, 1098 commands equal after reading
   PASS  lef and liberty slow: 364 signal pins in LEF, Liberty and netlist, same directions, 2447.04 x 1538.46 um as the die
   readback of build/pbex/views: 12 passed, 0 failed
   readback of build/pbex_revb/views: 12 passed, 0 failed

A copy of the functional SDC with one port misnamed (``eq_bin_0``) failed the
readback with ``port 'eq_bin_0' not found``, and one with the slow library's
name back in ``set_driving_cell`` failed at the typical corner.

3. Liberty against flat timing
==============================

The table gives revision A's port timing from each Liberty view, with the
SDC's 5% derates as a chip applies them, next to flat timing of the layout
with sign-off's parasitics, each port alone against its clock with propagated
clocks and no uncertainty. Outputs give clock-to-output, inputs setup and hold
against the pin, in ns.

.. table:: Revision A, Liberty views and flat timing

   ================  ===================  ================  ================  ================
   Port              Figure               Slow, view/flat   Typ, view/flat    Fast, view/flat
   ================  ===================  ================  ================  ================
   ``llr_valid``     Clock to out, late   3.214 / 3.189     2.008 / 1.994     1.310 / 1.303
   ``llr_valid``     Clock to out, early  2.793 / 2.773     1.734 / 1.722     1.145 / 1.139
   ``eq_ready``      Clock to out, late   5.294 / 5.249     3.251 / 3.225     2.102 / 2.087
   ``s_axi_rdata``   Clock to out, late   2.674 / 2.665     1.687 / 1.682     1.154 / 1.151
   ``eq_data``       Setup                -1.185 / -1.178   -0.763 / -0.758   -0.521 / -0.518
   ``eq_data``       Hold                 1.554 / 1.546     1.000 / 0.995     0.668 / 0.665
   ``map_data``      Setup                -0.724 / -0.720   -0.528 / -0.524   -0.406 / -0.403
   ``s_axi_awaddr``  Setup                0.570 / 0.548     0.309 / 0.296     0.109 / 0.101
   ================  ===================  ================  ================  ================

The views read at most 0.046 ns later than flat timing (``eq_ready``, late,
slow corner) on both revisions, and revision B's figures are within 3 ps of
revision A's. Early clock-to-output reads up to 20 ps later than flat, so hold
at the chip is that much optimistic. With sign-off's port drivers the outputs
come about 0.16 ns later at the slow corner, which is why the views are
written without them. The full tables of both revisions are written to
``readback/view-figures.txt`` in each build folder.

4. Not checked
==============

The shift mode has no timing view. The bound on ``scan_out`` in functional
mode is set with ``-to`` and is not in the views. Only the eight ports above
were compared with flat timing. The GDS was compared with the LEF only through
sign-off's LVS and the abstract's size and pins, and the LEF's antenna data and
the chip's own drivers and loads were not checked.
