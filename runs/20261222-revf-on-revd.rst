=====================================================================
Run 20261222-revf-on-revd: revision D's layout at revision F's clocks
=====================================================================

Revision F runs revision E's function at 134.4 MHz (7.4404 ns) with the AXI
clock at 67.2 MHz (14.8808 ns) in revision D's die. Before F's first layout,
revision D's routed layout of release 2.0 (DEF sha256 333741d4) was timed at
F's periods to find which paths break and why. The parasitics are those that
sign-off extracted from the same layout in D's sign-off run ``revd_timing``,
at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners. The constraints
are the functional constraints of commit ec4abb9, which take the periods from
``CORE_PERIOD`` and ``AXI_PERIOD``, with D's hold uncertainty of 60 ps and
transition limit of 1.0 ns, propagated clocks and the 5% derates. The macros
are timed from their Liberty views.

``scripts/revf_on_revd.tcl`` ran in four sessions of the open timing tool, one
for each corner at D's periods and at F's, each in about 50 seconds on four
threads::

   DEF=build/pbex_revd/final/pbex.def \
   SPEF=build/signoff/revd_timing/parasitics/slow_1p08V_125C.spef CORNER=slow \
   CORE_PERIOD=7.4404 AXI_PERIOD=14.8808 \
   openroad -exit -no_splash -threads 4 scripts/revf_on_revd.tcl

The script takes the worst setup and the worst hold path of every endpoint and
puts it in the first class whose rule it meets. It finds the macros by their
masters, the ports by name and the units by the prefix of the endpoint's
instance name. The two port-to-port classes are also queried from their
inputs, so that an endpoint whose worst path starts at a register still
counts there. The classes and their rules are listed below, in the order in
which they are tried.

.. table:: Path classes

   ================================  ==========================================================
   Class                             Rule
   ================================  ==========================================================
   Reset recovery and removal        recovery or removal check
   Column SRAM read into capture     launched by one of the eight column macros
   Burst table read                  launched by the burst table macro
   SRAM inputs                       ends at a macro pin (address, write data, or the enables
                                     and other controls)
   ``eq_`` inputs to ``eq_ready``    from an ``eq_`` input port to ``eq_ready``
   AXI valids to readies             from ``s_axi_*valid`` to ``s_axi_*ready``
   Other AXI paths                   starts or ends at an ``s_axi_`` port, or launched or
                                     captured by ``axi_clk``
   Demappers                         ends in ``g_lane[n].u_soft_demapper``
   Sequencer, register to register   starts and ends in ``u_slot_sequencer``
   LLR stream, map byte, ``eq_``     starts or ends at a port of that interface
   ports
   Scan and reset ports              starts or ends at any other port
   Other, by unit                    the endpoint's ``u_`` unit (``g_lane[n].u_`` for a lane)
   ================================  ==========================================================

The sequencer class holds the one-cycle step and every other path inside the
sequencer. The script also reports the step alone, into the ``pre_owner``
registers. Excerpts of its output are in ``20261222-revf-on-revd/``.

1. Agreement at revision D's periods
====================================

Without ``CORE_PERIOD`` and ``AXI_PERIOD`` the constraints give A to E's
periods, and the script then reproduces D's own figures. The table sets its
results (``20261222-revf-on-revd/revd-period.txt``) beside D's released
figures, which come from the report of sign-off run ``revd_timing`` unless
another source is named.

.. table:: Revision D at 8.1169 ns, this run against D's released figures

   ============================================  ============  ============================  ==========
   Figure                                        Released      Source                        This run
   ============================================  ============  ============================  ==========
   Setup WNS, slow                               +0.4098 ns    sign-off (README +0.410)      +0.410
   Hold WNS, slow                                +0.3099 ns    sign-off                      +0.310
   Setup WNS, fast                               +1.0402 ns    sign-off                      +1.040
   Hold WNS, fast                                +0.0991 ns    sign-off                      +0.099
   Column SRAM read, slow (column 1, bank 1)     +0.525 ns     revision F's clock-tree       +0.525
                                                               settings
   Macro clock after its capture register        0.197 ns      the same                      0.197
   ``eq_symbol_start`` to ``eq_ready``, slow     +0.529 ns     run 20261221-reve, section 5  +0.529
   ``eq_frame_start`` to ``eq_ready``, slow      +0.681 ns     run 20261221-reve, section 5  +0.681
   ``s_axi_wvalid`` to ``s_axi_wready``, slow    +0.4967 ns    sign-off                      +0.497
   ``s_axi_awvalid`` to ``s_axi_awready``, hold  +0.1836 ns    sign-off                      +0.184
   fast
   Recovery, slow                                +4.9261 ns    sign-off                      +4.926
   Removal, fast                                 +0.1585 ns    sign-off                      +0.159
   ============================================  ============  ============================  ==========

Every figure agrees to the last digit that the script prints (1 ps). The
worst setup path is the same as sign-off's (lane 0 demapper
``component_magnitude[16]`` to ``product[55]``), and so is the worst hold path
at the fast corner (``u_column_writer.wr_data[63]`` to column 2, bank 1,
``A_DIN[63]``). The endpoint counts of the classes add up to sign-off's 14,084
setup and 14,060 hold endpoints.

2. Result at revision F's periods
=================================

At 7.4404 ns, 146 setup endpoints fail at the slow corner in five classes, and
no hold endpoint fails at either corner. The table gives the worst slack of
each class, setup at the slow corner and hold at the fast corner, with the
number of failing endpoints (``20261222-revf-on-revd/revf-period-slow.txt``
and ``revf-period-fast.txt``).

.. table:: Revision D at revision F's periods, by class

   ================================  =========  ========  =========  ========  =========
   Class                             Setup,     Failing   Hold,      Failing   Endpoints
                                     slow (ns)            fast (ns)            (setup)
   ================================  =========  ========  =========  ========  =========
   Column SRAM read into capture     -0.151     120       +2.025     0         512
   Burst table read                  +0.626     0         +1.625     0         35
   SRAM inputs, address              +2.509     0         +0.128     0         78
   SRAM inputs, write data           +3.404     0         +0.099     0         547
   SRAM inputs, enables              +1.325     0         +0.286     0         27
   ``eq_`` inputs to ``eq_ready``    -0.147     1         +0.191     0         1
   AXI valids to readies             -0.856     2         +0.184     0         2
   Other AXI paths                   +0.625     0         +0.156     0         134
   Demappers                         -0.267     22        +0.103     0         1,754
   Sequencer, register to register   +0.716     0         +0.100     0         3,211
   LLR stream ports                  +0.383     0         +0.204     0         166
   Map byte ports                    +0.625     0         +0.101     0         19
   ``eq_`` ports, other paths        -0.053     1         +0.167     0         204
   Scan and reset ports              +5.270     0         not timed  0         16
   Reset recovery and removal        +4.250     0         +0.159     0         2,790
   Other, lane 0 permutation         +0.379     0         +0.152     0         111
   Other, lane 1 permutation         +0.260     0         +0.144     0         111
   Other, column memory              +0.497     0         +0.101     0         898
   Other, column writer              +5.187     0         +0.155     0         94
   Other, packer                     +0.923     0         +0.099     0         2,184
   Other, map parser                 +1.034     0         +0.101     0         943
   Other, slot sequencer             +1.329     0         +0.102     0         217
   Other, AXI and core reset         +6.003     0         +0.134     0         6
   synchronizers
   Other, spares                     +4.378     0         +0.119     0         24
   Whole design                      -0.856     146       +0.099     0         14,084
   ================================  =========  ========  =========  ========  =========

The scan and reset ports have no hold check in functional mode. The step into
the twelve ``pre_owner`` registers keeps +0.949 ns (``pre_owner[1]``), and the
worst path of the sequencer class is the map check's walk, from
``claim_final[6]`` to ``frame_abort``.

The hold figures are D's own at both corners, class for class, because every
hold check is taken at one edge and the two clocks keep their 2:1 alignment.
At the fast corner only the AXI readies fail setup (-0.313 ns), and at the slow
corner hold stays at +0.310 ns.

3. Clock arrivals
=================

The macros' clock pins already arrive ahead of the registers on average. The
table gives the mean clock arrival, midway between early and late, which is
the arrival without derate. The registers' mean equals the one that the port
budgets count from.

.. table:: Mean clock arrival, revision D

   ==============================  =====  ==========  ==========
   Sinks                           Count  Slow (ns)   Fast (ns)
   ==============================  =====  ==========  ==========
   ``core_clk`` registers          5,185  1.841       0.773
   ``core_clk`` column macros      8      1.665       0.691
   ``core_clk`` burst table        1      1.510       0.615
   ``axi_clk`` registers           57     1.810       0.779
   ==============================  =====  ==========  ==========

Only the two macros of column 1 arrive later than their own capture registers
by much. The table gives each column macro's worst read path at F's period,
with the macro's late clock arrival and the capture register's early arrival
as the path takes them.

.. table:: Column SRAM read at 7.4404 ns, slow corner, worst path of each macro

   ===============  =========  ========  =============  ===============  ============
   Column, bank     Slack      Failing   Macro clock    Capture clock    Macro later
                    (ns)                 (ns)           (ns)             (ns)
   ===============  =========  ========  =============  ===============  ============
   0, 0             +0.207     0         1.679          1.735            -0.056
   0, 1             +0.112     0         1.680          1.700            -0.020
   1, 0             -0.097     64        1.920          1.679            +0.241
   1, 1             -0.151     56        1.920          1.723            +0.197
   2, 0             +0.184     0         1.612          1.693            -0.081
   2, 1             +0.283     0         1.585          1.748            -0.164
   3, 0             +0.042     0         1.794          1.742            +0.051
   3, 1             +0.158     0         1.793          1.779            +0.014
   ===============  =========  ========  =============  ===============  ============

4. Failing classes and what they mean for revision F
====================================================

The worst path of each failing class is in
``20261222-revf-on-revd/worst-paths.txt``.

4.1 Column SRAM read
--------------------

All 120 failing endpoints are read capture registers of column 1. The worst
path is the macro's access itself::

    0.003    1.920 ^ u_column_memory.g_column[1].g_bank[1].u_sram.u_macro/A_CLK
    6.810    8.730 ^ u_column_memory.g_column[1].g_bank[1].u_sram.u_macro/A_DOUT[55]
    0.008    8.852 ^ u_column_memory.g_column[1].g_bank[1].capture[55]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    0.004    9.164 ^ u_column_memory.g_column[1].g_bank[1].capture[55]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   -0.318    8.701   library setup time
            -0.151   slack (VIOLATED)

Clock to ``A_DOUT`` is 6.810 ns with the derate, and the wire to the capture
register adds 0.12 ns through two inverters, so no RTL change can shorten the
path. For F this is the clock lead on the macros. F's clock-tree settings take
each column macro 0.35 ns ahead of its capture registers. Moved from its
present offset to that lead, column 1, bank 1 gains about 0.55 ns and would
keep about +0.40 ns, and every other macro would keep +0.44 ns or more. This
is an estimate from the offsets above that leaves out the derate's share of
the change. The macros' input paths pay the same amount. At F's period they
keep +1.325 ns on the enables (``A_MEN`` of column 3, bank 0, from the
packer's ``advance``), +2.509 ns on the address and +3.404 ns on the write
data, so about +0.9 ns would remain. Their
hold at the fast corner (+0.099 ns on write data) grows with the lead. The
lead also counts against the 0.6 ns skew limit over all sinks, where D's tree
has 0.472 ns at the slow corner, so it is proved at F's first clock tree.

4.2 ``eq_`` inputs to ``eq_ready``
----------------------------------

The path from ``eq_symbol_start`` misses by 0.147 ns and the one from
``eq_frame_start`` keeps +0.004 ns. With 3.2 ns of input and output delay the
path has 0.790 ns, and D's takes 0.937 ns::

    3.200    5.134 ^ input external delay
    0.109    5.258 ^ input11783/X (sg13g2_buf_8)
    0.241    5.500 v _28157_/X (sg13g2_mux2_1)
    0.206    5.706 v _28161_/X (sg13g2_mux2_1)
    0.056    5.762 ^ rebuffer9143/Y (sg13g2_inv_2)
    0.035    5.796 v rebuffer9144/Y (sg13g2_inv_2)
    0.274    6.070 v output11830/X (sg13g2_dlygate4sd1_1)
    0.001    6.071 v eq_ready (out)
   -3.200    5.924   output external delay
            -0.147   slack (VIOLATED)

Two multiplexers in series and a delay cell as the output cell do not fit, so
this needs F's RTL change. The refusal terms and ``out_of_reset`` become
registers beside the ``eq_`` pins, and one complex gate stands between the
flags and the port. It is timed at F's first placement against the 0.790 ns.
The path's hold at the fast corner is +0.191 ns with D's delay cell in it.

4.3 AXI valids to readies
-------------------------

``s_axi_wready`` misses by 0.856 ns and ``s_axi_awready`` by 0.765 ns at the
slow corner, and both still miss at the fast corner (-0.313 ns). The budget
is 14.8808 - 7.3 - 7.3 - 0.25 = 0.031 ns, and D's path is an input buffer, one
``sg13g2_and3_2``, a ``sg13g2_buf_1`` and the output buffer (0.887 ns). No
gate fits at any corner, so the readies must come from registers in F's RTL.
``s_axi_arready`` is already a register in D and is timed with the other AXI
paths.

4.4 Demappers
-------------

The 22 failing endpoints lie in the second stage of both lanes and the third
stage of lane 1. The failing registers are listed below with their worst
slack.

.. table:: Failing demapper endpoints at 7.4404 ns, slow corner

   ====================================  =====  =========  ================================
   Registers                             Ends   Slack      Worst path starts at
   ====================================  =====  =========  ================================
   lane 0 ``product``                    5      -0.267     ``component_magnitude[16]``
   lane 1 ``product``                    4      -0.176     ``scale[0]``
   lane 0 ``high_threshold``             5      -0.168     ``scale[2]``
   lane 1 ``high_threshold``             1      -0.046     ``scale[1]``
   lane 1 ``inner_threshold``            2      -0.041     ``scale_modulation[0]``
   lane 1 ``out_llr``                    5      -0.056     ``product[91]``
   ====================================  =====  =========  ================================

The worst path has 33 cells between ``component_magnitude[16]`` and
``product[55]``. The first stage has room on the magnitude side, where
``component_magnitude`` keeps +2.635 ns (lane 0) and +2.764 ns (lane 1), but
little on the scale side, where ``scale`` keeps +0.676 ns and +0.304 ns from
the lane select's ``lane_side``. Retiming within the demapper's three stages,
as F plans, can close the paths from ``component_magnitude`` and keep latency
at 7 cycles. The paths from ``scale`` keep only 0.13 to 0.51 ns over the first
two stages together, so the scaling or the thresholds also need a shorter
form. The third stage misses on lane 1 only (lane 0 keeps +0.001 ns). The
packer's stage after it keeps +1.904 ns, but moving work there would cross
into the packer, so this stage must be shortened in place or gain from the
lanes region that F's floorplan trials try.

4.5 ``eq_`` inputs into the column writer
-----------------------------------------

One endpoint outside the plan's list fails. ``eq_symbol_start`` reaches the
writer's ``column_full[2]`` with -0.053 ns, through 3.5 ns of logic after the
3.2 ns input delay. The flag enters at the west edge (y = 581 um), and the path
runs 1.3 mm east to logic at x = 1,298 to 1,358 um in channel A and just above
the array, where ``column_full[2]`` is placed (1,296, 892 um, in channel A
under column 1)::

    3.200    5.134 v input external delay
    0.113    5.260 v input11783/X (sg13g2_buf_8)
    0.255    5.757 ^ rebuffer11134/Y (sg13g2_inv_4)
    0.317    7.326 ^ load_slew12795/X (sg13g2_buf_4)
    0.444    7.770 v _54768_/Y (sg13g2_nand2_1)
    0.351    8.121 v load_slew12796/X (sg13g2_buf_1)
    0.376    8.497 v rebuffer14336/X (sg13g2_buf_2)
    0.156    8.653 ^ _54887_/Y (sg13g2_o21ai_1)
            -0.053   slack (VIOLATED)

This is a matter of placement. F's placement must keep the writer's column
state near the ``eq_`` pins, where F's registered refusal terms also read it,
and the path must be read again at F's first placement.

5. Classes that pass with little margin
=======================================

The burst table read keeps +0.626 ns, with the table's clock 0.33 ns ahead of
the registers' mean. The other AXI paths keep +0.625 ns from
``s_axi_arvalid`` through a ``sg13g2_buf_1`` input buffer into
``u_axi_registers.read_data[6]``, and F's change to the readies must not
lengthen it.
The lane 1 permutation engine keeps +0.260 ns, ``llr_ready`` into the skid
buffer's clock gates +0.383 ns, the lane select's registers +0.497 ns,
``map_valid`` into the parser +0.625 ns and the sequencer +0.716 ns. Core reset recovery keeps +4.250 ns against D's own
target of at least 2 ns. None of these needs a change before F's first
placement, where each is timed again.

6. Not checked
==============

Only the functional mode was timed, at the slow and fast corners. Shift mode,
whose 40 ns period F keeps, and the typical corner were not run. Every figure
is D's layout and extraction with F's constraints. None is a figure of F,
which is placed and routed again from its own RTL. The gains from the clock
lead in section 4.1 are arithmetic on these offsets, not a timed layout. The
script was run from the work tree before it was committed with the record;
``make revf-on-revd SIGNOFF_RUN_D=revd_timing`` runs the same four sessions.
