=====================================
First full synthesis and the outline
=====================================

The first synthesis of the whole RTL (commit 17c57a3, ``ACS_UNITS`` = 64) was
run with ``make synth`` on 8 threads. It took 17 s. Cells are counted from
``build/synth/weardec.v``, and areas from the cells' LEF sizes, which is how
``scripts/outline.py`` and ``scripts/check_floorplan.tcl`` count them.

1. Cells
========

The netlist holds the cells given in the following table.

=============================  ===========  =============
Group                          Count        Area (um2)
=============================  ===========  =============
Standard cells, all            45,408       718,170
Buffers and ties               1,694
Logic cells (size check)       43,714
Flip-flops                     7,356
Clock gates (sg13g2_slgcp_1)   25
SRAM macros                    10           1,043,519
Total                          45,418       1,761,689
=============================  ===========  =============

The flip-flops fall on the units as given in the following table.

============  ==========
Unit          Flip-flops
============  ==========
u_viterbi     3,373
u_mbist       1,916
u_rs          868
u_output      401
u_input       313
u_header      183
u_regs        150
u_tap         148
resets        4
============  ==========

The planned size is 31,000 placed instances. This synthesis has 43,714 logic
cells before scan, tree and repair, and the placement of this netlist holds
52,365 instances. The memory BIST holds a quarter of the flip-flops.

2. Timing estimate
==================

The synthesis tool's own layout estimate meets 8.68 ns with 5 ps to spare. Its
timing of the netlist without wires misses by 1.24 ns (TNS -447.6 ns), on the
paths from the ACS path metrics into the first stage of the minimum tree:

.. code-block:: text

   Endpoint u_viterbi.u_min_tree.stage1[294]$_DFFE_PP_/D, slack -1.2352
   Startpoint u_viterbi.u_array.g_full.g_state[59].metric_q[3]$_SDFF_PP0_/CLK

3. Outline
==========

Utilization at the floorplan is the synthesized area over the core area,
52%. The core is 1,761,689 / 0.52 = 3,387,864 um2. With a 3:2 die and margins
of 15 um east and west and 10 um north and south, the die is 2,285.10 x
1,523.40 um. The core's lower-left corner lies on the site grid at (15.36,
11.34) um, and its rows end at (2,270.10, 1,513.40) um, so the core holds
3,383,328 um2 and the utilization is 52.1%. The outline follows the
synthesized area until the RTL is frozen.
