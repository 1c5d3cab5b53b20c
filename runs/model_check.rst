=====================================================
Timing models of final-12 against flat timing
=====================================================

The hand-off holds one Liberty timing model of ``weardec`` for each corner,
and a chip team times the block with it. ``make views`` therefore compares
every port arc of each model with flat timing of the timing netlist, the
corner's SPEF and the functional SDC (``scripts/model_arcs.tcl``,
``scripts/model_compare.py``, target ``view-model-check``). The run below is
``make views THREADS=6`` at commit 6e26a75 on layout final-12 (the release
1.0 layout, rebuilt by ``make final`` with the same ``final.def``), against
the sign-off run ``weardec_5``. It ended with ``model_compare: 0 failed``,
and ``make views`` took 5 min 35 s in all.

1. Method
=========

Each corner has three OpenROAD sessions (``openroad -exit -no_init``, one
thread each). The flat session reads ``weardec.v``, the cell and SRAM Liberty
of the corner (SRAM fast corner ``fast_1p32V_m55C``), ``weardec_func.sdc``
and the corner's SPEF. A second flat session reads the same SDC without the
exceptions that name ``-to`` or ``-through``, as the model writer reads it.
The model session builds a wrapper from the model's pin list, with every pin
(buses included) on a top port of the same name, and reads the model with
the SDC. Recovery, removal and clock gating checks are enabled, as in
sign-off.

The SDC sets a driving cell on every one of the 104 inputs (``sg13g2_buf_4``,
pin X, 0 ns input transition) and 0.02 pF on every one of the 115 outputs.
Both sides read these lines as written, so the port slews and the output
load are the same. On the wrapper the port delays lose their reference
pins, which the model does not have, and the path exceptions are left out,
because they would hide a model arc that flat timing lacks. Every wrapper
path is bounded from or to its port instead, since tck and clk have no
common period. The bound changes only required times. The SDC's derating
(0.95 early, 1.05 late) stays on both sides.

Every input is searched for each transition, minimum and maximum, and each
capture clock edge, and every output for each launching clock edge. The
value of an arc comes from its path on both sides:

- setup (recovery included): data delay from the port plus setup time less
  the capture clock latency from the clock port;
- hold (removal included): capture clock latency plus hold time less the
  data delay;
- clock-to-output: output arrival less the launching edge;
- combinational: output arrival less input arrival.

An arc is keyed by port, related clock or pin, edge and kind, and compared
at both transitions. The bound is 2% of the clk period, 0.1736 ns. Ports are
grouped by name (west ``sym_*``, ``cfg_*``, ``clk``, ``rst_n``, east
``m_axis_*``, north ``s_axil_*``, test pins). The abstract places every
other pin on its edge, and no port other than the test pins lies on the
south edge.

The uncertainty and the port delays cancel out of the values. By hand, from
the slow flat reports: ``sym_valid`` setup has slack 2.43094 ns with the
port arrival at 6.00817 ns (2.50817 ns reference latency and 3.5 ns), so
8.68 - 0.26 - 6.00817 - 2.43094 = -0.01911 ns, equal to 1.86596 ns data
delay + 0.33191 ns setup - 2.21698 ns latency. Its hold has slack 0.73679 ns
with the port at 2.26879 ns, so 2.26879 - 0.05 - 0.73679 = 1.48200 ns, equal
to 2.48121 - 0.28050 - 0.71870. ``s_axil_rdata[1]`` arrives at 3.74553 ns,
its clock-to-output, while its 8.7 ns output delay, the 2.42822 ns latency
of its reference register and the uncertainty enter only its required time.
A further slow run with the uncertainties raised (0.26 to 0.75 ns, 0.05 to
0.30 ns, 0.41 to 0.90 ns between clocks), the port delays changed (3.5 to
1.0 ns, 3.9 to 1.5, 8.7 to 2.0, 20 to 5, minimum 0 to 0.4) and the clk
reference pin moved to another register gave the same 646 flat and 680 model
arcs within 0.00001 ns. That run and the hand checks were made once, on the
release 1.0 views of the same layout, and are not part of ``make views``.

The wrapper session's values were checked against a direct interpolation
of the model's tables at the slews it used and at each output's load plus
the model pin's own capacitance, which holds the block's wire to the pin.
All 680 arcs agree within 0.3 ps at each corner, and every early table
(with ``sdf_cond``) lies at or below its late one.

2. Results
==========

Every compared arc lies within the bound at every corner. The following
table gives the arcs compared and the worst difference of the model from
flat timing (model minus flat) for each corner and group.

======  =====  ====  ======  ======  ==========  ========  ==============================
Corner  Group  Arcs  Listed  Failed  Worst (ns)  Abs (ns)  Worst arc
======  =====  ====  ======  ======  ==========  ========  ==============================
slow    west   61    0       0       +0.0121     0.0121    cfg_rate[0] clock_out_max
slow    east   82    0       0       +0.0085     0.0085    m_axis_tdata[28] clock_out_max
slow    north  139   0       0       +0.1046     0.1046    s_axil_wdata[9] setup
slow    south  0     0       0       -           -         no port
slow    test   25    34      0       +0.0695     0.0695    scan_in[12] setup
typ     west   61    0       0       +0.0030     0.0030    cfg_rate[0] clock_out_max
typ     east   82    0       0       +0.0021     0.0021    m_axis_tlast clock_out_min
typ     north  139   0       0       +0.0724     0.0724    s_axil_wdata[9] setup
typ     south  0     0       0       -           -         no port
typ     test   25    34      0       +0.0586     0.0586    scan_in[12] setup
fast    west   61    0       0       +0.0032     0.0032    cfg_length[1] clock_out_max
fast    east   82    0       0       +0.0023     0.0023    m_axis_tdata[8] clock_out_max
fast    north  139   0       0       +0.0446     0.0446    s_axil_wdata[9] setup
fast    south  0     0       0       -           -         no port
fast    test   25    34      0       +0.0429     0.0429    scan_in[12] setup
======  =====  ====  ======  ======  ==========  ========  ==============================

The largest differences are setup and hold arcs of inputs with long port
nets. ``s_axil_wdata[9]`` has 0.28 pF of wire between its pin and its input
buffer, and the model gives that as the pin's capacitance. On the wrapper
the driving cell sees it as one lumped load (0.34 ns to the model pin, with
a 0.45 ns slew), where flat timing has the wire's resistance in between, so
the model's setup arc is 0.105 ns larger at the slow corner. ``scan_in[12]``
differs for the same reason. Clock-to-output arcs agree within 12 ps.

Data inputs without an arc are the same 34 ports on both sides at every
corner:
``s_axil_wdata[31:16]``, ``s_axil_wdata[7:4]``, ``s_axil_wstrb[3:2]``,
``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``, both ``*prot`` buses,
``scan_en`` and ``test_mode`` (held by case analysis). The outputs
``s_axil_bresp`` and ``s_axil_rresp`` have no arc on either side, and the
model marks them as tied to 0.

3. Exceptions that the model leaves out
=======================================

The model session's log (``views/work/views_slow.log``) warns that
exceptions with ``-to`` or ``-through`` are left out of the model, as
``tools/README.rst`` notes. Of the functional SDC these are the
``set_max_delay`` and hold false path to ``scan_out[*]``, the false path
from ``trst_n`` to ``tdo`` and the four bounds and hold false paths between
tck and clk or s_axil_aclk. Flat timing with and without them differs in
17 arc keys at each corner, all of them listed: the minimum clock-to-output
of each ``scan_out`` bit and the path from ``trst_n`` to ``tdo``. The bounds
between clocks change no other port arc, because the port crossings
(``trst_n`` and ``scan_in[*]`` into clk and s_axil_aclk registers) are
bounded by the ``-from`` exceptions of their ports, which the model keeps.

The comparison lists the affected arcs in its table of known differences,
given below, and reports them as listed.

===========  =============  ===========================================================================
Ports        Kind           Cause
===========  =============  ===========================================================================
scan_out[*]  clock_out_max  set_max_delay -ignore_clock_latency -to scan_out[*] left out, so the model
                            gives the whole clock-to-output where flat timing counts from the launching
                            clock pin
scan_out[*]  clock_out_min  set_false_path -hold -to scan_out[*] and from clk and s_axil_aclk to tck left
                            out, so the model has a minimum clock-to-output where flat timing has no
                            hold check
tdo          comb_max       set_false_path -from trst_n -to tdo left out, so the model has the clear arc
                            to tdo where flat timing has no path
tdo          comb_min       as comb_max, and the hold false path from trst_n leaves flat timing without
                            a minimum even without the -to exceptions
===========  =============  ===========================================================================

The following table gives the size of the gap (ns). Flat is the value that
flat timing checks, which for the ``scan_out`` bound is the arrival counted
from the launching register's clock pin. Flat open is flat timing without
the left-out exceptions, and the difference is the model's value less the
flat one.

======  =================================  =============  =====  ==============  ==============  ==============  ==============
Corner  Arcs                               Kind           Count  Flat            Flat open       Model           Difference
======  =================================  =============  =====  ==============  ==============  ==============  ==============
slow    scan_out[*] from clk rise          clock_out_max  15     1.037 to 5.964  3.538 to 8.486  3.540 to 8.491  2.446 to 2.541
slow    scan_out[*] from s_axil_aclk rise  clock_out_max  1      1.765 to 3.044  4.187 to 5.475  4.194 to 5.486  2.429 to 2.442
slow    scan_out[*] from clk rise          clock_out_min  15     none            3.200 to 4.924  3.200 to 4.928  whole arc
slow    scan_out[*] from s_axil_aclk rise  clock_out_min  1      none            3.648 to 3.788  3.654 to 3.794  whole arc
slow    tdo from trst_n fall               comb_max       1      none            2.549           2.548           whole arc
slow    tdo from trst_n fall               comb_min       1      none            none            2.306           whole arc
typ     scan_out[*] from clk rise          clock_out_max  15     0.624 to 3.582  2.212 to 5.171  2.213 to 5.178  1.553 to 1.614
typ     scan_out[*] from s_axil_aclk rise  clock_out_max  1      1.052 to 1.835  2.584 to 3.376  2.588 to 3.380  1.536 to 1.546
typ     scan_out[*] from clk rise          clock_out_min  15     none            2.000 to 2.951  2.000 to 2.953  whole arc
typ     scan_out[*] from s_axil_aclk rise  clock_out_min  1      none            2.235 to 2.337  2.240 to 2.341  whole arc
typ     tdo from trst_n fall               comb_max       1      none            1.539           1.540           whole arc
typ     tdo from trst_n fall               comb_min       1      none            none            1.392           whole arc
fast    scan_out[*] from clk rise          clock_out_max  15     0.400 to 2.300  1.468 to 3.355  1.469 to 3.356  1.039 to 1.088
fast    scan_out[*] from s_axil_aclk rise  clock_out_max  1      0.648 to 1.178  1.682 to 2.222  1.686 to 2.226  1.038 to 1.048
fast    scan_out[*] from clk rise          clock_out_min  15     none            1.327 to 1.862  1.328 to 1.864  whole arc
fast    scan_out[*] from s_axil_aclk rise  clock_out_min  1      none            1.475 to 1.521  1.479 to 1.525  whole arc
fast    tdo from trst_n fall               comb_max       1      none            0.998           0.999           whole arc
fast    tdo from trst_n fall               comb_min       1      none            none            0.904           whole arc
======  =================================  =============  =====  ==============  ==============  ==============  ==============

Where flat timing without the exceptions has the arc, the model agrees
with it within 11 ps. The ``scan_out`` maxima differ from the checked flat
value by the launch clock latency (2.43 to 2.54 ns at the slow corner). In
functional mode the chip must therefore carry its own exception for
``scan_out`` and for ``trst_n`` to ``tdo``, or it times ``scan_out`` with up
to 8.49 ns clock-to-output at the slow corner and a hold check at
``scan_out`` and ``tdo`` that the block does not need.

4. Bad input
============

``tests/cases/model_bad.awk`` scales the setup tables of ``m_axis_tready``
against clk by 1.5 in a copy of ``weardec_slow.lib``. The wrapper session
on that copy and the comparison gave exit status 1 with these lines:

.. code-block:: text

   FAIL  arcs slow east                   82 arcs compared, 0 listed, 1 failed, worst +0.4442 ns (m_axis_tready clk rise setup)
   FAIL  arc slow m_axis_tready setup clk rise model 1.3314 flat 0.8872 ns (+0.4442, rise, bound 0.1736)
   model_compare: 2 failed

The comparison also failed, as it must, on a missing model table, a flat
table cut short, a table with an error line, an unparsed line, a table of
the wrong corner, a model table without one arc (``flat only``), a cut
Liberty file, missing views and a fast model read as the slow one. These
were tried once by hand on the release 1.0 views, and only the scaled arc
is repeated by ``make views``.

5. Run times
============

The nine sessions ran six at a time and took the following times (s), so
the comparison adds about four minutes to ``make views``.

======  ==========  ===========================  =====
Corner  Flat (SDC)  Flat without -to, -through   Model
======  ==========  ===========================  =====
slow    176         173                          1
typ     179         168                          0
fast    183         176                          1
======  ==========  ===========================  =====

6. Findings and what was not checked
====================================

The model's delay arcs (clock-to-output and the ``trst_n`` to ``tdo`` arc)
carry no derating, while its check tables include the block's. A trial
wrapper session with the derating set to 1 on the model gave clock-to-output
maxima 0.14 to 0.40 ns below flat timing at the slow corner (flat over model
1.047 to 1.050) and minima 0.15 to 0.19 ns above (0.949 to 0.950). Flat
timing is reproduced only where the chip applies 0.95 early and 1.05 late
to the block's cell delays and does not derate its checks, which is what
OpenSTA's ``set_timing_derate`` does by default. The integration notes do not
say so yet.

Two hazards of the OpenROAD session were met and are worked around in the
script. The path ends of ``find_timing_paths`` are freed by the next query,
and reading a pin's arrival after a query, or before any timing update,
crashes the session, so the arrivals are read once before the queries and
no path is expanded through the model.

The following points were not checked:

- The model's minimum period (7.9247 ns for clk at the slow corner, the
  period less the sign-off setup slack of 0.755 ns), its minimum pulse
  widths and its clock tree path tables were not compared with flat timing.
- The scan shift, scan capture and memory BIST modes have no model and were
  not compared.
- For a bound that ignores clock latency (``scan_out``), flat timing picks
  each output's path by the checked arrival, so the physically latest path
  could be another. Flat timing with and without the bound gave the same
  ``scan_out`` maxima here.
- The comparison uses OpenSTA on both sides. Another timer's reading of the
  model's early groups (``sdf_cond``) and of its pin capacitances was not
  tried.
