=====================================================
ECO 2, COUNT_LIMIT and revision identifiers on spares
=====================================================

Release 1.4 changes the function of release 1.3 in the metal layers alone.
``STATUS`` bit 2, ``COUNT_LIMIT``, reads 1 while an error counter stands at
65,535, ``ID`` reads 0x57440002 and the TAP's ``IDCODE`` reads 0x25744001
(``doc/interface.rst`` sections 4 and 5). The change is made on the spare
cells of final-15, the routed layout of release 1.3 (RTL 95b6954, flow at
commit 8f04c9d), whose base layers, TopMetal1 and TopMetal2 stay as they
are. The ECO layout is eco2. Every figure below names the run or the
layout that gave it. Power figures rest on the kit's typical Liberty views
of the SRAMs and are estimates in that sense.

1. Change and patch
===================

The RTL, model and test changes stand in ``eco/release_1_4.patch``, which
``make eco-src`` applies to a copy of the tree in ``build/eco2/src``. The
tree's own files stay as they are, so ``make final`` still rebuilds
final-15. The RTL change widens the core register of ``STATUS`` to three
bits, whose new bit takes the OR of the three error counters' all-ones
terms, and changes the two identifier constants. The patch also changes
the model, the testbench, the unit benches of the register file, the top
and the BIST, and the identifiers that the reset and BIST checks of
the netlist expect. ``eco/design_eco2.json`` names the patched RTL, model
and bench for sign-off.

The tests of the change and where each of them runs are given in the
following table.

==========================================  =========================================  ======================================
Test                                        Shows                                      Runs on
==========================================  =========================================  ======================================
Unit bench of the register file             the bit for each error counter alone at    patched RTL (``make ci``,
(``tests/unit/regs``, patched)              65,535, ``FRAMES`` at 65,535 alone (0),    ``make check-eco-counters``)
                                            an event and a clear in one cycle at
                                            65,535, ``COUNT_CLEAR``, a core reset,
                                            the new ``ID``; a monitor compares the
                                            bit with the counters on every cycle
Testbench run ``saturation``                0 at 65,534, 1 at 65,535 and after the     patched RTL (sign-off bench), ECO
                                            frame, 0 after ``COUNT_CLEAR``, 0 and      netlist (``make check-eco-counters``)
                                            counters 0 after a core reset
Testbench, every run                        ``IDCODE`` after ``trst_n`` release,       patched RTL, sign-off gate
                                            ``ID`` in runs ``regs`` and ``resets``,    simulation of the ECO netlist
                                            ``STATUS`` bit 2 wherever read
==========================================  =========================================  ======================================

The six faults of the ECO configuration, each of which fails the bench or
the unit bench, are given in the following table (``eco/faults``).

======================  ==========================================  ==================================
Fault                   Deliberate bug                              Fails
======================  ==========================================  ==================================
``count_limit_stuck``   bit stuck at 0                              bench (``saturation``), unit bench
``count_limit_frames``  ``FRAMES`` at 65,535 sets the bit           unit bench
``count_limit_no_rs``   ``RS_FAILS`` left out                       unit bench
``count_limit_sticky``  bit not cleared by ``COUNT_CLEAR``          unit bench, bench (``saturation``)
``block_id_old``        ``ID`` 0x57440001                           bench (``regs``, ``resets``), unit
                                                                    bench
``idcode_old``          ``IDCODE`` 0x15744001                       bench (every run)
======================  ==========================================  ==================================

The configuration also keeps release 1.3's three counter faults, planted
in the patched copy.

2. ECO stage
============

2.1 Spare map
-------------

``eco/release_1_4.map`` gives the change as gates of the spare kit on nets
of final-15's routed netlist. The nets were found by simulating that
netlist and the patched RTL's netlist on the same random words and
comparing each changed register's next state: the terms of the change are
exactly the nets that hold the ``ID`` read strobe (``net14398``, inverted
``_13069_``), the ``STATUS`` address decode (``_13062_``), bit 2 of the read
multiplexer (``net15075``) and the capture of ``IDCODE`` in Capture-DR
(``net10676``). No net holds the all-ones state of a counter, so
``COUNT_LIMIT``'s next state is built from the widest partial terms that
the counters' saturation logic holds: the NAND of ``FCS_FAILS`` bits 15:1,
the NAND of ``PHR_ERRORS`` and ``RS_FAILS`` bits 15:3, and ANDs of their low
and top bits. Six gates make the OR of the three all-ones states, a spare
flip-flop holds it, and a multiplexer puts it on bit 2 of the read data at
the ``STATUS`` address, where the old bit read 0. ``ID`` bit 0 is dropped by
tying the strobe's input of one bit 0 term high from the register file's
tie cell, and bit 1 is added by ANDing the inverted strobe into one bit 1
term. ``IDCODE`` bits 28 and 29 take 0 and 1 through a multiplexer each
when ``IDCODE`` is captured.

``scripts/eco_spares.py`` takes for each gate the unused spare of its type
nearest to the cells that it joins, and joins the spare flip-flop's reset
pin to the nearest branch of the core reset tree of ``STATUS`` bits 1:0
that has a free load. It then simulates the patched netlist against the
patched RTL's netlist on 4,096 random words, with the spare flip-flop
paired with ``STATUS`` bit 2, before it writes the edit: all 7,871
registers take the same next state. The spares used are given in the
following table, with the Manhattan distance from each spare to the centre
of the cells that it joins.

=============  =====  ======================  =======  =============
Gate           Type   Spare                   Cluster  Distance (um)
=============  =====  ======================  =======  =============
limit_phr_n    NAND2  ``spare_regs_nand2_0``  regs     166.2
limit_rs_n     NAND2  ``spare_regs_nand2_1``  regs     123.8
limit_rs       NOR2   ``spare_regs_nor2_1``   regs     66.1
fcs_high       INV    ``spare_regs_inv_1``    regs     119.5
limit_low_n    AOI21  ``spare_regs_aoi21_0``  regs     47.2
limit_next     OAI21  ``spare_regs_oai21_0``  regs     83.6
count_limit    DFF    ``spare_regs_dff_0``    regs     15.2
status_read_2  MUX2   ``spare_regs_mux2_1``   regs     61.7
id_read_1      MUX2   ``spare_regs_mux2_0``   regs     91.1
idcode_28      MUX2   ``spare_tap_mux2_1``    tap      22.4
idcode_29      MUX2   ``spare_tap_mux2_0``    tap      14.2
=============  =====  ======================  =======  =============

The 11 spares come from the two kits and six flip-flops of the register
file's cluster and the two kits of the TAP's, the clusters that the spare
plan set beside the units that the change touches. The reset pin joined
``net8978``, a branch with three loads whose driver stands 159 um from the
flip-flop. The first gates of the ``COUNT_LIMIT`` term stand 120 to 170 um
from the counter bits that they read. A first map built the OR with three
NOR2s and two MUX2s, which took a NOR2 from cluster c17, 290 um away. The
map as kept uses the AOI21 and OAI21 of the register file's kits.

2.2 Layout
----------

``flow/eco_2.tcl`` runs on a copy of final-15's ``6_final.odb`` in the flow
variant ``eco2``. It opens the used spares' ``dont_touch`` for the edit,
connects 40 pins, removes the wiring of the 36 touched nets (the 10 new
nets, the 17 nets that gained or lost a pin and 9 tie nets of the two
clusters), routes them on incremental global and detailed routes, and
checks that every cell keeps its master, place and orientation. It ended
with no DRC violation, no antenna violation and 151,438 instances of which
none differ from the start. The flow's own timing on its extraction read
0.90 ns of setup and 0.08 ns of hold slack. The stage and its finishing
took 17 seconds.

The layers whose drawing differs between final-15's and eco2's GDS are
given in the following table (``make check-eco-masks``,
``scripts/mask_compare.py``). Every other layer of the 36 in the files is
identical, and every cell instance has the same master and
transformation.

=======================  =========  ==========================
Layer                    GDS        XOR area (um2)
=======================  =========  ==========================
Metal2                   10/0       65.4
Via1                     19/0       0.8
Via2                     29/0       5.0
Metal3                   30/0       271.0
Via3                     49/0       1.4
Metal4                   50/0       125.0
Via4                     66/0       0.8
Metal5                   67/0       272.3
=======================  =========  ==========================

Metal1 holds ten more shapes in eco2, all inside existing Metal1, so its
XOR is empty. Activ, GatPoly, Cont, the implants, the wells, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are identical. The comparison fails on
final-15's GDS with one inverter moved by one site (Activ, GatPoly, Cont
and pSD differ, one instance moved). The DEF comparison of
``scripts/mask_layers.py`` counts 36 nets changed, all 36 on Metal1 to
Metal3, 15 on Metal4 and 9 on Metal5, and no cell, fill or special wire
changed.

The used spares and their new wiring are shown below in two panels, the
register file's cluster on the left and the TAP's on the right (``make
eco-report``): cells in grey, the used spares in red, Metal2 in green,
Metal3 in orange, Metal4 in violet and Metal5 in cyan.

.. image:: eco_2.png
   :width: 640
   :alt: used spares and their wiring in eco2

2.3 New paths
-------------

The worst paths through the used spares, timed with the parasitics of run
``weardec_eco2_1`` and 5% derates in the functional mode (``make
eco-report``), are given in the following table.

=======================  ====================================  ======================================
Path group               Setup slack, slow                     Hold slack, fast
=======================  ====================================  ======================================
clk                      5.94 ns, into ``spare_regs_dff_0``    0.12 ns, scan input after the spare
                                                               flip-flop; 0.32 ns into its data pin
s_axil_aclk              2.49 ns, into ``s_axil_rdata[2]``     0.20 ns, into ``s_axil_rdata[2]``
tck                      44.33 ns, into ``data_shift[28]``     0.25 ns, into ``data_shift[29]``
core reset to the TAP    2.30 ns, into ``data_shift[28]``
(max delay 8.68 ns)
=======================  ====================================  ======================================

No hold miss arose, so no spare delay cell or buffer was used. The worst
slack of the whole layout, 0.911 ns of setup and 0.079 ns of hold, lies on
the same paths as in final-15.

3. Sign-off
===========

``signoff run signoff/weardec_eco2.toml --record`` on eco2 (run
``weardec_eco2_1``) gave ``SIGNOFF PASS`` in 19 minutes 17 seconds:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 90 s
   PASS  slack        84 of 84 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  frozen       8 of 8 items passed, 290 s
   PASS  gatesim      24 of 24 items passed, 374 s
   PASS  power        5 of 5 items passed, 541 s
   PASS  mutants      2 of 2 items passed, 667 s
   PASS  ir           2 of 2 items passed, 690 s
   PASS  rtl          7 of 7 items passed, 778 s
   PASS  lvs          13 of 13 items passed, 989 s
   PASS  drc          3 of 3 items passed, 1010 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       9 of 9 items passed, 138 s
   SIGNOFF PASS weardec_eco2: 31 passed; not applicable: rebuilt, levels, record

The configuration includes the locked limits, names the patched RTL's
netlist as ``files.synth`` and freezes ports, pins, pin order, outline,
base layers and clock tree against final-15's DEF as make builds it, with
TopMetal1 and TopMetal2 under ``layers``. Each of the eight frozen items
found 0 changes. Its goals are the ECO's own (no cell added, removed,
moved or resized, at most 150 nets rerouted) and release 1.3's (placed
instances, clock and total power, payload rate and header deadline).

The figures of eco2 against final-15 are given in the following table
(``weardec_8`` on final-15, ``weardec_eco2_1`` on eco2, the own checks of
``make eco-checks``).

=====================================  ==================  ==========  ==========
Figure                                 Bound               final-15    eco2
=====================================  ==================  ==========  ==========
Cells added, removed, moved, resized   0 each                          0, 0, 0, 0
Nets rerouted (frozen)                 at most 150                     36
Placed instances                       at most 53,169      53,046      53,046
Cell area (um2)                                            910,647     910,647
Wire length (m)                                            3.1305      3.1323
Setup slack, slow, func and mbist      at least 0.60 ns    0.911 ns    0.911 ns
Setup slack, slow, scan modes          at least 0.60 ns    2.136 ns    2.136 ns
Hold slack, fast, every mode           at least 0          0.079 ns    0.079 ns
Clock skew, slow (own check)           at most 0.6 ns      0.300 ns    0.300 ns
Hold buffers (own check)               under 8%            1.48%       1.48%
Clock network power, workload, typ     at most 8.8 mW      7.20 mW     7.20 mW
Total power, workload, typ             at most 56.22 mW    53.30 mW    53.30 mW
Static drop, VDD / VSS                 1.6%                0.38/0.35%  0.38/0.35%
Payload rate, workload (bench)         at least 31.2       56.5        56.5
Header deadline (bench)                at most 7 cycles    4           4
Mutants caught, all / control          85% / 70%           90% / 85%   90% / 85%
Coverage, lines / branches             90% / 90%           99.1/99.1%  99.1/99.1%
=====================================  ==================  ==========  ==========

The change adds 1.8 mm of wire and 1.3 uW of workload power, and leaves
every timing and drop figure of final-15 as it was. The clock tree's cells,
places and sinks are frozen and unchanged. The ``clk`` skew stays at
0.300 ns, and the mean ``s_axil_aclk`` insertion moved by up to 3 ps at
each corner (1.787 against 1.790 ns at the slow corner). The cause was not
analysed.

4. Checks
=========

``make eco-checks`` runs the project's own checks on eco2, those that
simulate from the patched copy, whose benches expect the new identifiers.
Its results in the clean-checkout run of section 5 are given in the
following table.

=====================================  ====================================================
Check                                  Result on eco2
=====================================  ====================================================
Reset X check, RTL and netlist         pass, 4 cases each
Scan flush                             pass, 16 chains, 0 mismatches, the used spare
                                       flip-flop still a chain link
Memory BIST on the netlist             6 of 6 runs pass, ``IDCODE`` 0x25744001 read
Clock report                           skew 0.300 ns over all ``clk`` sinks at the slow
                                       corner, ``s_axil_aclk`` 0.052 ns ahead of ``clk``
Hold buffers                           1.48% of cell area
Clear-arc netlist facts                1,894 clk registers on the core reset, the spare
                                       flip-flop among them, none on another reset
Bad inputs                             each of the 9 fails as it must
Spare map stop                         a reach of 20 um leaves 10 spares short, and the
                                       mapper stops naming them by type
Register comparison (``eco_patch``)    7,871 registers take the same next state as in
                                       the patched RTL's netlist on 4,096 words;
                                       final-15's netlist fails with 6
Equivalence (the project's tool)       equivalent to the patched RTL, functional mode
Unit bench, patched RTL                pass, both clock phases
Faults in the unit bench               each of the 5 fails it
Saturation run on the ECO netlist      pass; final-15's netlist fails on ``COUNT_LIMIT``
Mask comparison                        only Metal2 to Metal5 and Via1 to Via4 differ;
                                       fails with one cell moved
Spare check after the ECO              669 spare cells, 11 used, every unused spare on its
                                       ties, one tie holding a design pin; fails with an
                                       unused spare input off its tie
=====================================  ====================================================

The spare check lists the used spares by type and cluster, and measures
every flip-flop against the clusters that are still full: 194 of 7,834
flip-flops now lie farther than 250 um from one, the worst
``s_axil_rdata[13]`` at 391.5 um (section 6).

5. Release bars, rebuild and hand-off
=====================================

``signoff run signoff/weardec_eco2.toml --release`` (run
``weardec_eco2_release``, 22 minutes 40 seconds) passed with nothing open,
its record check comparing eco2's figures with those that
``weardec_eco2_1`` wrote:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1182 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          13 of 13 items passed, 1190 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       9 of 9 items passed, 156 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS weardec_eco2: 32 passed; not applicable: rebuilt, levels

The kit's extra DRC rules ran on eco2's GDS with ``signoff run
signoff/weardec_extra.toml -D build=DIR --only drc``, where DIR held eco2's
DEF, GDS and netlist under the names that configuration reads (run
``weardec_eco2_extra``, 31 minutes 26 seconds). The drc check passed and
the deck's reports hold 862 rule categories with no item, as on final-15.
The SRAMs were read as black boxes, and density was not checked.

``make eco-views`` built the views of eco2 against ``weardec_eco2_1``
(views ``views_eco2``, 15 minutes 2 seconds on 6 threads). Every read-back
check passed, with the slack of all four modes at all three corners within
0.004 ns of the sign-off run's, the model comparison passed with the same
worst arcs as final-15's views (0.041 ns, ``sym_valid`` hold at the slow
corner, bound 0.17 ns), and each check failed as it must on its bad
input. ``make ir-report`` and ``make idle-power`` on ``weardec_eco2_1``
renewed ``runs/ir_report.rst`` and the figures of ``doc/integration.rst``,
whose idle power is now simulated on eco2's own netlist (20.80 mW at the
typical corner), and ``runs/mbist_final.rst`` was renewed from the memory
BIST runs of ``make eco-checks`` (6 of 6 pass). The pins, supply pins and
outline are final-15's, which the frozen check confirms, so the pin access
trial of final-15 (``runs/pin_access.rst``) stands.

``make signoff`` ran in a fresh clone of commit 7f36297 with an empty
build folder. It synthesized the RTL, built final-15, signed it off with
``signoff/weardec.toml`` and ran ``make checks``, then applied the patch,
built eco2, signed it off with ``signoff/weardec_eco2.toml`` and ran
``make eco-checks``. It ended with exit 0 after 58 minutes 27 seconds
(02:49 to 03:48, on a machine shared with a CI run):

.. code-block:: text

   SIGNOFF PASS weardec: 31 passed; not applicable: lock, rebuilt, levels
   bad_inputs: 0 of 9 checks did not fail as they must
   SIGNOFF PASS weardec_eco2: 31 passed; not applicable: lock, rebuilt, levels
   bad_inputs: 0 of 9 checks did not fail as they must
   FAIL  eco_spares: spares short within 20 um: aoi21 1, dff 1, inv 1, mux2 3, nand2 2, nor2 1, oai21 1
   PASS  eco_patch: 7871 registers take the same next state on 4096 words
   PASS 6_final saturation (1640588 cycles, 92 s)
   PASS  mask_compare: 36 layers, changed only on wiring layers (Metal2.drawing 10/0, ...)
   spare_check: PASS 669 spare cells in 43 clusters, 11 spares used, 194 of 7834 flops beyond 250 um of a full cluster (worst 391.5 um)

Its ``final.def`` of final-15 has final-15's digest (96455254...) and its
ECO ``final.def`` eco2's (d99296c2...), so the clone rebuilt both layouts
byte for byte. The GDS files carry their write date, so their digests
differ between builds while the mask comparison finds them alike. The
lock check has nothing to compare in a clone outside the project's
workspace, so it is not applicable there; it passed in ``weardec_eco2_1``
and ``weardec_eco2_release``. Final-15's netlist fails the bench's
saturation run with ``STATUS 00000000 after traffic, COUNT_LIMIT must read
1``, as it must.

A first clean-checkout run at commit 18bc942 rebuilt both layouts byte for
byte and signed final-15 off, but failed in two places. The faults check
of the ECO configuration could not copy the project, because the disk was
full. Two bad inputs of ``make eco-checks`` failed for the wrong cause:
the patched copy lacked the constraints that the clock report reads, and
the spare check's bad input looked for the site list beside the ECO's
results. Commit 7f36297 copies the constraints and names final-15's site
list, and the second run above passed.

``.ci/run`` passed in a fresh clone of commit 7f36297 with an empty home
folder, 5 passed and 0 failed in 12 minutes 27 seconds, with release 1.4's
patched model tests, bench, nine faults and unit bench as its fourth step.

6. Not checked
==============

- ``FRAMES``, ``FCS_FAILS`` and ``RS_FAILS`` at their limit and a clear at
  the limit are tested on the RTL alone, in the register file's unit bench,
  since 65,536 frames through the ports take far longer than any run. On
  the ECO netlist they rest on the equivalence checks and the register
  comparison.
- The map's nets were chosen from simulated functions, which prove
  nothing by themselves. The sign-off equivalence checks and the project's
  equivalence tool prove the ECO netlist against the patched RTL.
- The stage's stops on an antenna violation, a missed limit or a changed
  cell did not act on this change, so those branches have not run.
- After the ECO, 194 flip-flops around the register file and the counters
  lie farther than 250 um from a cluster that is still full (worst
  ``s_axil_rdata[13]``, 391.5 um to c17), since both of the register
  file's kits have given up their NAND2s and MUX2s. A further change there
  takes spares from clusters c17 and c34 or from what the register file's
  cluster has left.
- Power and drop are taken at the typical corner on the simulated workload,
  with the SRAMs' share from the kit's Liberty views, an estimate. No
  dynamic drop was computed.
- Noise on the rerouted nets was not analysed, and sign-off has no such
  check.
- The mask comparison compares the instances of the top cell by master and
  transformation and every layer by XOR. Texts are compared by string and
  position only, and via and wiring cells may move. The spare check takes a
  spare as used when any pin leaves its cluster's ties, so an unused spare
  input moved onto a logic net is reported as a used spare that drives
  nothing, and it does not check that a spare flip-flop's clock stays on
  the same leaf.
- The bench's read of ``STATUS`` after traffic waits 32 cycles for the last
  count to land, since the specification gives no latency from event to
  counter. The register unit bench's reset test depends on the tests before
  it, so the new test runs after it. ``tests/unit/top/run.sh`` fails its
  read check in the same way on release 1.3's RTL (conflicting constant
  drivers in ``u_output.u_stream`` and ``u_input.u_fifo``), which was not
  investigated. The top bench prints times in ps under the label ns in its
  mismatch lines.
