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
