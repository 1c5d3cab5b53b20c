===========================================
Supply stacks and supply pins of final-12
===========================================

Two findings on layout final-11 changed the power grid. The IR record's
current-density check (``scripts/ir_report.py`` on the sign-off run of
final-11) failed on one VDD via stack from the Metal1 rails to Metal5, in the
ACS array at (1654.4, 1149.1) um. At 1.25 times the power-virus current it
carried 105.3% of the technology LEF's Via1 to Via4 limit of 0.4, read as
mA per square micron of cut as the LEF format defines it. Read per cut it
carried 3.8%. The kit's layout rules on this machine state no current limit
that would settle the reading, so the stricter one was taken. The
integration notes then found that the chip's TopMetal2 ring could not reach
the VSS pins. VDD's edge strap lay outside VSS's on both edges, and each VSS
pin sat behind a VDD pin at the same x.

1. Change
=========

The TopMetal1 straps were widened from 2.2 to 3.2 um at the same 75.6 um
pitch, so the stack at each rail crossing holds eight cuts on each of Via1 to
Via4 (``via1_2_3200_440_1_8``) instead of five, and three on TopVia1 instead
of two. The supply pins now alternate along each edge, VDD at 1/12, 5/12 and
9/12 of the width and VSS at 3/12, 7/12 and 11/12. VDD's edge strap is
opened 50 um wide in front of each VSS pin, with its TopVia2 cuts there
removed, and each 30 um pin runs from its strap to the die edge
(``flow/supply_pins.tcl``). Layout final-12 was rebuilt from an empty build
folder at commit 1e5e09d and signed off as run ``weardec_5``.

2. Before and after
===================

The figures of the two layouts are given in the following table. Sign-off
figures come from runs ``weardec_4`` (final-11) and ``weardec_5``
(final-12), and the flow's figures from its own global route and reports.

===================================  =================  =================
Figure                               final-11           final-12
===================================  =================  =================
TopMetal1 strap width                2.2 um             3.2 um
Cuts per via layer in a rail stack   5                  8
Supply tracks taken in the gap       7 per layer        8 per layer
Global route, first pass             0 after 2 extra    0 after 7 extra
                                     iterations         iterations
Global routes after repair           0                  0
Gap capacity used, Metal2 / 4        87% / 81%          86% / 78%
Setup slack, slow (sign-off)         0.826 ns           0.755 ns
Hold slack, fast (sign-off)          0.103 ns           0.098 ns
Static drop VDD (sign-off)           0.43%, 5.21 mV     0.39%, 4.63 mV
Static drop VSS (sign-off)           0.50%, 5.98 mV     0.40%, 4.84 mV
Power on the workload (sign-off)     55.86 mW           56.22 mW
Placed instances (sign-off)          55,080             55,634
Clock skew (sign-off)                0.212 ns           0.167 ns
===================================  =================  =================

The wider straps take one more track per stack and per layer, so the first
global route needed more passes to clear, and it still ends with no
overflow. The drop fell on both rails because every stack and TopVia1 array
conducts better and the taps now alternate along each edge. The worst setup
path of final-12 runs from the core reset synchronizer through the reset
tree to an ACS metric register, with 0.755 ns to spare. The current density
of the stacks on final-12 is given in ``runs/ir_report.rst``.

3. Not checked
==============

The reading of the LEF's cut-layer limit was not settled from a kit
document. The chip's ring was not drawn, so the pins' reach was checked on
the layout alone (every pin shape touches the die edge, and no VDD shape
lies between a VSS pin and the edge).
