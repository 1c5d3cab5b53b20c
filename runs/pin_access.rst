=====================================
Pin access of the weardec abstract
=====================================

The hand-off abstract of release 1.0 obstructs Metal1 to TopMetal2 over the
whole outline, pins included. Release 1.0.1 opens each obstruction around
the pins of its layer and keeps the rest of the block obstructed
(``scripts/abstract_pins.py``, ``doc/integration.rst`` section 6). A short
router session (``make pin-access``) placed the block in a top of its own,
drew the chip's supply ring, joined the ring to the twelve TopMetal2 supply
pins and routed one wire to each signal pin. The record below is of the run
on release 1.7.1's layout final-19. It read the abstract that ``make views``
wrote from final-19 with the flow at commit 8b791d6 (views ``views19``,
SHA-256 ``45d884d5437d...``), and ``make pin-access-drc`` merged the result
with the block's GDS for the kit's DRC deck. The signal pins, outline and
supply pin centres of final-19 are those of final-12 and final-15 to
final-18, its VSS pins reach 3 um further into the block, and the
obstructions follow the block's own wiring. The runs on final-12's abstract
of release 1.0.1, on final-15's (views ``views15``), on final-16's (views
``views16``), on final-17's (views ``views17``) and on final-18's (views
``views18``) gave the same counts, with three pins, five pins, one pin, one
pin and three pins beside other metal (section 4).

.. image:: pin_access.png
   :width: 480
   :alt: south-east corner of the pin access top

The picture shows the south-east corner of the top on final-18, with the
block hatched, the two ring rails, a VDD pin (left) with its stub and
TopMetal1 bridge under the VSS rail, a VSS pin with its stub to the inner
rail, and the signal wires ending on the south and east pins.

1. Session
==========

``scripts/pin_access_netlist.py`` writes a top netlist, ``weardec_top``,
with one port for each of the 219 signal pins of the abstract, buses as the
LEF writes them. ``scripts/pin_access.tcl`` then runs the following steps in
the router with six threads:

- It reads the technology LEF and the abstract, and no cell LEF.
- It sets a die of 2,689.2 x 1,927.2 um through odb, because
  ``initialize_floorplan`` needs a placement site (IFP-0035), and places the
  block FIXED at (201.6, 201.6) um. The margin is a multiple of 3.36 um, so
  the block's pins stay on the Metal2 and Metal3 tracks of the top.
- ``pdngen`` draws the ring on TopMetal2 alone, two 10 um rails 5 um apart
  and 20 um from the block, VSS inside and VDD outside. The 5 um space keeps
  the kit's recommended rule TM2.bR for long runs of wide lines.
- Each supply pin gets a 30 um TopMetal2 stub over its whole shape. The
  stubs of VSS end on the inner rail. Those of VDD stop 5 um short of it, and
  a 30 um TopMetal1 bridge from 2 um outside the block edge to the outer rail
  passes under the VSS rail. A second ``pdngen`` with an ``-existing`` grid
  and ``add_pdn_connect`` for TopMetal1 and TopMetal2 adds the TopVia2
  arrays, 6 x 15 cuts between stub and bridge and 5 x 15 cuts between bridge
  and rail.
- ``place_pins`` puts the ports on Metal3 on the west and east edges and on
  Metal2 on the north and south edges, and ``global_route`` and
  ``detailed_route`` route the signal nets on Metal2 to Metal5.
- ``drt::check_drc``, ``check_antennas`` and ``check_power_grid`` check the
  result, and ``scripts/pin_access_count.tcl`` counts the connected pins.

A pin counts as connected when a shape of its net on the pin's layer overlaps
or touches the pin shape and joins, through metal and vias of the same net,
the ring (supply) or the net's port (signal). The count script also measures
the distance from each pin shape to the obstructions of its layer, and it
fails the session if a pin is open or a shape of the top lies inside an
obstruction of its layer. It was seen to fail on two bad inputs. With the
twelve bridge vias and one signal route taken out of the written DEF it
counted 6 of 12 supply and 218 of 219 signal pins and stopped. With the
release 1.0 abstract it found all 231 pin shapes under an obstruction.

The merged GDS is written by ``scripts/pin_access_gds.py``, which reads the
DEF through KLayout with the platform's layer map and takes the block's cell
from ``weardec.gds``. Every pin shape of the block (146 on Metal2, 73 on
Metal3, 12 on TopMetal2, datatype 2) lies on drawn metal of datatype 0, so
no datatype was copied before the DRC run. The script checks this and
stopped, as it must, on a copy of the block's GDS without its drawn
TopMetal2. The picture above comes from ``scripts/pin_access_image.tcl``
with ``AREA="1860 120 2540 560"`` on the session's DEF and the abstract.

2. Results
==========

The counts and checks of the run on final-19 are given in the following
table, beside those of the run on final-18.

============================================  ==================================  ==================
Check                                         final-19                            final-18
============================================  ==================================  ==================
Supply pins joined to the ring                12 of 12 (6 VDD, 6 VSS)             12 of 12
Signal pins joined to their port              219 of 219 (146 Metal2, 73 Metal3)  219 of 219
Detailed router, violations left              0 (DRT-0199)                        0
``drt::check_drc`` on the whole top           0 violations                        0
``check_power_grid`` VDD and VSS              all shapes connected (PSM-0040)     connected
``check_antennas``                            0 net and 0 pin violations          0 and 0
Top shapes inside an obstruction of           0 of 1,621                          0 of 1,621
their layer
Pin shapes within the spacing of an           4 of 231 (section 4)                3 of 231
obstruction of their layer
KLayout DRC, merged top with the whole        no marker                           no marker
block (``make pin-access-drc``, off-grid
and density rules off)
============================================  ==================================  ==================

The signal wires of final-19 are 44,235 um long (Metal2 12,028 um, Metal3
14,770 um, Metal4 17,419 um, Metal5 16 um) with 434 vias, as on final-18,
against 44,314 um of half-perimeter, so each net runs nearly straight from
its port to its pin. The global router found 43 antenna violations on
these 200 um nets and cured them with 43 layer jumpers (43 on final-18, 44
on final-17, 42 on final-16 and 46 on final-15). The kit's deck in ``make
pin-access-drc`` ended with "No DRC violations detected in the layout"
after 1,492 s, beside other runs (972 s on final-18).

The same session run on the release 1.0 abstract of final-12 shows what the
obstruction check adds, as given in the following table against the release
1.0.1 abstract of the same layout.

============================================  ===============  ==============
Figure                                        Release 1.0      Release 1.0.1
============================================  ===============  ==============
Pin shapes under or within the spacing of an  231              3
obstruction of their layer
Top shapes inside an obstruction              231              0
Supply / signal pins connected                12 / 219         12 / 219
Router violations, ``check_drc``              0, 0             0, 0
Session                                       fails            passes
============================================  ===============  ==============

The router reached every pin of the release 1.0 abstract as well, with its
wires ending inside the obstruction, and neither the router nor
``check_drc`` flagged that. Its own counts therefore do not tell the two
abstracts apart, and the session's obstruction check does.

3. KLayout DRC
==============

``make pin-access-drc`` runs the kit's deck on the merged GDS, the top with
the whole block, as ``run_drc.py --topcell=weardec_top --mp=6
--density_thr=1 --disable_extra_rules --no_density --no_offgrid``. The deck
gives every part as many threads as ``--density_thr``, all cores by default,
so it is set to 1 for six threads in all. On final-17 the run ended with
"No DRC violations detected in the layout" after 1,476 s (1,318 s on
final-16, 1,228 s on final-15 and 1,342 s on final-12). The density rules, the extra rules, the
antenna deck and the off-grid rules did not run.

The off-grid rules are left out of the target because of the kit's SRAM
cells. The deck with them (the same command without ``--no_offgrid``) was
run once by hand on the merged top of final-12, and found one violated rule,
``metal1_pin_Offgrid``, with 4,096 markers, all in cell ``weardec`` at points
between (16.8, 980.4) and (1663.3, 1425.2) um in the block's coordinates.
The off-grid table run on ``weardec.gds`` alone gave the same 4,096 markers,
marker for marker. They come from Metal1 text labels on the pin datatype
(8/2) inside the kit's SRAM macros, such as the ``Z`` label of
``RSC_IHPSG13_CBUFX8`` at (2.806, 1.995) um in that cell. The GDS holds
8,136 such label positions off the 5 nm grid. No marker lies on a shape that
the session drew. The sign-off DRC, which runs the same table on the block
(``weardec_5``), reports none of them. The labels belong to the kit's SRAM
cells, which every layout since final-12 places unchanged, and the deck with
the off-grid rules was not run again on final-15, final-16 or final-17.

4. Pins beside other metal
==========================

On final-19 four Metal2 pins of the north edge have an obstruction closer
than the 0.60 um opening, as given in the following table from the
session's clearance report. The abstract keeps there the block's own metal
of another net as drawn, which ``scripts/abstract_pins.py`` found in four
Metal2 openings of the GDS. In each opening it is a wire of another
AXI4-Lite port's net that runs close to the die edge, as the final DEF
shows, and no opening obstructs a pin's own wire. The session's
count measures every pin against the layer's widest spacing and reports
these three. The clearance is more than the 0.21 um that the spacing table
requires of narrow shapes, which is the rule that the read-back of ``make
views`` applies. The router reached the pins without a violation. On
final-18 the first three pins of the table stood 0.275 um from such metal,
and ``s_axil_rready`` had none beside it. On final-17 and final-16 one pin, ``scan_in[5]``, stood 0.275 um from such
metal, on final-15 five other Metal2 pins (``s_axil_araddr[2]``,
``s_axil_awprot[1]``, ``s_axil_wstrb[3]``, ``scan_in[4]`` and
``scan_in[12]``) stood 0.215 to 0.275 um from it, and on final-12 three
(``s_axil_rdata[18]``, ``s_axil_wstrb[1]`` and ``scan_out[6]``) stood
0.275 um from it.

======================  =====  =========  ==========  =========================
Pin                     Edge   Clearance  Required    Wire in the opening
======================  =====  =========  ==========  =========================
``s_axil_rdata[16]``    north  0.275 um   0.60 um     ``s_axil_rdata[18]``
``s_axil_wdata[10]``    north  0.275 um   0.60 um     ``s_axil_wdata[15]``
``s_axil_wstrb[3]``     north  0.275 um   0.60 um     ``s_axil_bready``
``s_axil_rready``       north  0.349 um   0.60 um     ``s_axil_rvalid``
======================  =====  =========  ==========  =========================

Every other pin shape lies exactly 0.60 um (Metal2, Metal3) or 2.0 um
(TopMetal2) from the nearest obstruction of its layer. Outside the block
the top's shapes come as close to an obstruction as given in the following
table, from the session's log on final-19. The router kept its minimum
spacing to the obstructions, not the 0.60 um of wide metal.

=========  ========  =================================================
Layer      Distance  Shape of the top
=========  ========  =================================================
Metal2     0.326 um  at (2331.740, 1725.260) um, beside a north pin
Metal3     0.228 um  a jog beside an east pin at (2487.740, 557.240) um
Metal4     0.275 um  at (2261.660, 201.035) um
Metal5     0.795 um  at (2242.940, 200.515) um
TopMetal1  2.000 um  a VDD bridge at (377.160, 156.600) um
TopMetal2  2.000 um  a VDD stub at (377.160, 186.600) um
=========  ========  =================================================

Thirty-two inputs (``s_axil_wdata[7:4]`` and ``[31:16]``,
``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``, both ``*prot`` buses and
``s_axil_wstrb[3:2]``) have no antenna gate area in the abstract, so the
antenna check counts no gate on them. None of them appears in the block's
netlist ``weardec.v``, so they drive no gate.

5. What the grid commands could not do
======================================

The ring and all TopVia2 arrays come from ``pdngen``. The 12 stubs and the 6
bridges are odb special wires drawn by the script, because the grid
commands could not make them. The following tries were made once by
hand on a development copy of the abstract, with the Metal2, Metal3 and
TopMetal2 obstructions cut around the pins:

- ``add_pdn_stripe`` draws straps in the layer's own direction only, so it
  gives no vertical TopMetal2 stub, and a TopMetal1 strap at a VDD pin with
  ``-extend_to_core_ring`` drew nothing.
- ``add_sroute_connect`` drew, for each net, one 30 um TopMetal2 strap from
  the south ring rail across the whole block to its north edge, over its
  obstruction and 0.16 um off the middle pin, and nothing for the other four
  pins of the net.
- A macro grid on the block with a 60 um halo removed the core ring
  (PDN-0232, PDN-0233). A macro grid with its own ring drew its TopMetal1
  strap over the whole block, shorting the obstruction (PDN-0252).

The die and core area were set through odb as well (section 1). The second
``pdngen`` lists the 12 via places in its failed-via report as overlapping,
although the DEF holds exactly one via array at each of them and
``check_drc`` found nothing there.

6. Not checked
==============

The density rules need fill and were left out, as were the kit's extra
rules and its antenna deck. No LVS was run on the merged top, and neither
the resistance of the stubs, bridges and ring nor the drop across them was
analysed. The ring's width, offset and rail order are examples and not the
chip's. Every signal wire runs through an empty margin, so access was not
tried with other chip wiring near the pins, and no other router was run on
the abstract. The top's nets were not timed.
