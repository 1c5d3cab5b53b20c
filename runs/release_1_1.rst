=====================
Release 1.1 runs
=====================

Release 1.1 is layout final-14 (RTL e61e908, flow at commit f3f1a11). The
runs below read it or rebuilt it. Each used the sign-off command
``signoff 1.6d`` on a copy of the build folder, as ``-D build=...`` allows,
unless the run was a ``make`` target in the build folder itself. The
recovery that led to final-14 is recorded in ``runs/recovery.rst``.

1. Sign-off
===========

``signoff run signoff/weardec.toml --record`` (run ``weardec_7``) gave
``SIGNOFF PASS`` and wrote ``runs/signoff.csv``. The release 1.1 goals of
``signoff/weardec.toml`` passed with it:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 211 s
   PASS  power        5 of 5 items passed, 486 s
   PASS  ir           2 of 2 items passed, 613 s
   PASS  drc          3 of 3 items passed, 855 s
   PASS  lvs          13 of 13 items passed, 862 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS weardec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures are 52,173 placed instances, setup slack 0.898 ns at the
slow corner and hold slack 0.071 ns at the fast corner in every mode,
53.76 mW on the workload with 7.89 mW on the clock network, and a static
drop of 0.383% on VDD and 0.418% on VSS. The earlier run ``weardec_6`` on
final-13 also passed (setup 0.901 ns, hold 0.071 ns, 52,148 instances).

2. Release bars
===============

``signoff run signoff/weardec.toml --release`` (run ``weardec_release14``,
26 minutes on a machine shared with three other runs) passed with nothing
open:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1532 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS weardec: 30 passed; not applicable: frozen, rebuilt, levels, faults

3. Project checks
=================

``make checks`` on final-14 passed. The reset X check, the scan flush of
all 16 chains (14 of 509 flops, one of 500, one of 59), the six memory BIST
runs on the final netlist, the clock report and the hold buffer share
passed, and each of the 7 bad inputs failed as it must. The clock report
gave a skew of 0.276 ns over all ``clk`` sinks at the slow corner and
0.129 ns at the fast one, with ``s_axil_aclk`` 0.051 ns ahead of ``clk`` at
the slow corner, and hold buffers take 1.34% of the cell area.

4. Extra DRC rules
==================

``signoff run signoff/weardec_extra.toml`` (run ``weardec_extra_4``, 48
minutes), which differs from ``signoff/weardec.toml`` only in
``[decks] extra_rules = true``, ran the kit's main and extra rules on the
GDS of final-14 and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2861 s
   SIGNOFF PASS weardec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The deck's reports hold 862 rule categories with no item. The SRAM macros
are the kit's and were read as black boxes, and density was not checked.
An earlier run on final-13 was stopped when final-14 replaced it.

5. Rebuild from a clean checkout
================================

``make signoff`` ran in a fresh clone of commit 408d51d with an empty build
folder. It synthesized the RTL, built the layout, ran the whole sign-off and
``make checks``, and ended with exit 0 after 30 minutes 37 seconds (18:08 to
18:39 on a machine shared with three other sign-off and view runs):

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS weardec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   bad_inputs: 0 of 7 checks did not fail as they must

Its ``final.def`` has the digest of final-14's (c12085bc...), so the clone
rebuilt the released layout byte for byte. The lock check has nothing to
compare in a clone outside the project's workspace, so it is not applicable
there; it passed in ``weardec_7`` and ``weardec_release14``. Later commits
change records and documents only.

6. Hand-off records
===================

``make views THREADS=6`` at commit 408d51d built the views of final-14
against ``weardec_7`` and read them back (views ``views14``). Every
read-back check passed, the slack of all four modes at all three corners
lay within 1 ps of the sign-off run's, and every pin check passed. Each
check failed as it must on its bad input, an abstract without ``tdo``, the
fully obstructed abstract and a model with one setup arc scaled by 1.5. The
worst difference of a timing model from flat timing, the listed arcs of
``scan_out`` and ``trst_n`` to ``tdo`` apart, is 0.084 ns (``scan_in[12]``
setup, slow corner) against the bound of 0.17 ns
(``doc/integration.rst`` section 2).

``make pin-access`` placed the abstract of final-14 in a larger top and
connected 12 of 12 supply pins and 219 of 219 signal pins, with no top
shape inside an obstruction. Three Metal2 pins (``s_axil_wdata[1]``,
``scan_out[11]``, ``scan_out[14]``) keep another net's wire 0.28 to 0.40 um
away inside their opening, drawn as it is. ``make pin-access-drc`` ran the
kit's DRC deck on the top merged with the block's GDS, without density and
off-grid rules, and found no violation in 25 minutes.

``make ir-report``, ``make power-groups`` and ``make idle-power`` on
``weardec_7`` renewed ``runs/ir_report.rst`` and the power figures of
``doc/integration.rst`` and ``runs/recovery.rst``, and each failed as it
must on its bad inputs. ``runs/mbist_final.rst`` was renewed from the memory
BIST runs of ``make checks``.
