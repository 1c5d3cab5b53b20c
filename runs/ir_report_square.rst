=====================================================
IR drop of the square derivative on the workload
=====================================================

The power and static drop of ``weardec_square`` come from the sign-off
command's ``power`` and ``ir`` checks on layout square-5, the layout of
release 1.7.1 on the square outline (1,779 x 1,779 um). Square-5 is laid
out from the RTL at commit b4b627b, which mends the memory BIST's hold on
the input stage, by the flow at commit 8b791d6, whose global route applies
the gap's route reserve, and it carries 672 spare cells in 39 clusters
(``scripts/spare_check.py`` on its final DEF). It has the cells, signal
wiring and clock tree of square-4, the layout of release 1.7, and differs
from it in VSS's TopMetal2 edge straps, which lie 3 um further in, 5 um from
VDD's, and in the VSS pins. The grid keeps the scheme of the 3:2 block: 3.2
um TopMetal1 straps, TopMetal2 cross-straps and edge pairs, Metal5 over
each SRAM's supply pins, and rail stacks with eight cuts
on every via layer from Metal1 to Metal5. The exception is row 2's west
column, whose 20 VDD and 21 VSS stacks have four cuts under TopMetal1 pieces
1.64 um wide (section 2). The run was the whole sign-off run
``weardec_square_7`` (``signoff run signoff/weardec_square.toml --record``),
which gave SIGNOFF PASS with 30 checks, among them power (5 of 5 items) and
ir (2 of 2). The tables and maps were written from that run folder by ``make
OUTLINE=square ir-report SIGNOFF_DIR=DIR LAYOUT=square-5`` into
``runs/ir_report_square_tables.rst``, ``runs/ir_square_vdd.png`` and
``runs/ir_square_vss.png``, so the files of the 3:2 block's record
(``runs/ir_report.rst``) are left as they are. The run that made them is the
following.

.. include:: ir_report_square_tables.rst
   :start-after: .. begin run
   :end-before: .. end run

The workload, the activity of the SRAMs and the method of every table are
those of ``runs/ir_report.rst``, and only the results are repeated here.

1. Results
==========

The figures of square-5 are given in the following table beside those of
square-4 (run ``weardec_square_6``), square-3 (run ``weardec_square_5``),
square-2 (run ``weardec_square_3``), and final-19 and final-17, the 3:2
block's layouts of releases 1.7.1 and 1.5 (runs ``weardec_12`` and
``weardec_10``).

=====================================  =================  =================  =================  =================  =================  =================
Figure                                 square-5           square-4           square-3           square-2           final-19           final-17
=====================================  =================  =================  =================  =================  =================  =================
Power in the window                    55.36 mW           55.36 mW           54.24 mW           54.57 mW           53.92 mW           53.64 mW
Clock tree                             8.24 mW            8.24 mW            7.34 mW            7.59 mW            7.85 mW            7.50 mW
ACS array, registers and logic         14.70 mW (26.6%)   14.70 mW (26.6%)   14.68 mW (27.1%)   14.64 mW (26.8%)   14.40 mW (26.7%)   14.41 mW (26.9%)
Worst drop VDD / VSS                   4.48 / 4.42 mV     4.48 / 4.44 mV     4.57 / 4.33 mV     4.86 / 4.42 mV     4.39 / 4.27 mV     4.58 / 4.14 mV
At 1.25 times the power, VDD / VSS     0.467% / 0.460%    0.467% / 0.463%    0.476% / 0.451%    0.506% / 0.460%    0.457% / 0.445%    0.477% / 0.431%
Worst Via1 to Via4 stack, VDD / VSS    61.5% / 82.6%      61.5% / 82.6%      73.1% / 74.0%      69.8% / 68.7%      55.1% / 57.7%      53.4% / 56.9%
``scripts/ir_report.py``               pass               pass               pass               pass               pass               pass
=====================================  =================  =================  =================  =================  =================  =================

The drop at 1.25 times the power is 5.60 mV on VDD and 5.53 mV on VSS,
under the 24 mV limit and under the 1.6% that sign-off applies at the
simulated power, and slightly above final-19's 5.49 and 5.34 mV. The VSS
drop fell by 0.02 mV from square-4's with the moved edge straps. The
busiest rail stack carries 82.6% of the Via1 to Via4 limit at 1.25 times the
current, inside the 70% to 99% that the design review projected from the
3:2 block's stacks (``doc/design_review.rst``, row D4), so the fallback of
wider TopMetal1 straps over channel N was not needed.

Square-4 draws 1.12 mW more than square-3, and 0.90 mW of it is in the
clock tree, whose 1,416 instances draw 8.24 mW where square-3's 1,412 drew
7.34 mW. The tree's internal power rose from 2.23 to 3.26 mW and its
switching power fell from 5.10 to 4.98 mW. The cause of that rise was not
analysed.

2. Static drop
==============

The IR check solves each rail with ideal sources at the block's six
TopMetal2 pin shapes. On the square the pins keep their fractions of the
edge, VDD at 1/12, 5/12 and 9/12 of the width and VSS at 3/12, 7/12 and
11/12, as given in the following table from the PINS section of
square-5's DEF. Every pin is 30 um wide.

====  ==============================  ==================  ==================
Rail  Pin centres, x (um)             South, y (um)       North, y (um)
====  ==============================  ==================  ==================
VDD   148.32, 741.12, 1334.40         0.00 to 17.34       1749.26 to 1779.00
VSS   444.96, 1037.76, 1631.04        0.00 to 32.34       1734.26 to 1779.00
====  ==============================  ==================  ==================

The drop of each rail is given in the following table.

.. include:: ir_report_square_tables.rst
   :start-after: .. begin drop
   :end-before: .. end drop

The maps show the drop at every supply pin of VDD and of VSS on one scale,
with the macros in grey, the supply pins as black bars and the ACS array
registers in the white frame.

.. image:: ir_square_vdd.png
   :width: 640
   :alt: static drop on VDD over the square die

.. image:: ir_square_vss.png
   :width: 640
   :alt: static drop on VSS over the square die

The drop is highest in channel N along the north side of row 2, where the
ACS array stands. The pins from y 1200 to 1300 um average 4.07 mV on VDD
and 3.83 mV on VSS, more than those of any other 100 um band of the die.
The worst VSS pin, a buffer at (1058.6, 1250.9) um, lies in that band above
SV3, 28 um west of the busiest VSS stack (section 3). The band itself was
not analysed beyond the maps and the pin voltages.

The worst VDD pin, a buffer at (22.6, 1201.9) um, lies in row 2's west
column at the north end of SV2. The column's Metal1 rails, from x 15.4 to
24.5 um, reach the grid through one TopMetal1 piece 1.64 um wide for VDD
and one for VSS, with a stack of four cuts on each of Via1 to Via4 and a
single TopVia1 cut on every rail that a piece crosses. The pieces have no
via to TopMetal2, and they join the rest of the grid only through the rails
at their two ends, below SV2 and above it, which run on beyond the column.
The column's 150 VDD pins read 4.23 to 4.48 mV, against a mean of 3.82 mV
for the pins at x 40 um or less in the 36 um below and above the column.

3. Current density
==================

The worst segment or stack of each layer on VDD is given in the following
table, against the technology LEF's average DC limits at 1.25 times the
current.

.. include:: ir_report_square_tables.rst
   :start-after: .. begin density-vdd
   :end-before: .. end density-vdd

The same figures for VSS are given in the following table.

.. include:: ir_report_square_tables.rst
   :start-after: .. begin density-vss
   :end-before: .. end density-vss

Every layer is within its limit. The busiest stacks stand in the ACS array,
at (369.2, 1338.1) um on VDD with 0.0568 mA and at (1087.4, 1251.2) um on
VSS with 0.0764 mA, against 0.0509 mA and 0.0534 mA on final-19. The VSS
stack is the one that was busiest on square-3, where it carried 0.0684 mA.
Read per cut instead of per square micron of cut, the two carry 2.2% and
3.0% of the limit.

4. Bad inputs
=============

``scripts/ir_report.sh`` ran ``scripts/ir_report.py`` on its three edited
copies of the run folder, and each failed as it must:

.. code-block:: text

   PASS current fails as it must: ir_report: FAIL: VDD: Metal1 at 2.841 mA/um is over its 1.0 mA/um
   PASS idle_sram fails as it must: ir_report: FAIL: SV0: no enable activity in the power-virus window
   PASS drop fails as it must: ir_report: FAIL: VDD: 25.00 mV at 1.25 times the power is not under 2.0%

5. What this run leaves out
===========================

The limits of ``runs/ir_report.rst`` section 7 apply unchanged. The power
and drop are typical-corner figures, the SRAM share rests on the kit's
Liberty and LEF views of the macros and is an estimate, the drop is static
with ideal sources at the pins, and the cut-layer limits are read per
square micron of cut. The chip's ring and pads are not part of the figures.
