=====================================
Closure on the frozen RTL
=====================================

Runs 7 to 9 rebuilt the layout of RTL e61e908 with ``make synth`` and
``make final THREADS=8`` (3.5 to 5 minutes from synthesis to the merged
GDS) and closed the misses that the whole sign-off run on final-6 had left.
Flow timing comes from ``scripts/report_timing.tcl`` on the DEF and the
flow's own extraction, one mode and corner per session. Sign-off figures
come from ``signoff run signoff/weardec.toml --only slack,electrical,clocks``
(``build/signoff/closure-7``, ``closure-9``).

1. Misses on final-6
====================

The sign-off run on final-6 failed on these lines:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst _40215_/A1 2.601 ns (at most 2.507), fanout9738/A 2.601 ns
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _40152_/X 404.7 fF (at most 300)
   fail hold/scan_shift/fast_1p32V_m40C: -0.012783 ns (at least 0), scan_in[9] to u_viterbi.u_min_tree.stage1[267]$_DFF_P_/SCD

``_40152_`` was an ``sg13g2_and2_1`` that decodes ``u_tap.bist_select`` for
the multiplexer into ``u_tap.data_shift``. It stood at the south mouth of the
gap through rows 2 and 3 and drove one net to ``_40215_`` and ``fanout9738``
in channel N, 430 um away. Repair had sized it against estimated wires, and
the extracted net with the sign-off's 12% higher capacitance went over both
limits. ``scripts/clock_report.sh`` also failed on final-6, with 1.54 ns of
``tck`` skew at the slow corner in ``scan_shift``, because the
``s_axil_aclk`` registers received ``tck`` 1.4 ns after the rest.

2. Rebuild (run 7)
==================

Synthesis now sizes against its layout estimate with the 5% late derate,
which leaves an estimated miss of 0.40 ns (FLOW-040). Placement meets the ACS
array (``g_unit[17].metric_upper[6]`` at 0.00 ns) and misses by 0.44 ns on
one path that the timed reset clear arcs add:

.. code-block:: text

   2.809 v load_slew13744/X (sg13g2_buf_2)                      end of the reset tree from u_rst_sync.stage2
   3.355 v u_mbist.u_sv0_collar.port_3$_DFF_PN0_/Q               clear to output
   6.978 v _43225_/Y (sg13g2_nand2_1)                            1.281 ns, slew 1.236, 0.130 pF
   8.508 ^ u_mbist.u_sv0_collar.fail_count[4]$_DFFE_PN0P_/D      slack -0.436

The routed run 7 met setup everywhere and passed the clock check (0.38 ns of
``tck`` skew), but sign-off still failed on hold (-0.006 ns at
``scan_in[3]`` into ``u_rs.queue[6][6]`` at the fast corner) and on five
scan ports without a buffer (``scan_in[3]``, ``[6]``, ``[13]``, ``[14]``,
``scan_out[8]``). Port buffering runs before the chains exist, so a chain
end that hold repair did not reach was left bare.

3. Fixes (runs 8 and 9)
=======================

The following changes went into the flow:

- ``scan_stitch.tcl`` puts a buffer at every scan port that has none.
- Repair keeps 15% clear of the slew and capacitance limits
  (``CAP_MARGIN``, ``SLEW_MARGIN``). This also upsized ``_43225_``, so the
  placed miss fell from -0.44 to -0.09 ns.
- ``clock_balance.tcl`` balances ``tck`` in test mode after the tree. The
  mean arrivals of the ``clk``, ``s_axil_aclk`` and TAP registers are
  brought within 0.1 ns, with buffers ahead of the early multiplexer's A1
  pin, or by moving a late multiplexer's A1 pin up the ``tck`` tree. The
  functional clocks are not touched. Runs 8 and 9 needed no change, with
  means of 2.328, 2.372 and 2.306 ns at the slow corner under placement
  estimates.
- ``eco.tcl`` runs between routing and finishing. It extracts the routed
  layout, repairs limits and hold (0.05 ns margin) in both modes at both
  corners, and routes the changed nets again. In run 9 it added 36 hold
  buffers, routed 69 nets again and ended with 0 router violations.
- The global-route reserve on Metal2 went from 0.25 to 0.20 (run 9). The
  first global route then ends with no overflow, where run 8 left one
  track in the gap at (820.8, 763.2) um. The incremental route after repair
  still reports one track over (capacity 17, usage 18, in the gap at
  (813.6, 748.8) um), and the route after timing repair stores no marker.
  Detailed routing takes 11 s and ends with 0 violations. Run 10 also
  lowered the Metal4 reserve from 0.10 to 0.05. That drew more wires into
  the gap and left six tracks over after repair (tightest area (777.6,
  907.2) um at the west side of the gap in row 2), so it was taken back.

4. Results
==========

The sign-off figures before and after are given in the following table
(slack in ns, worst over modes unless named).

============================  ============  ============  ============
Figure                        final-6       final-7       final-9
============================  ============  ============  ============
setup, slow                   met           0.94          0.90
hold, func, fast              met           0.08          0.11
hold, scan_shift, fast        -0.013        -0.006        0.105
slew and capacitance misses   4 pins        0             0
scan ports without buffer     0             5             0
tck skew, scan_shift, slow    1.54          0.38          0.27
global-route overflow         4             1             0 / 1
router violations             0             0             0
============================  ============  ============  ============

The ``tck`` skew row is from ``scripts/clock_report.sh``. Overflow for
final-9 is given for the first route and for the incremental route after
repair. Sign-off's slack for final-9 per mode and corner is given in the
following table (setup / hold, ns).

============  ============  ============  ============
Mode          slow          typical       fast
============  ============  ============  ============
func          0.90 / 0.28   2.30 / 0.19   3.07 / 0.11
mbist         0.90 / 0.28   2.30 / 0.19   3.07 / 0.11
scan_shift    1.78 / 0.28   2.90 / 0.19   3.53 / 0.11
scan_capture  1.78 / 0.28   2.90 / 0.19   3.53 / 0.11
============  ============  ============  ============

Final-9 holds 54,955 instances and 933,220 um2 of cells besides fill, taps
and macros. Hold buffers take 2.0% of the cell area. Sign-off gives 0.19 ns
of clock skew, 0.11 ns of port skew and 55 ps of clock slew. The project's
floorplan, placement, clock, hold buffer and scan flush checks pass on it.

5. Checks
=========

Run 11 rebuilt final-9 from the same inputs, with the same DEF. On it the
reset X check, the scan flush of all 16 chains and the memory BIST runs on
the final netlist pass, and the placed netlist is proved equal to the RTL
with ``scan_en`` and ``test_mode`` at 0. The bad-input run passes five of
its six cases. Its clock report case turns the first ``clkbuf_leaf_`` cell
of the DEF into a delay cell, and on this layout that cell is
``clkbuf_leaf_0__00596_``, which drives the clock gate of ``u_mbist`` and
the whole ``clk`` tree below the root. Every ``clk`` register then moves
alike, so the report fails on ``tck`` skew in ``scan_shift`` (1.598 ns
slow) and not on ``clk`` skew as the case expects.

6. Not checked
==============

Only the slack, electrical and clocks steps of sign-off were run on
final-9. DRC, LVS, antennas, IR drop and the equivalence of the routed
netlist were not.
