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
   =========================  ========  ===========  =========  =========  ========  ==========  =======  ===========  =====================================

(e) is the synthesis tool's estimate of the layout. Run 20261220-revb is
revision B, judged with 60 ps of hold uncertainty.
