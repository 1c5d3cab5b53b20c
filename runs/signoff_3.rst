===============================
Whole sign-off of final-9
===============================

The whole run ``signoff run signoff/weardec.toml --record`` read a copy of
the results of layout final-9 (rebuilt unchanged as run 11, RTL e61e908,
flow and configuration at commit e51045f, with the crossing entries of commit
cfd2ba5 applied) in ``build/signoff/weardec_3``. It took 29 minutes and ended
with ``SIGNOFF PASS weardec: 29 passed``. The project's own checks
(``make checks``) ran on the same layout. The two parts together are what
``make signoff`` runs once the layout is built.

1. Run before it
================

Run ``weardec_2`` read the same layout with the configuration of commit
ceebd8a and failed on crossings alone:

.. code-block:: text

   fail unlisted/scan_capture: 1 crossings with no [[crossing]] entry: trst_n (asynchronous)
        to u_mbist.u_tap_reset_sync.stage1 (tck)
   fail qualified/u_mbist.u_*_collar.fail_address: scan_out[4] takes u_mbist.u_fb1_collar.fail_data
        with no select, enable or clock gate that follows from a listed synchroniser out of clk

The TAP reset synchronizer runs on ``tck`` in scan capture, so its entry now
holds in every mode. The qualified entries matched the chain ends into
``scan_out`` before the entry meant for them, so each qualified entry now
names its receivers. ``--only crossings`` then passed 14 of 14 items, and the
run was stopped and started again as ``weardec_3``.

2. Figures
==========

The main figures of the run are given in the following table.

================================  =====================
Figure                            Value
================================  =====================
Setup slack, slow (all modes)     0.901 ns (func, mbist)
Hold slack, fast (all modes)      0.105 ns
Clock skew, port skew             0.188 ns, 0.108 ns
Clock slew at typical             54.5 ps
Power (workload, typical)         56.6 mW
Static drop, VDD and VSS          0.47% and 0.45%
Placed cells, cell area           54,972, 933,313 um2
Utilization (cells and macros)    58.4%
Die                               2,286.0 x 1,524.0 um
DRC, router violations            0, 0
Lines, branches covered           99.1%, 99.1%
Mutants caught                    26 of 30, 17 of 20
================================  =====================

The project's checks gave the results in the following table.

===================  ==============================================================
Check                Result
===================  ==============================================================
Reset X check        RTL and final netlist, 4 of 4 cases each, no unknown output
Scan flush           16 chains, 7,685 flops, longest 509, all flush and capture
Memory BIST          final netlist, 6 of 6 runs, fault-free and with stuck bits
Clock report         clk skew 0.269 ns slow, 0.115 ns fast; tck in scan shift the same
Hold buffers         1,807 cells, 2.03% of cell area
Bad inputs           each of the 6 checks fails on its bad input
===================  ==============================================================

3. make signoff
===============

``make signoff`` then ran on the same database in ``build/`` (nothing was
rebuilt, since no input's content had changed). Its sign-off run gave
``SIGNOFF PASS weardec: 30 passed``, the record check now comparing the main
figures with ``runs/signoff.csv`` (21 of 21 items within 2%), and
``make checks`` passed every check and bad input, so the target ended with
exit 0.

4. What this run leaves out
===========================

The kit's extra DRC rules were not run on final-9 (``[decks] extra_rules``
is false, as at a release of this size). They were run on final-6 in
``weardec_1`` and found nothing there. Density rules were not checked. The
crossing entries of scheme ``other`` (the direct TAP reset and the chain
ends into ``scan_out``) are taken on their reasons and not verified. The
static drop rests on the macros' Liberty power and the kit's resistances.
