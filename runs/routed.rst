==========================
First routed layout
==========================

The layout of RTL commit 2aff310 was built from a clean stage with ``make
final`` on 8 threads in 4 minutes, from synthesis to the merged GDS, and timed
with ``scripts/report_timing.tcl`` on ``build/flow/final.def`` and the flow's
extraction (``6_final.spef``), one mode and corner per session.

1. Results
==========

The routed layout gives the figures in the following table (ns).

==============  ===========  ==========  ===========  ==========
Mode            Setup, slow  Hold, slow  Setup, fast  Hold, fast
==============  ===========  ==========  ===========  ==========
func            0.90         0.11        3.21         0.02
mbist           0.90         0.11        3.21         0.02
scan_shift      3.10         0.10        4.03         0.00
scan_capture    3.10         0.10        4.03         0.00
==============  ===========  ==========  ===========  ==========

TNS is 0 in every mode. Detailed routing ends with 0 violations and the
antenna check with 0 net and 0 pin violations (14 diodes). The layout holds
53,064 instances besides 98,089 fill cells, with 910,047 um2 of cells and
1,043,519 um2 of macros in a core of 3,401,238 um2 (57.5%). The tree of
``clk`` has 2,047 clock buffers, and repair added 654 hold buffers.

2. Global routing
=================

Global routing leaves 654 tracks on 383 gcell edges above the derated
capacity (Metal2 0.25, Metal3 0.20, Metal4 0.10, Metal5 0.15), and the router
reports free tracks on every one of them. The worst area lies at the west edge
below SV2 (0 to 29 um, 979 to 1,008 um), where the column west of SB0 ends
against row 2, and at the gap through rows 2 and 3:

.. code-block:: text

   Metal2   473824   74671   15.76%   0 / 4 / 507
   Metal4   652513  122756   18.81%   0 / 2 / 269
   [INFO GRT-9011] Tightest area (0.0, 979.2) (28.8, 1008.0) um: 134% of what
   detailed routing can fill; 0.5% of the die is above 100%.

With derates of 0.65, 0.50 and 0.15 the same design left 2,040 tracks over;
keeping cells out of the gap and derating less took it to 654. Overflow is not
yet 0. A soft blockage in the column west of SB0 and SB1 was not tried.

3. Not checked
==============

The sign-off's own extraction, the clock checks and the static IR drop were
not run on this layout. The flow's own IR estimate (0.51% on VDD, 0.30% on
VSS) uses the flow's feed points and activity, not the specification's
power-virus workload and the six TopMetal2 pins, so it is no sign-off figure.
The hold margin at the fast corner in the scan modes is 0.00 ns by the flow's
extraction, which the sign-off's minimum-RC extraction can undo.
