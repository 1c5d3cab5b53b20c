=====================
Release 1.7 runs
=====================

Release 1.7 mends the memory BIST's hold on the input stage, which let a
packet that followed the one in progress start after a BIST had been
requested, and lays both layouts out again from the mended RTL: final-18
for the 3:2 block and square-4 for the square derivative. Outlines, pins,
limits, constraints and identifiers are those of release 1.6.1. Both
layouts were built by the flow at commit c735049 from the RTL at commit
b4b627b, final-18 in ``/var/cache/weardec/b43`` and square-4 in
``/var/cache/weardec/b42``, and every sign-off run used ``signoff 1.6d``.

1. The BIST hold
================

Plan section 3.8 has a BIST start stop the input stage from taking a new
packet. The input stage lowered its registered ``sym_ready`` only once its
state machine was about to return to idle, so the port had already taken
the next packet's first beats, and a start beat held in the skid buffer
then began a packet whatever ``bist_hold`` was. Two inputs showed it:

- Packets back to back: packet 1's beat 0 was taken in the cycle after
  packet 0's last payload beat, ``sym_ready`` was low for one cycle, and
  packets 1 to 3 ran before the BIST, which continuous traffic would hold
  off for good.
- A start beat behind an error PHR: the next packet's beat 0, offered in
  the cycle after PHR beat 20 of a packet of length 0, was taken while the
  stage was still in its header state, and that packet ran before the
  BIST.

A first mend that lowered ``sym_ready`` after the packet's last payload
beat was taken at the port passed the first input and failed the second.
The release's mend has two parts (``rtl/weardec_input.v``):

- While ``bist_hold`` is high, ``sym_ready`` is raised only when the next
  beat at the port belongs to the packet in progress. The beats in the
  input register and skid buffer are counted against the PHR's 21 beats
  and, once the length is known, against the payload.
- From the cycle after ``bist_hold`` rises no packet starts. A start beat
  that was taken before ``sym_ready`` fell waits at the head of the skid
  buffer, and the stage counts as idle with it, so the grant is not held
  off. A packet that starts in the cycle in which ``bist_hold`` rises still
  runs first.

Without a request nothing changes. The bench's runs ``mbist_back_to_back``
and ``mbist_error_start`` (steps 11 and 12 of run ``mbist``,
``tb/README.rst`` section 4.1) were written from the rule of interface
section 5. Their results on the RTL before and after the mend, run alone in
the bench's own simulator build, are given in the following table.

======================  ====================================  ==========================================
Run                     RTL before the mend                   RTL after the mend
======================  ====================================  ==========================================
``mbist_back_to_back``  BENCH FAIL: packet 1's beat 0 taken   BENCH PASS: packet 1's beat 0 taken 2,782
                        at the edge after packet 0's last     cycles after Update-DR, ``sym_ready`` low
                        payload beat, 43 cycles after         for 2,739 cycles after packet 0
                        Update-DR
``mbist_error_start``   BENCH FAIL: B's beat 0 taken 20 to    BENCH PASS: B waits at offsets 0 to 10,
                        12 cycles after Update-DR at offsets  its start beat is held at 11 to 14, and B
                        0 to 8, and B ran before the BIST     runs first from 15
``mbist``, steps 1-10   BENCH PASS                            BENCH PASS, ``sym_ready`` low for 5,143,
                                                              2,071, 7,191 and 2,583 cycles as before
======================  ====================================  ==========================================

2. Layouts and the gap reserve
==============================

Both layouts were built from one synthesis of the mended RTL. The 3:2
block's layout final-18 needed no change of its settings, and it is the
same byte for byte with and without the global route change below.

The first square layout, trial V, was built by the flow of release 1.6.1.
Its detailed routing put 155 and 154 nets on Metal4 in the gap of rows 2
and 3, 103.3% and 102.7% of the derated tracks, against the 95% of plan
section 13.5. Release 1.6.1's larger reserve in the gap (25% of Metal2 and
30% of Metal4) should have prevented that. It was set by
``flow/fastroute.tcl`` at the floorplan only, and the database keeps the
layer adjustments but not regional ones, so the global route stage had
never applied it: with 40% on Metal4 the flow gave the same route guides
and DEF, byte for byte. A global route of trial V's placed database run by
hand with the regional reserve at 95% left 31 and 51 nets in row 2's gap,
against 81 and 106 with 30%, so the command itself takes effect.
``flow/pre_grt.tcl`` now reads the modes and ``fastroute.tcl`` again before
global routing. The square trials are given in the following table.

=====  ===================================  ============  ===========================================
Trial  Settings                             Overflow      Outcome
=====  ===================================  ============  ===========================================
V      release 1.6.1's flow                 4 tracks on   gap's Metal4 at 103.3% (row 2) and 102.7%
                                            4 edges       (row 3); west column's Metal4 at 84.7%
W      gap reserve applied                  117 tracks    square-4: gap's Metal4 at 80.0% and 74.7%;
                                            on 33 edges   west column's Metal4 at 98.3%
X      W, and 30% and 35% in the west       1,284 tracks  west column's Metal4 still at 98.3%
       column                               on 381 edges
=====  ===================================  ============  ===========================================

With the reserve in effect the global route sent 52 nets out of the gap,
14 of them through row 2's west column, which is 34.6 um wide. Detailed
routing moves many of a narrow opening's nets from Metal2 to Metal4
whatever the guides hold: in trial V 75 of the gap's nets guided on Metal2
crossed row 2 on Metal4 and 41 went the other way. In the west column of
trials W and X it filled Metal4 to 58 of its 59 derated tracks while
Metal2 held 41 and 30 of 52. Trial X's reserve on the west column only
raised the global route's overflow tenfold, so it was dropped, and
square-4 is trial W. Its west column stays over the 95% rule on Metal4
(section 10), with 11 derated Metal2 tracks free for an ECO.

3. Sign-off
===========

``signoff run signoff/weardec.toml --record`` on final-18 (``weardec_11``)
and ``signoff run signoff/weardec_square.toml --record`` on square-4
(``weardec_square_6``) ran side by side and ended as follows:

.. code-block:: text

   weardec_11
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS weardec: 31 passed; not applicable: rebuilt, levels, record

   weardec_square_6
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS weardec_square: 30 passed; not applicable: frozen, rebuilt, levels, record

The release runs were started after the record runs had written their rows
to ``runs/signoff.csv``. ``weardec_release20`` (``signoff run
signoff/weardec.toml --release``) gave ``SIGNOFF PASS`` with 32 checks on
its second start (section 8), and ``weardec_square_release6`` gave
``SIGNOFF PASS`` with 31 checks, both with nothing open. Their report lines
are not reproduced here, because the build folders that held them were lost
when the machine was shut down, before they had been copied (section 8).

The mutant check drew 30 mutants and caught 28, with one proved
equivalent and one set aside (93.3%, at least 85%), and 17 of 20 control
mutants (85%, at least 70%). Its five survivors lie outside the input stage.

4. Figures against release 1.6.1
================================

The figures of the new layouts and of the layouts they replace are given in
the following table, from the sign-off runs ``weardec_11``,
``weardec_square_6``, ``weardec_release19`` (final-17) and
``weardec_square_5`` (square-3).

=====================================  ============  ============  ============  ============
Figure                                 final-17      final-18      square-3      square-4
=====================================  ============  ============  ============  ============
Cells after synthesis                  44,486        44,462        44,486        44,462
Setup slack, slow, all modes (ns)      0.928         0.880         0.887         0.874
Hold slack, fast, all modes (ns)       0.062         0.064         0.034         0.038
Clock skew, clk (ns)                   0.254         0.281         0.233         0.197
Placed instances                       52,888        53,031        52,725        52,878
Spare cells (clusters)                 670 (39)      628 (36)      658 (38)      672 (39)
Cell area (um2)                        910,243       913,022       907,670       918,130
Wire length (mm)                       3,139         3,136         3,381         3,385
Clock power, workload (mW)             7.50          7.86          7.34          8.24
Power, workload, typ (mW)              53.64         53.93         54.24         55.36
Static drop, VDD / VSS                 0.38%/0.35%   0.37%/0.35%   0.38%/0.36%   0.37%/0.37%
Busiest via stack, VDD / VSS           53.4%/56.9%   54.6%/62.0%   73.1%/74.0%   61.5%/82.6%
Router violations, antennas            0, 0          0, 0          0, 0          0, 0
=====================================  ============  ============  ============  ============

The mend adds a flip-flop and a few comparators to the input stage, and
synthesis ended 24 cells smaller, so the differences between the layouts
come from placement and the clock tree, not from the mend's logic. The
spare planner sets its clusters from the placed flip-flops, and gave 36
clusters on final-18 and 39 on square-4. Square-4's clock network draws
0.90 mW more than square-3's, 1.03 mW of it internal power of the tree's
cells, whose sizes the tree builder chose anew. Its busiest via stack, on
VSS, carries 82.6% of the Via1 to Via4 limit at 1.25 times the current.

5. Worst paths
==============

The worst paths of both layouts in their record runs are the following:

- Setup, slow corner, ``func`` and ``mbist``: the read data of ``u_sb1.u_ram``
  to ``u_input.u_fifo.dout1``, 0.880 ns on final-18 (bit 10) and 0.874 ns on
  square-4 (bit 9), the SRAM read path that section 12 of the plan expects to
  bind.
- Setup, slow corner, ``scan_shift`` and ``scan_capture``: ``trst_n`` to
  ``u_tap.tdo``, 1.346 ns on final-18 and 2.033 ns on square-4.
- Hold, fast corner, every mode: ``u_viterbi.u_array.g_shared.decisions[16]``
  to ``u_sv1.u_ram`` data input 48, 0.064 ns on final-18, and
  ``u_viterbi.u_ring.mask[0]`` to ``u_cw1.u_ram`` mask input 0, 0.038 ns on
  square-4.
- Recovery, slow corner: ``u_rst_sync.stage2`` to the Viterbi and header
  registers, 2.291 ns on final-18 and 2.742 ns on square-4.

No path through the input stage's new logic is among them.

6. Project checks
=================

``make checks`` passed on final-18 and ``make OUTLINE=square checks`` on
square-4, with every bad input failing as it must: reset X check on the RTL
and the netlist, scan flush of all 16 chains, memory BIST on the final
netlist, clock report, hold buffers, counters, spares and their reach, reset
paths, SDC size, equivalence of the final netlist and the bad inputs, and on
the square the TAP regions and the own-tree spares. The floorplan and
placed-layout checks of both layouts passed in CI (section 8). The figures
are given in the following table.

==========================================  ================  ================
Figure                                      final-18          square-4
==========================================  ================  ================
Hold buffers, share of cell area            1.57%             0.87%
Spare cells, clusters                       628, 36           672, 39
Flip-flop to a full cluster, worst          238.8 um          240.0 um
Own-tree spare flip-flop, worst             937.2 um (not     361.3 um
                                            held)
``s_axil_aclk`` minus ``clk``, slow / fast  +0.051 / -0.007   -0.042 / +0.016
Test clock groups spread, slow / fast       0.168 / 0.021     0.061 / 0.056
TAP controller to test pins, worst          -                 151.0 um
TAP data to result registers, worst         -                 208.3 um
==========================================  ================  ================

The clock and own-tree bounds hold on the square only. On final-18
``s_axil_aclk`` now ends within 0.10 ns of ``clk`` at both corners, but its
test clock groups spread 0.168 ns at the slow corner, and 20 flip-flops of
the ``s_axil_aclk`` tree and 32 of the ``tck`` tree lie more than 500 um
from a spare flip-flop of their own tree.

7. Hand-off records
===================

The hand-off records of both layouts were renewed, as given in the
following table.

==============================  ================================  ================================================
Record                          Run                               Result
==============================  ================================  ================================================
Views, read-back                ``make views``, ``make            45 of 45 checks pass on each layout,
                                OUTLINE=square views``            ``lef_pin_access`` on all 231 pin shapes; the
                                                                  three bad inputs fail
Timing models                   the model comparison of ``make    pass at all three corners, worst 0.038 ns
                                views``                           (final-18) and 0.036 ns (square-4) against the
                                                                  0.17 ns bound; the bad input fails
Pin access trial and DRC        ``pin-access-drc``                12 of 12 supply and 219 of 219 signal pins
                                                                  joined, 0 router violations; the kit's deck
                                                                  found no marker on either merged top
                                                                  (``runs/pin_access.rst``,
                                                                  ``runs/pin_access_square.rst``)
Memory BIST on final netlist    ``make checks``, ``check-mbist``  6 of 6 runs on each, every result as predicted
                                                                  (``runs/mbist_final.rst``,
                                                                  ``runs/mbist_square.rst``)
IR records and drop maps        ``make ir-report``                ``runs/ir_report.rst``,
                                                                  ``runs/ir_report_square.rst``
Integration datasheet           ``weardec_11``,                   ``doc/integration.rst``
                                ``weardec_square_6``
Layout pictures                 ``scripts/layout_image.tcl``      ``runs/routed.png``, ``runs/routed_square.png``
==============================  ================================  ================================================

The views were read back against the record runs' reports, with the DEF
and GDS digests written beside them. The slack of all four modes at all
three corners lay within 3 ps of the sign-off runs', and the SDC views hold
12,427 to 20,344 bytes.

.. image:: routed_square.png
   :width: 520
   :alt: routed layout square-4

8. Rebuild from a clean checkout and CI
=======================================

``make BUILD=DIR signoff`` was run in a fresh clone of commit 61ddcec with
an empty build folder outside the clone and an empty home folder. It
synthesized once, built both layouts side by side, signed each off and ran
the project's checks on each, every bad input failing as it must, and
ended with exit status 0 in 61 minutes 19 seconds, beside the release runs and the hand-off runs for
most of that time. The sign-off lock check had nothing to compare in the
clone and was not applicable. The results are given in the following
table.

==========  ==========================  ===========  ===========  ======================
Layout      Sign-off                    DEF          GDS          Same as
==========  ==========================  ===========  ===========  ======================
final-18    SIGNOFF PASS, 31 checks     3a130e62     327636c0     ``weardec_11``'s
                                                                  layout, byte for byte
square-4    SIGNOFF PASS, 30 checks     07183852     2563bbf7     ``weardec_square_6``'s
                                                                  layout, byte for byte
==========  ==========================  ===========  ===========  ======================

The first release run of final-18 was stopped by the kernel's
out-of-memory killer after 19 minutes, while the square's release run, the
two sign-off runs of the fresh clone and two view builds ran beside it. The
release run ``weardec_release20`` was started again once the square's
release run had ended, and the two pin access DRCs, which had started
meanwhile with six processes each, were stopped and run again one at a
time.

The build folders of final-18 and square-4 were lost when the machine was
shut down. ``make BUILD=/var/cache/weardec/b43 signoff`` at commit 89c8fef,
whose RTL, constraints and flow equal those of 61ddcec, rebuilt both
layouts in 70 minutes with the same DEF and GDS digests as the table above.
Its sign-off runs gave ``SIGNOFF PASS`` with 32 checks (``weardec``) and 31
checks (``weardec_square``). The one check more than in the fresh clone is
``record``, which compared 24 figures of each layout with its rows in
``runs/signoff.csv`` and passed. The project's checks passed on both
layouts with every bad input failing as it must. The views and pin access
trials of section 7 ran on this rebuild.

``.ci/run`` in a fresh clone of commit 5da8624 with an empty home folder,
beside the two record runs, ended with ``5 passed, 0 failed`` in 14 minutes
5 seconds: ci-bench 845 s, ci-flow 813 s, ci-units 346 s, ci-top 82 s and
ci-model 40 s. ``.ci/run`` in a fresh clone of commit 9cb251d with an
empty home folder and nothing beside it ended with ``5 passed, 0 failed``
in 7 minutes 8 seconds: ci-bench 428 s, ci-flow 398 s, ci-units 137 s,
ci-top 28 s and ci-model 13 s.

9. Interface statements
=======================

Besides the BIST rule, five statements of ``doc/interface.rst`` were set
right against the RTL, with no change of the design:

- ``CTRL.THRESHOLD`` is sampled at a frame's first payload step and
  ``DROP_FAILED`` at its first octet, not at the frame start.
- A core reset cancels a requested BIST.
- An event taken after ``rst_n`` falls can be lost although its
  ``cfg_valid`` reaches the port.
- A START with no algorithm takes 21 cycles and makes no access.
- A START is lost when the ``tck`` edge that leaves its Update-DR comes up
  to 2 ``clk`` cycles after ``rst_n`` rises, and taken from 3 cycles on.

The last boundary was measured by sweeping that edge in 1 ns steps across
the rising ``rst_n``, at four phases of ``tck`` against ``clk``, in a
zero-delay simulation of the RTL outside the project's bench. The sweep
also showed that after an odd number of STARTs since ``trst_n``, the core
reset clears the echo of the START toggle, so the TAP takes no START until
2 ``tck`` cycles and 6 ``clk`` cycles after ``rst_n`` rises.

10. Failed or unchecked
=======================

- Square-4's row 2 west column carries 58 nets on its 59 derated Metal4
  tracks (98.3%), over the 95% rule of ``doc/plan.rst`` section 13.5, with
  11 derated Metal2 tracks free there. Trial X's reserve on the column did
  not lower it, and no floorplan change was tried.
- With the gap reserve in effect, the square's global route ends with 117
  tracks over on 33 gcell edges, 17 of its 20 congested gcells at the gap's
  north mouth, and detailed routing was started from there. Detailed
  routing, the ECO and sign-off's DRC are clean.
- The rails of row 2's west column on the square reach the grid through
  TopMetal1 pieces 1.64 um wide with four-cut stacks, and the square's worst
  VDD pins lie there (4.48 mV). Its busiest VSS stack carries 82.6% of the
  via limit at 1.25 times the current. Neither was changed.
- ``ID`` and ``IDCODE`` stay release 1.5's, so software cannot tell a block
  with the mended input stage from one of releases 1.5 to 1.6.1.
- While a BIST is requested, ``sym_ready`` stays low for 8 cycles after PHR
  beat 20 of the packet in progress. The bench prints this but does not
  check it.
- Without any request, ``sym_ready`` falls for one cycle before payload beat
  5 of every packet, when the descriptor fill takes the FIFO's port A. The
  bench saw it on both RTLs, and section 3.1 of the plan does not list it
  among the causes of a low ``sym_ready``.
- The cycle in which a START takes effect is not seen at the ports, so run
  ``mbist_error_start`` checks the order of its outcomes over the START's
  offset and not the offset at which each begins.
- The START boundary at the end of a core reset (``doc/interface.rst``
  section 5) was measured in a zero-delay RTL simulation outside the
  project's bench, and it is not tested there.
- The 3:2 block keeps no bound on its own-tree spares (``s_axil_aclk``
  flip-flops up to 937.2 um from a spare of their tree) or its test clock
  groups (0.168 ns apart at the slow corner).
- Noise, dynamic drop and density were not analysed on either layout.
  Power and drop are typical-corner figures with the SRAM share estimated.
- Five mutants survive (``tb/README.rst`` section 7).
- Plan section 13.1 budgets the square's area from the core box of
  3,073,495 um2, while its floorplan check reads 3,066,975 um2 on the core
  as the rows align it. The budget was not computed again on the rows.
- The kit's DRC deck with its extra rules was not run on final-18 or
  square-4; its last run was on final-17 (``weardec_extra_17``).
