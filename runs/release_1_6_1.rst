=======================
Release 1.6.1 runs
=======================

Release 1.6.1 is a new layout of the square derivative ``weardec_square``,
square-3, on release 1.5's RTL (commit ae73600) and release 1.6's outline
of 1,779.0 um square. It closes the layout items that release 1.6 left open
on the square: the abstract's read-back on the north pins, the TAP moved
after global placement, the balance of ``s_axil_aclk`` at 1 ps inside its
rule and the openings of rows 2 to 4 at up to 104% of their tracks. The
RTL, constraints, limits and lock are unchanged, and main still rebuilds
the 3:2 block's layout final-17 byte for byte (DEF 75bb448f, GDS 04af0862).
Square-3 was built by the flow at commit 6a4ae17 (DEF c118e261, GDS
8b755870). Every sign-off run used ``signoff 1.6d``.

1. Changes
==========

The changes of release 1.6.1 and their causes are the following:

- North pins: the 107 pins take Metal2 and Metal4 in turn at 0.96 um, so
  that the pins of one layer stand 1.92 um apart and the abstract's
  openings around them, 1.40 um wide, no longer overlap. On square-2 every
  north pin was on Metal2 at 0.96 um, and on 35 of them a wire of the pin
  turned inside the neighbour's opening and stayed obstructed 0.16 um from
  that pin (``doc/plan.rst`` section 13.4).
- TAP regions: the TAP is split by its nets into two placement regions that
  global placement honours from its start, its controller beside the test
  pins and its data registers in channel S among the collars whose results
  they capture. Square-2 moved all its flip-flops beside the pins after
  global placement, and 244 of its nets then crossed row 4.
- Gap reserve: the global route keeps 25% of Metal2 and 30% of Metal4 free
  in the gap through rows 2 and 3, where detailed routing had filled
  Metal4 to 104%.
- Clock balance: the balance after the tree runs at the slow corner's
  sign-off capacitance and stops at a gap of zero, and the ECO balances
  ``s_axil_aclk`` and the three test clock groups again on the extracted
  layout, to 0.05 ns.
- Spares: the planner keeps its clusters out of the placement regions,
  where detailed placement had pushed one aside.
- Checks: the clock report holds the balance and the test groups to 0.10 ns
  on the square, the placed-layout check and ``check-regions`` hold the
  TAP's registers near their anchors, and the floorplan check has five
  bad inputs of its scan targets. Each fails on its bad input.
- CI: the five steps of ``make ci`` run side by side, and so do the four
  checks of each placed layout.
- Layout picture: all ten SRAMs are labelled and the cells show under the
  grid. The picture script now draws in a GUI of its own, because a batch
  session had ignored its display controls.

The 3:2 block's layout was rebuilt after the first changes of the shared
scripts, at commit 5c2d99b and in the fresh clone of section 12, and stayed
byte for byte each time.

2. Layout trials
================

Each trial was run through global route and most through the ECO, from the
same synthesis. The trials are given in ``doc/plan.rst`` section 13.10. The
flow's own setup slack at the slow corner after the tree and after repair
on global routes, at 1.12 times the nominal capacitance, and the outcome
are given in the following table.

=====  ==============  ==========================================================
Trial  Setup (ns)      Outcome
=====  ==============  ==========================================================
O      0.97, 0.85      global route only; the data registers' region then moved
                       120 um east, nearer the collars' result registers
P      0.97, 0.85      routed; TAP's test group 0.20 ns after the multiplexers'
Q      0.76, 0.81      routed; gap's Metal4 at 103.3% and 100.0%
R      0.97, 0.85      ``weardec_square_4``: SIGNOFF PASS, setup 1.016 ns, hold
                       0.056 ns, but ``check-spares`` failed at 258.7 um
S      0.92, 0.83      ``s_axil_aclk`` 0.097 ns before ``clk`` at the slow corner
T      0.92, 0.83      ``s_axil_aclk`` 0.216 ns after ``clk`` at the slow corner
U      0.92, 0.83      square-3
=====  ==============  ==========================================================

Trial Q held the BIST controller's state registers in a region of their own
beside the TAP's data registers. About 30 more of the Viterbi's nets then
crossed row 2, most of them at its east end, and detailed routing put 155
nets on Metal4 in row 2's gap, so it was dropped. Trial R was signed off
before its project checks had run. Its spare check then failed, because detailed
placement had pushed the TAP unit's spare cluster 46 um out of the data
registers' region, and six flip-flops of SB1's collar ended up to 258.7 um
from a full cluster. The planner now keeps clusters out of regions (trial
S), which moved the clock tree enough to leave ``s_axil_aclk`` 0.097 ns
early on the extraction, 3 ps inside the new bound. The ECO therefore
balances ``s_axil_aclk`` too. Trial T did so one buffer at a time, but the
timing that it read back after an insertion lagged behind it, and three
buffers ended 0.216 ns late. Square-3 counts the buffers once from the
extracted gap.

3. North pins and the abstract
==============================

The abstract opens each layer's obstruction around a pin by the layer's
widest spacing, 0.60 um on Metal2 and Metal4, so the opening around a 0.20
um pin is 1.40 um wide. At 0.96 um on one layer the openings of
neighbouring pins overlapped, and on 35 pins of square-2 a wire of the pin
turned inside the next pin's opening and stayed obstructed 0.16 um from
that pin. Pins of one layer now stand 1.92 um apart, one opening and one
track, and the 107 pins take the two upright signal layers in turn to stay
inside the 144.3 um segment (``doc/plan.rst`` section 13.4). The abstract
writer did not change, so the 3:2 block's views were not written again.
The read-back of the views on the north pins before and after is given in
the following table.

========================  ==================================  ==================================
Figure                    square-2                            square-3
========================  ==================================  ==================================
North pins                107 on Metal2 at 0.96 um            54 on Metal2 and 53 on Metal4, in
                                                              turn, 1.92 um apart on each layer
``lef_pin_access``        fail, 35 of 231 pin shapes          pass, 0 of 231
Read-back checks passed   44 of 45                            45 of 45
Pin access trial          219 of 219 signal, 12 of 12 supply  219 of 219 signal, 12 of 12 supply
Pin access DRC            no marker                           no marker
========================  ==================================  ==================================

4. TAP groups and the row 4 opening
===================================

The TAP's registers were divided by their nets. The controller's state
register, the instruction register and its shift stage and ``tdo`` (13
flip-flops) are reached from the test pins and drive only decodes. The data
register, the BIST_CTRL and BIST_SELECT update registers and the
synchronizers of the BIST status (135 flip-flops) capture BIST_RESULT, the
result register of one collar chosen by BIST_SELECT, and BIST_STATUS, and
drive the BIST controller. Each group is held in a placement region from
global placement on (``flow/regions.tcl``), and the checks hold each within
its bound of an anchor, given in the following table for square-3.

==============  =====  ==========================  ===================================  =====  =====
Group           Cells  Region (um)                 Anchor                               Bound  Worst
==============  =====  ==========================  ===================================  =====  =====
controller      13     x 508 to 628, y 21 to 81    centre of ``tck``, ``trst_n``,       200    150.8
                                                   ``tms``, ``tdi`` and ``tdo``
data registers  135    x 720 to 900, y 610 to 700  centre of the ten collars' result    250    185.6
                                                   registers
==============  =====  ==========================  ===================================  =====  =====

Each check failed as it must with one flip-flop of its group moved away,
on the placed layout (``make OUTLINE=square check-placed``) and on the
final one (``check-regions``). The nets through row 4 by unit, from ``make
OUTLINE=square gap-budget``, are given in the following table.

===============================  ========  ========
Nets through row 4               square-2  square-3
===============================  ========  ========
All                              580       336
In the opening                   278       185
TAP alone                        244       15
TAP alone, in the opening        168       15
TAP with the memory BIST         17        18
===============================  ========  ========

5. Clock balance
================

The balance after the tree now runs at the slow corner's sign-off
capacitance and stops at a gap of zero on the estimate, and the ECO counts
the buffers that ``s_axil_aclk`` still needs from the extracted gap and
balances the test groups. The mean insertions of the clock report (``make
OUTLINE=square check-clocks``, final DEF and SPEF), which now holds both to
0.10 ns on the square, are given in the following table in ns.

=====================================  ==============  ==============
Figure                                 square-2        square-3
=====================================  ==============  ==============
``s_axil_aclk`` less ``clk``, slow     -0.149          +0.018
``s_axil_aclk`` less ``clk``, fast     -0.036          +0.055
Test groups spread, slow               0.143           0.043
Test groups spread, fast               0.029           0.065
=====================================  ==============  ==============

The report's own lines for square-3 are the following:

.. code-block:: text

   BALANCE slow  func       s_axil_aclk minus clk mean insertion at registers   0.018
   BALANCE fast  func       s_axil_aclk minus clk mean insertion at registers   0.055
   TEST_GROUPS slow  scan_shift clk   1.906 aclk   1.900 tap   1.863 spread   0.043
   TEST_GROUPS fast  scan_shift clk   0.830 aclk   0.872 tap   0.806 spread   0.065

Final-17 reads 0.162 and 0.054 ns and a test spread of 0.109 ns at the slow
corner, and is held to neither bound.

6. Gap budget
=============

The routed nets through each opening of rows 2 to 4, over the opening's
derated tracks, are given in the following table for both layouts. The
limit is 95%.

=====  ============  ===================  ===================  ===================  ===================
Row    Opening       Metal2, square-2     Metal2, square-3     Metal4, square-2     Metal4, square-3
=====  ============  ===================  ===================  ===================  ===================
2      west column   29/52 (55.8%)        46/52 (88.5%)        44/59 (74.6%)        55/59 (93.2%)
2      gap           107/133 (80.5%)      120/133 (90.2%)      153/150 (102.0%)     142/150 (94.7%)
2      east end      53/152 (34.9%)       59/152 (38.8%)       112/171 (65.5%)      122/171 (71.3%)
3      west strip    4/215 (1.9%)         18/215 (8.4%)        70/242 (28.9%)       64/242 (26.4%)
3      gap           102/133 (76.7%)      117/133 (88.0%)      156/150 (104.0%)     135/150 (90.0%)
3      east passage  60/281 (21.4%)       54/281 (19.2%)       172/316 (54.4%)      150/316 (47.5%)
4      west strip    50/215 (23.3%)       18/215 (8.4%)        61/242 (25.2%)       37/242 (15.3%)
4      opening       133/133 (100.0%)     66/133 (49.6%)       145/150 (96.7%)      119/150 (79.3%)
4      east passage  83/281 (29.5%)       44/281 (15.7%)       113/316 (35.8%)      55/316 (17.4%)
=====  ============  ===================  ===================  ===================  ===================

The larger reserve in the gap made the global route use both layers of the
gap more evenly and sent about 30 more nets through row 2's west column,
now at 93.2% on Metal4. Detailed routing still moved some of the gap's nets
from Metal2 to Metal4, but fewer than on square-2. The TAP's data registers in channel S
took about 90 nets out of the row 4 opening. The global route ends with 15
gcell edges over their capacity, the tightest at 110% in row 3's gap, where
the larger reserve applies, and detailed routing and the ECO ended with no
violation. Row 2's gap is the fullest opening, at 94.7% on Metal4.

7. Sign-off
===========

``signoff run signoff/weardec_square.toml --record`` on square-3
(``weardec_square_5``) ended as follows:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS weardec_square: 30 passed; not applicable: frozen, rebuilt, levels, record

The release run and the extra DRC rules on square-3, and the release run of
the 3:2 block on final-17 rebuilt from main, ended as follows:

.. code-block:: text

   weardec_square_release5   SIGNOFF PASS weardec_square: 31 passed; not applicable: frozen, rebuilt, levels
   weardec_square_extra_3    SIGNOFF PASS weardec_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   weardec_release19         SIGNOFF PASS weardec: 32 passed; not applicable: rebuilt, levels

``signoff/weardec_square_extra.toml`` ran whole on square-3, with no other
sign-off run on the machine, in 51 minutes 25 seconds. Its DRC ran the
kit's 862 rules and found no marker. Release 1.6 had run it with ``--only
drc`` after a whole run beside other runs ran out of memory.

The release run ``weardec_square_release4`` of trial R, started beside the
record run ``weardec_square_4``, failed its ``record`` check on two figures,
because it compared them with square-2's rows before the record run had
written trial R's. ``weardec_square_release5`` was therefore started after
``weardec_square_5`` had recorded square-3's rows.

8. Figures against square-2 and final-17
========================================

The figures of square-3, square-2 and final-17 are given in the following
table, from their sign-off runs ``weardec_square_5``, ``weardec_square_3``
and ``weardec_release19``.

=====================================  ============  ============  ============
Figure                                 final-17      square-2      square-3
=====================================  ============  ============  ============
Setup slack, slow, all modes (ns)      0.928         0.929         0.887
Hold slack, fast, all modes (ns)       0.062         0.064         0.034
Clock skew, clk (ns)                   0.254         0.222         0.233
Placed instances                       52,888        52,896        52,725
Cell area (um2)                        910,243       914,087       907,670
Wire length (mm)                       3,139         3,581         3,381
Clock power, workload (mW)             7.50          7.59          7.34
Power, workload, typ (mW)              53.64         54.57         54.24
Static drop, VDD / VSS                 0.38%/0.35%   0.41%/0.37%   0.38%/0.36%
Router violations, antennas            0, 0          0, 0          0, 0
=====================================  ============  ============  ============

The wire is 200 mm shorter than square-2's, 87 mm of it on Metal4 and 53
mm on Metal5. The TAP's 244 nets no longer cross row 4, but the share of
each change in the wire length was not measured. The hold slack fell to 0.034 ns: the ECO's hold repair
stopped at 0.08 ns on the flow's extraction, and sign-off's fast corner read
the same endpoint 0.05 ns shorter.

9. Worst paths
==============

The worst paths of square-3 in run ``weardec_square_5`` are the following:

- Setup, slow corner, ``func`` and ``mbist``: ``u_sb1.u_ram`` read data to
  ``u_input.u_fifo.dout1[6]``, 0.887 ns, the SRAM read path that section
  12 of the plan expects to bind.
- Setup, slow corner, ``scan_shift`` and ``scan_capture``: ``trst_n`` to
  ``u_tap.tdo``, 1.860 ns.
- Hold, fast corner, every mode: ``u_output.u_pack.octet_index[6]`` to
  ``u_fb0.u_ram`` address 5, 0.034 ns.
- Hold, slow corner: ``u_input.u_fifo.write_word[0]`` to ``u_sb0.u_ram``,
  0.162 ns.
- Recovery, slow corner: ``u_rst_sync.stage2`` to
  ``u_output.u_stream.dout_select``, 3.064 ns.

10. Project checks
==================

``make OUTLINE=square checks`` passed on square-3 with every bad input
failing as it must, in 46 minutes beside the sign-off runs: reset X check
on the RTL and the netlist, scan flush of all 16 chains, memory BIST on the
final netlist, clock report with its two new bounds, hold buffers (0.72% of
the cell area), counters, spares and their reach, reset paths, SDC size,
equivalence of the final netlist, the TAP regions and the bad inputs. The
floorplan and placed-layout checks of square-3 (``make OUTLINE=square
check-floorplan check-placed``) passed, each of the five new scan bad
inputs and the two region bad inputs failing with its own FAIL line. The
spare check reads 658 cells in 38 clusters, every flop within 241.6 um of a
full cluster, and every flop of the ``s_axil_aclk`` and ``tck`` trees
within 393.4 um of a spare flop on its own tree.

11. Hand-off records
====================

The square's hand-off records were renewed from square-3, as given in the
following table.

==============================  ===============================  ================================================
Record                          Run                              Result
==============================  ===============================  ================================================
Views, read-back                ``make OUTLINE=square views``    45 of 45 checks pass, ``lef_pin_access`` on all
                                                                 231 pin shapes; three bad inputs fail
Timing models                   ``view-model-check``             pass at all three corners, worst 0.044 ns
                                                                 against the 0.17 ns bound
Pin access trial                ``make OUTLINE=square            219 of 219 signal and 12 of 12 supply pins
                                pin-access``                     joined, no router marker
Pin access DRC                  ``pin-access-drc``               no marker in the merged top
Memory BIST on final netlist    ``make OUTLINE=square            6 of 6 runs, 16 of 16 results as predicted
                                check-mbist``                    (``runs/mbist_square.rst``)
IR record and drop maps         ``make OUTLINE=square            ``runs/ir_report_square.rst``
                                ir-report``
Integration datasheet           ``weardec_square_5``             ``doc/integration.rst`` section 8
Layout picture                  ``scripts/layout_image.tcl``     ``runs/routed_square.png``, ten macros labelled
==============================  ===============================  ================================================

The views were read back against ``weardec_square_5``'s report, whose
folder holds the DEF and GDS digests that ``make signoff-layout`` writes
beside a report. The slack of all four modes at all three corners lay
within 1 ps of the sign-off run's, and the SDC views hold 12,407 to 20,294
bytes.

.. image:: routed_square.png
   :width: 520
   :alt: routed layout square-3

12. Rebuild from a clean checkout and CI
========================================

``make BUILD=DIR signoff`` was run in a fresh clone of commit 7611a78
with an empty build folder outside the clone. It synthesized once,
built both layouts side by side, signed each off and ran the project's
checks on each, every bad input failing as it must, and passed (exit 0)
in 71 minutes 47 seconds, with the hand-off runs of section 11 beside it
for most of that time. The sign-off lock check had nothing to compare in
the clone and was not applicable.

The results are given in the following table.

==========  ==========================  ===========  ===========  ======================
Layout      Sign-off                    DEF          GDS          Same as
==========  ==========================  ===========  ===========  ======================
final-17    SIGNOFF PASS, 31 checks     75bb448f     04af0862     release 1.5, byte for
                                                                  byte
square-3    SIGNOFF PASS, 30 checks     c118e261     8b755870     ``weardec_square_5``'s
                                                                  layout, byte for byte
==========  ==========================  ===========  ===========  ======================

``make ci`` now starts its five steps at once, each as a make below the one
that holds the build folder's lock, with its output in ``build/ci/STEP.log``
and its seconds printed as it ends, and each layout's four checks after
placement run side by side. The step times before and after are given in
the following table, in seconds. The steps one after another were run at
commit d31e6da with 4 threads, beside other runs (load 5 to 11).

==========  =====================  ========================
Step        One after another      Side by side, e41172a
==========  =====================  ========================
ci-model    28                     28
ci-bench    708                    650
ci-units    172                    239
ci-top      50                     49
ci-flow     694                    608
Total       1,652                  650
==========  =====================  ========================

``.ci/run`` in a fresh clone of commit e41172a with an empty home folder,
with no other run on the machine, ended with ``5 passed, 0 failed`` in 10
minutes 50 seconds, against 23 minutes 46 seconds for release 1.6 at
commit e15d460, also on an idle machine. The bench's sign-off run sets the
time, and the flow, with its checks of both placed layouts side by side,
ends 42 seconds before it. With one step made to fail in a scratch copy,
``make ci`` printed that step's log tail and its FAIL line, ended with
``2 passed, 1 failed`` and exited nonzero. Its steps peaked at 8.9 GB of
memory together in a run beside other runs.

13. Failed or unchecked
=======================

- The 60% outline failed in every floorplan tried in release 1.6, so the
  derivative saves 9.2% of the 3:2 block's area, not the 13% that the
  slot's budget asked for (``runs/release_1_6.rst`` section 2). No new
  outline was tried.
- Row 2's gap runs at 94.7% of its derated Metal4 tracks and row 2's west
  column at 93.2%, inside the 95% but with few tracks to spare. The global
  route ends with 15 gcell edges over the gap's larger reserve, and
  detailed routing was started from there. Detailed routing and the ECO
  ended with no violation, and sign-off's DRC is clean.
- The functional clock balance in the ECO counts its buffers at 0.10 ns
  each, from the balance after the tree, rather than reading the timing
  back, because the read-back lagged behind an insertion (trial T). Its
  result is checked by the clock report only.
- The TAP regions' anchors come from instance names, not from the
  database's region membership. The BIST controller's state registers are
  not held, and on square-3 stand below row 4.
- The regions of section 13.3 of the plan and the unit areas there are
  square-2's, and were not measured again on square-3.
- Trial R's sign-off run passed, but its spare check then failed. Its run
  is recorded as a trial only.
- The settings of the square are not applied to the 3:2 block, whose
  ``s_axil_aclk`` ends 0.162 ns after ``clk`` and whose test clock groups
  spread 0.109 ns at the slow corner. Neither bound is held on final-17.
- Noise, dynamic drop and density were not analysed on either layout.
  Power and drop are typical-corner figures with the SRAM share estimated.
- The five scan bad inputs of the floorplan check edit named flops and
  chains. Of them, only the merged chain and the wide ``scan_en`` input
  fail one result alone, and the check's ``chains`` result accepts an empty
  chain, which only ``chain_balance`` catches.
- Six mutants survive from earlier releases (``tb/README.rst``).
- With the build folder inside the checkout, as ``.ci/run`` has it, the
  bench's fault runs copy the flow's files with the project, and up to
  about 10 GB of such copies stood in ``/var/tmp`` at once when the steps
  ran side by side.

