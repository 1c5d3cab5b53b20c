===============================
First whole sign-off run
===============================

The first whole run of ``signoff run signoff/weardec.toml`` read the routed
layout final-6 (RTL e61e908, ``ACS_UNITS`` 32) with the four modes, the scan
insertion entry and no crossing or structure entries yet. It was started while
the flow was still rewriting its results, which matters for LVS below.

1. Verdicts
===========

The checks that did not pass are given in the following table. Every other
check passed: lock, design, size, placement, bench, grid, antenna,
parasitics, equiv, corners, coverage, macros, exceptions, constrained,
clocks, gatesim, sdc, mutants, power, routing, ir and rtl.

===========  ======================================================================
Check        Finding
===========  ======================================================================
structure    4 constant outputs (``s_axil_bresp``, ``s_axil_rresp``) and 32 unread
             inputs (AXI4-Lite address bits 1:0, protection, unused data and
             strobe bits), all by design but not listed
crossings    1,031 crossings with no entry in ``func`` and ``mbist``: the resets,
             the TAP to BIST toggles, status and results, clk to s_axil_aclk,
             and every chain end into ``scan_out``
electrical   3 pins over the slew limit (2.601 ns against 2.507) and one driver
             over 300 fF (404.7 fF at the slow corner), in every mode
slack        hold -0.013 ns in both scan modes at the fast corner, on
             ``scan_in[9]`` into a minimum-tree flop's ``SCD``
lvs          the run stopped inside the check, on a standard cell that the
             database named and the GDS did not hold
===========  ======================================================================

2. Causes and fixes
===================

The structure findings are the register file's fixed OKAY responses and the
pins that no register uses. They are now listed under ``[[allow]]`` with their
reasons. The crossing findings were mostly the synchronous clk to s_axil_aclk
paths, which ``related_clocks`` now declares, and the TAP to BIST paths, which
now carry synchronizer and qualified entries. The chain ends into ``scan_out``
are listed as ``other`` for the functional modes, where nothing samples them.

The LVS stop came from the flow rewriting ``final.def`` and the GDS during
the run, so that the two files came from different layouts (a later check of
the rewritten pair found every master in the GDS). Sign-off now reads the
results through a ``build`` variable, so that a run can read a copy while the
flow goes on.

The electrical and hold misses are layout work for the next run.

3. Figures
==========

The power and drop figures of this run are given in the following table. The
power is the workload run's, at the typical corner, with activity counted
over the four frames of the power virus.

==========================  ===========
Figure                      Value
==========================  ===========
Power                       55.0 mW
Static drop, VDD            5.08 mV (0.42%)
Static drop, VSS            5.15 mV (0.43%)
Limit at this power         19.2 mV (1.6%)
Mutants                     27 of 30 and 17 of 20 caught
Coverage                    lines 98.5%, branches 97.3% (bench run before)
==========================  ===========

The drop leaves 14 mV of the 19.2 mV budget, so the grid of section 9 of the
specification needs no change for the drop. DRC with the kit's extra rules
was still running when this record was written.
