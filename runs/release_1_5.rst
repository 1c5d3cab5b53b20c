=====================
Release 1.5 runs
=====================

Release 1.5 lays the block out again from RTL that carries release 1.4's
function (``STATUS.COUNT_LIMIT``), with the release 1.5 identifiers ``ID``
0x57440003 and ``IDCODE`` 0x35744001, so that the tester and software tell
the new mask set from the release 1.4 die. Its layout is final-17, built
from the RTL at commit ae73600 with the flow at commit 94b7959. Ports,
pins, pin order, outline, TopMetal1 and TopMetal2 are those of releases 1.3
and 1.4, so the chip keeps its floorplan and wiring to the block, and takes
the new timing views. A first layout, final-16, was signed off and then
laid out again because its clock tree was slow at the root (section 2).
Every sign-off run used ``signoff 1.6d``.

1. Changes
==========

The changes of release 1.5 against final-15 and eco2 are the following:

- Function: release 1.4's patch is part of the RTL, model, testbench, unit
  benches and netlist checks. Its six faults are faults of
  ``signoff/weardec.toml``, with the old identifiers set to release 1.4's
  values, and the bench or the register unit bench fails each one. The
  register unit bench starts every test from its own reset, and the
  testbench's MISMATCH lines print nanoseconds.
- Read check: the slot search and the queue shift of the input FIFO and of
  the output stream wrote one loop index from two processes. The read check
  of the top level reported the clocked copy of that index as a register
  against the constant that the combinational search leaves in it. Each
  search has its own index now, as has the codeword count of the length
  unit, and synthesis is unchanged byte for byte. The check runs in CI and
  fails on a register driven from two processes and on the old RTL.
- Constraints: the two-cycle clear-arc exception is written by query on
  the reset and data pins of the ``clk`` registers. Every stage of the
  flow reads the constraints' source instead of the router's written copy,
  so the exception holds from the floorplan on and is evaluated again on
  the scan flops after the swap. The hand-off SDCs keep the queries.
- Spares: eight scan flip-flops on the ``s_axil_aclk`` tree and more MUX2
  cells in the register file's cluster, two flip-flops on the ``tck`` tree
  in the TAP's cluster, and 39 clusters in place of 43 (``doc/plan.rst``
  section 7.3).
- Repair: the hold repair on global routes runs with a margin just under
  0, which ends its padding of endpoints that meet hold narrowly (378
  buffers on this block that the ECO stage repaired again).
- Clock tree: each tree's root is a buf_16.
- Build: the GDS is written with a fixed date, one make at a time works in
  a build folder, and ``make signoff`` builds release 1.5 alone. The
  release 1.4 ECO targets and files stand at commit 7f36297. The hand-off
  SDCs join port commands that differ in their port alone.

2. Closure
==========

The flow was first run with the exception by query and the source
constraints at every stage, on release 1.4's main RTL with the loop indices
split, whose synthesis equals final-15's byte for byte (run ``trial-16a`` in
``runs/runs.csv``). Setup repair after the tree then met 24 failing
endpoints at -0.774 ns, against 23 at -0.686 ns on final-15. That repair had
read the exception in release 1.3 as well, since the constraints were read
again once the tree was built, so the change reaches the floorplan,
placement and placement repair alone. Placement repair inserted 6,150
buffers in 2,363 nets against 6,216 in 2,372. The layout held 53,390 placed
instances, 344 more than final-15 and above the goal of 53,169, and the hold
buffers made most of the difference. The repair log named the cause:

.. code-block:: text

   [INFO RSZ-9495] 353 endpoints meet hold too narrowly for coupling and
   variation. They are padded ...; a -hold_margin just under 0
   (HOLD_SLACK_MARGIN) leaves that out, and lets hold fail by that much.
   [INFO RSZ-0032] Inserted 378 hold buffers.

The ECO stage on the extracted layout repairs hold to 0.05 ns in any case,
so the hold repair on global routes now runs at -0.001 ns. On the same
placement (run ``trial-16c``) it added 29 hold buffers in place of 407, the
ECO added 446 in place of 347, and the layout held 53,108 instances with
the same setup slack of 0.89 ns and hold of 0.08 ns at the end of the ECO.

With the exception in place, the flow was run once with the buffer removal
of ``flow/repair_scope.tcl`` taken out of the repair on global routes (run
``trial-16b``, from ``trial-16a``'s tree). Setup slack after that repair
was 0.91 ns with and without the removal, and 0.89 ns after the ECO in
both, while the layout held 311 more instances (53,701). The removal is
kept.

Final-16 was the first layout with the function change and the new spares
(flow at commit c26b6c1). It passed sign-off (``weardec_9``: setup 0.929
ns, hold 0.071 ns, 52,964 placed instances, 53.41 mW), the release run
(``weardec_release16``), the kit's extra rules (``weardec_extra_16``) and a
clean-checkout rebuild, and its views (``views16``) read back clean. The
views' clock arcs then showed the ``clk`` tree 0.51 ns longer than
final-15's at the slow corner (mean insertion 2.214 against 1.707 ns), with
the same skew. The tree builder had driven the trunk from a buf_2 and a
buf_4 at 0.25 ns of slew, above its own target of 0.15 ns:

.. code-block:: text

   0.244    0.618 ^ clkbuf_0__00596_/X (sg13g2_buf_2)
   0.404    1.022 ^ clkbuf_leaf_0__00596_/X (sg13g2_buf_4)
   0.276    1.297 ^ clkbuf_2_0__f__00596_/X (sg13g2_buf_16)

Final-15 had an inv_8 and two inv_16 there. Each tree's root is now a buf_16
(``-root_buf`` in ``CTS_ARGS``). On the same placement the ``clk`` tree's
mean insertion fell to 1.829 ns with a skew of 0.275 ns, and on the path to
SB1 its trunk slews stay at 0.152 ns or less. The ``tck`` tree grew from
2.223 to 2.671 ns, because the test clock balance delays the TAP's side to
the arrival of the core's trees in test, and ``tck`` runs at 50 ns. The
clock network's power rose from 7.24 to 7.50 mW. This layout is final-17.

Its classes against final-15 are given in the following table, from
``make size-report`` and ``make recovery-report`` on both build folders and
from sign-off runs ``weardec_8`` and ``weardec_10``.

=============================================  ================  ==========  ==========
Figure                                         Step              final-15    final-17
=============================================  ================  ==========  ==========
Buffers added by placement repair, kept        placement         4,260       4,341
Cells of the reset trees                       placement, tree   433         407
Failing endpoints before repair after tree     clock tree        23          28
Worst slack before repair after tree           clock tree        -0.686 ns   -1.984 ns
Buffers added by repair after the tree         clock tree        2,373       2,146
Logic rebuilt by repair after the tree         clock tree        376         272
Cells resized by repair after the tree         clock tree        1,010       1,079
Hold buffers after the tree                    clock tree        622         591
Hold buffers after routing                     global route,     673         522
                                               ECO
Placed instances without spares                all               52,377      52,218
Spare cells and their ties                     placement         669         670
Clock network power, workload, typ (mW)        sign-off          7.20        7.50
Total power, workload, typ (mW)                sign-off          53.30       53.64
=============================================  ================  ==========  ==========

Before repair after the tree, the worst endpoint of final-16 and final-17
was the enable of a clock gate of the Viterbi array
(``u_gate_pair_high.u_cell/GATE``), which sizing alone raised to -0.16
and -0.26 ns and the first buffering pass to 0.76 and 0.75 ns. Why that
enable starts 1.2 ns further behind than final-15's worst endpoint was not
analysed.

3. Sign-off
===========

``signoff run signoff/weardec.toml --record`` (run ``weardec_10``, 17
minutes) gave ``SIGNOFF PASS`` on final-17 and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 74 s
   PASS  electrical   37 of 37 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  slack        84 of 84 items passed, 149 s
   PASS  crossings    14 of 14 items passed, 174 s
   PASS  frozen       6 of 6 items passed, 217 s
   PASS  exceptions   3 of 3 items passed, 282 s
         note: not proved here, and so in need of the project's proof or
         assertion: the multicycle paths, or false paths inside one clock,
         at constraints/weardec.sdc:196 from constraints/weardec.sdc:174,
         constraints/weardec.sdc:199 from constraints/weardec.sdc:174
   PASS  power        5 of 5 items passed, 475 s
   PASS  ir           2 of 2 items passed, 615 s
   PASS  rtl          7 of 7 items passed, 668 s
   PASS  drc          3 of 3 items passed, 833 s
   PASS  lvs          13 of 13 items passed, 839 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 192 s
   SIGNOFF PASS weardec: 31 passed; not applicable: rebuilt, levels, record

The two-cycle paths rest on ``make check-reset-paths``, which checks the
netlist facts and compares the pins that the queries find with the
enumerated pins (7,677 reset pins and 23,031 data pins on final-17, equal).
The frozen check compared final-17 with ``signoff/weardec_eco1c_start.def``
and found ports, pins, pin order, outline, TopMetal1 and TopMetal2
unchanged.

``signoff run signoff/weardec.toml --release`` (run
``weardec_release17``, 21 minutes on a machine shared with the views and a
clean-checkout rebuild) passed with nothing open, its record check
comparing the figures with ``runs/signoff.csv`` as ``weardec_10`` wrote
it:

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 998 s
   PASS  drc          3 of 3 items passed, 988 s
         note: the kit's extra rules were not run: this is a release of
         over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 235 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS weardec: 32 passed; not applicable: rebuilt, levels

Final-16 had passed the same release run (``weardec_release16``, 32
checks) and the kit's extra rules (``weardec_extra_16``, no marker in 862
rules) before it was laid out again.

The kit's extra DRC rules ran on final-17's GDS with ``signoff run
signoff/weardec_extra.toml --only drc`` in the build folder (run
``weardec_extra_17``, 34 minutes). The drc check passed, and the deck's
reports hold 862 rule categories with no item, as on final-16, eco2 and
final-15. The run covered the drc check alone, so it ends ``SIGNOFF
PARTIAL``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2033 s
         note: density was not checked
   SIGNOFF PARTIAL weardec (not signed off): 1 passed; not run: lock, ...

4. Figures against final-15 and eco2
====================================

Final-17 is shown below as routed, and its spare clusters beside it
(``make spare-picture``), with the register file's ``s_axil_aclk`` flops and
the TAP's ``tck`` flops framed apart.

.. image:: routed.png
   :width: 480
   :alt: routed layout final-17

.. image:: spares_17.png
   :width: 480
   :alt: spare clusters of final-17

The figures of final-17 against final-15, eco2 and final-16 are given in
the following table (``weardec_8`` on final-15, ``weardec_eco2_1`` on eco2,
``weardec_9`` on final-16, ``weardec_10`` on final-17, own checks where
named).

=====================================  ================  ==========  ==========  ==========  ==========
Figure                                 Bound             final-15    eco2        final-16    final-17
=====================================  ================  ==========  ==========  ==========  ==========
Placed instances                       at most 53,169    53,046      53,046      52,964      52,888
Cell area (um2)                                          910,647     910,647     911,707     910,243
Setup slack, slow, every mode          at least 0.60 ns  0.911 ns    0.911 ns    0.929 ns    0.928 ns
Hold slack, fast, every mode           at least 0        0.079 ns    0.079 ns    0.071 ns    0.062 ns
Clock skew, slow (own check)           at most 0.6 ns    0.300 ns    0.300 ns    0.296 ns    0.275 ns
clk mean insertion, slow (own check)                     1.707 ns    1.707 ns    2.214 ns    1.829 ns
Hold buffers (own check)               under 8%          1.48%       1.48%       1.33%       1.26%
Clock network power, workload, typ     at most 8.8 mW    7.20 mW     7.20 mW     7.24 mW     7.50 mW
Total power, workload, typ             at most 56.22 mW  53.30 mW    53.30 mW    53.41 mW    53.64 mW
Static drop, VDD / VSS                 1.6%              0.38/0.35%  0.38/0.35%  0.37/0.35%  0.38/0.35%
Header deadline (bench)                7 cycles          4           4           4           4
Payload rate (bench, M steps/s)        31.2              56.5        56.5        56.5        56.5
Spare cells and ties (own check)       400 to 700        669         669         670         670
Flip-flop to full cluster (own check)  250 um            238.5 um    391.5 um    241.4 um    241.4 um
=====================================  ================  ==========  ==========  ==========  ==========

5. Worst paths
==============

The worst setup path at the slow corner runs from the read port of SB1 into
the input FIFO, as on final-15 and final-16. Its lines from ``report_checks``
with sign-off's slow SPEF of ``weardec_10`` are the following:

.. code-block:: text

            1.841 ^ u_sb1.u_ram/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   6.994    8.836 ^ u_sb1.u_ram/B_DOUT[0] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.143    8.978 ^ max_cap8113/X (sg13g2_buf_8)
   0.085    9.063 v _48541_/Y (sg13g2_a22oi_1)
   0.064    9.127 ^ _48542_/Y (sg13g2_inv_1)
            9.127   data arrival time
           10.469 ^ u_input.u_fifo.dout1[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
  -0.260   10.209   clock uncertainty
   0.154   10.363   clock reconvergence pessimism
  -0.308   10.055   library setup time
            0.928   slack (MET)

The SRAM's clock-to-output of 6.99 ns binds this path, as in every release.
The worst hold path at the fast corner, 0.062 ns in every mode, runs from
a decision register of the Viterbi array into the data input of SV1
(``u_viterbi.u_array.g_shared.decisions[1]`` to ``u_sv1.u_ram/A_DIN[1]``).
On final-15 it was a TAP synchronizer at 0.079 ns. The slowest clear-arc
path ends on a reset pin of the output packer with 3.11 ns of recovery
slack at the slow corner.

6. Project checks
=================

``make checks`` on final-17 passed in the build folder: the reset X check
on the RTL and the netlist, the scan flush of all 16 chains (14 of 512
flip-flops, one of 509 and the ``s_axil_aclk`` chain of 67), the six memory
BIST runs on the final netlist (``runs/mbist_final.rst``), the clock report
(skew 0.275 ns at the slow corner over all ``clk`` sinks), the hold buffer
share (1.263%), the register block's unit bench with all five unit-bench
faults failing it, the saturation run on the final netlist (1,640,588
cycles) with the RTL that lets ``PHR_ERRORS`` wrap failing it, the spare
check with its three bad inputs, the reset path check with the endpoint
comparison and its bad input, the SDC size check (every stage's
constraints 72 bytes or less, the sources 10,780 bytes at most), the GDS
date check, and the equivalence proof of the final netlist against the RTL
(EQUIVALENT, with ``scan_en`` and ``test_mode`` at 0). Each of the 9 bad
inputs of ``make check-bad-inputs`` failed as it must. The first pass
stopped at the SDC size check, which also read the views left from
final-16 (scan mode SDCs of 106 KB). The check now covers the flow's
constraints, ``make views`` checks the views' own, and the last four checks
were run again and passed.

7. Hand-off records
===================

The hand-off records were renewed on final-17 from the runs given in the
following table, each with its record.

==============================  =================================  ==========================================
Record                          Run                                Result
==============================  =================================  ==========================================
Views (``make views``)          ``views17``, commit 46411b3,       45 read-back checks passed, slack within
                                10 min 21 s                        2 ps of ``weardec_10``, model comparison
                                                                   passed, SDCs 12,375 to 20,284 bytes
Pin access and its DRC          ``views17``'s abstract             12 of 12 supply and 219 of 219 signal
                                                                   pins connected, kit's DRC without marker
Memory BIST on the netlist      ``make checks`` after              6 of 6 runs passed
                                ``weardec_10``
IR record (``make ir-report``)  ``weardec_10``                     0.477% / 0.431% at 1.25 times the power,
                                                                   busiest rail stack 56.9% of the via limit
Idle power, simulated           ``weardec_10``'s netlist and       21.06 mW
                                typical SPEF
Integration datasheet           ``weardec_10``, ``views17``        ``doc/integration.rst``
==============================  =================================  ==========================================

The first ``make views`` on final-17, at commit 55a010d, wrote and read
back every view but failed the model comparison's table check at all three
corners by up to 0.102 ns, because ``scripts/model_compare.py`` read an
output load only from a ``set_load`` with one port, and the hand-off SDC
now sets all 115 loads in one command. Commit 46411b3 reads the list, and
``views17`` above is the run at that commit. The records are
``runs/pin_access.rst``, ``runs/mbist_final.rst``, ``runs/ir_report.rst``
and ``doc/integration.rst``.


8. Rebuild from a clean checkout
================================

``make signoff`` ran once in a fresh clone of commit 55a010d with an empty
build folder, on a machine shared with the release run, the views, the pin
access trial and its DRC. It passed in 43 minutes 0 seconds, gave
``SIGNOFF PASS`` with 31 checks (the lock check not applicable in that
clone), and ``make checks`` passed with each of the 9 bad inputs of ``make
check-bad-inputs`` failing as it must. It rebuilt final-17 byte for byte,
the GDS included, now that its dates are fixed:

.. code-block:: text

   75bb448feeaac723...  final.def    release build and clean checkout
   04af086298d9eabe...  6_final.gds  release build and clean checkout

The same run on final-16 at commit c26b6c1 (45 minutes 33 seconds) had
matched final-16's DEF (786cea6a) and GDS (ca03922c) as well.
``.ci/run`` in a fresh clone of 55a010d with an empty home folder gave 6
passed and 0 failed in 18 minutes. Commit 46411b3 after it mends the model
comparison of ``make views`` only (section 7), which neither ``make
signoff`` nor CI runs.

9. Failed or unchecked
======================

The following failed, was found on the way or was not checked:

- The two-cycle clear-arc paths rest on ``make check-reset-paths`` and
  the argument in ``runs/release_1_3.rst`` section 2, since sign-off does
  not prove multicycle paths.
- The spare flip-flops on their own trees lie up to 912 um from the
  ``s_axil_aclk`` flops and up to 802 um from the TAP's, because those
  flops stand in groups far apart. No bound is set on these distances.
  No ECO has used the new spare types, and release 1.4's mapper, which
  stands at 7f36297, knows only the kit's gate types.
- Placed instances stand 281 below the goal of 53,169. Without the change
  of the hold margin on global routes the layout would have missed it.
- The ECO stage's hold repair on the extracted layout goes on adding
  buffers after its worst slack has passed the 0.05 ns margin (483
  buffers for 127 endpoints on final-17, 98 of 385 on final-16 when its
  worst slack reached 0.068 ns). Its cause was not analysed.
- The worst endpoint before repair after the tree, a clock gate enable at
  -1.859 ns, was not analysed.
- On final-16 the last global route reported one gcell edge on Metal4 one
  track over its adjusted capacity, within its free tracks. Final-17's
  reports none, and both routed with no violation.
- The trial runs copied a build folder to another depth, where the flow's
  KLayout technology file kept relative LEF paths that no longer resolve,
  so their GDS merge made dummy macros with warnings only. Only their
  timing and instance counts were used. A build in a fresh folder writes
  its own technology file.
- The ``tck`` tree of final-17 is 2.67 ns long at the slow corner, because
  the test clock balance delays the TAP's side to the core's trees. It runs
  at 50 ns.
- The loop index of the length unit was shared by two combinational
  processes. The read check did not report it, because both leave the
  same constant, and it was found by reading the RTL.
- ``size-report`` had failed on final-15 since release 1.3, because spare
  cells matched no class. It was mended for this record.
- The register unit bench's reset test steers its events by an internal
  signal of the register block, so its check that both toggle levels were
  seen holds by construction. A core reset while ``COUNT_LIMIT`` is set is
  tested in the unit bench only, and ``FRAMES``, ``FCS_FAILS`` and
  ``RS_FAILS`` at 65,535 on the RTL only.
- The sign-off's rtl check rests 5 of its 26,353 compare points
  (``u_input.u_length.codewords``) on 20,000 random cycles, as on final-15.
- The build folder lock works on one host only, and a make that is killed
  while its tools still write leaves a lock that the next make takes over.
  The lock and the GDS date script were seen to work in runs of their own
  (``tests/checks/make_lock.sh``, ``tests/checks/gds_date.sh``).
- Noise, dynamic drop and metal density were not analysed. Power and drop
  are typical-corner figures, and the SRAM share rests on the kit's
  Liberty views.
