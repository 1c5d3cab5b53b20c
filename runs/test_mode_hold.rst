=========================================
Hold in the scan modes after routing
=========================================

The first routed layout met setup and hold in ``func`` and ``mbist`` but
missed hold in both scan modes. It was timed with
``scripts/report_timing.tcl`` on the routed DEF and the flow's own extraction
(``6_final.spef``), one mode and corner per session.

1. Cause
========

The flow repaired hold in one mode, its functional constraints. In the scan
modes ``tck`` drives every register through the two test clock multiplexers.
``u_aclk_mux`` sits by the ``s_axil_aclk`` pin on the north edge and
``u_clk_mux`` by ``clk`` on the west edge, so ``tck`` reaches them from the
south edge by different routes. With the delay that balances ``s_axil_aclk``
to ``clk`` placed behind the multiplexer, the ``s_axil_aclk`` registers were
clocked at 3.96 ns in test against a mean of 2.51 ns. Inputs with a minimum
delay of 0 then missed hold into them:

.. code-block:: text

   Startpoint: s_axil_aresetn (input port clocked by tck)
   Endpoint: u_arst_sync.stage1$_DFF_P_ (rising edge-triggered flip-flop clocked by tck)
      2.389    2.389   clock network delay (propagated)
      2.509            data arrival time
      3.956    3.956   clock network delay (propagated)
      3.763            data required time
     -1.254            slack (VIOLATED)

2. Fix
======

Repair after the tree now runs in two modes at both corners: the flow's
functional constraints and ``weardec_scan_capture.sdc`` with ``scan_en`` left
free, so that capture and shift paths are repaired together. The buffers that
delay ``s_axil_aclk`` moved ahead of its multiplexer, where they leave
``tck``'s way unchanged.

The figures are given in the following table (hold WNS in ns, routed).

==============  ============  ============
Mode, corner    Before        After
==============  ============  ============
scan, slow      -1.25         0.10
scan, fast      -0.60         0.00
func, slow      0.14          0.11
func, fast      0.03          0.02
==============  ============  ============

The layouts before and after differ in their RTL as well (the RTL changed
between the two runs), so the figures compare the method, not one netlist.
The fast-corner hold in the scan modes is met with no margin left.

3. Not checked
==============

The flow's extraction is not the sign-off's, which extracts afresh with
maximum RC at the slow corner and minimum RC at the fast one.
