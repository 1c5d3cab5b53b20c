==============================================
Pin access of the square derivative's abstract
==============================================

The abstract of ``weardec_square`` is written and opened around its pins
as the 3:2 block's is (``runs/pin_access.rst``), from layout square-3 (flow
at commit 6a4ae17). ``make OUTLINE=square views`` wrote it into
``build/square/views`` (``weardec.lef``, SHA-256 ``9d837d4339fe...``), and
``make OUTLINE=square pin-access`` ran the same router session on it:
the block in a top of its own, the example TopMetal2 ring joined to the
twelve supply pins and one wire to each of the 219 signal pins. ``make
OUTLINE=square pin-access-drc`` merged the result with the block's GDS for
the kit's DRC deck. The session, the count script and the DRC command are
those of ``runs/pin_access.rst`` sections 1 and 3, with a die of 2,182.2 x
2,182.2 um and the block at (201.6, 201.6) um.

The pins keep their edges and order from release 1.5. The north edge holds
its 107 pins in the free east segment of row 1, from x 1,635.84 to
1,737.60 um, on Metal2 and Metal4 in turn at 0.96 um, so that the pins of
one layer stand 1.92 um apart (``doc/plan.rst`` section 13.4). The picture
shows that segment in the top, with the signal wires leaving the pins
northwards on both layers through the ring's two TopMetal2 rails, and the
block's obstructions with their openings.

.. image:: pin_access_square.png
   :width: 640
   :alt: north pins of the square block in the pin access top

1. Results
==========

The counts and checks of the run on square-3 are given in the following
table, beside those of the run on square-2, the layout of release 1.6.

============================================  ==================================  ==================================
Check                                         square-3                            square-2
============================================  ==================================  ==================================
Supply pins joined to the ring                12 of 12 (6 VDD, 6 VSS)             12 of 12
Signal pins joined to their port              219 of 219 (93 Metal2, 73 Metal3,   219 of 219 (146 Metal2, 73 Metal3)
                                              53 Metal4)
Detailed router, violations left              0 (DRT-0199)                        0
``drt::check_drc`` on the whole top           0 violations                        0
``check_power_grid`` VDD and VSS              all shapes connected (PSM-0040)     connected
``check_antennas``                            0 net and 0 pin violations          0 and 0
Top shapes inside an obstruction of           0 of 1,194                          0 of 1,093
their layer
Pin shapes within the widest spacing of an    10 of 231 (section 2)               67 of 231
obstruction of their layer
Views read-back, ``lef_pin_access``           pass, 0 of 231                      fail, 35 of 231
KLayout DRC, merged top with the whole        no marker                           no marker
block (off-grid and density rules off)
============================================  ==================================  ==================================

The signal wires are 44,198 um long (Metal2 13,365 um, Metal3 14,735 um,
Metal4 16,086 um, Metal5 11 um) with 316 vias, against 44,297 um of
half-perimeter. The global router found 39 antenna violations and cured
them with 39 layer jumpers. The kit's deck ended with "No DRC violations
detected in the layout" after 2,111 s, beside other runs on the machine.

2. Pins beside metal of the block
=================================

Every pin of the west, east and south edges but one and every supply pin
lies at least the opening's 0.60 um (Metal2, Metal3, Metal4) or 2.0 um
(TopMetal2) from the nearest obstruction of its layer. The pins closer than
that are given in the following table from the session's clearance report.
Each obstruction there covers a wire of another net, drawn by the block's
router, and no pin's own wire lies in an obstruction.

=========  =====  =========  ==========================================================
Clearance  Pins   Required   Pins
=========  =====  =========  ==========================================================
0.215 um   1      0.21 um    ``sym_soft1[2]`` (Metal3, west edge)
0.275 um   7      0.21 um    ``s_axil_rdata[10]``, ``[14]``, ``[26]``, ``s_axil_wdata[7]``,
                             ``[11]``, ``[27]``, ``s_axil_wstrb[2]`` (Metal2)
0.28 um    1      0.21 um    ``s_axil_wdata[9]`` (Metal2)
0.389 um   1      0.21 um    ``s_axil_rdata[16]`` (Metal2)
=========  =====  =========  ==========================================================

Each of these keeps the 0.21 um that narrow metal requires from another
net's metal, so the chip's router keeps its spacing to them as it does to
any obstruction. On square-2, 35 north pins had their own wire obstructed
0.16 um beside them, because at 0.96 um on one layer the wire turned inside
the neighbour's opening. With 1.92 um between the pins of a layer no
opening holds another pin's wire, and the read-back's ``lef_pin_access``
passes on every pin. The closest shapes of the top to an obstruction are
given in the following table, from the session's log.

=========  ========  ====================================
Layer      Distance  Shape of the top
=========  ========  ====================================
Metal2     0.275 um  at (1,917.980, 1,980.200) um
Metal3     0.215 um  at (0.380, 880.640) um
Metal4     0.275 um  at (789.020, 201.035) um
Metal5     0.600 um  at (1,893.980, 1,981.200) um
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
