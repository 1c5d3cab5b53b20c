=====================================================
IR drop of the square derivative on the workload
=====================================================

The power and static drop of ``weardec_square`` come from the sign-off
command's ``power`` and ``ir`` checks on layout square-3, the third layout
of the release 1.5 RTL on the square outline (1,779 x 1,779 um, flow at
commit 6a4ae17). The grid keeps the scheme of the 3:2 block: 3.2 um
TopMetal1 straps, TopMetal2 cross-straps and edge pairs, Metal5 over each
SRAM's supply pins, and rail stacks with eight cuts on every via layer from
Metal1 to Metal5. The run was the whole sign-off run ``weardec_square_5``
(``signoff run signoff/weardec_square.toml --record``), which gave SIGNOFF
PASS with 30 checks, among them power (5 of 5 items) and ir (2 of 2). The
tables and maps were written from that run folder by ``make OUTLINE=square
ir-report SIGNOFF_DIR=DIR LAYOUT=square-3`` into
``runs/ir_report_square_tables.rst``, ``runs/ir_square_vdd.png`` and
``runs/ir_square_vss.png``, so the files of the 3:2 block's record
(``runs/ir_report.rst``) are left as they are. The run that made them is
the following.

.. include:: ir_report_square_tables.rst
   :start-after: .. begin run
   :end-before: .. end run

The workload, the activity of the SRAMs and the method of every table are
those of ``runs/ir_report.rst``, and only the results are repeated here.

1. Results
==========

The figures of square-3 are given in the following table beside those of
square-2 (run ``weardec_square_3``) and final-17, the 3:2 block's layout of
release 1.5 (run ``weardec_10``).

=====================================  =================  =================  =================
Figure                                 square-3           square-2           final-17
=====================================  =================  =================  =================
Power in the window                    54.24 mW           54.57 mW           53.64 mW
Clock tree                             7.34 mW            7.59 mW            7.50 mW
ACS array, registers and logic         14.68 mW (27.1%)   14.64 mW (26.8%)   14.41 mW (26.9%)
Worst drop VDD / VSS                   4.57 / 4.33 mV     4.86 / 4.42 mV     4.58 / 4.14 mV
At 1.25 times the power, VDD / VSS     0.476% / 0.451%    0.506% / 0.460%    0.477% / 0.431%
Worst Via1 to Via4 stack, VDD / VSS    73.1% / 74.0%      69.8% / 68.7%      53.4% / 56.9%
``scripts/ir_report.py``               pass               pass               pass
=====================================  =================  =================  =================

The drop at 1.25 times the power is 5.71 mV on VDD and 5.41 mV on VSS,
under the 24 mV limit and under the 1.6% that sign-off applies at the
simulated power, and about the same as final-17's. The busiest rail stack
carries 74.0% of the Via1 to Via4 limit at 1.25 times the current, inside
the 70% to 99% that the plan projected from final-17, so the fallback of
wider TopMetal1 straps over channel N was not needed.

2. Static drop
==============

The IR check solves each rail with ideal sources at the block's six
TopMetal2 pin shapes. On the square the pins keep their fractions of the
edge, VDD at 1/12, 5/12 and 9/12 of the width and VSS at 3/12, 7/12 and
11/12, as given in the following table from the PINS section of
square-3's DEF. Every pin is 30 um wide.

====  ==============================  ==================  ==================
Rail  Pin centres, x (um)             South, y (um)       North, y (um)
====  ==============================  ==================  ==================
VDD   148.32, 741.12, 1334.40         0.00 to 17.34       1749.26 to 1779.00
VSS   444.96, 1037.76, 1631.04        0.00 to 29.34       1737.26 to 1779.00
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
ACS array stands. The worst VDD pin, a clock buffer at (117.4, 1058.9) um,
lies in the west strip beside SB0, under SV2's west end, and the worst VSS pin, a buffer
at (582.2, 1251.0) um, in channel N above SV2. The cause of the band along
row 2 was not analysed beyond the maps.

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
at (1276.4, 1368.4) um on VDD with 0.0645 mA and at (1011.8, 1598.9) um on
VSS with 0.0634 mA, against 0.0493 mA and 0.0526 mA on final-17. Read per
cut instead of per square micron of cut, they carry 2.5% of the limit.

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
