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

The release layout is final-19 of release 1.7.1. It lays the block out
from the RTL at commit b4b627b, which mends the memory BIST's hold on the
input stage (section 7.3), with the flow at commit 8b791d6, whose TopMetal2
edge straps stand 5 um apart (section 5), and it carries 628 spare cells in
36 clusters for later metal-only ECOs (``doc/plan.rst`` section 7.3,
``runs/release_1_7_1.rst``). Release 1.7 used final-18, laid out from the
same RTL with the flow at commit c735049. Releases 1.5 to 1.6.1 used
final-17, laid out from the RTL at commit ae73600 with the flow at commit
94b7959. Release 1.4 was eco2, a metal-only ECO on final-15, the layout of
release 1.3, and its ECO files stand at commit 7f36297 (``runs/eco_2.rst``).
The function and identifiers of each release are given in the following
table (``doc/interface.rst`` sections 4 and 5).

========================  ====================  ====================  ====================
Item                      Up to release 1.3     Release 1.4           Releases 1.5 to 1.7.1
========================  ====================  ====================  ====================
``ID`` register           0x57440001            0x57440002            0x57440003
TAP ``IDCODE``            0x15744001            0x25744001            0x35744001
``STATUS`` bit 2          reads 0               ``COUNT_LIMIT``       ``COUNT_LIMIT``
========================  ====================  ====================  ====================

``COUNT_LIMIT`` reads 1 while ``FCS_FAILS``, ``PHR_ERRORS`` or ``RS_FAILS``
stands at 65,535. Release 1.5 carries the function of release 1.4 in its
RTL, and the two identifiers tell the dies apart. Releases 1.7 and 1.7.1
keep the identifiers of release 1.5, so software cannot tell their mended
input stage from the blocks of releases 1.5 to 1.6.1.

The digests of final-19's layout files, as the record run ``weardec_12``
wrote them beside its report, are given in the following table. The report
itself lists no digest of the DEF or the GDS among its inputs. The GDS is
written with fixed dates, so its digest depends on its content alone. The
GDS view of ``views19`` has the same digest.

=================  ================================================================
File               SHA-256
=================  ================================================================
``final.def``      a1cf1d21fcda3d4eae1cf2ab3b6324e509eaeba129c759f8b13a32a90e9c21f3
``6_final.gds``    f4d8d4ee1e6ee7c69888998785daa35035aaff5849daba6939b55287128a9f81
=================  ================================================================

Unless a figure names another source, it comes from the whole sign-off run
``weardec_12`` on final-19, which gave SIGNOFF PASS with 31 checks, or from
the views run ``views19`` built from it. The release run
``weardec_release21`` (``--release``) gave SIGNOFF PASS with 32 checks,
among them the check that every figure recorded from ``weardec_12`` was
measured again within its tolerance. The frozen check of ``weardec_12``
held the ports, pins, pin order, outline and the VDD wiring on TopMetal1
and TopMetal2 of final-19 equal to those of eco1-c, the layout of release
1.2, and let VSS's wiring on those layers differ (section 5), so the 3:2
layouts of releases 1.0 to 1.7.1 share the outline, the signal pins and the
supply pins' centres. Final-19 was laid out from the same RTL as final-18.
Its placed layout equals final-18's but for the supply wiring, and from the
clock tree on the flow made a few other choices, so its timing, power,
drop and clock figures differ slightly from those of final-18.

The hand-off views are built by ``make views`` in ``build/views``. The
target copies the GDS of the flow's finishing step (``make final``),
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

The SDC views keep the two-cycle exception of the core reset's clear arcs
(section 2) as a query on the reset and data pins of the ``clk`` registers,
so a timer that reads an SDC view with the block's netlist evaluates the
exception on that netlist. Port commands that differ in their port alone
are joined into one command with a list of ports, and the SDC views hold
12,499 to 20,344 bytes. Those of final-16 held 97,920 to 105,970 bytes with
one command per port, and those of release 1.4 listed every pin and took
3.2 MB for the functional and BIST modes.

On final-19, ``make views`` was run against the report of ``weardec_12``
(views ``views19``) with the scripts of commit b59cd46. Every view was
built from final-19 and read back with 45 checks passed and none failed.
The slack of all four modes at all three corners lay within 1 ps of the
sign-off run's (setup 0.883 ns and hold 0.067 ns at worst), the
constraints read back equal to the project's, the SDC views hold 12,399 to
20,332 bytes, and the read-back passed the pin checks of section 6. The
read-back failed as it must on an abstract with ``tdo`` removed, on the
fully obstructed abstract and on a copy of the report with another DEF
digest. The record run's report lists the digests of the DEF and the GDS
among its inputs, so that copy failed on the digest itself. The model
comparison of section 2 passed at all three corners and failed as it must
on its bad input. The abstract has the pins of every earlier release, and
its obstructions follow final-19's own wiring (section 6). LVS passed in
``weardec_12``. The kit's DRC deck with its extra rules ran on final-19 as
sign-off's ``drc`` check alone (run ``weardec_extra_19``, 2,394 s) and
found no marker in any of its 862 rules, as on the GDS of final-17,
final-16, final-15 and eco2.

2. Pins
=======

The block has 219 signal pins and the two supply pins. Every signal pin lies
on the outline, with a 0.72 x 0.20 um shape whose long side points into the
block. The pins of each edge are spread evenly over one span, in the order of
``flow/pins.tcl``, as given in the following table. The counts and spans
were read from the PINS section of final-19's DEF, whose signal pins are
the same as those of eco1-c, the sign-off's frozen start, and the LEF holds
every pin with its exact shape.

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
method, ``views19`` for the figures). The setup, hold, recovery and removal
arcs of the inputs and the clock-to-output arcs are given per port and clock
edge. The worst difference of the model from flat timing is given in the
following table, in ns, against a bound of 0.17 ns (2% of the ``clk``
period).

======  ======  ======  ======  ======  ==========================================
Corner  West    East    North   Test    Largest arc
======  ======  ======  ======  ======  ==========================================
slow    +0.010  +0.023  +0.038  +0.008  ``s_axil_wstrb[1]`` hold
typ     +0.006  +0.011  +0.019  +0.018  ``s_axil_wstrb[0]`` hold
fast    +0.004  +0.009  +0.016  +0.013  ``s_axil_wstrb[1]`` hold
======  ======  ======  ======  ======  ==========================================

No port other than the test pins lies on the south edge. A positive
difference is one where the model is the more pessimistic. The largest
differences are hold arcs of inputs on the north edge and of ``tms``. Where
the model lies below flat timing, it does so by at most 9 ps, on the hold
arc of ``s_axil_araddr[5]``, and by at most 6 ps on every other port
(``s_axil_araddr[4]``), as read from the arcs of both sides. On final-15 a
hold difference of ``sym_valid`` was traced to a clock edge at the model's
``clk`` pin that was slower than the one flat timing has at the register
(``views15``). The differences of final-19 were not analysed. The
model's delay arcs carry no derating while its checks include the block's,
so the chip must apply the block's 5% derating (0.95 early, 1.05 late) to
the block's cell delays and none to its checks, as OpenSTA's
``set_timing_derate`` does by default.

The comparison also interpolates every table of the model at the slews and
loads of the model's own session and compares the result with the value
that the session used, within 2 ps. On ``views19`` it passed at all three
corners, the worst table within 0.3 ps. It reads the output loads from the
views' functional SDC, which sets them in one command for all 115 outputs.

The model generator leaves out exceptions written with ``-to`` or
``-through``. The arcs that this affects are given in the following table
for the slow corner, and the chip must carry these exceptions itself.

=====================  ==============================================  ==========================================
Arcs                   Exception left out                              Model at the slow corner
=====================  ==============================================  ==========================================
``scan_out[*]``, max   ``set_max_delay 8.68 -ignore_clock_latency``    whole clock-to-output, 2.99 to 7.36 ns,
                                                                       where the block bounds it from the
                                                                       launching clock pin (0.90 to 5.30 ns)
``scan_out[*]``, min   ``set_false_path -hold``                        2.70 to 4.00 ns, where the block has no
                                                                       hold check
``trst_n`` to ``tdo``  ``set_false_path``                              a clear arc of 2.41 ns (min 2.18 ns),
                                                                       where the block has no path
=====================  ==============================================  ==========================================

The models also leave out the two cycles that the core reset's clear-to-output
paths into ``clk`` registers have (``set_multicycle_path`` through the
registers' clear pins, ``constraints/weardec.sdc``). These paths start and
end on registers inside the block. Flat timing without the left-out
exceptions changed no port arc beyond those of the table above at any
corner (``views19``), so the chip needs no exception of its own for them.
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
arcs of the Liberty views of final-19 (``views19``) at a rising input edge
of zero transition. The last column is the sign-off run's mean arrival at
the port registers (``weardec_12``), which counts from the SDC's driving
cell.

===============  ======  ==========  ==========  ====================
Clock            Corner  Min (ns)    Max (ns)    Sign-off mean (ns)
===============  ======  ==========  ==========  ====================
``clk``          slow    1.665       2.017       1.962
``clk``          typ     1.088       1.324       1.273
``clk``          fast    0.748       0.954       0.878
``s_axil_aclk``  slow    1.865       1.876       1.925
``s_axil_aclk``  typ     1.172       1.184       1.211
``s_axil_aclk``  fast    0.796       0.809       0.823
``tck``          slow    1.856       1.890       1.931
``tck``          typ     1.228       1.245       1.268
``tck``          fast    0.849       0.866       0.877
===============  ======  ==========  ==========  ====================

The delays grow with the transition at the pin, by about 0.09 ns at the slow
corner for a transition of 0.17 ns. The ``tdo`` register, clocked on the
falling edge of ``tck``, has arcs of its own, 1.851 to 1.922 ns at the slow
corner. In both scan modes ``tck`` reaches every scan flop through the
test clock multiplexers, with a mean arrival of 2.017 ns at the slow corner,
1.291 ns at the typical and 0.884 ns at the fast one (``weardec_12``).

The clock report of ``make checks`` (``scripts/clock_report.sh``) measures
the insertion delay at every clock sink of final-19 with the flow's final
SPEF and the functional constraints. Its figures are given in the following
table.

===============  ======  =====  ==========  ==========  ==========  ==========
Clock            Corner  Sinks  Min (ns)    Mean (ns)   Max (ns)    Skew (ns)
===============  ======  =====  ==========  ==========  ==========  ==========
``clk``          slow    7,707  1.582       1.831       1.935       0.353
``clk``          fast    7,707  0.703       0.818       0.880       0.177
``s_axil_aclk``  slow    67     1.881       1.887       1.890       0.009
``s_axil_aclk``  fast    67     0.809       0.813       0.816       0.007
``tck``          slow    150    1.736       1.774       1.786       0.049
``tck``          fast    150    0.817       0.836       0.842       0.025
===============  ======  =====  ==========  ==========  ==========  ==========

The ``clk`` sinks are 7,675 registers and the 32 clock pins of the SRAMs,
whose earlier arrival widens the skew of all sinks to 0.353 ns against
0.185 ns among the registers alone. At the registers, the mean insertion
of ``s_axil_aclk`` lies 0.055 ns after that of ``clk`` at the slow corner
and 0.005 ns before it at the fast one.

Final-19 keeps the buf_16 at the root of each clock tree that final-17
introduced (``runs/release_1_5.rst`` section 2). Against final-18, at the
slow corner its ``clk`` tree is 0.007 ns shorter (mean 1.831 against 1.838
ns), its ``s_axil_aclk`` tree 0.003 ns shorter (1.887 against 1.890 ns)
and its ``tck`` tree 0.026 ns longer (1.774 against 1.748 ns), and the
Liberty arcs of ``tck`` are 0.04 ns longer. The ``tck`` tree of final-17
was 0.9 ns longer than both (2.671 ns). The chip balances its own tree to
the Liberty latencies, so it must take the arcs of ``views19`` in place of
those of an earlier release.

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
of final-19's DEF are given in the following table, with the centre of each
pin along the edge and its extent across it.

====  =====  ==============================  ==================
Rail  Edge   Pin centres, x (um)             y (um)
====  =====  ==============================  ==================
VDD   north  190.56, 952.80, 1714.56         1496.00 to 1524.00
VSS   north  571.68, 1333.44, 2095.68        1481.00 to 1524.00
VSS   south  571.68, 1333.44, 2095.68        0.00 to 32.34
VDD   south  190.56, 952.80, 1714.56         0.00 to 17.34
====  =====  ==============================  ==================

Every 3:2 layout has had its supply pins at these centres and on this side
of the die edge. The VSS pins of releases 1.0 to 1.7 ended 3 um nearer the
edge (1484.00 and 29.34 um), because their edge straps stood 2 um from
VDD's.

The block's 10 um wide edge straps run along both edges, VDD outside VSS and
5 um from it, as the kit's rule TM2.bR asks beside TopMetal2 lines wider
than 5 um. VDD's outer strap is opened 50 um wide in front of each VSS pin,
so the VSS pin passes through the opening with 10 um of space to VDD on
either side.
Every pin thus meets the outline, and the chip connects each one with a
TopMetal2 wire that ends on the pin at the block's edge, without crossing the
other rail inside the block. The pins are the block's only supply
connection, and the drop analysis below feeds each rail at its six pins.

The power of the block is given in the following table, at the typical
corner (1.2 V, 25 C). The workload is the power-virus window of the bench
(``runs/ir_report.rst``), from the sign-off run ``weardec_12`` on
final-19. The two idle rows were measured on final-17 and were not
measured again on final-18 or final-19. The idle block was simulated at
gate level with ``make idle-power`` on the netlist of ``weardec_10``
(final-17) with its typical SPEF, with the three clocks running, every
reset released, no frame, the BIST idle and every other input static, over
20 us after 2 us of settling, and its activity was read by the same power
analysis. The simulation's
activity checks passed, and it failed as it must with ``s_axil_aresetn``
held low. The vectorless figure of the views (``VIEWS=DIR openroad -exit
scripts/idle_power.tcl`` on ``views17``, with ``CORNER`` at its default
``typ``) is given beside it. That analysis holds every input low but the
resets, ``m_axis_tready`` too, which the simulation holds high. It leaves
the output stream's read gate open and the other 26 clock gates closed, so
on final-14 241 more registers toggled than in the simulation, and it is no
bound for an idle block with its clock gates open.

============================  ==========  ===========  ===========  ==========  ===========
Case                          Total (mW)  Clock tree   Sequential   SRAMs (mW)  Current per
                                          (mW)         (mW)                     rail (mA)
============================  ==========  ===========  ===========  ==========  ===========
Workload, final-19            53.92       7.85         24.41        11.72       44.9
Idle, simulated, final-17     21.06       5.57         15.48        0.002       17.5
Idle, vectorless, final-17    22.17       5.90         16.27        0.002       18.5
============================  ==========  ===========  ===========  ==========  ===========

On final-17 the workload drew 53.64 mW, 7.50 mW of it in the clock network
(``weardec_10``). Final-19 draws 0.28 mW more, and its clock network 0.35
mW more, with a tree of 1,527 instances against 1,425
(``runs/ir_report.rst``). The vectorless idle analysis of ``views17`` gives
14.58 mW at the slow corner (``CORNER=slow``) and 27.16 mW at the fast
corner (``CORNER=fast``). The SRAMs draw only leakage when idle, because
their enables are low. Neither the workload nor the simulated idle block
was analysed at corners other than the typical one.

The limit on static drop is 2% of 1.2 V (24 mV) per rail at 1.25 times the
workload power, for the whole path from the pads to the cells. The block's
own drop, with ideal sources at its twelve pin shapes, and the share that
remains for the chip's ring and pads are given in the following table
(``weardec_12``, ``runs/ir_report.rst``). Static drop scales with current,
and the drops of the block and of the chip add.

====  ===============  =================  ==============================
Rail  Block, workload  Block, 1.25 x      Left for ring and pads, 1.25 x
====  ===============  =================  ==============================
VDD   4.39 mV          5.49 mV (0.457%)   18.51 mV (1.543%)
VSS   4.27 mV          5.34 mV (0.445%)   18.66 mV (1.555%)
====  ===============  =================  ==============================

The chip's drop from the pads to the six pins of each rail must therefore
stay under 18.51 mV on VDD and 18.66 mV on VSS with the block drawing 1.25
times its workload current (56.2 mA per rail). On final-18 the block's drop
was 4.39 mV on VDD and 4.25 mV on VSS, and on final-17 4.58 mV and 4.14
mV.

At 1.25 times the workload current every supply layer of the block stays
within the technology LEF's average DC current limits. The via stacks from
the Metal1 rails to Metal5 come closest, at 57.7% of the Via1 to Via4 limit
read per square micron of cut, on VSS (``weardec_12``,
``runs/ir_report.rst``), against 62.0% on final-18 and 56.9% on final-17.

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
Metal2 and Metal3 and 2.00 um on TopMetal2. On final-19 four Metal2 pins
of the north edge have metal of another shape inside the opening:
``s_axil_rdata[16]``, ``s_axil_wdata[10]`` and ``s_axil_wstrb[3]`` a wire
0.275 um beside them, as on final-18, and ``s_axil_rready`` one 0.349 um
beside it (``views19``, found on its GDS by ``scripts/abstract_pins.py``
and measured on the pin shapes of its abstract; pin access trial in
``runs/pin_access.rst``). On final-17 one Metal2 pin, ``scan_in[5]``, had
such metal 0.275 um beside it. That metal is kept in the obstruction as
drawn, so the chip's wire must end
on the pin from outside the block and keep the layer's spacing to it. The
read-back of ``make views`` checks every pin shape against the obstructions
and the GDS (``lef_pin_access``, ``lef_pin_openings``, ``lef_obstructions``)
and fails on the abstract as the router writes it, with every pin covered.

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
without inversion. The chains of final-19, as the flow's global placement
log lists them and as ``scripts/scan_flush.sh`` in ``make checks`` traced
them through the final netlist (a flush through every chain, which passed on
every chain with no mismatch and no unknown bit), are given in the following
table.

=======  =======================================  ==========  ==================
Chains   Ports                                    Flip-flops  Domain in function
=======  =======================================  ==========  ==================
0 to 13  ``scan_in[0:13]``, ``scan_out[0:13]``    512 each    ``clk``
14       ``scan_in[14]``, ``scan_out[14]``        507         ``clk``
15       ``scan_in[15]``, ``scan_out[15]``        67          ``s_axil_aclk``
=======  =======================================  ==========  ==================

The chains hold all 7,742 scan flip-flops. The ``clk`` chains hold 47 spare
flip-flops, and the ``s_axil_aclk`` chain holds 8 beside the 59 register
flip-flops of that domain. On final-15 the ``clk`` chains held 7,680
flip-flops in 15 chains of 512 and the ``s_axil_aclk`` chain 59. The TAP's
own flip-flops and the 2 spare flip-flops on ``tck`` are not in a chain.
``scripts/check_floorplan.tcl`` found every scan flip-flop on a chain, no
chain ending on a synchronizer's first stage and no chain mixing domains,
on the placed layout of a CI run whose placed DEF equals final-19's byte
for byte. The rules for the test pins are the following:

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
                                 release 1.4, 0x35744001 from release 1.5 on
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
take every frame on the stream, or the core must be reset before START is
written. Once a start is requested, the decoder takes the rest of the packet
in progress and no further packet until the BIST ends
(``doc/interface.rst`` section 5). A test of both
algorithms takes ``14 D + 21`` cycles of ``clk`` from the grant, where ``D``
is 512 when SB0, SB1, FB0 or FB1 is selected and 256 otherwise. With all ten
memories that is 7,189 cycles, or 62.4 us. The BIST was run on final-19's
final netlist with faults in every memory by a bench that expects ``IDCODE``
0x35744001 (``make check-mbist`` in the ``make checks`` of final-19). All 6
of 6 runs passed, and every result read through the TAP equalled its
prediction, as on final-17 and final-18 (``runs/mbist_final.rst``). A core
reset or ``trst_n`` ends a running BIST.

8. Square derivative
====================

Release 1.6 added ``weardec_square``, a second layout of the same RTL for a
chip that places the decoder in a square slot. Its function, ``ID``
(0x57440003) and ``IDCODE`` (0x35744001), clocks, resets, port budgets,
test rules and limits are those of the 3:2 block, and sections 2 to 7
apply to it but for the outline, the pin spans, the supply pin positions,
the clock insertion and the figures given here. The release layout is
square-5 of release 1.7.1, built from the RTL at commit b4b627b by the flow
at commit 8b791d6. It has the cells, signal wiring and clock tree of
square-4, the layout of release 1.7, and differs from it only in VSS's
TopMetal2 edge straps, their TopVia2 cuts and the VSS pins (section 8.2).
The whole sign-off run ``weardec_square_7`` (``signoff run
signoff/weardec_square.toml --record``) gave SIGNOFF PASS with 30 checks in
all four modes, with 0.874 ns of setup slack at the slow corner and 0.038
ns of hold slack at the fast corner, as on square-4, and its release run
``weardec_square_release7`` gave SIGNOFF PASS with 31 checks. The digests
of square-5's layout files, as the record run wrote them beside its report,
are given in the following table.

=================  ================================================================
File               SHA-256
=================  ================================================================
``final.def``      1b3f416c088006f0f346d46b7e0a8cd841ee84193e4f7af72d320cc8f626a318
``6_final.gds``    a81fbe4e579487273a6960a4d59fd2b92255abad2fc48ccb571321f1a2ae9814
=================  ================================================================

8.1 Outline and pins
--------------------

The outline is 1,779.0 x 1,779.0 um with its origin at (0, 0), and the
cells lie inside the core from (15.36, 11.34) to (1,764.00, 1,769.00) um.
The 219 signal pins keep their edges, shapes and order from release 1.5,
and each edge's pins are spread evenly over one segment, as given in the
following table from the PINS section of square-4's DEF.

=====  =====  ===  ===  ==============  =======================  ==========
Edge   Pins   In   Out  Layer           Segment (um)             Pitch (um)
=====  =====  ===  ===  ==============  =======================  ==========
West   32     16   16   Metal3          y 609.84 to 805.14       6.30
East   41     1    40   Metal3          y 280.98 to 549.78       6.72
North  107    65   42   Metal2, Metal4  x 1,635.84 to 1,737.60   0.96
South  39     22   17   Metal2          x 527.04 to 910.08       10.08
=====  =====  ===  ===  ==============  =======================  ==========

The west edge holds ``clk`` at y 704.34 um and ``rst_n`` at y 710.64 um.
The north edge starts with ``s_axil_aclk`` at x 1,635.84 um and the south
edge with ``tck`` at x 527.04 um. The north pins stand in the free east
segment of the top macro row and take Metal2 and Metal4 in turn, starting
with ``s_axil_aclk`` on Metal2, so the chip must bring the AXI4-Lite wires
in on both upright layers, each at 1.92 um. The abstract's opening around
each pin is 1.40 um wide. On square-4 and square-5, whose signal wiring is
the same, the openings of 19 north pins and of ``scan_in[6]`` hold a wire
of another port's net 0.275 to 0.32 um beside the pin, which the abstract
keeps obstructed as drawn, and no opening obstructs a pin's own wire. The
router of the pin access trial on square-4's abstract connected all 219
signal pins and all 12 supply pins without a violation
(``runs/pin_access_square.rst``), and the kit's DRC deck found no marker
on the merged top. The trial was not run again on square-5.

8.2 Supply
----------

Each rail keeps six TopMetal2 pins, three on the north edge and three on
the south edge, at the same fractions of the width as on the 3:2 block.
Every pin is 30 um wide and reaches the die edge, as given in the
following table.

====  ==============================  ==================  ==================
Rail  Pin centres, x (um)             South, y (um)       North, y (um)
====  ==============================  ==================  ==================
VDD   148.32, 741.12, 1334.40         0.00 to 17.34       1749.26 to 1779.00
VSS   444.96, 1037.76, 1631.04        0.00 to 32.34       1734.26 to 1779.00
====  ==============================  ==================  ==================

As on the 3:2 block, the VSS pins of square-2 to square-4 ended 3 um nearer
the edge (29.34 and 1737.26 um).

The workload draws 55.36 mW at the typical corner (8.24 mW in the clock
network), or 46.1 mA per rail. The block's own static drop with ideal
sources at its pins, and the share of the 24 mV limit that remains for the
chip's ring and pads, are given in the following table (``weardec_square_7``,
``runs/ir_report_square.rst``).

====  ===============  =================  ==============================
Rail  Block, workload  Block, 1.25 x      Left for ring and pads, 1.25 x
====  ===============  =================  ==============================
VDD   4.48 mV          5.60 mV (0.467%)   18.40 mV (1.533%)
VSS   4.42 mV          5.53 mV (0.460%)   18.47 mV (1.540%)
====  ===============  =================  ==============================

The chip's drop from the pads to the six pins of each rail must therefore
stay under 18.40 mV on VDD and 18.47 mV on VSS with the block drawing 57.7
mA per rail. The busiest via stack from the Metal1 rails to Metal5 carries
82.6% of the Via1 to Via4 limit at that current, read per square micron of
cut, on VSS in the ACS array.

8.3 Clocks
----------

The insertion delay from each clock pin to the registers, from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the square's
Liberty views at a rising input edge of zero transition, is given in the
following table. The chip balances its tree to these arcs and not to those
of section 3. At the registers, the mean insertion of ``s_axil_aclk`` lies
0.042 ns before that of ``clk`` at the slow corner and 0.016 ns after it
at the fast one (clock report of ``make OUTLINE=square checks``), within the
0.10 ns of ``doc/plan.rst`` section 13.7, and the 0.15 ns skew rule of
section 3 applies unchanged.

===============  ======  ==========  ==========
Clock            Corner  Min (ns)    Max (ns)
===============  ======  ==========  ==========
``clk``          slow    1.472       1.740
``clk``          typ     0.943       1.113
``clk``          fast    0.645       0.770
``s_axil_aclk``  slow    1.651       1.656
``s_axil_aclk``  typ     1.076       1.080
``s_axil_aclk``  fast    0.750       0.753
``tck``          slow    2.109       2.237
``tck``          typ     1.336       1.398
``tck``          fast    0.895       0.920
===============  ======  ==========  ==========

8.4 Views
---------

``make OUTLINE=square views`` builds the square's views in
``build/square/views``, with the files, writers and content of section 1.
The files have the same names as the 3:2 block's (``weardec.gds``,
``weardec.lef`` and so on) and the cell is ``weardec`` in both, so the two
sets are kept apart by their folder and by the layout digests. The target
reads the square's own sign-off report (``SIGNOFF_REPORT`` follows
``OUTLINE``, ``build/signoff/weardec_square``) and layout (``FINAL_DEF``,
``build/square/flow/final.def``). The read-back hashes that DEF and the
views' GDS and fails unless both digests equal those that the report lists
for its inputs and those written beside it, where present. The record
runs of release 1.7.1 list both digests among their inputs, and those of
release 1.7 listed none. A chip can tell the
two abstracts apart by their ``SIZE``, 1,779 x 1,779 um against 2,286 x
1,524 um, and must not read both.

On square-5, ``make OUTLINE=square views`` was run against the report of
``weardec_square_7``. It built every view, and the read-back passed all 45
checks, ``lef_pin_access`` on all 231 pin shapes among them. The slack of
all four modes at all three corners lay within 3 ps of the sign-off run's,
the constraints read back equal to the project's, and the SDC views hold
12,427 to 20,338 bytes. The read-back failed as it must on the abstract
with ``tdo`` removed, on the fully obstructed abstract and on the copy of
the report with another DEF digest. ``make OUTLINE=square
view-model-check`` passed at all three corners and failed as it must on
its bad input. The worst difference
of the model from flat timing is given in the following table, in ns,
against the bound of 0.17 ns.

======  ======  ======  ======  ======  ==========================================
Corner  West    East    North   Test    Largest arc
======  ======  ======  ======  ======  ==========================================
slow    +0.012  +0.005  +0.036  +0.005  ``s_axil_awaddr[7]`` hold
typ     +0.006  +0.003  +0.021  +0.004  ``s_axil_awaddr[6]`` hold
fast    +0.004  +0.003  +0.015  -0.004  ``s_axil_awaddr[4]`` hold
======  ======  ======  ======  ======  ==========================================

The exceptions that the models leave out are those of section 2, with the
square's own figures in the comparison's log. The kit's DRC deck with its
extra rules ran on square-5 as sign-off's ``drc`` check alone (run
``weardec_square_extra_5``, 2,071 s) and found no marker in any of its 862
rules. The memory BIST on square-4's
final netlist passed all 6 of 6 runs with every result equal to its
prediction (``runs/mbist_square.rst``).

9. Not checked
==============

The following points were not checked, each for the reason given:

- Chip-level LVS with ``weardec_pg.v`` was not run, because there is no chip
  netlist in this project. Block LVS passed in ``weardec_12`` on the GDS
  against the sign-off's own netlist, with the SRAMs as black boxes, and the
  read-back only compares the pins of ``weardec_pg.v`` with the LEF.
- The Liberty models' minimum period, pulse widths and clock tree path
  tables were not compared with flat timing, only their port arcs
  (section 2). The scan and memory BIST modes have no model.
- Pin access was tried on the abstracts of final-19 (views ``views19``) and
  square-4, as on those of final-12 and final-15 to final-18 before, in a
  top with no wiring of its own near the block and an example TopMetal2
  ring (``runs/pin_access.rst``, ``runs/pin_access_square.rst``). All 12
  supply pins and 219 signal pins were connected without a router
  violation, including the pins that keep other metal beside them
  (sections 6 and 8.1), and the kit's DRC deck found no marker on either
  merged top (density and off-grid rules off). The router's grid commands
  could not draw the stubs from the ring to the supply pins, which were
  drawn as special wires. The drop across the ring and stubs was not
  analysed, access was not tried with other chip wiring near the pins, and
  square-5's abstract, whose VSS pins are 3 um longer than square-4's, was
  not tried.
- The kit's DRC deck, run directly on the block's GDS, reports 4,096
  ``metal1_pin_Offgrid`` markers on text labels inside the kit's SRAM cells,
  which the sign-off DRC does not report. No shape of the block's own is
  concerned, and the labels were left as the kit draws them.
- The kit's recommended rule TM2.bR (section 5) rests on
  ``scripts/wide_space.py`` in ``make checks``, because neither the sign-off
  DRC nor the kit's deck reports it for two wide TopMetal2 lines side by
  side. The kit's other recommended rules concern devices that the block
  does not hold and were not measured.
- Density rules were not checked. The sign-off DRC leaves them out, and the
  kit's density check was not run on the block.
- Drop is static only. The specification's limit is a static one, and no
  dynamic or vector-based drop was computed. The chip's ring and pads are
  not part of the block's drop.
- The idle power was not measured again on final-18, final-19, square-4 or
  square-5. The idle block of final-17 was simulated over one window of 20
  us in one state (no frame, BIST idle), and its slow and fast figures are vectorless. The
  vectorless analysis of ``views17`` reported 464 drivers without
  parasitics in the SPEF (464 on ``views16`` and 454 on ``views_eco2``),
  which were not examined.
- The two cycles of the core reset's clear-to-output paths rest on
  ``make check-reset-paths``, which checks the netlist facts behind them and
  compares the pins that the exception's queries find with the enumerated
  pins (``runs/release_1_5.rst`` section 3), and on the argument in
  ``runs/release_1_3.rst`` section 2. Sign-off does not prove multicycle
  paths.
- The ``tck`` tree of final-19 is 0.90 ns shorter than final-17's at the
  slow corner (section 3), and in test its three register groups end 0.136
  ns apart at the slow corner (``doc/plan.rst`` section 10). The cause of
  the change was not analysed.
- Power and drop were computed at the typical corner only.
- On the square derivative, the north pins of section 8.1 were tried in the
  pin access top with this project's router only.
