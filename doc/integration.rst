=================================================
Wear-DEC header and payload decoder: integration
=================================================

1. Block
========

Wear-DEC is delivered as one hard block named ``weardec`` for IHP SG13G2,
placed and routed flat with its ten SRAM macros. Signal routing uses Metal1
to Metal5. The supply grid uses Metal5, TopMetal1 and TopMetal2, and the block
is supplied only through its TopMetal2 pins. The hand-off views are built by
``make views`` in ``build/views`` and are given in the following table.

============  ==============================  ==================================================
View          Files                           Content
============  ==============================  ==================================================
GDS           ``weardec.gds``                 routed layout with the macros and fill cells, top
                                              cell ``weardec``
LEF           ``weardec.lef``                 abstract with signal pins, TopMetal2 supply pins
                                              and obstructions on Metal1 to TopMetal2
Liberty       ``weardec_slow.lib``,           functional mode timing with the clock pins'
              ``weardec_typ.lib``,            insertion delays, at the slow, typical and fast
              ``weardec_fast.lib``            corners
Netlist       ``weardec.v``                   scan-inserted final netlist
Netlist       ``weardec_pg.v``                the same with VDD, VSS and decap cells, for LVS
SPEF          ``weardec_slow.spef``,          extracted parasitics at each corner
              ``weardec_typ.spef``,
              ``weardec_fast.spef``
SDC           ``weardec_func.sdc``,           self-contained constraints for each mode, with
              ``weardec_scan_shift.sdc``,     the propagated clock tree and the reason of each
              ``weardec_scan_capture.sdc``,   exception
              ``weardec_mbist.sdc``
============  ==============================  ==================================================

The Liberty views cover the functional mode only. The scan and memory BIST
modes are timed from the netlist, the SPEF and their own SDC. The typical
SPEF is extracted with the flow's OpenRCX rules for the kit, and the slow and
fast SPEF have 12% more and 12% less wire capacitance at the same resistance,
as the sign-off extracts them. ``make views``
needs the report of a sign-off run on the same layout (``SIGNOFF_REPORT``,
by default that of ``make signoff``), because it reads the views back and
compares their slack in every mode with it.

2. Clocks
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

The block times paths between ``clk`` and ``s_axil_aclk`` as synchronous. The
skew between the two clock pins, as the chip's clock tree delivers them, is
covered by the inter-clock uncertainty in the block's constraints and must not
exceed 0.15 ns. The constraints add it to the clock uncertainty between the two
clocks, which is then 0.41 ns for setup and 0.20 ns for hold. The chip-level tree must be balanced to the block's pin latency
given in the Liberty views.

3. Resets
=========

``rst_n``, ``s_axil_aresetn`` and ``trst_n`` are active low and may be
asserted at any time. ``rst_n`` and ``s_axil_aresetn`` must stay low for at
least three cycles of their own clocks, with the clock running, because both
are synchronized on assertion and on release. ``trst_n`` acts on the TAP at
once. The tester must hold ``tms`` high while it releases ``trst_n``.

The AXI4-Stream link shares ``rst_n`` with the MAC's receiver. A frame cut by
a core reset is then dropped by both sides and never joined to the next one.

4. Supply
=========

Each rail (VDD and VSS) has six pins on TopMetal2, three on the north edge and
three on the south edge. The chip's TopMetal2 ring must reach all twelve. The
static IR drop inside the block is budgeted at 1.6% of 1.2 V at the simulated
power-virus power, which is 2% at 1.25 times that power. The chip-level drop
from the pads to the ring adds to it.

5. Test
=======

In ``test_mode`` every scan flop is clocked by ``tck`` through the test clock
multiplexers, and the reset synchronizers are bypassed, so ``rst_n`` and
``s_axil_aresetn`` act directly. ``test_mode`` must be static while clocks
run. The block has 16 scan chains from ``scan_in`` to ``scan_out``. The TAP's
own flip-flops are not in a chain.

The memory BIST is run through the TAP (``doc/interface.rst`` section 5). It
waits until the decoder has no frame, so the MAC must take every frame on the
stream, or the core must be reset, before a BIST can start.
