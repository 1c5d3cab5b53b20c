==============================================
Pin access of the square derivative's abstract
==============================================

The abstract of ``weardec_square`` is written and opened around its pins
as the 3:2 block's is (``runs/pin_access.rst``), from layout square-4 (flow
at commit c735049). ``make OUTLINE=square views`` wrote it into
``build/square/views`` (``weardec.lef``, SHA-256 ``858dc495fc9b...``), and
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
block's obstructions with their openings. It comes from
``scripts/pin_access_image.tcl`` with ``AREA="1810 1950 1970 2030"`` and
``OBSTRUCTIONS=1`` on the session's DEF and the abstract.

.. image:: pin_access_square.png
   :width: 640
   :alt: north pins of the square block in the pin access top

1. Results
==========

The counts and checks of the run on square-4 are given in the following
table, beside those of the run on square-3, the layout of release 1.6.1.

============================================  ==================================  ==================================
Check                                         square-4                            square-3
============================================  ==================================  ==================================
Supply pins joined to the ring                12 of 12 (6 VDD, 6 VSS)             12 of 12
Signal pins joined to their port              219 of 219 (93 Metal2, 73 Metal3,   219 of 219 (93 Metal2, 73 Metal3,
                                              53 Metal4)                          53 Metal4)
Detailed router, violations left              0 (DRT-0199)                        0
``drt::check_drc`` on the whole top           0 violations                        0
``check_power_grid`` VDD and VSS              all shapes connected (PSM-0040)     connected
``check_antennas``                            0 net and 0 pin violations          0 and 0
Top shapes inside an obstruction of           0 of 1,224                          0 of 1,194
their layer
Pin shapes within the widest spacing of an    20 of 231 (section 2), 14 of them   10 of 231, Metal4 not counted
obstruction of their layer                    in the session's count
Views read-back, ``lef_pin_access``           pass, 0 of 231                      pass, 0 of 231
KLayout DRC, merged top with the whole        no marker                           no marker
block (off-grid and density rules off)
============================================  ==================================  ==================================

The signal wires are 44,198 um long (Metal2 13,366 um, Metal3 14,732 um,
Metal4 16,088 um, Metal5 11 um) with 326 vias, against 44,297 um of
half-perimeter. The global router found 44 antenna violations and cured
them with 44 layer jumpers (39 on square-3). The kit's deck ended with "No
DRC violations detected in the layout" after 919 s, beside the 3:2 block's
run.

2. Pins beside metal of the block
=================================

Every pin of the west and east edges, every supply pin and every pin of
the south edge but one lies at least the opening's 0.60 um (Metal2,
Metal3, Metal4) or 2.0 um (TopMetal2) from the nearest obstruction of its
layer. The pins closer than that are given in the following table from the
session's clearance report. The count script holds a Metal4 pin to no
spacing, because its table of widest spacings lists Metal2, Metal3 and
TopMetal2 only, so it counts the 14 Metal2 pins and passes the 6 Metal4
pins that its report gives at 0.275 to 0.28 um. The same applied to
square-3, whose Metal4 clearances were not read again.

=========  =====  =========  ==========================================================
Clearance  Pins   Required   Pins
=========  =====  =========  ==========================================================
0.275 um   12     0.21 um    ``s_axil_awprot[2]``, ``s_axil_awvalid``, ``s_axil_rdata[16]``,
                             ``[18]``, ``[20]``, ``[22]``, ``[24]``, ``s_axil_wdata[1]``,
                             ``[9]``, ``[17]``, ``[19]``, ``[31]`` (Metal2, north edge)
0.275 um   1      0.21 um    ``scan_in[6]`` (Metal2, south edge)
0.32 um    1      0.21 um    ``s_axil_rdata[14]`` (Metal2, north edge)
0.275 um   2      0.21 um    ``s_axil_arprot[0]``, ``s_axil_bready`` (Metal4, north edge)
0.28 um    4      0.21 um    ``s_axil_rdata[3]``, ``[5]``, ``[31]``, ``s_axil_wdata[0]``
                             (Metal4, north edge)
=========  =====  =========  ==========================================================

In each of these openings the obstruction covers a wire of another port's
net, drawn by the block's router, as the final DEF shows. In 12 of the 19
north openings that wire belongs to a neighbouring pin, 0.96 um away on the
other layer, in one to the next pin of the same layer and in six to a pin
2 to 17 um away. Each of these wires runs beside the pin up to 0.2 to 1.0
um from the die edge. The wire in the opening of ``scan_in[6]`` is that of
``scan_in[5]``. No opening obstructs a pin's own wire, each clearance keeps
the 0.21 um that narrow metal requires from another net's metal, and the
read-back's ``lef_pin_access`` passes on every pin. The chip's router therefore keeps its spacing to these wires as it
does to any obstruction. On square-2, 35 north pins had their own wire
obstructed 0.16 um beside them, because at 0.96 um on one layer the wire
turned inside the neighbour's opening. The closest shapes of the top to an
obstruction are given in the following table, from the session's log.

=========  ========  ====================================
Layer      Distance  Shape of the top
=========  ========  ====================================
Metal2     0.275 um  at (1,850.780, 1,980.200) um
Metal3     0.315 um  at (788.975, 201.075) um
Metal4     0.275 um  at (1,899.740, 1,980.200) um
Metal5     0.600 um  at (1,893.980, 1,981.200) um
TopMetal1  2.000 um  a VDD bridge at (334.920, 156.600) um
TopMetal2  2.000 um  a VDD stub at (334.920, 186.600) um
=========  ========  ====================================

3. Not checked
==============

The limits of ``runs/pin_access.rst`` section 6 apply unchanged: no
density, extra or antenna deck on the merged top, no LVS of it, no drop
across the example ring, no other chip wiring near the pins and no other
router. Whether another chip router accepts the wires of other nets 0.275
to 0.32 um beside 20 pins, as the one of this session did, was not tried.
The Metal4 pins are left out of the session's clearance count (section 2).
