=====================================
Area and power recovery, release 1.1
=====================================

Layout final-14 is the frozen RTL e61e908 laid out again with the flow at
commit f3f1a11, on the die, macro places, pins and supply taps of release
1.0 (final-12, flow at commit 1e5e09d). It gives back the cells that the
flow had added out of proportion to their causes (``doc/plan.rst`` section
7.2) and keeps the timing, drop and test margins of release 1.0. The whole
sign-off run ``weardec_7`` on final-14 gave ``SIGNOFF PASS``. Final-13 (flow
at commit 9dd1841, sign-off run ``weardec_6``, also a pass) was the same
layout but for the supply pins of the new reset tree buffers, which it left
unconnected until the ECO connected them. The placed-layout check found them
open, and connecting them at placement changed the layout after global
routing by 25 instances. Every figure below names the run or the layout that
gave it. Power figures rest on the kit's typical Liberty views of the SRAMs
and are estimates in that sense.

1. Baseline
===========

1.1 Workload power
------------------

The power of the workload's power-virus window at the typical corner
(1.2 V, 25 C) is given by group in the following table, from the sign-off
run ``weardec_5`` of release 1.0 with ``make power-groups
SIGNOFF_DIR=.../weardec_5``. The clock network is every cell whose output
carries a clock up to the register and SRAM clock pins, as sign-off counts
it. The ACS array is its 1,795 registers and every cell whose outputs reach
only the array. The instance count of the rest includes 97,019 fill cells,
which draw no power.

=============  =========  =============  ==============  ============  ==========
Group          Instances  Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)
=============  =========  =============  ==============  ============  ==========
SRAM macros    10         11.668         0.045           2.07          11.715
Clock network  2,027      4.659          5.095           0.76          9.755
ACS array      10,870     10.158         4.669           2.41          14.829
Rest           139,756    15.833         4.081           8.62          19.923
Total          152,663    42.318         13.889          13.86         56.221
=============  =========  =============  ==============  ============  ==========

The groups add up to sign-off's figures of 56.22 mW in total and 9.75 mW on
the clock network. Leakage is 13.86 uW, 0.02% of the total.

1.2 Idle power
--------------

The idle block was simulated at gate level with ``make idle-power
SIGNOFF_DIR=.../weardec_5``, on the routed netlist of the sign-off run and
its typical SPEF. ``clk``, ``s_axil_aclk`` and ``tck`` run, every reset is
released by 413 ns, ``test_mode`` and ``scan_en`` are low, ``m_axis_tready``
is high, no frame arrives and the BIST stays idle. After 2 us of settling,
the 20 us window from 2,413 to 22,413 ns was dumped and read by the same
power analysis and corner as sign-off's. The script counts the clock edges
and checks the static inputs in the window, and 100% of the pins were
annotated from the simulation. It fails when ``s_axil_aresetn`` is held low
(``tests/cases/idle_power_bad.args``). The result is given in the following
table.

=============  =========  =============  ==============  ============  ==========
Group          Instances  Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)
=============  =========  =============  ==============  ============  ==========
SRAM macros    10         0.000          0.000           2.07          0.002
Clock network  2,027      3.287          3.723           0.78          7.010
ACS array      10,870     0.649          0.000           2.25          0.651
Rest           42,737     14.740         0.000           8.24          14.748
Total          55,644     18.676         3.723           13.33         22.412
=============  =========  =============  ==============  ============  ==========

No data net toggles in the window. Every clock gate stays closed, so 3,047
of the 7,642 ``clk`` register clock pins, those behind no gate, toggle. The
vectorless analysis of the release 1.0 views (``scripts/idle_power.tcl``)
gave 23.79 mW. It holds every input low but the resets, and it leaves the
output stream's read gate open, so 241 more registers toggle than in the
simulation. It is near the simulated figure and no upper bound for an idle
block with its clock gates open.

2. Classes before and after
===========================

``make recovery-report`` counts the classes on the final layout's instance
lists, as ``make size-report`` writes them. A reset tree is every buffer
behind a net whose loads are at least 90% reset pins. A clock leaf is a
clock buffer or inverter that drives register, clock gate or SRAM clock
pins. A buffer on a net of 8 loads or fewer was added by placement repair or
repair on global routes and stands on a net that, with its buffers passed,
has 8 loads or fewer and no SRAM pin. The two layouts are compared in the
following table.

===================================================  ==========  ==========  ===========
Class                                                final-12    final-14    Loads
===================================================  ==========  ==========  ===========
Ties on SRAM pins                                    1,198       176         1,198 pins
Reset tree of ``rst_n`` (``_01167_``)                568         419         1,894
Reset tree of ``trst_n``                             37          30          149
Reset tree of ``s_axil_aresetn`` (``_01286_``)       13          16          60
Clock tree leaves                                    1,597       1,093       7,876, 7,860
Loads per clock leaf                                 4.9         7.2
Buffers on nets of 8 loads or fewer, placement       543         86
Buffers on nets of 8 loads or fewer, global route    325         0
Buffers from repair on global routes but hold        947         2
===================================================  ==========  ==========  ===========

The placed instances of final-14 by class and by step are in section 7.2 of
the plan.

3. Fixes
========

3.1 Ties on SRAM pins
---------------------

The floorplan gives each constant input a tie cell of its own, and repair
merges those of neighbouring flip-flops but not those on SRAM pins, so
the 1,198 BIST, bit-mask and unused port-B pins held 1,198 ties.
``flow/ties.tcl`` runs before placement repair. It groups each macro's
constant pins of one level along the pin edge into runs of up to 8 pins
within 80 um and keeps the middle tie of each run. Repair then gave each of
those pins its own tie again, every one of them at spans of 10, 20 and
40 um alike, so the shared ties and their nets are set dont_touch. Spans of
40, 80 and 150 um gave 234, 176 and 160 ties. The 80 um span keeps every pin within
about 40 um of wire of its tie, for 16 more ties than the longest span.

3.2 Reset trees
---------------

Fanout repair built the reset trees from chains of slew and fanout buffers,
with 3.3 loads to a buffer on the ``rst_n`` tree. ``flow/reset_tree.tcl``
plans a tree on every net whose loads are mostly reset pins. It cuts the
loads into groups of 8 by recursive bisection along the longer side, puts a
buffer at the centre of each group and groups those buffers the same way
until 8 or fewer remain. The three trees got 271, 22 and 8 buffers, 301 for
2,103 loads.

The final trees hold 465 buffers. Of the 271 planned buffers of ``rst_n``,
154 are left, and placement repair added 29 repeaters on the long wires of
the upper levels, whose nets broke a slew or capacitance limit with the
margins. Setup repair after the tree then rebuilt part of the tree with 236
buffers, as it had added 227 on final-12. The reset nets carry timed
paths. Before that repair, on final-14's placement with the tree built
(``flow/post_cts.tcl`` with a report of the paths through the planned
buffers added), 708 of the 754 endpoints that failed setup were reached
from the reset synchronizer ``u_rst_sync.stage2`` through the reset tree
and a flip-flop's reset-to-output arc. The worst, -4.94 ns, runs through
``u_viterbi.step[5]``, whose output changes 5.25 ns after the clock edge on
this path, into ``u_viterbi.info_data_top[1][0]``. Repair meets these paths
partly by rebuilding the tree. No exception takes them out, because none
was proved. With the leaf buffers and nets of the trees set dont_touch
(trial ``g1``), the layout held 52,917 placed instances against 52,148, and
hold repair after the tree added 732 buffers against 550, so the planned
tree was left open to repair. Sign-off times recovery and removal with
setup and hold, and its slack check passed in every mode (``weardec_7``).

3.3 Clock tree leaves
---------------------

The tree builder filled its leaves up to the library's fanout limit of 8
only when both the cluster span and the slew allowed it. With a span of
60 um and the libraries' own slew aim of 84 ps, the leaves drove 4.9 sinks
each, and their cells were larger. The runs that set the new values are
given in the following table. The
clock power there is an estimate of the tree alone at the typical corner,
from placement wires and clock toggles only, and serves to compare the runs.
The ``c_`` runs built the tree on the placement of run e1, and release 1.0
and final-14 on their own.

================  ===========  ============  =============  ===================
Run               Span (um)    Slew (ns)     Leaf buffers   Clock power (mW)
================  ===========  ============  =============  ===================
release 1.0       60           libraries'    1,553          6.92
c_d100            100          libraries'    1,199          6.95
c_d150            150          libraries'    1,143          7.06
c_d100s           100          0.12          1,139          6.23
c_d150s12         150          0.12          1,342          5.89
c_d100s15         100          0.15          1,175          5.21
final-13, 14      150          0.15          1,062          5.61
================  ===========  ============  =============  ===================

A wider span alone gave fewer leaves on larger cells and no power, while a
slower slew let the leaves use smaller cells. The sign-off limit on clock
slew is 150 ps at the typical corner, and final-14 has 94 ps there
(``weardec_7``). Two of the first trees with a slew of 0.15 ns (run e1 and
a span of 150 um on its placement) stopped the test clock balance. There
the ``tck`` tree reached the TAP 0.27 to 0.40 ns before the registers behind
the test multiplexers, whose A1 pins already hung at its root.
``flow/clock_balance.tcl`` now delays the TAP's side of the root net
instead.

3.4 Fanout repair
-----------------

Placement repair buffered 65 to 85% of the nets of 7 or 8 loads whose slew
at the driver exceeded 0.3 ns, although the limit is 2.51 ns, and at most
3% of the nets of 6 loads with a slew of 0.3 to 0.6 ns. Trials on the
global placement of final-12 showed 959 nets of 7 or 8 loads buffered with
the 15% slew margin and 963 without it, and neither a fanout limit set in the constraints nor the
capacitance margin changed the count. The slew margin did raise the
repair's own count of fanout violations from 793 to 1,797, but that count
did not decide which nets it buffered.

``flow/repair_scope.tcl`` notes, before repair, the nets that need it: more
than 8 loads, slew or capacitance within the 15% margins of their limits
(with the capacitance limit of the smallest cells, 0.3 pF, for every
driver), or a pin on an SRAM. After repair it removes the new buffers that
hang on any other net, so the fanout limit stays at 8 whatever the slew
margin. On final-14 that removed 1,134 buffers after placement repair and
284 after design repair on global routes, where every buffer of that step
stood on a net that met its limits. Of the 86 buffers still counted on nets
of 8 loads or fewer, 59 stand on nets that broke a limit with the margins,
12 on nets of more than 8 loads that setup repair after the tree split, 2 on
nets with an SRAM pin, and 13 on nets that later repair renamed or rebuilt.

3.5 Repair after global routing
-------------------------------

The flow's repair on global routes sized every cell for slack and area and
added 721 buffers on final-12 although no path failed. ``flow/post_grt.tcl``
replaces it. Design repair keeps to the scope above, setup repair changes
only the cells of failing paths with the setup margin of 0.0 ns and its
reason in ``flow/config.mk``, and hold repair follows. On final-14 it found
no setup violation and added no setup buffer. The 2 buffers that remain
from this step repair slew on two nets.

3.6 Hold margin
---------------

Hold repair before routing kept 0.15 ns. The ECO on the extracted layout
(``flow/eco.tcl``) repairs hold again to 0.05 ns, so the earlier margin only
has to cover the spread of the estimates. At 0.08 ns (trial ``fC``, which
became final-13) hold repair before routing added 859 buffers against 1,409
at 0.15 ns (trial ``fB``), and the ECO 230 against 48, so the layout holds
365 fewer instances. Hold at sign-off is 0.071 ns at the fast corner on
final-14, against 0.098 ns on final-12.

4. Runs
=======

The layouts that decided the fixes were built from the same synthesis with
8 threads and are given in the following table, with the flow's figures
after the ECO (slow corner for setup, fast for hold, extracted wires). Each
holds the reset trees, the repair scope and the repair on global routes.
``runs/runs.csv`` holds the same rows.

=========  ===================================================  ==========  ======  ======  ==========
Layout     Change against final-12                              Placed      Setup   Hold    Outcome
=========  ===================================================  ==========  ======  ======  ==========
e2         ties 40 um (split again), reset trees, scope, span   54,036      0.94    0.12    ties fixed
           100 um, slew 0.15 ns
e3         ties 80 um dont_touch, scan_en planned as well,      53,745      0.89    0.12    rejected
           span 150 um
fD         as e3, hold margin 0.08 ns                           53,439      0.87    0.08    rejected
fB         as e3 without the scan_en tree                       52,513      0.92    0.12    kept
fC         as fB, hold margin 0.08 ns                           52,148      0.92    0.08    final-13
final-14   as fC, reset tree supplies connected at placement    52,173      0.92    0.08    release
g1         as fC, leaves of the reset trees dont_touch          52,917      0.86    0.08    rejected
=========  ===================================================  ==========  ======  ======  ==========

A planned tree on ``scan_en`` (1,103 buffers for 7,712 loads) cost about
1,000 placed instances, because setup repair after the tree then removed
1,343 buffers against 2,358 with the tree that repair builds. ``scan_en``
keeps the repair's tree. Setup repair after the tree limited to the cells
of failing paths (trial k_fc, on a placement of e2's flow with ties of
80 um) left it 4.6 ns short, so that step keeps its full repair. The run
e1, a span of 60 um with a slew of 0.15 ns, gave 1,615 leaves and stopped at
the test clock balance.

5. Targets
==========

The targets of release 1.1 against release 1.0 are given in the following
table, from the sign-off runs ``weardec_5``, ``weardec_6`` and ``weardec_7``
and the project's checks on the three layouts. The first three stand as
goals in ``signoff/weardec.toml``, which sign-off judged (goals, 7 of 7
passed in ``weardec_6`` and ``weardec_7``).

=====================================  ================  ==========  ==========  ==========  =========
Figure                                 Target            final-12    final-13    final-14    Source
=====================================  ================  ==========  ==========  ==========  =========
Placed instances                       at most 52,500    55,634      52,148      52,173      sign-off
Clock network power, workload, typ     at most 8.8 mW    9.75 mW     7.88 mW     7.89 mW     sign-off
Total power, workload, typ             at most 56.22 mW  56.22 mW    53.76 mW    53.76 mW    sign-off
Setup slack, slow, every mode          at least 0.60 ns  0.755 ns    0.901 ns    0.898 ns    sign-off
Hold slack, fast, every mode           at least 0        0.098 ns    0.071 ns    0.071 ns    sign-off
Skew, ``clk`` at all sinks, slow       at most 0.6 ns    0.390 ns    0.275 ns    0.276 ns    own check
``s_axil_aclk`` minus ``clk``, slow    within 0.1 ns     -0.045 ns   -0.055 ns   -0.051 ns   own check
Hold buffers of cell area              under 8%          1.92%       1.31%       1.34%       own check
Static drop, VDD, workload             1.6%              0.386%      0.383%      0.383%      sign-off
Static drop, VSS, workload             1.6%              0.403%      0.418%      0.418%      sign-off
Global route overflow                  none              0           0           0           flow
DRC, LVS, antennas                     clean             clean       clean       clean       sign-off
Cell area (um2)                                          937,234     901,265     901,421     sign-off
Clock slew, typ                        at most 150 ps    55 ps       94 ps       94 ps       sign-off
Idle power, simulated, typ                               22.41 mW    20.90 mW    20.90 mW    own check
=====================================  ================  ==========  ==========  ==========  =========

On final-14 the power comes down by 2.46 mW, 1.87 mW of it on the clock
network. The clock network's internal power fell from 4.66 to 3.11 mW with
the smaller leaf cells, while its switching power fell less, from 5.10 to
4.78 mW, since the register clock pins stay. The ACS array draws 14.55 mW
against 14.83 mW.

6. Not done or not checked
==========================

- Paths from the reset synchronizer through the flip-flops'
  reset-to-output arcs make up most of the setup misses before repair
  after the tree (708 of 754 endpoints) and shape that repair. Whether the
  registers they reach may hold any value during reset, which would allow
  an exception, was not proved.
- The cause of the buffering of nets of 7 or 8 loads inside placement
  repair was found by its effect alone. The scope removes its buffers
  after the fact, on the repair's own estimate of the wires.
- The scope's capacitance check takes 0.3 pF for every driver and keeps
  some buffers that a larger driver would not need.
- Noise on the shared tie nets and on the reset trees was not analysed,
  and sign-off has no such check.
- The trials ran on one placement each. The ``c_`` runs used 4 threads,
  and the effect of the thread count on the results was not measured.
- The idle power was simulated at the typical corner only. The slow and
  fast figures of the integration notes are vectorless.
