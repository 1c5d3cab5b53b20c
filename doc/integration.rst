=================================================
Wear-DEC header and payload decoder: integration
=================================================

1. Block
========

Wear-DEC is delivered as one hard block named ``weardec`` for IHP SG13G2,
placed and routed flat with its ten SRAM macros. The outline is 2,286.0 x
1,524.0 um with its origin at (0, 0). Signals are routed on Metal2 to Metal5,
and Metal1 holds only the cells and their rails. The supply grid uses the
Metal1 rails, Metal5, TopMetal1 and TopMetal2, and the block is supplied only
through its TopMetal2 pins.

The release layout is eco2 of release 1.4, a metal-only ECO on final-15, the
layout of release 1.3. Final-15 lays the block out from the RTL at commit
95b6954, which holds release 1.2's function (the error counters stop at
65,535), with the flow at commit 8f04c9d, and carries 669 spare cells in 43
clusters (``doc/plan.rst`` section 7.3, ``runs/release_1_3.rst``). Eco2 was
built from final-15 by ``eco/release_1_4.patch`` and ``eco/release_1_4.map``
with the ECO stage at commit c967c22 (``runs/eco_2.rst``). It connects 11 of
the spare cells and adds, removes, moves or resizes no cell, so that only
Metal1 to Metal5 and Via1 to Via4 differ from final-15's GDS. The function
changes as given in the following table (``doc/interface.rst`` sections 4
and 5).

========================  ==============================  ==============================
Item                      Up to release 1.3               Release 1.4
========================  ==============================  ==============================
``ID`` register           0x57440001                      0x57440002
TAP ``IDCODE``            0x15744001                      0x25744001
``STATUS`` bit 2          reads 0                         ``COUNT_LIMIT``, 1 while
                                                          ``FCS_FAILS``, ``PHR_ERRORS``
                                                          or ``RS_FAILS`` stands at
                                                          65,535
========================  ==============================  ==============================

The digest of eco2's ``final.def`` begins with d99296c2 (final-15's with
96455254). Unless a figure names another source, it comes from the whole
sign-off run ``weardec_eco2_1`` on eco2, which gave SIGNOFF PASS with 31
checks, or from the views run ``views_eco2`` built from it. The release run
``weardec_eco2_release`` (``--release``) gave SIGNOFF PASS with 32 checks,
among them the check that every figure recorded from ``weardec_eco2_1`` was
measured again within its tolerance. The frozen check of both runs held the
ports, pins, pin order, outline, base layers, clock tree, TopMetal1 and
TopMetal2 of eco2, the supply pins included, equal to those of final-15.
Final-15's own sign-off run ``weardec_8`` had held its ports, pins, pin
order, outline, TopMetal1 and TopMetal2 equal to those of eco1-c, the layout
of release 1.2. Release 1.0's final-12 and release 1.1's final-14 have the
same outline, pins and supply pins as well. The timing, power, drop and
clock figures of eco2 equal those of final-15 from ``weardec_8`` and
``views15`` or differ from them within rounding. The few that differ are
noted where they are given.

The hand-off views of eco2 are built by ``make eco-views`` in
``build/eco2/views``, which runs the target of ``make views`` (final-15's
views in ``build/views``) on the results of the ECO stage (``make
eco-final``). The target copies the GDS of the flow's finishing step,
extracts the SPEF, writes the SDC and then the timing models, the abstract
and the netlists, as given in the following table.

============  ==============================  ===================================  ==========================================
View          Files                           Written by                           Content
============  ==============================  ===================================  ==========================================
GDS           ``weardec.gds``                 copy of the flow's ``6_final.gds``   routed layout with the macros and fill
                                                                                   cells, top cell ``weardec``
LEF           ``weardec.lef``                 ``tools/views.tcl``, slow session,   abstract with signal pins, TopMetal2
                                              ``scripts/abstract_pins.py``         supply pins and obstructions on Metal1
                                                                                   to TopMetal2, opened around each pin
Liberty       ``weardec_slow.lib``,           ``tools/views.tcl``, one session a   functional mode timing with the clock
              ``weardec_typ.lib``,            corner                               pins' insertion delays, at the slow,
              ``weardec_fast.lib``                                                 typical and fast corners
Netlist       ``weardec.v``                   ``tools/views.tcl``, slow session    scan-inserted final netlist
Netlist       ``weardec_pg.v``                ``tools/views.tcl``, slow session    the same with the VDD and VSS ports and
                                                                                   connections, for LVS
SPEF          ``weardec_slow.spef``,          ``scripts/extract_parasitics.tcl``   extracted parasitics at each corner
              ``weardec_typ.spef``,
              ``weardec_fast.spef``
SDC           ``weardec_func.sdc``,           ``scripts/write_view_sdc.tcl``       self-contained constraints for each
              ``weardec_scan_shift.sdc``,                                          mode, with the propagated clock tree and
              ``weardec_scan_capture.sdc``,                                        the reason of each exception
              ``weardec_mbist.sdc``
============  ==============================  ===================================  ==========================================

The Liberty views cover the functional mode only. The scan and memory BIST
modes are timed from the netlist, the SPEF and their own SDC. The typical
SPEF is extracted with the flow's OpenRCX rules for the kit, and the slow and
fast SPEF have 12% more and 12% less wire capacitance at the same resistance,
as the sign-off extracts them. ``make views`` needs the report of a sign-off
run on the same layout (``SIGNOFF_REPORT``, by default that of
``make signoff``), because it reads every view back in fresh sessions and
compares the slack of each mode and corner with the report. The run is
matched to the layout by the digest of ``final.def`` that ``make signoff``
writes beside the report.

On eco2, ``make eco-views THREADS=6`` was run at commit 18bc942 against the
report of ``weardec_eco2_1`` (views ``views_eco2``, 15 minutes 2 seconds on 6
threads). Every view was built from eco2 and read back with 45 checks
passed and none failed. The slack of all four modes at all three corners lay
within 4 ps of the sign-off run's (setup 0.911 ns and hold 0.079 ns at
worst), and the read-back passed the pin checks of section 6 and the model
comparison of section 2. Each of these failed as it must on its bad input,
an abstract with ``tdo`` removed, the fully obstructed abstract and a model
with a scaled setup arc. The abstract has final-15's pins, and its
obstructions follow eco2's own wiring (section 6). The abstract of
``views_eco2`` is the same file, byte for byte, as that of ``views15``,
built from final-15 at commit 8f04c9d. LVS passed in ``weardec_eco2_1`` and
``weardec_eco2_release``. The kit's DRC deck with its extra rules found no
marker on the GDS of eco2 in any of its 862 rules (run
``weardec_eco2_extra``, 31 minutes 26 seconds), as it had found none on
final-15's (run ``weardec_extra_15``, ``runs/release_1_3.rst`` section 3).

2. Pins
=======

The block has 219 signal pins and the two supply pins. Every signal pin lies
on the outline, with a 0.72 x 0.20 um shape whose long side points into the
block. The pins of each edge are spread evenly over one span, in the order of
``flow/pins.tcl``, as given in the following table. The counts and spans
were read from the PINS section of final-15's DEF, which the frozen checks
hold equal to eco1-c's and eco2's, and the LEF holds every pin with its
exact shape.

=====  =====  ===  ===  =======  =====================  ==========
Edge   Pins   In   Out  Layer    Span (um)              Pitch (um)
=====  =====  ===  ===  =======  =====================  ==========
West   32     16   16   Metal3   y 286.02 to 611.52     10.50
East   41     1    40   Metal3   y 280.56 to 616.56     8.40
North  107    65   42   Metal2   x 1634.88 to 2245.44   5.76
South  39     22   17   Metal2   x 2022.72 to 2259.84   6.24
=====  =====  ===  ===  =======  =====================  ==========

The west edge runs from the south with ``sym_valid`` first and holds ``clk``
at y 443.52 um and ``rst_n`` at y 454.02 um. The north edge starts with
``s_axil_aclk`` at x 1634.88 um, and the south edge with ``tck`` at
x 2022.72 um.

The ports of each edge and their budgets from ``constraints/weardec.sdc`` are
given in the following table. A budget is the input or output delay outside
the block that the block accepts at its pins, counted from the mean clock
arrival at the block's port registers.

=====  =====================================================  ===============  ==========
Edge   Ports                                                  Clock            Budget
=====  =====================================================  ===============  ==========
West   soft-symbol input, reconfiguration output, ``clk``,    ``clk``          3.5 ns
       ``rst_n``
East   AXI4-Stream master                                     ``clk``          3.9 ns
North  AXI4-Lite slave, ``s_axil_aclk``, ``s_axil_aresetn``   ``s_axil_aclk``  8.7 ns
South  ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,        ``tck``          20 ns
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  =====================================================  ===============  ==========

The Liberty views carry the resulting pin timing, so the chip times the
block's pins from its Liberty view and its own clock latency. The resets,
``scan_in`` and ``scan_out`` are bounded to one ``clk`` period outside test
mode. In both scan modes every pin is timed against ``tck`` with 20 ns of
delay outside the block.

``make views`` compares every arc of each corner's Liberty view with flat
timing of the timing netlist, the corner's SPEF and the functional SDC, at
the SDC's driving cell and 0.02 pF load (``runs/model_check.rst`` for the
method, ``views_eco2`` for the figures). The setup, hold, recovery and
removal arcs of the inputs and the clock-to-output arcs are given per port
and clock edge. The worst difference of the model from flat timing is given
in the following table, in ns, against a bound of 0.17 ns (2% of the ``clk``
period). Every figure and arc of the table is the same as in ``views15`` on
final-15.

======  ======  ======  ======  ======  ==========================================
Corner  West    East    North   Test    Largest arc
======  ======  ======  ======  ======  ==========================================
slow    +0.041  +0.010  +0.039  -0.009  ``sym_valid`` hold
typ     +0.026  +0.007  +0.023  -0.007  ``sym_valid`` hold
fast    +0.018  +0.007  +0.015  -0.007  ``sym_valid`` hold
======  ======  ======  ======  ======  ==========================================

No port other than the test pins lies on the south edge. A positive
difference is one where the model is the more pessimistic. The largest
differences are the hold arcs of ``sym_valid`` and ``s_axil_wstrb[1]``. For
``sym_valid`` the clock edge at the model's ``clk`` pin is slower than the
one flat timing has at the register (0.121 against 0.094 ns at the slow
corner). The cause of the other differences was not analysed. On the test
pins the model lies up to 9 ps below flat timing, on setup arcs of
``scan_in``. The model's delay arcs carry no derating while its checks
include the block's, so the chip must apply the block's 5% derating (0.95
early, 1.05 late) to the block's cell delays and none to its checks, as
OpenSTA's ``set_timing_derate`` does by default.

The model generator leaves out exceptions written with ``-to`` or
``-through``. The arcs that this affects are given in the following table
for the slow corner, and the chip must carry these exceptions itself.

=====================  ==============================================  ==========================================
Arcs                   Exception left out                              Model at the slow corner
=====================  ==============================================  ==========================================
``scan_out[*]``, max   ``set_max_delay 8.68 -ignore_clock_latency``    whole clock-to-output, 2.75 to 6.53 ns,
                                                                       where the block bounds it from the
                                                                       launching clock pin (0.80 to 4.68 ns)
``scan_out[*]``, min   ``set_false_path -hold``                        2.49 to 3.61 ns, where the block has no
                                                                       hold check
``trst_n`` to ``tdo``  ``set_false_path``                              a clear arc of 2.36 ns (min 2.13 ns),
                                                                       where the block has no path
=====================  ==============================================  ==========================================

The models also leave out the two cycles that the core reset's clear-to-output
paths into ``clk`` registers have (``set_multicycle_path`` through the
registers' clear pins, ``constraints/weardec.sdc``). These paths start and
end on registers inside the block. Flat timing without the left-out
exceptions changed no port arc beyond those of the table above at any
corner (``views_eco2``), so the chip needs no exception of its own for them.
They rest on the core reset staying low for at least one ``clk`` cycle once
its synchronizer has asserted it. The synchronizer ensures this by itself,
and the chip needs only the reset rules of section 4.

3. Clocks
=========

The chip must supply the clocks given in the following table.

===============  ==========  ==============================================
Clock            Period      Requirement
===============  ==========  ==============================================
``clk``          8.68 ns     three times the 38.4 MHz reference
``s_axil_aclk``  17.36 ns    ``clk``'s source divided by two, its rising
                             edges on every other rising edge of ``clk``
``tck``          50 ns       asynchronous test clock, also the scan clock
===============  ==========  ==============================================

The block is timed with 0.26 ns setup and 0.05 ns hold uncertainty on every
clock, and the jitter of the chip's sources must fit in these. The
insertion delay from each clock pin to the block's registers is given in the
following table, from the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of the Liberty views of eco2 (``views_eco2``) at a rising input edge of
zero transition. The last column is the sign-off run's mean arrival at the
port registers (``weardec_eco2_1``), which counts from the SDC's driving
cell.

===============  ======  ==========  ==========  ====================
Clock            Corner  Min (ns)    Max (ns)    Sign-off mean (ns)
===============  ======  ==========  ==========  ====================
``clk``          slow    1.481       1.801       1.833
``clk``          typ     0.953       1.175       1.168
``clk``          fast    0.652       0.823       0.784
``s_axil_aclk``  slow    1.725       1.744       1.787
``s_axil_aclk``  typ     1.077       1.086       1.111
``s_axil_aclk``  fast    0.726       0.738       0.747
``tck``          slow    2.075       2.130       2.158
``tck``          typ     1.288       1.316       1.336
``tck``          fast    0.838       0.853       0.870
===============  ======  ==========  ==========  ====================

The delays grow with the transition at the pin, by about 0.09 ns at the slow
corner for a transition of 0.17 ns. The ``tdo`` register, clocked on the
falling edge of ``tck``, has arcs of its own, 2.056 to 2.144 ns at the slow
corner. In both scan modes ``tck`` reaches every scan flop through the
test clock multiplexers, with a mean arrival of 2.152 ns at the slow corner,
1.376 ns at the typical and 0.936 ns at the fast one (``weardec_eco2_1``).

The clock tree of eco2 is frozen equal to final-15's, and the ``clk`` and
``tck`` figures are final-15's to the picosecond. The ``s_axil_aclk``
figures lie up to 5 ps below those of ``views15`` and ``weardec_8``, and the
cause was not analysed.

The block times paths between ``clk`` and ``s_axil_aclk`` as synchronous.
The chip must balance its tree to each pin's latency in the Liberty views and
deliver the two pins with a skew of at most 0.15 ns. That skew is added in
the block's constraints to the uncertainty between the two clocks, which is
then 0.41 ns for setup and 0.20 ns for hold. The difference between the two
clocks' trees inside the block is part of the block's own timing and needs no
allowance. ``tck`` has no phase relation to the other two.

4. Resets
=========

Each clock domain has its own active-low reset, as given in the following
table with the outcome of each reset alone (``doc/plan.rst`` section 5.2).
A reset may be asserted at any time, and no port accepts a transfer while the
logic behind it is in reset.

==================  ===============  ============================================  ============================================
Reset               Clock            During reset                                  After release
==================  ===============  ============================================  ============================================
``rst_n``           ``clk``          ``sym_ready``, ``cfg_valid`` and              the frame in progress is lost, registers
                                     ``m_axis_tvalid`` low, other ``cfg_*`` and    keep their values, a running BIST has ended
                                     ``m_axis_*`` outputs 0, pipelines, FIFOs,
                                     counters, ``STATUS`` (``COUNT_LIMIT``
                                     included), LAST_PHR and the BIST cleared
``s_axil_aresetn``  ``s_axil_aclk``  AXI4-Lite ready and valid outputs and         registers at their defaults, counters,
                                     ``s_axil_irq`` low, core events not recorded  ``COUNT_LIMIT`` and LAST_PHR of the core
                                                                                   kept, no command made
``trst_n``          ``tck``          TAP in Test-Logic-Reset with IDCODE,          BIST aborted with ``aborted`` set, results
                                     ``tdo`` low, a running BIST aborted           still readable
==================  ===============  ============================================  ============================================

``rst_n`` and ``s_axil_aresetn`` pass two-flop synchronizers on both edges,
so the reset inside the block follows the pin two rising edges of its own
clock later. Each must be held low for at least three cycles of its own
clock, with that clock running, so that the ports behind it are quiet before
release. ``trst_n`` acts on the TAP at once, and the tester must hold ``tms``
high while it releases ``trst_n``.

The AXI4-Stream link shares ``rst_n`` with the MAC's receiver. A frame cut by
a core reset is then dropped by both sides and never joined to the next one.

In ``test_mode`` the two synchronizers are bypassed, and ``rst_n`` and
``s_axil_aresetn`` reach their flip-flops directly (section 7).

5. Supply
=========

Each rail has six pins on TopMetal2, three on the north edge and three on the
south edge, and the pins of the two rails alternate along each edge: VDD at
1/12, 5/12 and 9/12 of the width and VSS at 3/12, 7/12 and 11/12. Every pin
is 30 um wide and runs from its rail's edge strap to the die edge. The pins
of final-15's DEF, which the frozen checks hold equal to eco1-c's and eco2's,
are given in the following table, with the centre of each pin along the
edge and its extent across it.

====  =====  ==============================  ==================
Rail  Edge   Pin centres, x (um)             y (um)
====  =====  ==============================  ==================
VDD   north  190.56, 952.80, 1714.56         1496.00 to 1524.00
VSS   north  571.68, 1333.44, 2095.68        1484.00 to 1524.00
VSS   south  571.68, 1333.44, 2095.68        0.00 to 29.34
VDD   south  190.56, 952.80, 1714.56         0.00 to 17.34
====  =====  ==============================  ==================

The block's 10 um wide edge straps run along both edges, VDD outside VSS.
VDD's outer strap is opened 50 um wide in front of each VSS pin, so the VSS
pin passes through the opening with 10 um of space to VDD on either side.
Every pin thus meets the outline, and the chip connects each one with a
TopMetal2 wire that ends on the pin at the block's edge, without crossing the
other rail inside the block. The pins are the block's only supply
connection, and the drop analysis below feeds each rail at its six pins.

The power of the block is given in the following table, at the typical
corner (1.2 V, 25 C). The workload is the power-virus window of the bench
(``runs/ir_report.rst``), from the sign-off run ``weardec_eco2_1``. The idle
block was simulated at gate level with ``make idle-power`` on the netlist of
``weardec_eco2_1`` with its typical SPEF, with the three clocks running,
every reset released, no frame, the BIST idle and every other input static,
over 20 us after 2 us of settling, and its activity was read by the same
power analysis. The simulation's activity checks passed, and it failed as it
must with ``s_axil_aresetn`` held low. It replaces the simulation on eco1-c's
netlist (20.90 mW, ``runs/recovery.rst``), which had neither the spare cells
nor final-15's clock tree. The vectorless figure of the views (``VIEWS=DIR
openroad -exit scripts/idle_power.tcl`` on ``views_eco2``, with ``CORNER`` at
its default ``typ``) is given beside it. That analysis holds every input low
but the resets, ``m_axis_tready`` too, which the simulation holds high. It
leaves the output stream's read gate open and the other 26 clock gates
closed, so on final-14 241 more registers toggled than in the simulation,
and it is no bound for an idle block with its clock gates open.

============================  ==========  ===========  ===========  ==========  ===========
Case                          Total (mW)  Clock tree   Sequential   SRAMs (mW)  Current per
                                          (mW)         (mW)                     rail (mA)
============================  ==========  ===========  ===========  ==========  ===========
Workload (eco2)               53.30       7.20         24.31        11.72       44.4
Idle, simulated (eco2)        20.80       5.32         15.47        0.002       17.3
Idle, vectorless (eco2)       21.87       5.64         16.22        0.002       18.2
============================  ==========  ===========  ===========  ==========  ===========

The workload and vectorless figures are those of final-15 (``weardec_8``,
``views15``). The vectorless idle analysis of ``views_eco2`` gives 14.37 mW
at the slow corner (``CORNER=slow``) and 26.78 mW at the fast corner
(``CORNER=fast``). The SRAMs draw only leakage when idle, because their
enables are low. Neither the workload nor the simulated idle block was
analysed at corners other than the typical one.

The limit on static drop is 2% of 1.2 V (24 mV) per rail at 1.25 times the
workload power, for the whole path from the pads to the cells. The block's
own drop, with ideal sources at its twelve pin shapes, and the share that
remains for the chip's ring and pads are given in the following table
(``weardec_eco2_1``, ``runs/ir_report.rst``). The drops are final-15's to
the hundredth of a millivolt. Static drop scales with current, and the drops
of the block and of the chip add.

====  ===============  =================  ==============================
Rail  Block, workload  Block, 1.25 x      Left for ring and pads, 1.25 x
====  ===============  =================  ==============================
VDD   4.50 mV          5.62 mV (0.469%)   18.38 mV (1.531%)
VSS   4.23 mV          5.29 mV (0.441%)   18.71 mV (1.559%)
====  ===============  =================  ==============================

The chip's drop from the pads to the six pins of each rail must therefore
stay under 18.38 mV on VDD and 18.71 mV on VSS with the block drawing 1.25
times its workload current (55.5 mA per rail).

At 1.25 times the workload current every supply layer of the block stays
within the technology LEF's average DC current limits. The via stacks from
the Metal1 rails to Metal5 come closest, at 75.8% of the Via1 to Via4 limit
read per square micron of cut, on VSS (``weardec_eco2_1``,
``runs/ir_report.rst``), as on final-15.

6. Routing over the block and keep-out
======================================

The block uses every metal layer. Its signals take Metal2 to Metal5, its
grid takes the Metal1 rails, Metal5 straps over the SRAMs' supply pins and
TopMetal1 and TopMetal2 straps over the whole core, and its supply pins lie
on TopMetal2. The abstract obstructs Metal1 to TopMetal2 over the whole
outline, so the chip can route no wire over the block.

Each pin shape lies in an opening of its own layer's obstruction, so that
the chip's router can reach it across the edge. The opening is the pin grown
by the layer's widest spacing in the technology LEF, which is 0.60 um on
Metal2 and Metal3 and 2.00 um on TopMetal2. On final-15 five Metal2 pins
(``s_axil_araddr[2]``, ``s_axil_awprot[1]``, ``s_axil_wstrb[3]``,
``scan_in[4]`` and ``scan_in[12]``) have a wire of another net 0.215 to
0.275 um beside them, inside the opening (``views15``, measured on its GDS).
The abstract of eco2 (``views_eco2``) has the same obstructions, since it is
the same file as that of ``views15``. That wire is kept in the obstruction
as drawn, so the chip's wire must end on the pin from outside the block and
keep the layer's spacing to it. The read-back of ``make views`` checks every
pin shape against the obstructions and the GDS (``lef_pin_access``,
``lef_pin_openings``, ``lef_obstructions``) and fails on the abstract as the
router writes it, with every pin covered.

The block needs no keep-out outside its outline. Its cells lie inside the
core, which runs from (15.36, 11.34) to (2270.88, 1512.00) um, and every
shape of the block lies inside the outline. The chip must leave routing room
on Metal3 in front of the west and east pin spans and on Metal2 in front of
the north and south spans (section 2), and room on TopMetal2 for its ring
to reach the supply pins (section 5). The width of the chip's own halo
around the block is the chip's choice, and no chip-level placement was made.

7. Test
=======

7.1 Scan
--------

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``
without inversion. The chains were stitched on final-15 and are eco2's as
well, since the ECO changed no cell and no scan connection. In eco2's DEF
the scan data, scan enable and clock pin of every scan flip-flop lie on the
same net with the same driver as in final-15's. The chains, as the flow's global placement log
lists them and as ``scripts/scan_flush.sh`` in ``make checks`` traced them
through final-15's netlist (a flush through every chain, which passed on
every chain, ``runs/release_1_3.rst`` section 5), are given in the following
table.

=======  =======================================  ==========  ==================
Chains   Ports                                    Flip-flops  Domain in function
=======  =======================================  ==========  ==================
0 to 14  ``scan_in[0:14]``, ``scan_out[0:14]``    512 each    ``clk``
15       ``scan_in[15]``, ``scan_out[15]``        59          ``s_axil_aclk``
=======  =======================================  ==========  ==================

The chains hold all 7,739 scan flip-flops, among them the 54 spare
flip-flops of final-15, one of which holds ``STATUS.COUNT_LIMIT`` in eco2.
The TAP's own flip-flops are not in a chain. That no chain ends on a
synchronizer's first stage was checked by ``scripts/check_floorplan.tcl`` on
final-14's placed layout, and its result on final-15, whose chains were
stitched anew, is not recorded here. The rules for the test pins are the
following:

- ``test_mode`` is static while clocks run. At 1 it selects ``tck`` for every
  scan flop through the test clock multiplexers and bypasses the reset
  synchronizers. At 0 the block is in function or memory BIST.
- ``scan_en`` is 1 to shift and 0 to capture. It also drives the test enable
  of every clock gate. It must be 0 whenever ``test_mode`` is 0, because the
  block is timed in function and BIST with ``scan_en`` at 0.
- Scan capture is a stuck-at capture on ``tck``. The at-speed test of the
  block is the memory BIST.
- ``rst_n`` and ``s_axil_aresetn`` act directly in ``test_mode`` and must be
  held high while the chains shift. ``trst_n`` may stay low, since the TAP is
  not in a chain.
- In both scan modes every pin is timed against ``tck`` (50 ns) with 20 ns
  of delay outside the block.

7.2 TAP
-------

The TAP follows IEEE Std 1149.1 with a 4-bit instruction register, which
captures 0001b, and has no boundary-scan register. Its instructions are given
in the following table (``doc/interface.rst`` section 5). Every code not
listed selects BYPASS, and Test-Logic-Reset selects IDCODE. Data registers
shift least significant bit first, and ``tdo`` changes on the falling edge of
``tck`` and reads 0 when not shifting.

======  ===============  ======  ================================================
Code    Instruction      Bits    Data register
======  ===============  ======  ================================================
0001b   IDCODE           32      0x15744001 up to release 1.3, 0x25744001 in
                                 release 1.4
1000b   BIST_CTRL        16      algorithms, memory mask, go/no-go, start, stop
1001b   BIST_STATUS      16      requested, running, done, fail, aborted, failed
                                 memories
1010b   BIST_SELECT      4       memory index for BIST_RESULT
1011b   BIST_RESULT      82      address, port, data and fail count of the first
                                 failure of the selected memory
1111b   BYPASS           1       captures 0
======  ===============  ======  ================================================

7.3 Memory BIST
---------------

The memory BIST runs at ``clk`` speed, so ``clk`` must run, and it is driven
through the TAP alone with ``test_mode`` at 0. A test is run and read in
these steps:

1. Move the TAP to Run-Test/Idle and read IDCODE.
2. Write BIST_CTRL with the algorithms (March C-, checkerboard or both), the
   memory mask, GO_NO_GO and START.
3. Poll BIST_STATUS until DONE is set. FAIL and the FAILED bits give the
   verdict.
4. For each memory of interest, write its index to BIST_SELECT and read
   BIST_RESULT.

The BIST is granted only when the decoder holds no frame, so the MAC must
take every frame on the stream, or the core must be reset, before a BIST can
start. Once a start is requested, ``sym_ready`` goes low as soon as the
input stage is idle and stays low until the BIST ends. A test of both
algorithms takes ``14 D + 21`` cycles of ``clk`` from the grant, where ``D``
is 512 when SB0, SB1, FB0 or FB1 is selected and 256 otherwise.
With all ten memories that is 7,189 cycles, or 62.4 us. The BIST was run on
eco2's final netlist with faults in every memory by a bench that expects
``IDCODE`` 0x25744001. All 6 of 6 runs passed, and every result read through
the TAP equalled its prediction (``runs/mbist_final.rst``). A core reset or
``trst_n`` ends a running BIST.

8. Not checked
==============

The following points were not checked, each for the reason given:

- Chip-level LVS with ``weardec_pg.v`` was not run, because there is no chip
  netlist in this project. Block LVS passed in ``weardec_eco2_1`` on the GDS
  against the sign-off's own netlist, with the SRAMs as black boxes, and the
  read-back only compares the pins of ``weardec_pg.v`` with the LEF.
- The Liberty models' minimum period, pulse widths and clock tree path
  tables were not compared with flat timing, only their port arcs
  (section 2). The scan and memory BIST modes have no model.
- Pin access was tried on the abstract of final-15 (views ``views15``), as
  on final-12's before, in a top with no wiring of its own near the block
  and an example TopMetal2 ring (``runs/pin_access.rst``). It was not tried
  again on eco2, whose pins, outline, supply pins, TopMetal1 and TopMetal2
  the frozen check holds equal to final-15's and whose abstract is the same
  file as that of ``views15``, so the trial stands for eco2. All 12 supply
  pins and 219 signal pins were connected without a router violation and
  without a marker of the kit's DRC deck on the merged top, including the
  five pins that keep other wires beside them (section 6). The router's
  grid commands could not draw the stubs from the ring to the supply pins,
  which were drawn as special wires. The drop across the ring and stubs was
  not analysed.
- The kit's DRC deck, run directly on the block's GDS, reports 4,096
  ``metal1_pin_Offgrid`` markers on text labels inside the kit's SRAM cells,
  which the sign-off DRC does not report. No shape of the block's own is
  concerned, and the labels were left as the kit draws them.
- Density rules were not checked. The sign-off DRC leaves them out, and the
  kit's density check was not run on the block.
- Drop is static only. The specification's limit is a static one, and no
  dynamic or vector-based drop was computed. The chip's ring and pads are
  not part of the block's drop.
- The idle block was simulated over one window of 20 us in one state (no
  frame, BIST idle). Its slow and fast figures are vectorless. The
  vectorless analysis of ``views_eco2`` reported 454 drivers without
  parasitics in the SPEF (464 on ``views15``), which were not examined.
- The two cycles of the core reset's clear-to-output paths rest on
  ``scripts/reset_paths.py``, which checks the netlist facts behind them, and
  on the argument in ``runs/release_1_3.rst`` section 2. Sign-off does not
  prove multicycle paths.
- Power and drop were computed at the typical corner only.
