==================
Pokhara-BEX: Runs
==================

1. Runs
=======

Each run below is named by its date and stage and was made from the commit
given. Slack is at the slow corner for setup and at the fast corner for hold,
from the flow's own reports unless the sign-off command is named. Area is the
standard-cell area without fill. Records of the runs that decided something
follow the table.

.. table:: Runs of revision A

   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================
   Run                        Commit    Stage        WNS (ns)   TNS (ns)   Hold      Overflow    DRC      Area (um2)   Record
   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================
   20261220-synth             a1767f0   synthesis    +0.11 (e)  0          n/a       n/a         n/a      517,190      ``20261220-first-synthesis.rst``
   20261220-place             a1767f0   placement    +0.366     0          n/a       n/a         n/a      674,523      ``20261220-first-placement.rst``
   20261220-route             b5b2011   sign-off     +0.445     0          +0.062    0           0        684,660      ``20261220-route.rst``
   20261220-revb              8e7a291   sign-off     +0.445     0          +0.033    0           0        686,072      ``20261220-revb.rst``
   20261220-regions           a005c24    sign-off     +0.431     0          +0.039    10 (grt)    0        698,199      ``20261220-regions.rst``
   20261220-regions-revb      a005c24    sign-off     +0.431     0          +0.019    10 (grt)    0        699,965      ``20261220-regions.rst``
   20261221-revc              f51eea0    sign-off     +0.431     0          +0.052    10 (grt)    0        703,216      ``20261221-revc.rst``
   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================

(e) is the synthesis tool's estimate of the layout. Runs 20261220-revb and
20261220-regions-revb are revision B, judged with 60 ps of hold uncertainty.
Run 20261221-revc is revision C, judged like revision B; its overflow is that
of revision A's global route, which the ECO stage keeps, and the same run
rebuilt revisions A and B equal to the regions runs.
Overflow is that of global routing, in tracks. Runs 20261220-route and
20261220-revb routed with no reserve, and the regions runs with 30% on Metal2
and Metal3 and 15% above.

.. table:: Runs of revision D

   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================
   Run                        Commit    Stage        WNS (ns)   TNS (ns)   Hold      Overflow    DRC      Area (um2)   Record
   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================
   20261221-revd-first        none      grt          +0.055     0          n/a       281 (grt)   n/a      n/a          ``20261221-revd.rst``, section 3
   20261221-revd-trials       none      grt          see rec.   0          n/a       1 to 1,908  n/a      n/a          ``20261221-revd.rst``, section 3
   20261221-revd-e9           436fa20   sign-off     +0.229     0          +0.070    16 (grt)    0        676,580      ``20261221-revd.rst``, section 3
   20261221-revd              9a3a555   sign-off     +0.410     0          +0.054    1 (grt)     0        671,132      ``20261221-revd.rst``
   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================

Revision D is judged like revision B. Run 20261221-revd-first was revision
A's floorplan in D's outline, and the trials of section 3 of the record each
changed one cause of its overflow. Their settings were kept beside the build
and not committed: the trials up to e9 ran before the commit of e9's
settings, and the later ones changed one setting of commit 436fa20. Run 20261221-revd-e9 was the first whole sign-off of
revision D, on the settings of trial e9, and passed; it fixed the outline and
the utilization target. Its figures were recorded and then renewed by run
20261221-revd, which also rebuilt revisions A, B and C equal to run
20261221-revc.

The runs of revision E start from revision D's routed layout of run
20261221-revd, rebuilt equal to it, and change no cell. Their overflow and
DRC columns give the router's markers in the scratch session of the change.

.. table:: Runs of revision E

   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================
   Run                        Commit    Stage        WNS (ns)   TNS (ns)   Hold      Overflow    DRC      Area (um2)   Record
   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================
   20261221-reve-port         none      sign-off     +0.099     0          +0.054    n/a         0        671,132      ``20261221-reve.rst``, section 3
   20261221-reve-trials       none      sign-off     see rec.   see rec.   +0.054    n/a         n/a      671,132      ``20261221-reve.rst``, section 3
   20261221-reve              f5a4846   sign-off     -0.036     -0.036     +0.054    n/a         0        671,132      ``20261221-reve.rst``
   20261221-reve2-trial       none      sign-off     +0.037     0          +0.054    n/a         0        671,132      ``20261221-reve2.rst``, section 7
   20261221-reve2             ed37df1   sign-off     +0.037     0          +0.054    n/a         0        671,132      ``20261221-reve2.rst``
   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================

Run 20261221-reve-port was the first whole sign-off of revision E, in the
work tree, with ``eq_valid`` taken from the port's own net; it failed only the
port buffer item of ``electrical`` and the record check, which had no row for
the level yet. The trials of section 3 of the record each built one
form of the change in a folder of its own and timed it with ``--only slack``;
their forms were set in ``flow/settings_reve.tcl`` beside the build and not
committed. Run 20261221-reve rebuilt all five levels from a clean checkout,
with revisions A to D equal to release 2.0, and recorded ``runs/signoff.csv``.
Run 20261221-reve2-trial built the form with the spare multiplexer between D's
output inverters in the work tree and ran the whole sign-off of
``pbex_reve`` on it. Run 20261221-reve2 rebuilt all five levels from a clean
checkout with that form and recorded ``runs/signoff.csv`` again.

The runs of revision F time revision D's layout at F's clocks, then lay out
F from RTL in D's die. The layout runs ran in the work tree, each a ``make
revf-final`` of about three minutes, and are described in their record by
stage.

.. table:: Runs of revision F

   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================
   Run                        Commit    Stage        WNS (ns)   TNS (ns)   Hold      Overflow    DRC      Area (um2)   Record
   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================
   20261222-revf-on-revd      0edea77   D timed      -0.856     see rec.   +0.099    n/a         n/a      671,132      ``20261222-revf-on-revd.rst``
   20261222-revf-e-rtl        none      final        -0.996     -2.62      +0.081    5 (grt)     n/a      n/a          ``20261222-revf-layout.rst``, section 1
   20261222-revf-lanes        none      grt          see rec.   see rec.   n/a       0 to 13     n/a      653,779      ``20261222-revf-layout.rst``, section 2
   20261222-revf-lead         none      final        see rec.   see rec.   see rec.  see rec.    0        see rec.     ``20261222-revf-layout.rst``, section 3
   20261222-revf-first        27d2282   sign-off     +0.145     0          +0.056    n/a         0        670,710      ``20261222-revf-layout.rst``, section 3
   20261222-revf-pins         c327705   sign-off     +0.132     0          +0.054    n/a         n/a      671,121      ``20261222-revf-layout.rst``, section 5
   20261222-revf              c327705   sign-off     +0.132     0          +0.054    n/a         0        671,121      ``20261222-revf.rst``
   20261222-revf2-set         none      sign-off     +0.088     0          +0.074    n/a         n/a      688,770      ``20261222-revf2.rst``, section 2
   20261222-revf2-lists       none      sign-off     +0.043     0          +0.065    n/a         n/a      679,260      ``20261222-revf2.rst``, section 2
   20261222-revf2-held        none      sign-off     -0.033     -0.15      +0.075    n/a         n/a      679,894      ``20261222-revf2.rst``, section 2
   20261222-revf2             86cc020   sign-off     +0.082     0          +0.075    n/a         0        679,897      ``20261222-revf2.rst``
   20261223-revf3-tables      none      final        -0.122     not read   +0.076    n/a         n/a      701,619      ``20261223-revf3.rst``, section 2
   20261223-revf3-queue       none      sign-off     +0.054     0          +0.077    n/a         n/a      656,970      ``20261223-revf3.rst``, section 2
   20261223-revf3-plan        none      sign-off     +0.054     0          +0.089    n/a         n/a      657,050      ``20261223-revf3.rst``, section 2
   20261223-revf3             403acf7   sign-off     +0.054     0          +0.089    n/a         0        657,047      ``20261223-revf3.rst``
   20261223-revf4-work        none      sign-off     +0.110     0          +0.073    n/a         n/a      658,856      ``20261223-revf4.rst``, section 3
   20261223-revf4             ebf361f   sign-off     +0.110     0          +0.073    n/a         0        658,856      ``20261223-revf4.rst``
   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================

Revision F is judged like revision B at its own periods. Run
20261222-revf-on-revd timed revision D's released layout at F's clocks and
built nothing; its hold is D's own. Run 20261222-revf-e-rtl laid out revision
E's RTL at F's periods in D's floorplan, before F's RTL and clock lead. The
lanes runs placed one lanes region against D's floorplan in a build folder of
their own, on a change to the flow that was not kept. The lead runs built the
five forms of the column macros' clock lead. Run 20261222-revf-first was the
first whole sign-off of F; it failed only the record check, which had no row
for the level yet, and the project's clock-tree check failed on 0.621 ns of
skew. Its layout and the lead runs from commit 27d2282 to e9d9ca6 had the pin
placer's pins, not D's. Run 20261222-revf-pins timed the layout with D's pins
by ``signoff run --only parasitics,slack,clocks,electrical``. Run
20261222-revf rebuilt all six levels from a clean checkout, with revisions A
to E equal to release 2.1, and recorded ``runs/signoff.csv``. The revf2 runs
laid out F's corrected RTL in the work tree, timed by ``signoff run --only
slack,electrical``: the set run with a 64-bit set of continuing rectangles,
the lists run with the lists that replaced it, and the held run with the
input buffers of the ``eq_`` path held, whose TNS sums five column read
endpoints. Run 20261222-revf2 rebuilt all six levels from a clean checkout,
with revisions A to E equal to releases 2.1 and 3.0, and recorded
``runs/signoff.csv``.
The revf3 runs laid out the RTL of revision F's row build in the work tree:
the tables run with modulation and boost in the owner tables, judged by the
flow's own report, the queue run with them in a queue, and the plan run
without the planner's hold after a one-pass check. Run 20261223-revf3 rebuilt
all six levels from a clean checkout, with revisions A to E equal to releases
2.1 to 3.1, and recorded ``runs/signoff.csv``.
Run 20261223-revf4-work laid out the RTL of revision F's mended map check in
the work tree, timed by ``signoff run --only slack,electrical``. Run
20261223-revf4 rebuilt all six levels from a clean checkout, with revisions A
to E equal to releases 2.1 to 3.2 and F's DEF equal to the work tree's, and
recorded ``runs/signoff.csv``.

Run 20261220-handoff wrote, read back and timed the hand-off views of both
revisions of run 20261220-regions (``20261220-handoff.rst``).

Run 20261220-release built commit e73f7e3 from a fresh clone and passed the
release sign-off at both levels (``20261220-release.rst``).

Run 20261221-release built commit a15bcb5 from a fresh clone and passed the
release sign-off at all three levels (``20261221-release.rst``).

Run 20261221-release2 built commit f159242 from a fresh clone and passed the
release sign-off at all four levels (``20261221-release2.rst``).

Run 20261221-release3 built commit 6c8ca16 from a fresh clone and passed the
release sign-off at all five levels (``20261221-release3.rst``).

Run 20261222-release4 built commit 696a77a from a fresh clone and passed the
release sign-off at all six levels, with all six layouts equal to run
20261222-revf (``20261222-release4.rst``).

Run 20261223-release5 built commit 658b540 from a fresh clone and passed the
release sign-off at all six levels, with all six layouts equal to run
20261222-revf2 (``20261223-release5.rst``).

Run 20261223-release6 built commit ff18421 from a fresh clone and passed the
release sign-off at all six levels, with all six layouts equal to run
20261223-revf3 (``20261223-release6.rst``).

Run 20261223-release7 built commit f397030 from a fresh clone and passed the
release sign-off at all six levels, with all six layouts equal to run
20261223-revf4 (``20261223-release7.rst``).
