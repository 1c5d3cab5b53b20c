==========================================
Timing at placement and after the tree
==========================================

The first full layout (RTL commit 17c57a3, ``ACS_UNITS`` = 64) was built with
``make place`` and ``make cts`` and timed with ``scripts/report_timing.tcl``
at the slow corner, with scan flops, clock gates, 5% derates and 0.26 ns setup
uncertainty. Placement holds 52,365 instances and 886,271 um2 of cells.

1. Placement
============

At placement the clocks are ideal and no setup repair has run. ``func`` and
``mbist`` give the same figures: WNS -0.62 ns and TNS -12.00 ns over 34
endpoints, against a goal of -0.43 ns. Every failing path starts at the branch
metric register and ends in the ACS array, as the following table shows.

=====  ==========  ==================================================================
Ends   Worst (ns)  Path
=====  ==========  ==================================================================
28     -0.620      ``u_viterbi.branch[*]`` to ``u_array.g_full.g_state[*].metric_q[*]``
3      -0.613      the same, to the metric bits that reset to 1
3      -0.362      ``u_viterbi.branch[*]`` to ``u_array.g_full.decisions[*]``
=====  ==========  ==================================================================

The worst path has 31 cells. Its first two stages take 1.84 ns, because one
``branch`` flop drives the whole array:

.. code-block:: text

   0.935  0.935 ^ u_viterbi.branch[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)   fanout 5, 0.145 pF, slew 0.91
   0.909  1.844 v _47170_/Y (sg13g2_inv_2)                              fanout 5, 0.193 pF
   ...
   1.029  7.205 v _54396_/Y (sg13g2_nand2_1)                            fanout 3, 0.132 pF
   0.813  8.018 ^ _54399_/Y (sg13g2_nor2_1)
                 required 8.082, arrival 8.702, slack -0.620

Copies of the branch metric register for each group of ACS units, placed with
their units, would shorten these first two stages. The select of the compare
(``_54396_``, 0.132 pF) also fans out across a unit's 12 metric bits. Neither
change was tried here.

2. After the tree
=================

After the tree and the flow's repair, ``func`` and ``mbist`` meet setup at the
slow corner with 0.96 ns to spare (TNS 0). The tree of ``clk`` has a skew of
294 ps (latency 2.08 to 2.37 ns), and ``s_axil_aclk`` is delayed at its root
to ``clk``'s mean arrival by 11 buffers. Hold at the fast corner is given in
the following table, before and after that delay.

=====================  ============  =================
Figure                 Before (ns)   After (ns)
=====================  ============  =================
clk minus s_axil_aclk  1.02          0.02
Hold WNS, fast         -0.33         -0.07
Hold WNS, slow         -0.15         0.19
=====================  ============  =================

The remaining hold misses at the fast corner (-0.07 ns) are on shift paths
into ``SCD`` pins and on ``u_viterbi.threshold[*]``. The flow's own
two-corner session reports them met (0.10 ns), so its hold repair saw less
than a session with the fast corner alone.

3. Not checked
==============

These figures rest on estimated wires (placement parasitics), not on
extraction. Scan modes were not timed here. The tree's skew was read from the
tree builder's report, not from the sign-off.
