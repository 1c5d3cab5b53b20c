=====================
Release 1.3 runs
=====================

Release 1.3 lays the block out again from its RTL, which now holds release
1.2's function (the error counters stop at 65,535), with spare cells for
later metal-only ECOs. Its layout is final-15 (RTL at commit 95b6954, flow
at commit 8f04c9d), whose ``final.def`` has the digest 96455254. The runs
below read final-15 through a copy of its synthesis netlist, DEF and GDS
(``-D build=...``) unless the run was a ``make`` target in the build folder
itself. Every sign-off run used ``signoff 1.6d``.

1. Spare cells as built
=======================

The flow's spare stage planned 43 clusters on final-15's global placement
and placed 669 cells, as ``doc/plan.rst`` section 7.3 plans them.
``make check-spares`` (``scripts/spare_check.py``) counted them in the final
DEF as given in the following table, and found every kit complete, every
tied input on a tie of its own cluster with at most 8 loads, every spare
flip-flop on a clock, the scan enable and a chain, and no spare in use.

==============================  =====  ==================================
Type                            Cells  Clusters
==============================  =====  ==================================
NAND2, NOR2, INV, AOI21, OAI21  48     one a cluster, two in unit clusters
MUX2, XNOR2, BUF, DLY           48     one a cluster, two in unit clusters
DFF (``sg13g2_sdfrbpq_1``)      54     as above, eight in ``regs``
Tie low                         140    three a cluster, five or six in
                                       unit clusters
Tie high                        43     one a cluster
All                             669    43
==============================  =====  ==================================

Each of the 38 one-kit clusters holds 14 cells, the unit clusters
``header``, ``mbist``, ``output`` and ``tap`` 26 and ``regs`` 33. The check
measured the 7,833 flip-flops of the design against the nearest cluster
that holds every type, as given in the following table (``make
check-spares`` on final-15). The worst, ``u_mbist.u_sv0_collar.a_wen_q``,
lies 238.5 um from cluster c21, against the bound of 250 um.

======================  ==========  ==========
Distance to a cluster   Flip-flops  Cumulative
======================  ==========  ==========
Within 100 um           2,457       31.4%
100 to 150 um           2,508       63.4%
150 to 200 um           2,170       91.1%
200 to 250 um           698         100.0%
Over 250 um             0
======================  ==========  ==========

``make check-bad-inputs`` dropped the cluster that alone covers the most
flip-flops (c05, 14 cells) from final-15's DEF, and the check failed as it
must:

.. code-block:: text

   PASS spare_check fails as it must: FAIL flops out of reach: 203 of 7833
   flops farther than 250 um from a full spare cluster, worst
   u_mbist.u_cw0_collar.a_dout_q[17]$_DFF_P_ 414.3 um to c37

The picture shows the clusters on final-15 (``make spare-picture``), the
unit clusters in blue.

.. image:: spares.png
   :width: 700
   :alt: spare clusters on final-15

The spares cost what the following table gives. The power figures come
from the instance power of sign-off run ``weardec_8`` (workload, typical
corner), and the clock tree's buffers for the 54 spare flip-flops are not
told apart from the rest of the tree.

==========================  ===================  ==========================
Cost                        Spares               Of the block
==========================  ===================  ==========================
Placed instances            669                  1.26% of 53,046
Cell area                   10,418 um2           1.14% of 910,647 um2
Leakage, typical            0.14 uW              1.1% of 13.3 uW
Power on the workload       0.27 mW              0.51% of 53.30 mW
Clock sinks                 54                   0.70% of 7,712 on ``clk``
Longest scan chain          512 flip-flops       509 in release 1.2
==========================  ===================  ==========================

The power is the internal power of the spare flip-flops' clock pins. The
spare gates have constant inputs and draw leakage alone.

2. Closure
==========

The first layout of the release 1.2 RTL with the release 1.1 flow held
52,630 placed instances with no spares, 130 over release 1.1's bound of
52,500, and the first layout with spares held 53,620, of which 52,965
were not spares. The cells above release 1.1's 52,173 were repair and hold
buffers. Before repair after the clock tree, 682 endpoints missed setup by
up to 2.73 ns. Most paths ran from the core reset synchronizer through a
register's clear arc and its downstream logic, and the rest ran through
nets of seven or eight loads with slews near 1.5 ns, from which the
placement hooks had removed repair's buffers. Repair after the tree then
added 3,884 buffers and removed 2,712.

Three changes followed, each from those paths:

- Clear arcs. The core reset, once asserted at a clk edge by its two-flop
  synchronizer, stays low for at least one cycle, and every clk register is
  cleared by it or has no reset. A clear-to-output path into a clk register
  therefore has two cycles (``constraints/weardec.sdc``, ``set_multicycle_path
  2 -setup`` and ``1 -hold``). ``scripts/reset_paths.py`` checks on the
  netlist that the synchronizer has that form and that no clk register has
  another reset, and fails on a netlist with one register moved to the
  ``s_axil_aclk`` reset. Paths into ``s_axil_aclk`` registers, the SRAMs
  and the ports keep one cycle. Sign-off's exceptions check notes that it
  does not prove multicycle paths, so this rests on that check and on the
  recovery and removal timing, which sign-off checks.
- Placement repair keeps its buffers. Removing the buffers on nets that met
  every limit left those nets slow, and repair after the tree rebuilt most
  of them. With the buffers kept, 22 endpoints missed setup before that
  repair, and the layout held about 600 fewer instances. Design repair on
  global routes still removes such buffers.
- Scan port buffers are ``dont_touch``. Repair after the tree removed the
  buffer at ``scan_in[10]``, which sign-off's port buffer check failed.

The ECO stage on the routed layout also repairs antennas now, 20% clear of
the ratio limits. The router's check read 195.7 on Metal4 of a net shared by
the address pins of SB0 and SB1, where sign-off read 233.3 against 200; the
repair bridged 82 nets over another layer and added no cell.

Two trials on the way were dropped. Moving each SRAM's clock gate up the
tree by up to four buffer stages took the hold buffers from 1,522 to 820,
but clocked the SRAMs up to 0.75 ns ahead of the registers, and the skew
over all ``clk`` sinks rose to 1.14 ns against the 0.6 ns limit. Within
0.35 ns of advance, which the limit leaves, each gate moved one stage and
the hold buffers did not fall. A hold margin of 0 in place of 0.08 ns for
the repair on global routes changed the hold buffers by two on the same
layout, and is kept only because the ECO stage repairs hold again on the
extracted layout.

The layout runs are given in the following table, from the flow's own
timing after the ECO stage (``runs/runs.csv``).

==========  ======================================  =========  =======  =====  =====
Run         Change                                  Instances  Spares   Setup  Hold
==========  ======================================  =========  =======  =====  =====
final-15a   release 1.2 RTL, release 1.1 flow       52,630     0        0.93   0.09
final-15b   spare cells                             53,620     655      0.88   0.08
final-15c   SRAM clocks four stages up (dropped)    53,183     655      1.31   0.08
final-15d   SRAM clocks 0.35 ns up (dropped)        53,712     655      0.97   0.08
final-15e   clear arcs false in layout only         53,151     753      0.74   0.08
final-15f   clear arcs two cycles                   53,171     669      0.83   0.07
final-15g   placement repair keeps its buffers      53,020     669      0.93   0.07
final-15    scan port buffers, antenna repair       53,046     669      0.90   0.08
==========  ======================================  =========  =======  =====  =====

Final-15e tried the clear arcs as false paths in the layout's constraints
alone, to size the effect before a proof was written, and could not be
signed off. Its floorplan sizing read the changed constraints, so its
placement and spare plan differ.

3. Sign-off
===========

``signoff run signoff/weardec.toml --record`` (run ``weardec_8``, 16
minutes) gave ``SIGNOFF PASS`` and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 103 s
   PASS  electrical   37 of 37 items passed, 118 s
   PASS  slack        84 of 84 items passed, 141 s
   PASS  frozen       6 of 6 items passed, 206 s
   PASS  exceptions   3 of 3 items passed, 269 s
         note: not proved here, and so in need of the project's proof or
         assertion: the multicycle paths, or false paths inside one clock,
         at constraints/weardec.sdc:208, constraints/weardec.sdc:209
   PASS  power        5 of 5 items passed, 467 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  rtl          7 of 7 items passed, 658 s
   PASS  lvs          13 of 13 items passed, 836 s
   PASS  drc          3 of 3 items passed, 840 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 111 s
   SIGNOFF PASS weardec: 31 passed; not applicable: rebuilt, levels, record

The frozen check compared final-15 with ``signoff/weardec_eco1c_start.def``,
which ``make frozen-start`` writes from eco1-c's DEF
(``scripts/frozen_start.py``), and found ports, pins, pin order, outline,
TopMetal1 and TopMetal2 unchanged. Its figures ``cells_added`` and
``nets_rerouted`` count every cell and net, since the start holds only the
SRAMs, and carry no goal.

``signoff run signoff/weardec.toml --release`` (run ``weardec_release15``,
21 minutes on a machine shared with other runs) passed with nothing open,
its record check comparing the figures with ``runs/signoff.csv`` as
``weardec_8`` wrote it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1091 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 135 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS weardec: 32 passed; not applicable: rebuilt, levels

The kit's extra DRC rules ran on final-15's GDS with ``signoff run
signoff/weardec_extra.toml -D build=DIR --only drc``, where DIR held a copy
of final-15's synthesis netlist, DEF and GDS (run ``weardec_extra_15``, 35
minutes). The drc check passed, and the deck's reports hold 862 rule
categories with no item, as on eco1-c and final-14. The run covered the drc
check alone, so it ends ``SIGNOFF PARTIAL``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2109 s
         note: density was not checked
   SIGNOFF PARTIAL weardec (not signed off): 1 passed; not run: lock, design, ...

4. Figures against release 1.2
==============================

The figures of final-15 against eco1-c are given in the following table
(``weardec_eco1_3`` on eco1-c, ``weardec_8`` on final-15, own checks where
named).

=====================================  ================  ==========  ==========
Figure                                 Bound             1.2         1.3
=====================================  ================  ==========  ==========
Placed instances                       at most 53,169    52,233      53,046
Placed instances without spares        at most 52,500    52,233      52,377
Cell area (um2)                                          902,007     910,647
Setup slack, slow, every mode          at least 0.60 ns  0.898 ns    0.911 ns
Hold slack, fast, every mode           at least 0        0.071 ns    0.079 ns
Clock skew, slow (own check)           at most 0.6 ns    0.276 ns    0.300 ns
Hold buffers (own check)               under 8%          1.34%       1.48%
Clock network power, workload, typ     at most 8.8 mW    7.89 mW     7.20 mW
Total power, workload, typ             at most 56.22 mW  53.76 mW    53.30 mW
Static drop, VDD / VSS                 1.6%              0.38/0.42%  0.38/0.35%
Static drop at 1.25 x, VDD / VSS       2%                0.48/0.52%  0.47/0.44%
Header deadline (bench)                7 cycles          4           4
Payload rate (bench)                   31.2 M steps/s    56.5        56.5
Mutants, all / control                 26 / 14           27 / 17     27 / 17
=====================================  ================  ==========  ==========

5. Project checks
=================

``make checks`` on final-15 passed in the build folder: the reset X check on
the RTL and the netlist, the scan flush of all 16 chains (15 of 512
flip-flops and one of 59), the six memory BIST runs on the final netlist,
the clock report (skew 0.300 ns at the slow corner and 0.133 ns at the fast
one over all ``clk`` sinks), the hold buffer share (1.48%), the register
block's unit bench with both of its faults failing it, the saturation run
on the final netlist (1,640,186 cycles) with the RTL that lets
``PHR_ERRORS`` wrap failing it, the spare check, the reset path check and
the equivalence proof of the final netlist against the RTL (EQUIVALENT,
with ``scan_en`` and ``test_mode`` at 0). Each of the 9 bad inputs failed as
it must.

6. Hand-off records
===================

``make views THREADS=6 SIGNOFF_REPORT=DIR/report.json`` ran at commit
8f04c9d on final-15 against ``weardec_8`` (views ``views15``, 14 minutes 37
seconds on a shared machine). Every view was built from final-15 and read
back in fresh sessions, and the read-back passed with none of its 45 checks
failed. The slack of all four modes at the three corners lay within 4 ps of
sign-off, and the SDC of each mode matched its reference. The timing models
lay within 0.042 ns of flat timing on every compared arc at the slow corner
(bound 0.174 ns, worst ``sym_valid`` hold), and the comparison, the
read-back of the abstract without ``tdo`` and of the fully obstructed
abstract each failed as they must on their bad inputs. The SDCs of the
``func`` and ``mbist`` modes are 3.2 MB each, because the two-cycle
clear-arc exception names its 15,000 pins one by one.

``make pin-access`` placed views15's abstract in a larger top, joined all 12
supply pins to a ring and routed all 219 signal pins with no router or
``check_drc`` violation, and ``make pin-access-drc`` ran the kit's deck on
the merged top with no marker (20 minutes 32 seconds). Five Metal2 pins
have other nets' metal 0.215 to 0.275 um away inside their 0.60 um opening,
at least the 0.21 um that such narrow shapes need (``runs/pin_access.rst``
section 4).

``runs/mbist_final.rst`` records the six memory BIST runs on final-15's
netlist (6 of 6 passed, results equal to the prediction), ``runs/ir_report.rst``
the power and drop of ``weardec_8`` (``make ir-report``), and
``doc/integration.rst`` the integration figures of ``weardec_8``,
``weardec_release15`` and ``views15``. The simulated idle power of the
integration datasheet was not run again on final-15 and stays eco1-c's.

7. Rebuild from a clean checkout
================================

``make signoff`` ran once in a fresh clone of commit bdef73f with an empty
build folder, on a machine shared with the release run, the extra rules and
the views. It passed in 27 minutes 56 seconds. It rebuilt final-15 with
the ``final.def`` digest 96455254, byte for byte, gave ``SIGNOFF PASS``
with 31 checks (the lock check not applicable in that clone), and ``make
checks`` passed with each of the 9 bad inputs failing as it must:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 222 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 136 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS weardec: 31 passed; not applicable: lock, rebuilt, levels
   spare_check: PASS 669 spare cells in 43 clusters, 7833 flops within 250 um (worst 238.5 um)
   bad_inputs: 0 of 9 checks did not fail as they must

``.ci/run`` passed in a fresh clone of commit aa8c71a with an empty home
folder, 4 passed and 0 failed in 10 minutes 11 seconds.


8. Failed or unchecked
======================

- The two-cycle clear-arc paths rest on the project's netlist check and the
  argument above; sign-off does not prove them.
- The spare check counts a spare whose output drives logic as used and
  still requires its inputs on its own ties, so it needs a change before it
  reads a layout after a metal-only ECO.
- The spare flip-flops' reset pins are tied high, so a register that needs
  a reset takes a wire to the core reset tree in the ECO.
- The clock tree's cost of the spare flip-flops was not measured apart from
  the rest of the tree.
- Power, idle power and drop are at the typical corner only, and the SRAMs'
  share rests on the kit's Liberty views.
