===============================
Whole sign-off of final-12
===============================

Layout final-12 was built by ``make final`` from an empty build folder at
commit 1e5e09d (RTL e61e908) and is the release layout. The whole run
``signoff run signoff/weardec.toml --record`` read a copy of its results
(run ``weardec_5``, 23 minutes) and ended with
``SIGNOFF PASS weardec: 29 passed``. The record check was not applicable in
that run, since ``--record`` writes ``runs/signoff.csv``. The project's own
checks (``make checks``) ran on the same copy and passed.

1. Runs before it
=================

Run ``weardec_4`` on final-11 had passed with the same configuration. The
first whole run on final-11 failed on crossings alone:

.. code-block:: text

   FAIL  crossings    13 of 14 items passed, 290 s
         fail synchroniser/u_mbist.aborted: u_mbist.u_sv0_collar.failed reaches
         scan_out[6], which is no flip-flop

The new placement had ended chain 6 on SV0's failed flag, whose path to
``scan_out[6]`` is the chain's and is covered by the ``scan_out`` entry. The
synchroniser entry now names its receivers in the TAP (commit 417ab14), and
``--only crossings`` then passed 14 of 14. Final-12 then changed the supply
stacks and pins (``runs/grid.rst``).

2. Figures
==========

The main figures of the run are given in the following table.

================================  =======================================
Figure                            Value
================================  =======================================
Setup slack, slow (all modes)     0.755 ns (func, mbist)
Setup slack, slow, scan modes     1.596 ns
Hold slack, fast (all modes)      0.098 ns
Clock skew, port skew             0.167 ns, 0.108 ns
Clock slew at typical             55.3 ps
Power (workload, typical)         56.22 mW, of which SRAMs 11.71 mW
                                  and clock network 9.75 mW
Static drop, VDD and VSS          0.39% (4.63 mV) and 0.40% (4.84 mV)
Placed cells, cell area           55,634, 937,234 um2
Utilization (cells and macros)    58.5%
Die                               2,286.0 x 1,524.0 um (3,483,864 um2)
DRC (main deck), LVS, antennas    0 markers, pass, 0
Router violations                 0
Lines, branches covered           99.1%, 99.1%
Mutants caught                    27 of 30, 17 of 20
Goals                             die area, 56.5 M steps/s, 4 header cycles
================================  =======================================

Lines of the report:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 322 s
   PASS  ir           2 of 2 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 1353 s
   PASS  lvs          13 of 13 items passed, 1367 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS weardec: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

The project's checks gave the results in the following table.

===================  ==============================================================
Check                Result
===================  ==============================================================
Reset X check        RTL and final netlist, 4 of 4 cases each, no unknown output
Scan flush           16 chains (14 of 509 flops, 500 and 59), all flush and capture
Memory BIST          final netlist, 6 of 6 runs, fault-free and with stuck bits
Clock report         clk skew 0.390 ns slow, 0.160 ns fast, over all sinks
Hold buffers         1.915% of cell area
Bad inputs           each of the 7 checks fails on its bad input
===================  ==============================================================

3. What this run leaves out
===========================

The kit's extra DRC rules are left out of this run (``[decks] extra_rules``
is false, as at a release of this size). They ran once on final-12 with
``signoff/weardec_extra.toml`` and found no marker
(``runs/release_1.rst``). Density rules were not run,
because the layout carries no metal fill. Power and drop are taken at the
typical corner on the simulated workload, with the kit's Liberty views of
the SRAMs, so the SRAM share of the power is an estimate.
