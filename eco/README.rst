================
ECO inputs
================

1. Revision B
=============

Revision B is a timing ECO on revision A's routed database and changes no RTL
or test, so no patch is kept for it.

2. Revision C
=============

Revision C is a functional ECO on revision B's routed database. Two files
describe it.

.. table:: Files of revision C

   ====================  ============================================================
   File                  Contents
   ====================  ============================================================
   ``revc.patch``        The change to the RTL, reference model, testbench, test
                         cases, bench runs and specification, against the frozen
                         files. ``make revc-source`` applies it to a copy in
                         ``build/pbex_revc/source``, and every hunk must apply
                         exactly.
   ``revc_logic.v``      The same change as logic on revision B's registers, which
                         the stage ``flow/eco_revc.tcl`` synthesizes and inserts.
                         The equivalence check of ``signoff/pbex_revc.toml`` proves
                         the result equal to the patched RTL's own netlist.
   ====================  ============================================================

The patch is written with ``git diff`` from a tree that holds the patched files,
so a change of the frozen files that it touches makes it fail to apply rather
than apply to the wrong lines.

3. Revision E
=============

Revision E is a metal-only ECO on revision D's routed database. It changes one
thing. In revisions A to D, ``eq_ready`` is chosen from ``eq_frame_start`` and
``eq_symbol_start`` in every cycle, also while ``eq_valid`` is low, so the
four-state reset run on a routed netlist passes an unknown flag on to
``eq_ready`` between beats (design review, W-13). In revision E, ``eq_ready``
equals the column writer's out-of-reset flag while ``eq_valid`` is low, and
revision D's value while it is high. One file describes it.

.. table:: Files of revision E

   ====================  ============================================================
   File                  Contents
   ====================  ============================================================
   ``reve.patch``        The change to the column writer, the testbench, a new test
                         case, the specification and the interface notes, against
                         revision D's patched files. ``make reve-source`` applies
                         ``revc.patch``, ``revd/revd.patch`` and then this patch to
                         a copy in ``build/pbex_reve/source``, and every hunk must
                         apply exactly. ``make reve-sim`` runs every bench run of
                         the copy in the simulator.
   ====================  ============================================================

3.1 Changes
-----------

Revision D's selection now drives an internal signal, and ``eq_ready`` is
``eq_valid ? ready_beat : out_of_reset``. The select is kept as a conditional
operator because an unknown ``eq_valid`` then merges both values in four-state
simulation of the RTL, as the gates do. Nothing else in the RTL changes.

The interface notes give ``eq_ready`` its new same-cycle arc from
``eq_valid`` and state that a source must raise ``eq_valid`` without waiting
for ``eq_ready``. An equalizer that waits would form a combinational loop at a
symbol start into a held column. Section 10.2 of the specification gives
``eq_ready`` between beats: low from ``rst_n`` falling until the third rising
edge of ``clk`` after ``rst_n`` rises, and high after it. Its section 3.2
points there. The count agrees with the rule of section 10.2 that the ports
first take a transfer at the fourth edge, and with the resets case,
which finds both ready signals low after the first and second edges and takes
a frame start and a map byte at the fourth.

3.2 Checks of the locked bench
------------------------------

No check of the locked bench needs restating. The checks that judge
``eq_ready`` while ``eq_valid`` may be low are listed below, with the reason
each holds unchanged.

.. table:: Checks of eq_ready between beats

   ==================================  ============================================
   Check                               Why it holds in revision E
   ==================================  ============================================
   Testbench source, every case        It drives the three flags low whenever
                                       ``eq_valid`` is low, where revision D also
                                       gives the out-of-reset flag. Its own check
                                       ("eq_ready low within a symbol") judges
                                       only offered beats.
   Resets case, ``eq_ready`` low       Each of revision D's three values is low
   during a core reset (three places)  while the out-of-reset flag is low, and so
                                       is revision E's between beats.
   Resets case, edges after the core   The flag rises at the third edge in both
   reset release                       revisions, so the value is low after the
                                       first two edges and high after the third,
                                       whether the frame start is offered or not.
   Four-state bench                    It drives the flags unknown between beats
                                       and requires ``eq_ready`` known. On revision
                                       E's RTL ``eq_ready`` is then the
                                       out-of-reset flag. The run passes with 0
                                       unknown control outputs in 4,456 cycles.
   ==================================  ============================================

The aborts, clashes and resets cases read ``eq_ready`` elsewhere only together
with ``eq_valid``, at a transfer or at a held symbol start, where both
revisions give the same value. The scan shift bench ties ``eq_valid`` low and
does not judge ``eq_ready``.

3.3 New test case
-----------------

The case ``idle_ready.svh`` runs after the frames of the backpressure run, in
the same bench run, since the sign-off command allows twelve runs at most. In
every cycle in which ``eq_valid`` is low it drives random flags, data and bin,
and it checks ``eq_ready`` in mid-cycle against a value predicted from
``rst_n`` and ``clk`` alone. It reads no signal inside the design, so it runs
on netlists as well.

It sends four frames of eight symbols with random bin order and 25% idle
cycles. The second has a late FCH reply and a DL-MAP so late that symbol 5 is
held, after an idle of 400 cycles, at a column that row 0 still holds. A core
reset comes in the FCH wait of the third, and the source stays idle over the
release. Every transfer is checked against the reference model as in the other
cases.

The case judges its coverage from the ports and its own state. A held symbol
start proves that its column was full in every idle cycle since the last beat
with ``eq_symbol_last``, and the FCH wait counts from the FCH's last LLR beat to
the first map byte taken. The run fails with fewer than 4,000 idle cycles
checked, 200 of them before a held symbol start, 100 in the FCH wait and 8 in
the core reset, or if any of the three cycles of the release before its third
edge goes unchecked.

With revision D's RTL and revision E's bench the backpressure run fails at the
first idle cycle of a frame in progress:

.. code-block:: text

   BENCH FAIL at cycle 51839: eq_ready 0 between beats, 1 expected (eq_frame_start 1, eq_symbol_start 1, eq_symbol_last 1)

With revision E's RTL every bench run passes in the simulator and under the
sign-off command. In the simulator the new case prints:

.. code-block:: text

   idle cycles checked 9371: 401 before 1 held symbol starts, 585 in the FCH wait
   12 idle cycles checked in the core reset
