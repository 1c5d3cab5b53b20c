=====================
Release 1.6 runs
=====================

Release 1.6 adds ``weardec_square``, a second layout of release 1.5's RTL
for a square slot beside the demodulator of another chip. Its layout is
square-2, built from the RTL at commit ae73600 with the flow at commit
dedf8ba, on a die of 1,779.0 um square (3,164,841 um2, 9.2% less than the
3:2 block). The function, identifiers, clocks, modes, constraints, port
budgets, layers, supply pins and IR limit are release 1.5's. Main still
rebuilds release 1.5's layout final-17 byte for byte (DEF 75bb448f, GDS
04af0862), so both layouts come from one checkout: ``make`` builds the 3:2
block and ``make OUTLINE=square`` the derivative. Every sign-off run used
``signoff 1.6d``.

1. Changes
==========

The changes of release 1.6 are the following:

- Outline settings: the 3:2 block's geometry moved from the scripts into
  ``flow/outline/3x2.mk`` and ``flow/outline/3x2.tcl``, and the
  derivative's into ``flow/outline/square.*``. The macro, pin and keep-out
  scripts read the outline's tables (macros, keep-outs, routing
  obstructions, pin segments) and find objects by query. Final-17 was
  rebuilt after every change of the shared scripts and stayed byte for byte.
- Square floorplan: five macro rows, an 80 um gap through rows 2 and 3 and
  an opening under it through row 4, both without rows, SV2 19.2 um east of
  the core edge, the test clock multiplexers at a named point in channel S
  under the gap, and the TAP moved beside its test pins after global
  placement (``doc/plan.rst`` section 13).
- Square closure: repair after the tree and on global routes sees the slow
  corner's wire capacitance at 1.12 times nominal, as sign-off does, and
  keeps 0.7 ns of setup slack. The ECO's hold repair stops at its margin of
  0.09 ns without padding the endpoints that meet it, and registers whose
  clear arc starts a failing path after the tree take their reset from an
  earlier point of their reset tree. All of these are settings of the
  derivative only, and are listed for the 3:2 block's next layout.
- Spares: own-tree spare flops planned within 440 um of every flop of the
  ``s_axil_aclk`` and ``tck`` trees, and ``check-spare-reach`` holds them to
  500 um.
- Checks: the floorplan check reads the outline's own tables and targets,
  with seven bad inputs on the square; the gap budget counts every opening
  of every row crossed; CI places both layouts side by side. The make lock
  test and the GDS date check left CI and ``make checks``.
- Sign-off: ``signoff/weardec_square.toml`` with the die area, placed
  instances, clock power and power goals, and
  ``signoff/weardec_square_extra.toml`` with the kit's extra DRC rules.

2. Floorplan trials
===================

Each floorplan was judged at placement and global route (``make
OUTLINE=square grt``) before any detailed route. Overflow is the global
route's count of gcell edges over their derated capacity, and the setup
slack is the flow's own at the slow corner after the tree and after repair
on global routes. The trials and their causes are given in the following
table.

=====  ======  ========================================  ========  ====================================  ==============
Trial  Die     Change against the trial before           Overflow  Where and why                         Setup (ns)
=====  ======  ========================================  ========  ====================================  ==============
A      60%     architecture as planned, gap 80 um, rows  7         gap, under the two TopMetal1 straps,  0.93, 0.94
               in the gap, back gap closed on Metal2 to            whose supply stacks leave 11 of 25
               Metal4                                              tracks
B      60%     Metal4 open across the back gap           18        the same two gap columns              1.02, 1.06
C      60%     gap and row 4 opening without rows        17        die margin west of SV2, one track     1.04, 1.08
                                                                   each
D      60%     C with a 100 um gap                       91        row 2's east end, cut to 43 um        0.85, 1.00
F      60%     C with channel N 480 um and channel T 90  14        not located                           1.05, 1.08
               um
G      60%     C with SV2 9.6 um east of the core edge   0, 17     west column, once the own-tree        0.88, 0.97
                                                                   spares were added
G3     60%     C with SV2 14.4 um east                   20        row 2's east end                      0.93, 0.97
H1     60%     G with channel N 470 um and channel T     256       channel S squeezed                    0.47, 0.79
               100 um
H2     57.5%   fallback outline, SV2 19.2 um east        0                                               0.91, 0.99
I      57.5%   H2 with a region for the TAP and the      failed    784 nets across row 2 on 745 tracks,  0.92, -
               BIST controller west of row 5                       ACS array pulled south
J      57.5%   H2 with a region for the TAP only         failed    829 nets across row 2 on 745 tracks   0.90, -
K      57.5%   H2 with the TAP moved after global        4         mouth of the row 4 opening, stacks    1.06, 1.08
               placement, without the clock root                   of the rows under it
L      57.5%   K with the opening through row 4's back   0                                               0.95, 0.97
               halo
M      57.5%   L with the settings of section 3          0                                               0.71, 0.42 at
               (square-1)                                                                                1.12 times the
                                                                                                         capacitance
N      57.5%   M with the clock root (square-2)          0                                               0.91, 0.81 at
                                                                                                         1.12 times the
                                                                                                         capacitance
=====  ======  ========================================  ========  ====================================  ==============

About 500 nets cross row 2 at 60%, most of them the read data of SV0 to
SV3 on their way to the compare registers of the BIST collars in channel S
(259 in trial C) and the Viterbi's links between its channels. Row 2
leaves 143 um free beside the 15 um die margin, about 559 derated tracks
on Metal2 and Metal4, and its openings ran at 81% to 93% of them in trial
G. Every shift of SV2 or of the gap moved the overflow from one opening to
the next, and a taller channel N squeezed channel S. The layout therefore
uses the 57.5% fallback, where row 2 leaves 179.7 um. A region that held
the TAP beside its pins from the start pulled the ACS array down through
row 2, so the TAP's flip-flops are moved there after global placement
instead.

The region densities at placement are given in the following table, with
region N above the back gap, S from row 4's lower edge to the back gap and
T below row 4.

=====  ======  =============  =============  =============  =============
Trial  Die     N              S              T              All
=====  ======  =============  =============  =============  =============
A      60%     59.9%          57.6%          55.7%          58.2%
G      60%     59.8%          58.3%          55.4%          58.3%
H2     57.5%   57.6%          53.7%          46.8%          53.9%
=====  ======  =============  =============  =============  =============

3. Closure
==========

Layout square-1 (trial L with the ECO and reset settings below) signed off
in run ``weardec_square_2`` with a setup slack of only 0.392 ns in its
first form and 0.795 ns once repair saw sign-off's capacitance. The worst
path ran from ``u_viterbi.u_decode.read_bank[0]`` through logic in channel
S and back to ``u_decode.state[0]``, over 1.2 mm of wire, where the flow
read 0.950 ns. Sign-off extracts the slow corner with 1.12 times the
nominal capacitance, and on these long wires that costs 8% of the data
delay. ``flow/slow_rc.tcl`` now sets the slow corner's layer and wire
capacitance to 1.12 times the kit's values for repair after the tree and
on global routes, and repair keeps 0.7 ns of setup slack. Square-1 also
lacked the clock root, which an earlier edit of the outline's settings had
dropped. Square-2 has it, and signed off with 0.929 ns.

The two causes that release 1.5's record left open were looked for on the
derivative and fixed there:

- ECO hold repair: the repair pads endpoints that already meet its margin,
  as its own allowance for coupling. On final-17 that took 409 of its 483
  hold buffers. On the square it ends the padding (``tools/flow.mk``) and
  repairs to 0.09 ns, which covers the 0.04 ns between the flow's
  extraction and sign-off's at the fast corner. The ECO of square-2 added
  99 hold buffers where square-1's padded ECO added 272, and sign-off hold
  is 0.064 ns against final-17's 0.062 ns.
- Clock-gate enable: on final-17 the enable of
  ``u_gate_pair_high`` missed by 1.98 ns before repair, because the core
  reset reached ``u_viterbi.frame_state`` 4.9 ns after the clock edge
  through a chain of reset tree and repair buffers, and its clear arc
  starts a one-cycle path. ``flow/reset_early.tcl`` moves such a register's
  reset pin to the earliest net of its own tree within 100 um. On square-2
  it moved two registers (``u_tap.bist_select[1]`` from 0.91 to 0.32 ns,
  ``u_viterbi.u_merge.read_bank[0]`` from 5.57 to 5.03 ns), and no clear-arc
  path failed after that. The gate's enable ends with 1.97 ns at sign-off
  (2.17 ns on final-17). Applied to final-17's placement in a trial, the
  worst slack before repair rose from -1.98 to -0.84 ns.

The placed instances of square-2 and final-17 are given by class in the
following table (``make size-report``).

=====================================  ========  ========
Class                                  final-17  square-2
=====================================  ========  ========
Logic cells                            32,655    32,842
Flip-flops and clock gates             7,861     7,861
Tie cells                              1,087     1,066
Port buffers                           178       179
Repair before the tree                 4,408     4,634
Clock tree buffers and inverters       1,396     1,432
Repair after the tree                  3,497     3,618
Repair after routing                   20        68
Hold buffers after the tree            591       406
Hold buffers after routing             522       119
Antenna cells                          3         1
Spare cells and their ties             670       670
Placed instances                       52,888    52,896
=====================================  ========  ========

4. Sign-off
===========

``signoff run signoff/weardec_square.toml --record`` on square-2
(``weardec_square_3``) ended as follows:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS weardec_square: 30 passed; not applicable: frozen, rebuilt, levels, record

The release run and the extra DRC rules on square-2, and the release run of
the 3:2 block on final-17, ended as follows:

.. code-block:: text

   weardec_square_release3   SIGNOFF PASS weardec_square: 31 passed; not applicable: frozen, rebuilt, levels
   weardec_square_extra_2    PASS  drc  3 of 3 items passed, 862 KLayout rules (--only drc)
   weardec_release18         SIGNOFF PASS weardec: 32 passed; not applicable: rebuilt, levels

5. Figures against final-17
===========================

The figures of square-2 and final-17 are given in the following table,
from their sign-off runs ``weardec_square_3`` and ``weardec_release18``.

=====================================  ===================  ============  ============
Figure                                 Bound                final-17      square-2
=====================================  ===================  ============  ============
Die area (um2)                         goal of each         3,483,864     3,164,841
Setup slack, slow, all modes (ns)      0.6                  0.928         0.929
Hold slack, fast, all modes (ns)       0                    0.062         0.064
Clock skew, clk (ns)                   0.6                  0.254         0.222
Placed instances                       53,169               52,888        52,896
Cell area (um2)                        -                    910,243       914,087
Utilization, cells and macros          -                    57.7%         63.8%
Wire length (mm)                       -                    3,139         3,581
Clock power, workload (mW)             8.8                  7.50          7.59
Power, workload, typ (mW)              56.22                53.64         54.57
Static drop, VDD / VSS                 1.6%                 0.38%/0.35%   0.41%/0.37%
Router violations, antennas            0                    0, 0          0, 0
=====================================  ===================  ============  ============

The wire is 14% longer on the square, mostly on Metal4 and Metal5 (862 and
928 mm against 759 and 725 mm), because the nets between channels N and S
run through the gap and round the rows' ends.

6. Worst paths
==============

The worst paths of square-2 in run ``weardec_square_3`` are the following:

- Setup, slow corner, ``func`` and ``mbist``: ``u_sb1.u_ram`` read data to
  ``u_input.u_fifo.dout1[0]``, 0.929 ns, the SRAM read path that section 12
  of the plan expects to bind. The next is the same path to bit 13, 0.955
  ns.
- Setup, slow corner, ``scan_shift`` and ``scan_capture``: ``trst_n`` to
  ``u_tap.tdo``, 1.330 ns.
- Hold, fast corner, every mode: ``u_viterbi.decision_address[4]`` to
  ``u_sv1.u_ram``, 0.064 ns, and ``u_array.g_shared.decisions[11]`` to
  ``u_sv2.u_ram``, 0.065 ns.
- Hold, slow corner: ``u_viterbi.u_ring.mask[25]`` to ``u_cw0.u_ram``, 0.209
  ns.

7. Gap budget
=============

The openings of rows 2 to 4 on square-2 and the nets through them are
given in the following table (``make OUTLINE=square gap-budget``, routed
layout). Capacity is the free tracks less the global route's reserve.

=====  ==========  ======  ======  ========  ======  ======  ========  ======
Row    Opening     Width   Metal2  Metal2    Metal2  Metal4  Metal4    Metal4
                   (um)    free    derated   nets    free    derated   nets
=====  ==========  ======  ======  ========  ======  ======  ========  ======
2      west        34.6    66      52        29      66      59        44
2      gap         80.5    167     133       107     167     150       153
2      east end    95.0    190     152       53      190     171       112
3      west strip  133.4   269     215       4       269     242       70
3      gap         80.6    167     133       102     167     150       156
3      east        176.7   352     281       60      352     316       172
4      west strip  133.4   269     215       50      269     242       61
4      opening     80.6    167     133       133     167     150       145
4      east        176.7   352     281       83      352     316       113
=====  ==========  ======  ======  ========  ======  ======  ========  ======

The gap's Metal4 carries 102% and 104% of its derated capacity and the row
4 opening's Metal2 100%. The global route left no overflow there, and
detailed routing took the reserve without a violation. Of the nets through
row 2, 274 belong to the memory BIST (167 in the gap) and 119 to the
Viterbi. Through row 4, 244 belong to the TAP, which stands beside its
pins below the row, 80 to the output stage and 63 to the header path.

8. IR drop
==========

The drop of square-2 was taken from ``weardec_square_3`` by ``make
OUTLINE=square ir-report`` (``runs/ir_report_square.rst``). Its figures
are given in the following table beside those of final-17.

=====================================  ==============  ==============
Figure                                 final-17        square-2
=====================================  ==============  ==============
Power in the window (mW)               53.64           54.57
Worst drop, VDD / VSS (mV)             4.58 / 4.14     4.86 / 4.42
At 1.25 times the power, VDD / VSS     0.477%/0.431%   0.506%/0.460%
Busiest stack, share of the via limit  53.4% / 56.9%   69.8% / 68.7%
=====================================  ==============  ==============

The square has 23 TopMetal1 straps per rail where the 3:2 block has 30, and
the drop rose by 6%. The busiest via stack from the rails to TopMetal1 rose
to 69.8% of the Via1 to Via4 current limit at 1.25 times the current, at
the low end of the 70% to 99% that the review projected (``doc/design_review.rst``
row D4), so the wider straps held in reserve over channel N were not
needed. The drop maps are ``runs/ir_square_vdd.png`` and
``runs/ir_square_vss.png``.

9. Project checks
=================

``make OUTLINE=square checks`` passed on square-1 with every bad input
failing as it must, and ``make signoff`` in a fresh clone ran them again
on square-2 and final-17 (section 11): reset X check on the RTL and the netlist, scan
flush of all 16 chains, memory BIST on the final netlist, clock report,
hold buffers (0.69% of the cell area on square-2), counters, spares and
their reach, reset paths, SDC size, equivalence of the final netlist, and
the bad inputs. The floorplan check holds the square to its own targets in CI, and fails
there on seven bad inputs: SV1 turned to R90, CW1 moved 40 um, a die of
1,779 x 1,800 um, a TAP flop in the row 4 opening, a row across the
opening, ``sym_valid`` on the east edge and two ``m_axis_tdata`` pins
swapped. Its other targets were each seen to fail once on a probe outside
the recipe: a utilization target of 60%, targets missing from the
outline's settings, rows 2 and 3 one row apart, a 70 um gap, a renamed
macro, a supply pin on TopMetal1, a supply tap moved 30 um, a pin moved
out of its segment and a top routing layer of TopMetal1. Its scan chain
lines were not probed on the square. The spare check on square-2 reads 670 cells in 39
clusters, every flop within 250 um of a full cluster, and every flop of
the ``s_axil_aclk`` and ``tck`` trees within 500 um of a spare flop on its
own tree.

10. Hand-off records
====================

The derivative's own hand-off records are given in the following table.
Its views stand in ``build/square/views``, apart from the 3:2 block's, and
the read-back compares them only with a sign-off report whose DEF and GDS
digests are theirs (a report of another layout fails it). The record run
``weardec_square_3`` was started by hand, not by ``make signoff-layout``,
so the digest files that the recipe writes beside the report were missing
and the first read-back failed on them as well. They were written with
``sha256sum`` as the recipe writes them, and the read-back was run again
on the same views.

==============================  ===============================  ================================================
Record                          Run                              Result
==============================  ===============================  ================================================
Views, read-back                ``make OUTLINE=square views``    44 of 45 checks pass; ``lef_pin_access`` fails
                                                                 on 35 north pins (below)
Timing models                   ``view-model-check``             pass at all three corners, worst 0.043 ns
                                                                 against the 0.17 ns bound
Pin access trial                ``make OUTLINE=square            219 of 219 signal and 12 of 12 supply pins
                                pin-access``                     joined, no router or DRC marker
Pin access DRC                  ``pin-access-drc``               no marker in the merged top
Memory BIST on final netlist    ``scripts/mbist_netlist.sh``     6 of 6 runs, 16 of 16 results as predicted
                                                                 (``runs/mbist_square.rst``)
IR record and drop maps         ``make OUTLINE=square            ``runs/ir_report_square.rst``
                                ir-report``
Integration datasheet           ``weardec_square_3``             ``doc/integration.rst`` section 8
==============================  ===============================  ================================================

The north edge holds 107 pins at a pitch of 0.96 um in the free east end of
row 1. There the opening of each pin in the abstract covers the wires of
the pins beside it, and on 35 pins a sliver of the pin's own wire, which
turns sideways inside a neighbour's opening, stays obstructed 0.16 um from
the pin, under the 0.21 um Metal2 spacing. The read-back's
``lef_pin_access`` check fails on them, and ``make OUTLINE=square views``
stops there. The pin access trial still reached every pin, and the kit's
DRC deck found no marker at any of them (``runs/pin_access_square.rst``).
Declaring that wire as part of its own pin's port, in place of an
obstruction, was tried and left the read-back's opening rules failing on
the added shapes. The abstract is listed as open (section 13).

11. Rebuild from a clean checkout
=================================

``make BUILD=DIR signoff`` was run twice in a fresh clone with an empty
build folder outside the clone. Each run synthesized once, built both
layouts side by side, signed each off and ran the project's checks on each,
every bad input failing as it must.

- At commit dedf8ba, whose ``runs/signoff.csv`` had no rows for
  ``weardec_square`` yet, the run ended after 71 minutes 23 seconds with
  exit 2: the square's ``record`` check failed on the missing rows, as it
  must before a first ``--record``, and every other check of both layouts
  passed. ``weardec_square_3`` then recorded the rows, which commit 0e10175
  holds.
- At commit 0e10175 the run passed (exit 0) in 86 minutes 18 seconds, with
  the hand-off runs of section 10 and the extra DRC rules running beside it
  on the same machine for most of that time.

The results of the run at commit 0e10175 are given in the following table.

==========  ==========================  ===========  ===========  ======================
Layout      Sign-off                    DEF          GDS          Same as
==========  ==========================  ===========  ===========  ======================
final-17    SIGNOFF PASS, 31 checks     75bb448f     04af0862     release 1.5, byte for
                                                                  byte
square-2    SIGNOFF PASS, 30 checks     a5ab5c8b     73fdaf47     ``weardec_square_3``'s
                                                                  layout, byte for byte
==========  ==========================  ===========  ===========  ======================

An earlier attempt, with the build folder linked inside the clone, ran out
of disk space in the fault runs of the 3:2 block's sign-off, whose copies
of the project took the build folder with them. Sign-off is now given the
build folder (``-D build``), so that it can stand outside the checkout.
Both layouts had already matched byte for byte in that attempt.

12. Continuous integration
==========================

``.ci/run`` in a fresh clone of commit 0e10175 with an empty home folder
ended with ``5 passed, 0 failed`` in 26 minutes 8 seconds, while the extra
DRC rules of ``weardec_square_extra_2`` ran beside it on the same machine.
Its ``ci-flow`` step synthesizes once and then places both layouts side by
side, each with its floorplan check and bad inputs, the placed-layout check
in every mode, the early sign-off and the equivalence proof of the placed
netlist (EQUIVALENT on both). The make lock test and the GDS date check are
no longer part of CI or ``make checks``; the lock and the fixed GDS dates
stay in the build, and section 11 shows the GDS to be repeatable.
A second ``.ci/run`` in a fresh clone of commit e15d460, with no other run
on the machine, ended with ``5 passed, 0 failed`` in 23 minutes 46
seconds.

13. Failed or unchecked
=======================

- The 60% outline failed in every floorplan tried, so the derivative saves
  9.2% of the 3:2 block's area, not the 13% that the slot's budget asked
  for.
- The gap and the row 4 opening run at up to 104% of their derated
  capacity on the routed layout. An ECO that adds nets through them may
  not route.
- ``make OUTLINE=square views`` fails its read-back on 35 north pins whose
  own wire stays obstructed 0.16 um from them in the abstract (section 10).
  The views were written and their other 44 checks and the model
  comparison pass.
- The TAP's flip-flops are moved by a script after global placement, and
  nothing checks afterwards that they stay beside the pins.
- The settings of section 3 change the 3:2 layout if applied to it. They
  are the derivative's only, and are listed for the 3:2 block's next
  layout.
- The clock-gate enable's slack before repair was measured on final-17's
  placement, not on the square's, where no clear-arc path failed before
  repair once two registers were moved.
- Square-1's figures come from its own sign-off run. The trials of section
  2 were not signed off.
- The floorplan check's scan chain targets were not seen to fail on the
  square, and nine of its targets failed only on probes that the recipe does not
  repeat (section 9).
- Noise, dynamic drop and density were not analysed on either layout.
- A whole-configuration run of ``signoff/weardec_square_extra.toml``,
  started beside two other sign-off runs and the pin access DRC, was
  killed by the kernel for lack of memory after its LVS check. The extra
  rules were then run again with ``--only drc`` (``weardec_square_extra_2``),
  so that run judges DRC only; the other checks of the same layout passed in
  ``weardec_square_3`` and ``weardec_square_release3``.
