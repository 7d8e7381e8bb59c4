=========================================
Run 20261221-reve2: revision E signed off
=========================================

Revision E's first record run (run 20261221-reve) ended open on one setup
miss of 0.036 ns from ``eq_valid`` to ``eq_ready``. This run rebuilt revision
E with its last form: the spare multiplexer of place ``west_strip_2`` stands
between revision D's two output inverters and passes the inverted
``out_of_reset`` while ``eq_valid`` is low. The record run was one ``make
signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
ed37df1, which rebuilt all five levels from an empty build folder, wrote their
hand-off views and ran the whole sign-off and the project's own checks of each
(section 5). The trials before it ran in the work tree.

1. Cause and fix
================

Every form of run 20261221-reve gated the two ready multiplexers' selects with
``eq_valid``, so the path from ``eq_valid`` ran through the input buffer that
drives revision D's 243 fF net, a 150 um leg to the spare place, a spare gate
driving a 150 um leg back, both ready multiplexers, D's two inverters and the
output cell. The best of them signed off at -0.036 ns.

In revision D, two inverters (``rebuffer9143`` and ``rebuffer9144``, both
``sg13g2_inv_2``) carry the outer ready multiplexer's output to the output
cell ``output11830``. Put between them, the spare multiplexer takes
``eq_valid`` on its select alone, so that path holds only the select, the
return leg, one inverter and the output cell. The flags' path keeps D's
multiplexers, and its legs are driven by D's first inverter on the way out and
restored to a sharp edge by D's second inverter ahead of the output cell.
Input 0 takes ``net12221``, the inverted copy of ``out_of_reset`` that D
feeds to the inverter ahead of the inner multiplexer's input 0.

``make reve-estimate SIGNOFF_RUN_D=revd_timing`` timed two new forms beside
the earlier ones, on D's layout and the parasitics of D's sign-off run, one
corner a session (``20261221-reve2/estimate.txt``). One rebuilds the gates
with spare NANDs and uses D's two inverters, freed by joining the outer
multiplexer to the output cell, as the gates' inverters.

.. table:: Setup slack into eq_ready at the slow corner, place west_strip_2

   ====================  ==========================================  ===========  ============
   Form                  Cells                                       Estimate     Sign-off
   ====================  ==========================================  ===========  ============
   D as released         none                                        +0.529 ns    +0.529 ns
   ``gate_symbol_mux``   spare NAND, inverter and multiplexer        -0.081 ns    -0.036 ns
                         (E in run 20261221-reve)
   ``mux``               spare multiplexer after D's second          -0.002 ns    extraction
                         inverter                                                 failed
   ``gate_inverters``    two spare NANDs, D's two inverters as the   -0.062 ns    not built
                         gates' inverters
   ``mux_inverted``      spare multiplexer between D's two           +0.024 ns    +0.037 ns
                         inverters
   ====================  ==========================================  ===========  ============

The estimate of ``mux_inverted`` was 0.013 ns under its sign-off figure. Its
path from ``eq_valid`` was estimated at +0.331 ns and signed off at +0.409 ns,
since the estimate lumps the wire of ``eq_valid``'s net at its buffer. At
place ``west_strip_1`` the form is estimated at -0.047 ns. Hold is kept
(+0.099 ns at the fast corner, D's own worst, estimated and signed off).

2. The edit
===========

The stage ``make reve`` ran ``flow/eco_reve.tcl`` on D's final database,
``scripts/def_trim.py`` (no net to cut back), ``flow/eco_reve_route.tcl`` in
its scratch session, ``scripts/def_splice.py`` and ``flow/eco_reve_finish.tcl``.
Its lines::

   form mux_inverted at west_strip_2, output to cell: 1 spares, 7 nets touched, 6 to route
   legs from kept wires: 2, wires cut back: 0
     net11784 input11784/X spare_west_strip_2_sg13g2_mux2_1_0/S
     net12221 rebuffer11050/A spare_west_strip_2_sg13g2_mux2_1_0/A0
   held as special wires: 41272 nets, 729881 shapes
   router markers: 5, each between a leg and its own net's kept wire
   def_splice: 4 routed nets and 2 legs put into build/pbex_reve/5_eco_route.def

The table gives the nets that the change touched, with the layers of their
wire before and after (``eco_layers_before.txt``, ``eco_layers_after.txt``).

.. table:: Nets touched by revision E

   ===================  ========================================  ===============================================
   Net                  Change                                    Layers, D and E
   ===================  ========================================  ===============================================
   ``net9143``          first inverter's output: second inverter  Metal1, Metal2, Via1 in D; Metal1 to Metal3,
                        off, multiplexer input 1 on               Via1, Via2 in E
   ``reve_ready_n``     new, multiplexer to second inverter       Metal1 to Metal3, Via1, Via2
   ``net11784``         ``eq_valid`` buffered: select on          D's wire kept (Metal1 to Metal5), leg on Metal1
                                                                  to Metal3
   ``net12221``         inverted ``out_of_reset``: input 0 on     D's wire kept (Metal1 to Metal5), leg on Metal1
                                                                  to Metal3
   ``tie_low_31_net``   select off; routed again                  Metal1 to Metal3, Via1, Via2
   ``tie_low_27_net``   input 0 off; routed again                 Metal1 to Metal3, Via1, Via2 in D; Metal1,
                                                                  Metal2, Via1 in E
   ``tie_low_26_net``   input 1 off; tie cell left alone          wire removed
   ===================  ========================================  ===============================================

The legs climb from the ready logic beside the pins to the spare place about
115 um north, and the router took them round the column's occupied tracks
(picture ``20261221-reve2/change.png``). ``make reve-masks`` compared D's and
E's GDS over the whole die (``20261221-reve2/masks.txt``)::

   Metal1        8/0  added     5 shapes      0.267 um2  removed     3 shapes      0.817 um2
   Via1         19/0  added     7 shapes      0.253 um2  removed     4 shapes      0.144 um2
   Metal2       10/0  added    21 shapes    104.087 um2  removed    12 shapes      1.047 um2
   Via2         29/0  added    26 shapes      0.939 um2  removed     6 shapes      0.217 um2
   Metal3       30/0  added    13 shapes     89.733 um2  removed     3 shapes      1.556 um2
   masks changed: 5 (Metal1 Via1 Metal2 Via2 Metal3)

3. Worst path
=============

The worst setup path of the whole design, from sign-off's setup report at the
slow corner (clock network lines left out)::

   5.1336 ^ input external delay
   5.1493 ^ eq_symbol_start (in)
   5.2582 ^ input11783/X (sg13g2_buf_8)
   5.5007 v _28157_/X (sg13g2_mux2_1)
   5.7087 v _28161_/X (sg13g2_mux2_1)
   5.8210 ^ rebuffer9143/Y (sg13g2_inv_2)                      27.8 fF
   6.1747 ^ spare_west_strip_2_sg13g2_mux2_1_0/X (sg13g2_mux2_1)  38.8 fF
   6.2663 v rebuffer9144/Y (sg13g2_inv_2)
   6.5621 v output11830/X (sg13g2_dlygate4sd1_1)
   6.5632 v eq_ready (out)
   6.6005   data required time (8.1169 - 0.250 uncertainty - 3.200 output delay, at the clock's mean arrival)

Against D's worst path of this port (+0.529 ns), the first inverter is
0.056 ns slower with the leg out, and the spare multiplexer with the leg back
adds 0.354 ns. Under the multiplexer's slower edge the second inverter takes
0.057 ns more than in D, and the output cell 0.022 ns more. The tightest transition in E is also on a leg: 0.943 ns at the
multiplexer's input 0 at the slow corner, against the limit of 1.0 ns, where
``net12221``'s buffer drives D's long net and the new leg.

4. Revision E against revision D
================================

The figures come from the record run (section 5), in which revision D was
rebuilt equal to release 2.0. The slack from each input to ``eq_ready`` was
read on each layout with the parasitics of its own sign-off run, one corner a
session, by ``scripts/reve_estimate.tcl`` without a form.

.. table:: Figures of revisions D and E, run 20261221-reve2

   ============================================  ==========================  ==========================
   Figure                                        Revision D                  Revision E
   ============================================  ==========================  ==========================
   Setup WNS, func, slow / typical / fast        +0.410 / +0.845 / +1.040    +0.037 / +0.595 / +0.911
   Setup into ``eq_ready``, slow, from           none / +0.681 / +0.529      +0.409 / +0.192 / +0.037
   ``eq_valid`` / frame / symbol start
   Setup into ``eq_ready`` from registers, slow  +0.962                      +0.300
   Hold into ``eq_ready``, fast, from            none / +0.191 / +0.232      +0.258 / +0.346 / +0.387
   ``eq_valid`` / frame / symbol start
   Hold WNS, worst mode and corner               +0.054 (shift, fast)        +0.054 (shift, fast)
   Worst transition against its limit, slow      0.186 ns of slack           0.057 ns of slack
   Core insertion, slow / fast (own script)      1.981 / 0.837 ns            1.981 / 0.837 ns
   Core skew, slow / fast (own script)           0.472 / 0.221 ns            0.472 / 0.221 ns
   Hold-buffer area (own script)                 0.82%                       0.82%
   Utilization, core aspect (own script)         62.09%, 1.600:1             62.09%, 1.600:1
   Standard-cell area (sign-off)                 671,132 um2                 671,132 um2
   Wire length (sign-off)                        3,478,541 um                3,479,487 um
   Power on the workload (sign-off)              38.397 mW                   38.404 mW
   Static IR drop, worst rail                    0.226% (VSS, 2.71 mV)       0.226% (VSS, 2.71 mV)
   Core reset recovery, slow (own script)        +4.926 ns                   +4.926 ns
   Spares (own script)                           408 free                    1 used, 407 free
   Drain of two PUSC columns (bench)             720 cycles                  720 cycles
   Four-state reset run, routed netlist          FAIL from cycle 33          PASS
   Synthesized cells (sign-off size)             32,816                      32,857
   Mutants caught, all / control (sign-off)      28 of 30 / 19 of 20          28 of 30 / 19 of 20
   Coverage, lines / branches (sign-off)         100% / 99.6%                 100% / 99.6%
   ============================================  ==========================  ==========================

The registers' path into ``eq_ready`` now runs through the leg of
``net12221``, and keeps +0.300 ns. ``make reve-equivalence`` proved E's
routed netlist equal to E's resynthesized RTL with the equivalence checker
(exit code 0).

5. Record run
=============

The clean checkout of commit ed37df1 stood beside the locked limits, so the
lock check ran at every level. ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` took 118 minutes and ended with exit 0. Its verdicts
(``20261221-reve2/signoff-summary.txt``)::

   SIGNOFF PASS pbex: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pbex_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pbex_revc: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pbex_revd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pbex_reve: 30 passed; not applicable: rebuilt, levels, faults, record

Revision E's frozen check passed 15 of 15 items (ports, clock tree, placement,
base layers, pins, pin order, outline and the eight layers from Via3 up, each
with 0 changes) with the figures cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 7 (goal at most 7). The
record renewed E's rows of ``runs/signoff.csv`` (setup slack, power and wire
length changed); the rows of A to D were written again unchanged.

The DEF files of revisions A to D came out byte for byte equal to release
2.0's, and E's equal to that of the trial in the work tree.

.. table:: Final DEF files of run 20261221-reve2

   =========  ==================  ==========================
   Level      sha256              Against release 2.0
   =========  ==================  ==========================
   A          1b2ce19f7c24b328    equal
   B          884fcab159e1d302    equal
   C          2fbd864b0e4d1200    equal
   D          333741d42eb9dbd7    equal
   E          937897f798be7ad3    new
   =========  ==================  ==========================

The project's own checks passed on all five layouts
(``20261221-reve2/own-checks.txt``). Revision E's lines::

   clock_tree slow: PASS, core_clk insertion 1.981 ns (limit 2.7), skew 0.472 ns (limit 0.6), 5194 sinks with 9 of 9 macros
   clock_tree fast: PASS, core_clk insertion 0.837 ns (limit 2.7), skew 0.221 ns (limit 0.6), 5194 sinks with 9 of 9 macros
   utilization: PASS, pbex_reve utilization 62.09% (target 62.0% +- 1.5), core aspect 1.600:1 (target 1.6 within 2%)
   hold_buffers: PASS, 0.82% of standard-cell area (limit 10%), 564 cells of 5536 um2
   XPROP PASS: 0 unknown control outputs in 4456 cycles, 16 FCH and 8 DL-MAP beats
   XPROP PASS: 0 unknown control outputs in 4456 cycles, 16 FCH and 8 DL-MAP beats
   SCAN PASS: 8 chains give their patterns out after exactly their lengths (longest 741, 64 bits compared a chain)
   reset_tree slow: PASS, pbex_reve recovery slack +4.926 ns (limit 2.0 ns), removal slack +0.515 ns
   spares: PASS, 408 spare cells, 1 used and 407 free (0.99% of 40995 placed, target 0.9%) in 24 places, 24 scan flops, 0 tie cells, 0 faults; sites in build/pbex_reve/final/spares.txt

The first four-state line is E's RTL and the second E's routed netlist. The
timing and IR summaries of E are ``20261221-reve2/timing-summary.txt`` and
``20261221-reve2/ir-summary.txt``, and the layout picture
``20261221-reve2/layout.png``.

``bash .ci/run`` on a fresh clone of commit ed37df1, with an empty home
folder, passed 16 of 16 steps in 20 minutes 35 seconds, beside the record run.

6. Spares, views and checks
===========================

``make spares`` on E reads the used spare from ``spares_used`` and marks it
used in ``spares.txt``. The 407 free spares keep D's share (0.99%), places (24)
and scan flops (24). With the list left empty (``SPARES_USED=""``) it fails::

   spares: spare_west_strip_2_sg13g2_mux2_1_0/A0 is not tied
   spares: spare_west_strip_2_sg13g2_mux2_1_0/A1 is not tied
   spares: spare_west_strip_2_sg13g2_mux2_1_0/S is not tied
   spares: FAIL, 408 spare cells, 0 used and 408 free ...

The form's own guard stops the stage when a net between the output inverters
has another pin. A session on D's layout that added a spare inverter's input
to ``net9143`` before applying the form stopped with "net net9143 between the
output inverters has other pins".

The hand-off views of E (GDS, LEF with pin order, three Liberty views, netlist,
three SPEF and two SDC) read back 12 of 12 items with the arcs from
``eq_valid``, ``eq_frame_start`` and ``eq_symbol_start`` to ``eq_ready``
present at every corner (``make reve-views-readback``). E's Liberty views
agree with flat timing within 38 ps (``20261221-reve2/view-figures.txt``).

7. Not checked
==============

The timing trial of the new form ran in the work tree with ``--only`` groups
(slack, electrical, frozen, antenna and routing), then as a whole run of
``pbex_reve``, before the record run. As at every level over 10,000 cells, the
DRC leaves out the kit's extra rules and density, and the SRAM macros are
black boxes to DRC and LVS. The form ``gate_inverters`` was estimated and not
built.
