==========================================
Gap through rows 2 and 3, and flow settings
==========================================

Layout final-9 routed clean, but every incremental global route after repair
ended one track over capacity in the 40 um gap through macro rows 2 and 3,
at the bottom-left corner of CW0 (gcell edge at 813.6, 748.8 um, 18 tracks
on a capacity of 17). Detailed routing found room, so no check failed. The
gap is the only way north and south between the west edge and the east end
of row 3, so every later repair or ECO route lands there. The runs below
were made with ``make final`` from RTL e61e908. Figures marked flow are the
layout flow's own estimates after the ECO stage. Sign-off figures come from
whole runs ``weardec_3`` (final-9) and ``weardec_4`` (final-11). The
released layout final-12 adds the grid change of ``runs/grid.rst`` to
final-11.

1. Count
========

``scripts/gap_budget.py`` counts the gap's tracks on Metal2 and Metal4 at
the height of CW0, the tracks that the supply stacks of the TopMetal1 straps
take, and the nets that the global route and the detailed route take
through it. The SRAMs block Metal1 to Metal3 and half of Metal4, and no net
crossed a macro in either layout.

.. code-block:: text

   final-9, 40 um (guides of the first global route)
   cut    layer   tracks supply   free derated routed    use
   row 3  Metal2      83      6     77      61     57  93.4%
   row 3  Metal4      83      6     77      69     63  91.3%

   final-11, 80 um
   row 3  Metal2     167      7    160     128    111  86.7%
   row 3  Metal4     167      7    160     144    117  81.2%

   final-12, 80 um, 3.2 um TopMetal1 straps
   row 3  Metal2     167      8    159     127    109  85.8%
   row 3  Metal4     167      8    159     143    112  78.3%

At 40 um the 124 crossing nets needed 138 tracks of capacity to keep 10%
free, and the gap had 130. Removing the supply stacks would have added 12,
which left no reserve, so the gap was widened. The final-11 figures were
counted before the script read each stack's width from its via, and take
one track less per stack. Of the 228 nets that cross
the 80 um gap, about 130 belong to the memory BIST controller and the TAP
(the links to the collars of SV0 to SV3) and about 95 to the payload
Viterbi and its input. The wider gap draws nets that took the east end of
row 3 before.

2. Runs
=======

Each change was judged on the global routes of a whole flow run. The runs
are given in the following table.

=========  ==============================================  =====================================
Run        Change                                          Global routes
=========  ==============================================  =====================================
final-9    40 um gap                                       first 0, after each repair 1 (CW0)
final-11a  80 um gap                                       first 1 (CW0-FB0 slit), after repair 0
final-11b  80 um gap, slit closed below Metal5             first 0, after repair design 1 (FB0)
final-11   80 um gap, slit and back gap closed             every route 0
=========  ==============================================  =====================================

In final-11a the global route filled the 10 um slit between CW0 and FB0,
which opens from channel S into the back gap under SV3. Closing the slit on
Metal2 to Metal4 moved the overflow to FB0's top corner, where nets jogged
through the 10 um back gap between rows 2 and 3 (capacity 8, usage 9). Both
strips are narrower than two global-route cells and serve no pin, so
final-11 closes both below Metal5. The congestion reports of the first route
and of the three incremental routes after repair are empty, and no route of
the flow reports an edge over its adjusted capacity.

3. Before and after
===================

The figures of the released layout before and after the change are given
in the following table.

=================================  ==================  ==================
Figure                             final-9             final-11
=================================  ==================  ==================
Gap width                          40 um               80 um
Gap capacity used, Metal2 / 4      95% / 93%           87% / 81%
Overflow, every global route       1 track             0
Setup slack after the tree (flow)  0.90 ns             0.81 ns
Setup slack, slow (sign-off)       0.901 ns            0.826 ns
Hold slack, fast (sign-off)        0.105 ns            0.103 ns
Static drop VDD / VSS (sign-off)   0.47% / 0.45%       0.43% / 0.50%
Power on the workload (sign-off)   56.6 mW             55.9 mW
Placed instances (sign-off)        54,972              55,080
Header deadline (bench)            4 cycles            4 cycles
=================================  ==================  ==================

The wider gap moves SV3, CW0, CW1, FB0 and FB1 40 um east, and the placement
follows them. The worst setup path of final-11 runs from SB0's read port to
the input FIFO's output register, with 0.826 ns to spare at the slow corner.
Hold and the drop keep their margins in every mode.

4. Flow settings
================

Timing-driven global placement and a setup repair margin were each tried on
the final-11 floorplan. The results are given in the following table, with
the flow's estimates.

====================  ==========  ==========  =======  ==========  ==============  =============
Run                   Setup,      Setup,      Hold,    Clock       Repair buffers  Power, drop
                      tree (ns)   ECO (ns)    ECO      buffers     and inverters   VDD / VSS
====================  ==========  ==========  =======  ==========  ==============  =============
final-11              0.81        0.81        0.12     2,062       6,940           34.4 mW,
                                                                                   0.47% / 0.53%
timing-driven         1.05        1.05        0.11     2,519       6,122           42.0 mW,
placement                                                                          0.57% / 1.90%
setup margin 0.1 ns   0.80        0.85        0.11     2,062       7,053           34.3 mW,
                                                                                   0.50% / 0.54%
====================  ==========  ==========  =======  ==========  ==============  =============

Timing-driven placement gains setup that is not needed and costs clock
buffers, power and a VSS drop close to the 1.6% budget, so it stays off. The
margin moves the worst path by 0.04 ns for 113 buffers, so setup repair
keeps none. Both reasons stand beside the settings in ``flow/config.mk``.

5. Not checked
==============

Detailed routing and the sign-off were run on final-11 alone. The two
setting trials and final-11a and final-11b stopped at the flow's own
reports.
