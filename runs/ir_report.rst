==========================================
IR drop on the power-virus workload
==========================================

The power and static drop of weardec come from the sign-off command's
``power`` and ``ir`` checks on final-19, the layout of release 1.7.1.
Final-19 lays the block out from the RTL at commit b4b627b, which mends the
memory BIST's hold on the input stage, with the flow at commit 8b791d6, and
it carries 628 spare cells in 36 clusters (``scripts/spare_check.py`` on its
final DEF). Its floorplan, macro places and grid are release 1.2's, but for
VSS's TopMetal2 edge straps, which lie 3 um further in, 5 um from VDD's, as
the kit's rule TM2.bR asks. The sign-off's frozen check holds the rest of
TopMetal1 and TopMetal2 to release 1.2's layout. Its placement is
final-18's, and its clock tree and repair differ from final-18's in a few
hundred buffers, with a buf_16 at the root of each clock tree. The grid has
3.2 um TopMetal1 straps, so the via stack from each rail holds eight cuts on
every via layer, and its supply pins alternate along the north and south
edges and reach the die edge, as on final-12 of release 1.0. The run was
the whole sign-off run ``weardec_12`` (``signoff run signoff/weardec.toml
--record``). It gave SIGNOFF PASS with 31 checks, among them power (5 of 5
items) and ir (2 of 2). Every table and picture below was written from that
run folder by ``make ir-report SIGNOFF_DIR=DIR LAYOUT=final-19``, which runs ``scripts/ir_map.py`` and
``scripts/ir_report.py``. The tables are generated into
``runs/ir_report_tables.rst`` and included here, and the run that made them
is the following.

.. include:: ir_report_tables.rst
   :start-after: .. begin run
   :end-before: .. end run

``scripts/ir_report.py`` passed on this run. On final-11 it had failed on
one VDD via stack from the Metal1 rails to Metal5 in the ACS array, which
carried 105.3% of the technology LEF's Via1 to Via4 limit at 1.25 times the
current, read per square micron of cut. With eight cuts instead of five, the
busiest stack of final-19 carries 57.7% of that limit (section 5).

The figures of the records on layouts final-11 (flow at commit d60d2de,
sign-off run ``signoff_record``), final-12 (release 1.0, run ``weardec_5``),
final-14 (release 1.1, run ``weardec_7``), final-15 (release 1.3, run
``weardec_8``), final-17 (release 1.5, run ``weardec_10``), final-18
(release 1.7, run ``weardec_11``) and final-19 (release 1.7.1, run
``weardec_12``) are given in the following table. The
metal-only ECO layouts eco1-c (release 1.2, run ``weardec_eco1_3``) and eco2
(release 1.4, run ``weardec_eco2_1``) gave the figures of final-14 and
final-15, on which they were built, in every row.

====================================  =================  =================  =================  =================  =================  =================  =================
Figure                                final-11           final-12           final-14           final-15           final-17           final-18           final-19
====================================  =================  =================  =================  =================  =================  =================  =================
Power in the window                   55.86 mW           56.22 mW           53.76 mW           53.30 mW           53.64 mW           53.93 mW           53.92 mW
Clock tree                            9.35 mW            9.75 mW            7.89 mW            7.20 mW            7.50 mW            7.86 mW            7.85 mW
ACS array, registers and logic        14.83 mW (26.5%)   14.84 mW (26.4%)   14.55 mW (27.1%)   14.53 mW (27.3%)   14.41 mW (26.9%)   14.39 mW (26.7%)   14.40 mW (26.7%)
Worst drop VDD / VSS                  5.21 / 5.98 mV     4.63 / 4.84 mV     4.59 / 5.01 mV     4.50 / 4.23 mV     4.58 / 4.14 mV     4.39 / 4.25 mV     4.39 / 4.27 mV
At 1.25 times the power, VDD / VSS    0.543% / 0.623%    0.482% / 0.504%    0.478% / 0.522%    0.469% / 0.441%    0.477% / 0.431%    0.457% / 0.443%    0.457% / 0.445%
Cuts per via layer in a rail stack    5                  8                  8                  8                  8                  8                  8
Worst Via1 to Via4 stack, VDD / VSS   105.3% / 88.4%     65.7% / 56.6%      54.8% / 58.6%      70.0% / 75.8%      53.4% / 56.9%      54.6% / 62.0%      55.1% / 57.7%
``scripts/ir_report.py``              fail (VDD stack)   pass               pass               pass               pass               pass               pass
====================================  =================  =================  =================  =================  =================  =================  =================

Final-19 draws 0.01 mW less than final-18, with a clock tree of the same
1,527 instances and 57 spare flip-flops among its sinks. Against final-17,
the clock network draws 0.35 mW more, with 1,527 instances against 1,425
and 57 spare flip-flops against 60. On final-18 the 628 spare cells drew
0.26 mW, nearly all of it in the clock pins of the spare flip-flops
(``power/instances.tsv`` of ``weardec_11``), and they were not summed again
on final-19. The worst drop is final-18's
on VDD and 0.02 mV higher on VSS. The busiest VSS rail stack stands where
final-18's did and carries 57.7% of the via limit against 62.0%.

Final-16, the first layout of release 1.5, was signed off in run
``weardec_9`` and then laid out again as final-17 because its ``clk``
trunk was slow (``runs/release_1_5.rst`` section 2). It drew 53.41 mW,
7.24 mW of it on the clock network, with a worst drop of 4.43 mV on VDD and
4.21 mV on VSS and a busiest rail stack at 61.2% of the via limit.

1. Workload
===========

The activity comes from the bench's ``workload`` run on the final netlist.
The run offers four back-to-back K=7 frames of 1,023 octets at rate 2
(27.24 Mb/s) with ``sym_valid`` held high, so a beat is offered in every
cycle. The soft values are drawn uniformly from -32 to 31, and
``CTRL.THRESHOLD`` is 255, so every codeword carries the maximum of 8
erasures. The window starts when the first beat is offered
(``virus_start_ns``) and ends at the rising edge that takes the last stream
beat (``virus_end_ns``). The limits file names these two figures, so sign-off
counts the activity of every pin inside the window only.

The window and the activity at the ports are given in the following table.

.. include:: ir_report_tables.rst
   :start-after: .. begin window
   :end-before: .. end window

The decoder takes one beat in two cycles while ``sym_valid`` is high,
because 32 ACS units take one trellis step per two cycles. The last row
reads the erasure count that the key-equation stage loads for each
codeword. Its bit 3 stays high from the first codeword on and bits 0 to 2
never rise, so every codeword was decoded with 8 erasures. ``cfg_rate`` is 2
and ``cfg_code`` is 1 (K=7) from the first PHR result to the end of the
window, 99.97% of it.

2. SRAM activity
================

Every one of the ten SRAMs is enabled in the window. The activity of each
macro is given in the following table. MEN high is the share of the window
in which the port's enable is high, and edges per cycle counts the rising
edges of the port's gated clock against ``clk``. ``scripts/ir_report.py``
fails when a macro has no enable activity.

.. include:: ir_report_tables.rst
   :start-after: .. begin macros
   :end-before: .. end macros

Each survivor bank is enabled in about half the cycles. The two soft-beat
FIFO memories together are written and read once for each beat taken. The
frame buffers are the least active, since one 16-bit word holds two decoded
octets.

3. Power by group
=================

Sign-off computes the power with OpenROAD on its own export of the final
netlist, with the parasitics it extracts itself (``typ_1p20V_25C.spef``) and
an activity for every pin (100% of the pins annotated). ``[power]`` names
no corner, so the power is taken at the typical corner, 1.2 V and 25 C, in
mode ``func``. Sign-off writes the power of each instance
(``power/instances.tsv``) and its clock and sequential groups
(``power/clocks.log``), so the split below is taken from those files and no
separate ``report_power`` was run. The groups add up to the sign-off total.

The power in the window by group is given in the following table.

.. include:: ir_report_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

The groups are formed as follows. The clock tree is sign-off's clock group,
which holds every instance with an output in a clock network: the tree
buffers, the 27 clock gates and the clock multiplexers. The ACS array
registers are those under ``u_viterbi.u_array``. The ACS array logic is every
combinational cell whose paths all end at one of these registers, found by
tracing the final netlist back from the registers' data, scan and reset
inputs. The clock pin power of every register is part of its own group, not
of the clock tree.

The clock tree of final-14 has 1,376 instances against 2,027 on final-12
and draws 1.87 mW less, because its leaves drive 7.2 sinks each instead of
4.9 on smaller cells (``runs/recovery.rst``). The clock trees of final-15,
final-16 and final-17 have 1,426, 1,476 and 1,425 instances and draw 7.20,
7.24 and 7.50 mW. Final-19's has 1,527 instances and draws 7.85 mW, with 57
spare flip-flops among its sinks, 8 of them on ``s_axil_aclk`` and 2 on
``tck``. The ACS array registers are the same 1,795 instances as on
final-17 and draw 9.20 mW against 9.19 mW. The ACS array logic holds 8,472
instances against 8,513 and draws 5.20 mW against 5.22 mW, and the rest of
the logic holds 41,230 instances against 41,152, with the 628 spare cells,
and draws 19.97 mW against 20.02 mW. Final-18's ACS array logic held 8,478
instances and drew 5.19 mW.

The sign-off run's own groups are given in the following table.

.. include:: ir_report_tables.rst
   :start-after: .. begin groups
   :end-before: .. end groups

4. Static drop
==============

The IR check solves each rail with ideal sources at the block's six
TopMetal2 pin shapes, with every instance drawing its power from section 3 as
a static current and the kit's layer resistances. The pins alternate along
each edge and run from their rail's edge strap to the die edge, as given in
the following table (from the PINS section of final-19's DEF). The pins'
centres are those of the sign-off's frozen start,
``signoff/weardec_eco1c_start.def``, and the VSS pins reach 3 um further
in. Every pin is 30 um wide.

====  ==============================  ==================  ==================
Rail  Pin centres, x (um)             South, y (um)       North, y (um)
====  ==============================  ==================  ==================
VDD   190.56, 952.80, 1714.56         0.00 to 17.34       1496.00 to 1524.00
VSS   571.68, 1333.44, 2095.68        0.00 to 32.34       1481.00 to 1524.00
====  ==============================  ==================  ==================

The limits file gives ``ir_drop_pct = 1.6``, which sign-off applies at the
simulated power. Static drop scales linearly with current, so 1.6% at the
simulated power is the specification's 2% (24 mV) at 1.25 times that power.
``scripts/ir_report.py`` also scales the worst drop of each rail by 1.25 and
fails at 2% of the supply or more.

The drop of each rail is given in the following table. The worst pin is the
one that sign-off reports, and the ACS array columns cover the pins of the
cells of section 3's two ACS groups.

.. include:: ir_report_tables.rst
   :start-after: .. begin drop
   :end-before: .. end drop

The IR reports of the sign-off run contain these lines:

.. include:: ir_report_tables.rst
   :start-after: .. begin log
   :end-before: .. end log

Sign-off noted the following on the two checks:

.. include:: ir_report_tables.rst
   :start-after: .. begin notes
   :end-before: .. end notes

The maps show the drop at every supply pin of VDD and of VSS on one scale.
Grey boxes are the macros, black bars on the edges are the supply pins, the
white frame bounds the ACS array registers and the white cross marks a pin
at the worst drop.

.. image:: ir_vdd.png
   :width: 640
   :alt: static drop on VDD over the die

.. image:: ir_vss.png
   :width: 640
   :alt: static drop on VSS over the die

The worst VDD drop lies at (2202.1, 945.3) um, east of the easternmost VDD
pins (x 1714.56 um) and above mid height, on a cell of the ACS array
logic. That is the region far from every VDD pin, because current enters
only at the north and south edges. On final-18 it lay at (2194.7, 945.3)
um, and on final-17 the worst VDD pin lay at
(2009.8, 1104.2) um, on final-16 at (2118.5, 877.3) um and on final-15 at
(1974.0, 1043.6) um, in the same region. The ACS array sits there, and its
cells draw more than a quarter of the power, so the mean drop over the array
(3.62 mV) is about a millivolt above the die's mean (2.57 mV).

The worst VSS drop lies, as on final-11, final-12, final-14, final-15,
final-16, final-17 and final-18, in the lowest row of channel N east of
SV3, directly above FB0's 10 um back keep-out (y 896.2 um), where it shows as a narrow
strip on the map. The VSS rail along the lower edge of that row (y 895.86
um) has no via stack from x 1675 um, where it begins, to x 2070 um, past
FB0's east end, while each rail above it has a stack under every TopMetal1
strap from x 1692 um on. On final-18 its drop rose from 3.88 mV at the
stack at x 2070 um to 4.25 mV at x 1822 um and stayed there further west,
and its pins averaged 4.10 mV against 3.48 mV on the next VSS rail up over
the same span. Sign-off names a register of the Viterbi's minimum tree on
that rail, at x 1822 um, as the worst pin, at 4.27 mV on final-19 and 4.25
mV on final-18. The rail's profile was not measured again on final-19.

On final-19 the worst drop is 4.39 mV on VDD and 4.27 mV on VSS, or 5.49 mV
(0.457%) and 5.34 mV (0.445%) at 1.25 times the power, well under the 24 mV
limit. On final-18 it was 4.39 mV and 4.25 mV, on final-17 4.58 mV and
4.14 mV, on final-16 4.43 mV and 4.21 mV, and on final-15 and eco2 4.50 mV
and 4.23 mV. On final-14, against final-12, VDD's worst drop fell by 0.9%
and VSS's rose by 3.5% in the strip, with 4.4% less power in all.

5. Current density
==================

Sign-off does not judge current density. The kit's technology LEF, as the
flow reads it, states an average DC limit (``DCCURRENTDENSITY AVERAGE``) for
every layer: 1 mA/um for Metal1, 2 mA/um for Metal2 to Metal5, 15 and 16
mA/um for TopMetal1 and TopMetal2, 0.4 for Via1 to Via4, 1.4 for TopVia1 and
10 for TopVia2. The LEF format gives a routing layer's limit per micron of
width and a cut layer's per square micron of cut area. The tables judge the
cut layers in that unit, and give in parentheses the ratio that results
when the value is read as a limit per cut. The LEF states no temperature.

``scripts/ir_report.py`` matches each resistor of the IR check's current
file to the layout shape that holds it: the wires and vias of the supply net
in the DEF, the macros' supply pins and the block pins. A wire segment takes
the width of the narrowest shape that holds both of its ends, else its
middle, else one end, because the solver's stubs from a cell's supply pin
reach a fraction of a micron past the rail. A segment that no shape holds
takes the narrowest shape of its layer and is counted as unmatched. The
resistors of each via array are added, and the sum is divided by the area of
its cuts. The solver places some via nodes on its own grid up to 5 um off
the cut array, and those resistors are given to the nearest via of the same
two layers within 10 um. Every figure is compared with the limit at 1.25
times the current.

The worst segment of each layer on VDD is given in the following table.

.. include:: ir_report_tables.rst
   :start-after: .. begin density-vdd
   :end-before: .. end density-vdd

The same figures for VSS are given in the following table.

.. include:: ir_report_tables.rst
   :start-after: .. begin density-vss
   :end-before: .. end density-vss

Every layer is within its limit at 1.25 times the current. The rail stacks
from Metal1 to Metal5 have eight cuts of 0.19 um at each level (0.289 um2 of
cut), against five on final-11. The busiest VSS stack, at (1465.4, 1062.2)
um, carries 0.0534 mA, which is 57.7% of the Via1 to Via4 limit at 1.25
times the current when the limit is read per square micron of cut, and 2.1%
when read per cut. The busiest VDD stack, at (1654.4, 1134.0) um, carries
0.0509 mA (55.1%). On final-18 the same stacks carried 62.0% (VSS) and
54.6% (VDD), and on final-17 the busiest stacks carried 53.4% (VDD) and
56.9% (VSS), on final-16 61.2% and 55.8%, on final-15 and eco2 70.0% and
75.8%, and on final-14 54.8% and 58.6%. The unmatched Metal1 segments carry
less current than the worst matched one and are within the limit even at
the narrowest width.

6. Bad inputs
=============

``scripts/ir_report.sh`` runs ``scripts/ir_report.py`` once on a copy of the
run folder for each sed script in ``tests/cases/checks``, and each must fail
with its own message. On final-19 all three failed as they must (``make
ir-report``):

.. code-block:: text

   PASS current fails as it must: ir_report: FAIL: VDD: Metal1 at 2.841 mA/um is over its 1.0 mA/um
   PASS idle_sram fails as it must: ir_report: FAIL: SV0: no enable activity in the power-virus window
   PASS drop fails as it must: ir_report: FAIL: VDD: 25.00 mV at 1.25 times the power is not under 2.0%

7. What this run leaves out
===========================

- The power and the drop are taken at the typical corner (1.2 V, 25 C), the
  sign-off default, and not at the slow corner of the timing targets. No run
  at another corner was made.
- The macros' power and the points where their current enters the grid rest
  on the kit's Liberty and LEF views of the SRAMs. The drop inside a macro is
  not computed, so the macro share is an estimate.
- The activity comes from a simulation without cell delays, so glitch power
  is left out. The workload's cycle count and payload rate (76,605 cycles,
  56.49 M steps/s) are those that the same run recorded.
- The drop is static. No dynamic or vector-based drop was computed, and the
  drop of the chip's ring up to the six supply pins is not part of this
  figure.
- Current density is checked for the average DC limits of the supply nets
  only. The LEF gives no RMS or peak limits, and signal nets were not
  checked.
- The cut-layer limits are read per square micron of cut area, as the LEF
  format states them. The kit's layout rule document was not read, because
  no tool on this machine extracts its text, so the per-cut reading is not
  confirmed either way.
- The drop assumes that the chip's ring feeds all six pin shapes of each
  rail as ideal sources. The ring, the pads and the resistance between them
  and the pins are the chip's and are not modelled.
- The worst stack of each layer is the generator's own. The stacks were
  not counted again on final-14, eco1-c, final-15, eco2, final-16, final-17,
  final-18 or final-19.
