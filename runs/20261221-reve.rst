=============================================================
Run 20261221-reve: revision E, a metal-only ECO on revision D
=============================================================

Revision E gates the two ready multiplexers of revision D's column writer
with ``eq_valid``, so that ``eq_ready`` follows the core's reset alone
between beats. It was built as a stage on revision D's routed database, from
three of D's spares and new wiring on Metal1 to Metal3, and judged as its own
level, ``pbex_reve``. The trials below ran in the work tree. The record run was
one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of
commit f5a4846, which rebuilt all five levels from an empty build folder,
wrote their hand-off views and ran the whole sign-off and the project's own
checks of each (section 6).

1. The unknown ``eq_ready`` (W-13)
==================================

The four-state reset run (``tb/xprop_tb.sv``) was run on the routed netlist of
every level with ``make xprop-netlist``, and the first unknown was traced back
through the cells with ``make xprop-trace``, which dumps a waveform of the
run's first 2,000 ns and walks back from ``eq_ready`` at the first falling
clock edge where it is unknown (``scripts/xprop_trace.py``). On revision D's
netlist the trace reads::

   xprop_trace: eq_ready first unknown at falling edge 35 of clk, 284.060 ns
   eq_valid = 0
   rst_n = 1
   eq_ready = x <- output11830 (sg13g2_dlygate4sd1_1) A=x
     net11830 = x <- rebuffer9144 (sg13g2_inv_2) A=x
       net9143 = x <- rebuffer9143 (sg13g2_inv_2) A=x
         net9144 = x <- _28161_ (sg13g2_mux2_1) A0=1 A1=0 S=x
           net11782 = x <- input11782 (sg13g2_buf_8) A=x
             eq_frame_start = x (input port)
           _00618_ = 1 <- _28157_ (sg13g2_mux2_1) A0=1 A1=1 S=x
             net11050 = 1 <- rebuffer11050 (sg13g2_inv_2) A=0
             ...
                   u_column_writer.out_of_reset = 1 <- u_column_writer.out_of_reset$_DFF_PP0_ ...
           net11169 = 0 <- rebuffer11169 (sg13g2_inv_2) A=1
             ...
                 u_column_writer.frame_started = 1 <- u_column_writer.frame_started$_DFF_PP0_ ...

Falling edge 35 is the bench's checked cycle 33, since checking starts at the
third rising edge. ``eq_valid`` is low and the bench leaves the flags
unknown. The multiplexer ``_28161_`` selects on ``eq_frame_start`` between
the out-of-reset branch (1, through the symbol-start multiplexer, whose two
inputs agree) and the frame-start branch (0, since ``frame_started`` is set by
the frame start taken just before). An unknown select with differing inputs
gives an unknown output, which passes to the port. The RTL's ``if`` takes the
``else`` branch on an unknown flag, so the RTL run passes. The cause is the
one that the plan expected.

The table gives the four-state run on each level's routed netlist and RTL.

.. table:: Four-state reset run, routed netlists and RTL

   =====  ==========  ====================================================  ========
   Level  DEF sha256  Routed netlist                                        RTL
   =====  ==========  ====================================================  ========
   A      1b2ce19f    FAIL, 1,078 unknown outputs in 4,456 cycles, first    PASS
                      ``eq_ready`` at checked cycle 33
   B      884fcab1    FAIL, the same                                        PASS
   C      2fbd864b    FAIL, the same                                        PASS
   D      333741d4    FAIL, the same                                        PASS
   E      40506899    PASS, 0 unknown outputs in 4,456 cycles               PASS
   =====  ==========  ====================================================  ========

The bench prints only the first ten unknown outputs. On A to D the ten are
``eq_ready``, and E, which changes ``eq_ready`` alone, has none, so all 1,078
were ``eq_ready``. The traces of A, B and C read the same, through their own
cell names. On E's netlist the trace reports ``eq_ready`` known at every
falling edge after reset in the first 2,000 ns.

2. Timing before the edit
=========================

``make reve-estimate SIGNOFF_RUN_D=revd_timing`` timed D's routed DEF on the
parasitics of D's sign-off run (a ``--only slack,electrical`` run of D's
layout, equal to release 2.0's), one corner a session as sign-off times it,
then each form of the change at the two west-strip places nearest the pins
(``20261221-reve/estimate.txt``, scripts ``scripts/reve_estimate.tcl``). A
form's session makes it from spares, takes its touched nets out of the
extraction, and gives each a spanning tree of its pins at the platform's
signal wire capacitance, scaled as the extraction is; a net that only gains
pins keeps its extracted capacitance and gets the leg to the new pins on top.
D's own figures came out equal to its sign-off's. The table gives the worst
setup slack into ``eq_ready`` at the slow corner, and the sign-off figure of
the forms that were built.

.. table:: Setup slack into eq_ready, slow corner, place west_strip_2

   ====================  ===========================================  ===========  ============
   Form                  Spares                                       Estimate     Sign-off
   ====================  ===========================================  ===========  ============
   D as released         none                                         +0.529 ns    +0.529 ns
   ``mux``               multiplexer after D's ready logic            -0.002 ns    extraction
                                                                                   failed
   ``aoi``               AND-OR-invert after D's ready logic          -0.019 ns    not built
   ``nor``               two NOR gates and an inverter after it       -0.038 ns    not built
   ``gate``              NAND and NOR-as-inverter (frame), NAND and   -0.088 ns    -0.051 ns
                         inverter (symbol)
   ``gate_mux``          NAND and NOR-as-inverter (frame),            -0.092 ns    -0.037 ns
                         multiplexer (symbol)
   ``gate_frame_mux``    multiplexer (frame), NAND and inverter       -0.075 ns    -0.067 ns
                         (symbol)
   ``gate_symbol_mux``   NAND and inverter (frame), multiplexer       -0.081 ns    -0.036 ns
                         (symbol)
   ``gate_buffer``       as ``gate_symbol_mux``, with a spare buffer  -0.023 ns    not routed
                         on the port's own net
   ====================  ===========================================  ===========  ============

The estimate is 0.01 to 0.06 ns pessimistic for the gated forms, because it
lumps the 243 fF of ``eq_valid``'s buffered net at the buffer, where the
extraction spreads it along Metal5. At place ``west_strip_1`` every form is
0.08 to 0.18 ns worse. Every form keeps hold (+0.099 ns at the fast corner,
D's own worst).

3. Forms built
==============

Each form was built as ``build/pbex_reve_try`` and timed with ``signoff run
... --only slack`` on its layout. The first builds took ``eq_valid`` from the
port's own net, ahead of its input buffer, and the gated selects then met
timing (+0.099 ns). The whole sign-off of that layout passed every check but
one: ``electrical`` failed with "1 ports meet logic with no buffer or pad
between: eq_valid". So ``eq_valid`` is taken after its input buffer, whose
net climbs to Metal5 and keeps its wire with a leg added, and that buffer's
load makes it 0.1 ns later than the flags.

.. table:: Builds of the change

   ==================================  ==============================================================
   Build                               Outcome
   ==================================  ==============================================================
   ``gate``, valid from the port,      The router left one short: the tie net of the remaining NOR
   inverters 0 and 1                   gates could not reach a pin under another net's Metal2 wire
   ``gate``, valid from the port,      One Metal1 spacing fault at the fourth inverter's output,
   inverters 2 and 3                   hemmed in by the neighbouring scan flop's wiring
   ``gate``, valid from the port,      Routed; the router's own timing -0.35 ns, from the NOR's
   NOR as the symbol inverter          series pull-up on the symbol path
   ``gate``, valid from the port,      Routed; sign-off +0.099 ns, but no buffer between the port
   NOR as the frame inverter           and its logic
   ``gate``, valid buffered            Routed; sign-off -0.051 ns from ``eq_valid``
   ``gate_mux``                        Routed; sign-off -0.037 ns
   ``gate_frame_mux``                  Routed; sign-off -0.067 ns
   ``mux``                             Routed, but the leg on ``out_of_reset``'s copy touched a
                                       neighbour where it starts, and extraction stopped on it
   ``gate_buffer``                     The tie net cut back cleanly, but the router could not reach
                                       the freed buffer input under another net's Metal2 wire
   ``gate_symbol_mux``                 Routed; sign-off -0.036 ns, the form of revision E
   ==================================  ==============================================================

A spare buffer between the multiplexer and the inner select, to drive the
return leg, was also estimated, with the multiplexer's output left short: the
``buf_1`` is weaker than the multiplexer's own output stage, and the form came
out at -0.180 ns, so it was not built or committed. The miss of 0.036 ns
stands in ``signoff/pending``. The path, from the record
run's setup report, is in section 7.

4. The edit
===========

The stage ``make reve`` ran ``flow/eco_reve.tcl`` on D's final database,
``scripts/def_trim.py`` (no net to cut back), ``flow/eco_reve_route.tcl`` in
its scratch session, ``scripts/def_splice.py`` and ``flow/eco_reve_finish.tcl``.
Its lines::

   form gate_symbol_mux at west_strip_2, output to cell: 3 spares, 9 nets touched, 8 to route
   legs from kept wires: 1, wires cut back: 0
     net11784 input11784/X spare_west_strip_2_sg13g2_nand2_1_0/B spare_west_strip_2_sg13g2_mux2_1_0/A1
   held as special wires: 41271 nets, 729827 shapes
   router markers: 3, each between a leg and its own net's kept wire
   def_splice: 7 routed nets and 1 legs put into build/pbex_reve/5_eco_route.def

The spares used are ``spare_west_strip_2_sg13g2_nand2_1_0`` (frame start flag
and ``eq_valid``), ``spare_west_strip_2_sg13g2_inv_1_2`` (into the outer
select) and ``spare_west_strip_2_sg13g2_mux2_1_0`` (select on the symbol
start flag, input 1 ``eq_valid``, input 0 kept tied low, into the inner
select). The table gives the nets that the change touched, with the layers of
their wire before and after (``eco_layers_before.txt``,
``eco_layers_after.txt``).

.. table:: Nets touched by revision E

   =======================  ===================================  ==========================================
   Net                      Change                               Layers, D and E
   =======================  ===================================  ==========================================
   ``net11782``             frame flag: outer select off, NAND   Metal1 to Metal3, Via1, Via2
                            on; routed again
   ``net11783``             symbol flag: inner select off,       Metal1 to Metal3, Via1, Via2
                            multiplexer select on; routed again
   ``net11784``             ``eq_valid`` buffered: NAND and      D's wire kept (Metal1 to Metal5), leg on
                            multiplexer inputs on; leg added     Metal1 to Metal3
   ``reve_frame_start_n``   new, NAND to inverter                Metal1 to Metal3, Via1, Via2
   ``reve_frame_start``     new, inverter to outer select        Metal1 to Metal3, Via1, Via2
   ``reve_symbol_start``    new, multiplexer to inner select     Metal1 to Metal3, Via1, Via2
   ``tie_low_28_net``       NAND inputs off; routed again        Metal1 to Metal3, Via1, Via2
   ``tie_low_31_net``       inverter input and multiplexer       Metal1 to Metal3, Via1, Via2
                            select off; routed again
   ``tie_low_26_net``       multiplexer input 1 off; tie cell    wire removed
                            left alone
   =======================  ===================================  ==========================================

The masks that changed are Metal1, Via1, Metal2, Via2 and Metal3. Sign-off's
frozen check holds every layer from Via3 up unchanged, and the cells, their
places, the fill, the clock tree, the pins and the outline, and counts the
rerouted nets (section 6).

5. Revision E against revision D
================================

The figures come from the record run (section 6), in which revision D was
rebuilt equal to release 2.0. Only the timing of the ``eq_`` ports moved. The
slack from each input to ``eq_ready`` was read on each layout with the
parasitics of its own sign-off run, one corner a session, by
``scripts/reve_estimate.tcl`` without a form.

.. table:: Figures of revisions D and E, run 20261221-reve

   ============================================  ==========================  ==========================
   Figure                                        Revision D                  Revision E
   ============================================  ==========================  ==========================
   Setup WNS, func, slow / typical / fast        +0.410 / +0.845 / +1.040    -0.036 / +0.564 / +0.903
   Setup into ``eq_ready``, slow, from           none / +0.681 / +0.529      -0.036 / +0.294 / +0.107
   ``eq_valid`` / frame / symbol start
   Hold into ``eq_ready``, fast, from            none / +0.191 / +0.232      +0.295 / +0.288 / +0.372
   ``eq_valid`` / frame / symbol start
   Hold WNS, worst mode and corner               +0.054 (shift, fast)        +0.054 (shift, fast)
   Worst transition against its limit, slow      0.186 ns of slack           0.186 ns of slack
   Core insertion, slow / fast (own script)      1.981 / 0.837 ns            1.981 / 0.837 ns
   Core skew, slow / fast (own script)           0.472 / 0.221 ns            0.472 / 0.221 ns
   Hold-buffer area (own script)                 0.82%                       0.82%
   Utilization, core aspect (own script)         62.09%, 1.600:1             62.09%, 1.600:1
   Standard-cell area (sign-off)                 671,132 um2                 671,132 um2
   Wire length (sign-off)                        3,478,541 um                3,479,316 um
   Power on the workload (sign-off)              38.397 mW                   38.402 mW
   Static IR drop, worst rail                    0.226% (VSS, 2.71 mV)       0.226% (VSS, 2.71 mV)
   Core reset recovery, slow (own script)        +4.926 ns                   +4.926 ns
   Spares (own script)                           408 free                    3 used, 405 free
   Drain of two PUSC columns (bench)             720 cycles                  720 cycles
   Four-state reset run, routed netlist          FAIL from cycle 33          PASS
   Synthesized cells (sign-off size)             32,816                      32,857
   Mutants caught, all / control (sign-off)      28 of 30 / 19 of 20          28 of 30 / 19 of 20
   Coverage, lines / branches (sign-off)         100% / 99.6%                 100% / 99.6%
   ============================================  ==========================  ==========================

The synthesized netlist of E's RTL has 41 cells more than D's because
synthesis maps E's select differently. It serves sign-off's equivalence of
E's routed netlist with E's RTL, and the routed netlist has D's cells.
``make reve-equivalence`` proved E's routed netlist equal to E's
resynthesized RTL with the equivalence checker (exit code 0), and the same
proof against D's RTL failed (exit code 1) with ``eq_ready`` as the one output
that differs.

6. Record run
=============

The clean checkout of commit f5a4846 stood beside the locked limits, so the
lock check ran at every level. ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` took 126 minutes and ended with exit 0. Its verdicts
(``20261221-reve/signoff-summary.txt``)::

   SIGNOFF PASS pbex: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pbex_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pbex_revc: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pbex_revd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pbex_reve (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

Revision E's open item::

   OPEN  slack        41 of 42 items passed, 240 s
           fail output_setup/func/slow_1p08V_125C: -0.036477 ns (at least 0), eq_valid to eq_ready;
           1 of 184 endpoints miss, by 0.03648 ns in all [open: ...]

Its frozen check passed 15 of 15 items (ports, clock tree, placement, base
layers, pins, pin order, outline and the eight layers from Via3 up, each with
0 changes) with the figures cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 9 (goal at most 10). The record renewed
``runs/signoff.csv`` with E's rows; the rows of A to D were written again
unchanged.

The DEF files of revisions A to D came out byte for byte equal to release
2.0's.

.. table:: Final DEF files of run 20261221-reve

   =========  ==================  ==========================
   Level      sha256              Against release 2.0
   =========  ==================  ==========================
   A          1b2ce19f7c24b328    equal
   B          884fcab159e1d302    equal
   C          2fbd864b0e4d1200    equal
   D          333741d42eb9dbd7    equal
   E          40506899c22cfe93    new
   =========  ==================  ==========================

The project's own checks passed on all five layouts
(``20261221-reve/own-checks.txt``). Revision E's lines::

   clock_tree slow: PASS, core_clk insertion 1.981 ns (limit 2.7), skew 0.472 ns (limit 0.6), 5194 sinks with 9 of 9 macros
   clock_tree fast: PASS, core_clk insertion 0.837 ns (limit 2.7), skew 0.221 ns (limit 0.6), 5194 sinks with 9 of 9 macros
   utilization: PASS, pbex_reve utilization 62.09% (target 62.0% +- 1.5), core aspect 1.600:1 (target 1.6 within 2%)
   hold_buffers: PASS, 0.82% of standard-cell area (limit 10%), 564 cells of 5536 um2
   XPROP PASS: 0 unknown control outputs in 4456 cycles, 16 FCH and 8 DL-MAP beats
   XPROP PASS: 0 unknown control outputs in 4456 cycles, 16 FCH and 8 DL-MAP beats
   SCAN PASS: 8 chains give their patterns out after exactly their lengths (longest 741, 64 bits compared a chain)
   reset_tree slow: PASS, pbex_reve recovery slack +4.926 ns (limit 2.0 ns), removal slack +0.515 ns
   spares: PASS, 408 spare cells, 3 used and 405 free (0.99% of 40995 placed, target 0.9%) in 24 places, 24 scan flops, 0 tie cells, 0 faults; sites in build/pbex_reve/final/spares.txt

The first four-state line is E's RTL and the second E's routed netlist.

7. Worst path
=============

The one failing endpoint, from sign-off's setup report at the slow corner
(clock network lines left out)::

   5.1336 ^ input external delay
   5.1487 ^ eq_valid (in)
   5.3554 ^ input11784/X (sg13g2_buf_8)                     243.3 fF
   5.7283 ^ spare_west_strip_2_sg13g2_mux2_1_0/X (sg13g2_mux2_1)  34.5 fF
   6.0653 v _28157_/X (sg13g2_mux2_1)
   6.2714 v _28161_/X (sg13g2_mux2_1)
   6.3272 ^ rebuffer9143/Y (sg13g2_inv_2)
   6.3620 v rebuffer9144/Y (sg13g2_inv_2)
   6.6358 v output11830/X (sg13g2_dlygate4sd1_1)
   6.6370 v eq_ready (out)
   6.6005   data required time (8.1169 - 0.250 uncertainty - 3.200 output delay, at the clock's mean arrival)

Against D's worst path of this port (from ``eq_symbol_start``, +0.529 ns),
the input buffer is 0.098 ns slower under its 243 fF, and the spare
multiplexer with its 150 um return leg adds 0.373 ns and slows the inner
multiplexer's select by 0.096 ns.

8. Spares, views and the project's checks
==========================================

``make spares`` on E reads the three used spares from ``spares_used`` and
marks them used in ``spares.txt``; the 405 free spares keep D's share (0.99%),
places (24) and scan flops (24). With one used spare left off the list
(``SPARES_USED`` naming the other two) it fails::

   spares: spare_west_strip_2_sg13g2_inv_1_2/A is not tied
   spares: FAIL, 408 spare cells, 3 used and 405 free ...

The hand-off views of E (GDS, LEF with pin order, three Liberty views, netlist,
three SPEF and two SDC) read back 12 of 12 items with the arcs from
``eq_valid``, ``eq_frame_start`` and ``eq_symbol_start`` to ``eq_ready``
present at every corner (``make reve-views-readback``). The same readback with
the same arcs on revision D's views fails the three Liberty items with
"Liberty has no timing arc from eq_valid to eq_ready". E's Liberty views agree
with flat timing within 38 ps (``20261221-reve/view-figures.txt``), and its
pin order is D's (``20261221-reve/pins.txt``).

The project's new scripts were each seen to fail on a bad input:
``scripts/xprop_trace.py`` on an empty waveform and on an empty netlist,
``scripts/spef_without.py`` on a net list that names no net of the SPEF,
``scripts/def_splice.py`` on a routed DEF without the nets' wire,
``scripts/def_trim.py`` on a freed pin whose wire also joins a kept pin ("net
tie_low_32_net falls apart without the wire on its freed pins") and on an
unparsed line, ``scripts/mask_changes.py`` on a missing GDS, and the readback's
arc check and the spares check as above. ``make reve-case-on-revd`` runs E's
idle-ready case on D's RTL and passes only when the case fails there; it
printed "BENCH FAIL at cycle 51839: eq_ready 0 between beats, 1 expected".

``make reve-masks`` compared D's and E's GDS over the whole die
(``20261221-reve/masks.txt``, picture ``20261221-reve/change.png``)::

   Metal1        8/0  added     6 shapes      0.292 um2  removed     3 shapes      0.137 um2
   Via1         19/0  added     7 shapes      0.253 um2  removed     3 shapes      0.108 um2
   Metal2       10/0  added    37 shapes    111.665 um2  removed    19 shapes      2.674 um2
   Via2         29/0  added    50 shapes      1.805 um2  removed    13 shapes      0.469 um2
   Metal3       30/0  added    25 shapes     58.112 um2  removed     5 shapes      9.861 um2
   masks changed: 5 (Metal1 Via1 Metal2 Via2 Metal3)

9. Not checked
==============

The release sign-off of the five levels was not run, since revision E's open
item would fail it. The timing trials of section 3 ran in the work tree with
``--only slack``, not as whole runs; only the first, with ``eq_valid`` taken
from the port, ran whole. As at every level over 10,000 cells, the DRC leaves
out the kit's extra rules and density, and the SRAM macros are black boxes to
DRC and LVS. The four-state trace covers the first 2,000 ns of the run, where
the first unknown falls; the four-state run itself covers all of it.
