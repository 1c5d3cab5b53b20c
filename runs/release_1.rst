=====================
Release 1.0 runs
=====================

Release 1.0 is layout final-12 (RTL e61e908, flow at commit 1e5e09d). The
runs below read it or rebuilt it. Each used the sign-off command
``signoff 1.6d`` on a copy of the build folder, as ``-D build=...`` allows.

1. Release bars
===============

``signoff run signoff/weardec.toml --release`` (run ``weardec_release``,
21 minutes) passed with nothing open:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1248 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS weardec: 30 passed; not applicable: frozen, rebuilt, levels, faults

2. Rebuild from a clean checkout
================================

``make signoff`` ran in a fresh clone of commit 91114ba with an empty build
folder. It synthesized the RTL, built the layout, ran the whole sign-off and
``make checks``, and ended with exit 0 after 26 minutes 17 seconds (12:59 to
13:25 on a machine shared with two other sign-off runs):

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS weardec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   bad_inputs: 0 of 7 checks did not fail as they must

Every figure of its report equals that of run ``weardec_5`` but the
simulator's run time. The lock check has nothing to compare in a clone
outside the project's workspace, so it is not applicable there; it passed in
``weardec_5`` and ``weardec_release``. Later commits change documents and a
comment of ``flow/pdn.tcl`` only, which changes no shape of the layout.

3. Extra DRC rules
==================

``signoff run signoff/weardec_extra.toml`` (run ``weardec_extra_2``, 52
minutes), which differs from ``signoff/weardec.toml`` only in
``[decks] extra_rules = true``, ran the kit's main and extra rules on the
GDS of final-12 and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3138 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS weardec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The deck ran 862 rules, against 590 without the extra ones. The SRAM macros
are the kit's and were read as black boxes, and density was not checked.

4. Hand-off records
===================

``make views`` built every view of final-12 and read them back against
``weardec_5``: the slack of every mode at every corner lay within 1 ps of the
sign-off's, and the read-back failed as it must on an abstract without
``tdo``. The IR record (``runs/ir_report.rst``) and the memory BIST record
(``runs/mbist_final.rst``) are taken on final-12.
