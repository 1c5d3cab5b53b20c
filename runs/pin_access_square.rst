==============================================
Pin access of the square derivative's abstract
==============================================

The abstract of ``weardec_square`` is written and opened around its pins
as the 3:2 block's is (``runs/pin_access.rst``), from layout square-2 (flow
at commit dedf8ba). ``make OUTLINE=square views`` wrote it into
``build/square/views`` (``weardec.lef``, SHA-256 ``516cf6c7e30c...``), and
``make OUTLINE=square pin-access`` ran the same router session on it:
the block in a top of its own, the example TopMetal2 ring joined to the
twelve supply pins and one wire to each of the 219 signal pins. ``make
OUTLINE=square pin-access-drc`` merged the result with the block's GDS for
the kit's DRC deck. The session, the count script and the DRC command are
those of ``runs/pin_access.rst`` sections 1 and 3, with a die of 2,182.2 x
2,182.2 um and the block at (201.6, 201.6) um.

The pins keep their edges and order from release 1.5, but the north edge
holds its 107 Metal2 pins in the free east segment of row 1, from x 1,635.84
to 1,737.60 um at a pitch of 0.96 um, against 5.76 um on the 3:2 block.
The picture shows part of that segment in the top, with the signal wires
leaving the pins northwards through the ring's two TopMetal2 rails.

.. image:: pin_access_square.png
   :width: 640
   :alt: north pins of the square block in the pin access top

1. Results
==========

The counts and checks of the run on square-2 are given in the following
table, beside those of the run on final-17.

============================================  ==================================  ==================
Check                                         square-2                            final-17
============================================  ==================================  ==================
Supply pins joined to the ring                12 of 12 (6 VDD, 6 VSS)             12 of 12
Signal pins joined to their port              219 of 219 (146 Metal2, 73 Metal3)  219 of 219
Detailed router, violations left              0 (DRT-0199)                        0
``drt::check_drc`` on the whole top           0 violations                        0
``check_power_grid`` VDD and VSS              all shapes connected (PSM-0040)     connected
``check_antennas``                            0 net and 0 pin violations          0 and 0
Top shapes inside an obstruction of           0 of 1,093                          0 of 1,627
their layer
Pin shapes within the spacing of an           67 of 231 (section 2)               1 of 231
obstruction of their layer
KLayout DRC, merged top with the whole        no marker                           no marker
block (off-grid and density rules off)
============================================  ==================================  ==================

The signal wires are 44,198 um long (Metal2 20,457 um, Metal3 14,717 um,
Metal4 9,015 um, Metal5 7 um) with 262 vias, against 44,297 um of
half-perimeter. The global router found 41 antenna violations and cured
them with 41 layer jumpers. ``make OUTLINE=square pin-access`` took 0.7 s
and ``make OUTLINE=square pin-access-drc`` took 18 minutes 15 seconds.
The deck ended with "No DRC violations detected in the layout" after
1,091 s, so the merged GDS, in which the chip's wires meet the block's own
wiring, shows no spacing fault at any of the 35 pins of section 2.

2. Pins beside metal of the block
=================================

Every pin of the west, east and south edges and every supply pin lies
exactly at the opening's 0.60 um (Metal2, Metal3) or 2.0 um (TopMetal2)
from the nearest obstruction of its layer. On the north edge 67 of the 107
pins have an obstruction closer than 0.60 um, as given in the following
table from the session's clearance report.

=========  =====  =========  ============================================
Clearance  Pins   Required   Metal kept in the obstruction
=========  =====  =========  ============================================
0.16 um    35     0.21 um    the pin's own wire, where it turns sideways
                             inside a neighbour's opening
0.275 um   11     0.21 um    wires of other nets, in one case also a
                             neighbouring pin's wire
0.28 um    20     0.21 um    wires of a neighbouring pin
0.32 um    1      0.21 um    a wire of another net
=========  =====  =========  ============================================

At a pitch of 0.96 um the 1.4 um opening of each pin covers the wires that
the block's router drew from the pins beside it, and
``scripts/abstract_pins.py`` keeps those wires, like the other nets' wires
in an opening, obstructed as drawn, so that the chip's router keeps its
spacing to them. On 35 pins the block's
router turned the pin's own wire sideways within 0.16 um of the pin, so
that wire stands in the neighbour's opening and is obstructed too. The
abstract does not tell the chip's router that this metal belongs to the
pin's own net, so the chip sees an obstruction 0.16 um from the pin, under
the 0.21 um that Metal2 requires. The read-back of ``make OUTLINE=square
views`` fails on exactly these 35 pins (``lef_pin_access``). The router of
this session reached all 35 without a violation, and its own
``check_drc`` passed, with a top Metal2 wire 0.160 um from such an
obstruction at (1,893.980, 1,980.200) um. In the merged GDS that wire and
the obstructed metal are one net, which the kit's deck judges as drawn.

The 32 remaining pins keep at least the 0.21 um of narrow Metal2 to metal
of other nets. The closest shapes of the top to an obstruction outside the
block are given in the following table, from the session's log.

=========  ========  ====================================
Layer      Distance  Shape of the top
=========  ========  ====================================
Metal2     0.160 um  at (1,893.980, 1,980.200) um
Metal3     0.315 um  at (788.975, 201.075) um
Metal4     0.275 um  at (789.020, 201.035) um
Metal5     0.795 um  at (758.780, 200.515) um
TopMetal1  2.000 um  a VDD bridge at (334.920, 156.600) um
TopMetal2  2.000 um  a VDD stub at (334.920, 186.600) um
=========  ========  ====================================

3. Not checked
==============

The limits of ``runs/pin_access.rst`` section 6 apply unchanged: no
density, extra or antenna deck on the merged top, no LVS of it, no drop
across the example ring, no other chip wiring near the pins and no other
router. Whether another chip router accepts the 35 obstructions at 0.16 um
as the one of this session did was not tried, and the abstract was not
rewritten to leave each pin's own wire out of its neighbours' openings.
