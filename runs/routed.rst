==========================
First routed layouts
==========================

Two routed layouts decided the flow's routing and repair settings. Each was
built with ``make final`` on 8 threads (4 to 5 minutes from synthesis to the
merged GDS) and timed with ``scripts/report_timing.tcl`` on
``build/flow/final.def`` and the flow's extraction (``6_final.spef``), one
mode and corner per session. ``scripts/check_floorplan.tcl`` passes all its
items on both.

1. Results
==========

Run final-4 (RTL 2aff310) repaired hold in both modes after the tree only.
Run final-6 (RTL e61e908) also repairs in both modes after global routing, and
repairs hold to a margin of 0.15 ns instead of 0.10 ns. The slack of each is
given in the following table (ns).

==============  ====================  ====================
Mode, corner    final-4 setup / hold  final-6 setup / hold
==============  ====================  ====================
func, slow      0.90 / 0.11           0.98 / 0.10
func, fast      3.21 / 0.02           3.06 / 0.03
mbist, slow     0.90 / 0.11           0.98 / 0.10
mbist, fast     3.21 / 0.02           3.06 / 0.03
scan, slow      3.10 / 0.10           2.32 / -0.11
scan, fast      4.03 / 0.00           3.57 / 0.05
==============  ====================  ====================

TNS is 0 for setup in every mode. Detailed routing ends with 0 violations and
the antenna check with 0 net and 0 pin violations in both runs. final-6 holds
54,682 instances besides 97,025 fill cells, with 931,517 um2 of cells and
1,043,519 um2 of macros in a core of 3,370,495 um2 (58.6%). The ``clk`` tree
has 2,088 clock buffers, and repair added 2,255 hold buffers.

The four scan hold misses of final-6 at the slow corner are shift paths into
``SCD`` pins, such as:

.. code-block:: text

   u_mbist.u_sb0_collar.fail_address[7]$_DFFE_PN0P_/SCD   2.51  2.40  -0.11 (VIOLATED)
   u_viterbi.u_erasure.store[0][14]$_DFFE_PP_/SCD         2.43  2.39  -0.05 (VIOLATED)

The flow repairs them at global routing with estimated wires, and the
extracted layout reads up to 0.11 ns less. A hold repair on the routed
layout with its extraction, in both modes, was not tried.

2. Global routing
=================

final-4 left 654 tracks on 383 gcell edges above the derated capacity
(Metal2 0.25, Metal3 0.20, Metal4 0.10, Metal5 0.15), with free tracks on
every one. Its worst area lay at the west edge below SV2, where the column
west of SB0 ends against row 2:

.. code-block:: text

   [INFO GRT-9011] Tightest area (0.0, 979.2) (28.8, 1008.0) um: 134% of what
   detailed routing can fill; 0.5% of the die is above 100%.

final-6, with the same settings and its own netlist, leaves 4 tracks on 4
edges. Derates of 0.65, 0.50 and 0.15 had left 2,040 tracks over. Overflow
is not yet 0.

3. Not checked
==============

The sign-off's own extraction, clock checks and static IR drop were not run
on these layouts. The flow's own IR estimate (0.51% on VDD, 0.30% on VSS for
final-4) uses the flow's feed points and activity, not the power-virus
workload and the six TopMetal2 pins, so it is no sign-off figure.
