=================
Wear-DEC releases
=================

Every release of ``weardec`` is one routed layout with its sign-off record
and the commit that rebuilds it. Release 1.6 adds a second layout of
release 1.5's RTL, the square derivative ``weardec_square``, and release
1.6.1 lays it out again, both beside release 1.5's layout final-17 for the
3:2 block. Release 1.7 lays out both from new RTL, and release 1.7.1 lays
them out again with a mended supply grid. Releases 1.0 to 1.7.1 are given
in the following table, with the layout, the RTL and flow it was built
from, the release commit and the sign-off runs of each.

=======  ========  ======================  =======  ====================  ===========================
Release  Layout    Built from (RTL, flow)  Commit   Whole sign-off run    Release run
=======  ========  ======================  =======  ====================  ===========================
1.7.1    final-19  b4b627b, 8b791d6        6ee95e3  ``weardec_12``        ``weardec_release21``
1.7.1    square-5  b4b627b, 8b791d6        6ee95e3  ``weardec_square_7``  ``weardec_square_release7``
1.7      final-18  b4b627b, c735049        61ddcec  ``weardec_11``        ``weardec_release20``
1.7      square-4  b4b627b, c735049        61ddcec  ``weardec_square_6``  ``weardec_square_release6``
1.6.1    square-3  ae73600, 6a4ae17        7611a78  ``weardec_square_5``  ``weardec_square_release5``
1.6      square-2  ae73600, dedf8ba        0e10175  ``weardec_square_3``  ``weardec_square_release3``
1.5      final-17  ae73600, 94b7959        46411b3  ``weardec_10``        ``weardec_release17``
1.4      eco2      metal ECO on final-15   7f36297  ``weardec_eco2_1``    ``weardec_eco2_release``
1.3      final-15  95b6954, 8f04c9d        caf2f90  ``weardec_8``         ``weardec_release15``
1.2      eco1-c    ECO on final-14         d7acb2d  ``weardec_eco1_3``    ``weardec_eco1_release``
1.1      final-14  e61e908, f3f1a11        75f4199  ``weardec_7``         ``weardec_release14``
1.0.1    final-12  e61e908, 1e5e09d        6dbf125  ``weardec_5``         ``weardec_release``
1.0      final-12  e61e908, 1e5e09d        91114ba  ``weardec_5``         ``weardec_release``
=======  ========  ======================  =======  ====================  ===========================

Each release is rebuilt in a fresh clone of its commit with an empty build
folder, by the command given in the following table. Releases 1.2 and 1.4
are ECOs, and their ``make signoff`` builds the base layout first.

=======  =======  ====================================================  ============================
Release  Commit   Command                                               Layouts built and signed off
=======  =======  ====================================================  ============================
1.7.1    6ee95e3  ``make signoff``, then ``make views`` and ``make      final-19, square-5
                  OUTLINE=square views``
1.7      61ddcec  ``make signoff``, then ``make views`` and ``make      final-18, square-4
                  OUTLINE=square views``
1.6.1    7611a78  ``make signoff``, then ``make OUTLINE=square views``  final-17, square-3
1.6      0e10175  ``make signoff``, then ``make OUTLINE=square views``  final-17, square-2
1.5      46411b3  ``make signoff``, then ``make views``                 final-17
1.4      7f36297  ``make signoff``                                      final-15, eco2
1.3      caf2f90  ``make signoff``                                      final-15
1.2      d7acb2d  ``make signoff``                                      final-14, eco1-c
1.1      75f4199  ``make signoff``                                      final-14
1.0.1    6dbf125  ``make signoff``, then ``make views``                 final-12
1.0      91114ba  ``make signoff``, then ``make signoff-extra``         final-12
=======  =======  ====================================================  ============================

1. Release 1.7.1
================

Release 1.7.1 sets the TopMetal2 edge strap pairs of the supply grid 5 um
apart, the space that the kit's recommended rule TM2.bR asks beside
TopMetal2 lines wider than 5 um over runs of more than 50 um. Releases 1.0
to 1.7 had them 2 um apart, and the sign-off command's DRC did not report
it. Both layouts were laid out again from release 1.7's RTL with the flow
at commit 8b791d6: final-19 for the 3:2 block, signed off in run
``weardec_12`` with 0.883 ns of setup slack and 0.067 ns of hold slack,
and square-5 for the square derivative, signed off in run
``weardec_square_7`` with 0.874 ns and 0.038 ns. Both passed their release
runs with nothing open. The release changes the following:

- Grid: VSS's TopMetal2 edge straps lie 3 um further into the block, and
  the VSS pins reach 3 um further in from the same die edge. VDD's straps,
  the cross straps and the pins' centres are unchanged. Square-5 keeps
  square-4's cells and wiring, and final-19 differs from final-18 in a few
  hundred repair buffers placed from the clock tree stage on.
- Checks: ``scripts/wide_space.py`` measures rule TM2.bR on each final GDS
  in ``make checks`` and on each placed layout in CI, and fails on two 10 um
  lines 2 um apart.
- Sign-off configuration: the frozen check of the 3:2 block lets VSS's
  TopMetal1 and TopMetal2 wiring differ from release 1.2's layout.

Function, identifiers, outlines, signal pins, constraints and limits are
release 1.7's. A chip takes the new views, whose VSS pins are 3 um longer,
without a change of its floorplan or of the wiring that meets the pins at
the die edge. Square-5's row 2 west column still carries 98.3% of its
Metal4 tracks, over the 95% rule of ``doc/plan.rst`` section 13.5. The runs
are recorded in ``runs/release_1_7_1.rst``. ``make signoff`` in a fresh
clone with the release's RTL and flow and an empty build folder rebuilt
both layouts byte for byte and signed each off with ``SIGNOFF PASS`` in 43
minutes 32 seconds.

2. Release 1.7
==============

Release 1.7 mends the memory BIST's hold on the input stage. A BIST start
had stopped only the packets that began once the input stage was idle, so a
packet that followed the one in progress at once, or whose start beat waited
behind a PHR in error, still ran before the BIST, and back-to-back traffic
could hold the BIST off for good. The input stage now takes only the rest of
the packet in progress once a BIST is requested (``doc/interface.rst``
section 5). Both layouts were laid out again from the mended RTL at commit
b4b627b with the flow at commit c735049: final-18 for the 3:2 block, signed
off in run ``weardec_11`` with 0.880 ns of setup slack and 0.064 ns of hold
slack, and square-4 for the square derivative, signed off in run
``weardec_square_6`` with 0.874 ns and 0.038 ns. Both passed their release
runs with nothing open. Function, identifiers, outlines, pins, constraints
and limits are release 1.6.1's, so a chip takes the new views without a
change of its floorplan or wiring. The release changes the following:

- RTL: the input stage's ready counts the beats of the packet in progress
  while a BIST is requested, and a start beat that it already holds waits
  for the BIST. Without a request the block behaves as before.
- Bench: run ``mbist`` ends with two new steps, a BIST requested during
  back-to-back packets and one requested while a start beat follows a PHR
  in error. Both failed on the RTL before the mend.
- Flow: the global route stage applies the square's regional route reserve
  in the gap, which release 1.6.1 had set at the floorplan only, where the
  database did not keep it.
- Documents: the CTRL sample points, the BIST cancelled by a core reset,
  events lost at a core reset, a START with no algorithm and the START
  boundary at the end of a core reset are stated in ``doc/interface.rst``.

Square-4's row 2 west column carries 98.3% of its Metal4 tracks, over the
95% rule of ``doc/plan.rst`` section 13.5, and this stays open. The runs
are recorded in ``runs/release_1_7.rst``. ``make signoff`` in a fresh clone of commit 61ddcec with an empty build
folder rebuilt both layouts byte for byte and signed each off with
``SIGNOFF PASS`` in 61 minutes 19 seconds.

3. Release 1.6.1
================

Release 1.6.1 is square-3, a new layout of the square derivative on release
1.5's RTL and release 1.6's outline, built with the flow at commit 6a4ae17.
It closes the layout items that release 1.6 left open on the square, and
final-17 stays the 3:2 block's layout, rebuilt byte for byte and signed off
again with nothing open (``weardec_release19``). The whole sign-off run
``weardec_square_5`` gave ``SIGNOFF PASS`` with 30 checks, with 0.887 ns of
setup slack and 0.034 ns of hold slack, and its release run
``weardec_square_release5`` passed with nothing open. The release changes
the following:

- North pins on Metal2 and Metal4 in turn, 1.92 um apart on each layer, so
  that the square's views pass every read-back check.
- The TAP in two placement regions held from global placement, its
  controller beside the test pins and its data registers in channel S, each
  checked against an anchor.
- A larger global route reserve in the gap, which keeps every opening of
  rows 2 to 4 under 95% of its tracks.
- The clock balance at the slow corner's sign-off capacitance and again on
  the extracted layout in the ECO, holding ``s_axil_aclk`` and the test
  clock groups within 0.10 ns, and spare clusters kept out of placement
  regions.
- CI steps side by side, and more bad inputs of the floorplan, placed-layout
  and clock checks.

The runs are recorded in ``runs/release_1_6_1.rst``. ``make signoff`` in a
fresh clone of commit 7611a78 with an empty build folder built and signed
off both layouts in 71 minutes 47 seconds and rebuilt final-17 and square-3
byte for byte (``runs/release_1_6_1.rst`` section 12).

4. Release 1.6
==============

Release 1.6 adds ``weardec_square``, a second layout of release 1.5's RTL
for a square slot whose die budget asks for less area than the 3:2 block.
Its layout square-2 was built from the RTL at commit ae73600 with the flow
at commit dedf8ba, on a die of 1,779.0 um square (3,164,841 um2, 9.2% less
than the 3:2 block), and signed off in run ``weardec_square_3``
(``SIGNOFF PASS``, 30 checks) and in the release run
``weardec_square_release3`` with nothing open. The function, identifiers,
clocks, modes, constraints, port budgets, layers, supply pins and IR limit
are release 1.5's, and the chip that takes the derivative takes a new
block, so its configuration has no frozen interface. ``OUTLINE=square``
selects the derivative's settings, and main still rebuilds final-17 byte
for byte, which passed its release run again (``weardec_release18``). The
release changes the following:

- Outline settings: each outline's die, macro rows, pins, keep-outs, grid,
  spares and placement settings are settings of their own
  (``flow/outline``), read by shared scripts.
- Square floorplan: five macro rows, the gap through rows 2 and 3 and the
  opening through row 4 without rows, the clock root in channel S under the
  gap, and the TAP beside its test pins (``doc/plan.rst`` section 13).
- Square closure: repair at the slow corner's sign-off capacitance with
  0.7 ns of setup margin, the ECO's hold repair without padding, earlier
  reset taps, and spare flops within 500 um of every flop of their tree.
- Checks: the floorplan check holds each outline to its own targets, the
  gap budget counts every opening, and CI places both layouts side by side.

The runs are recorded in ``runs/release_1_6.rst``. ``make signoff`` in a
fresh clone of commit 0e10175 with an empty build folder built and signed
off both layouts in 86 minutes 18 seconds, beside other runs on the same
machine, and rebuilt final-17 and square-2 byte for byte
(``runs/release_1_6.rst`` section 11).

5. Release 1.5
==============

Release 1.5 lays the block out again from RTL that carries release 1.4's
function, ``STATUS.COUNT_LIMIT``, with the identifiers ``ID`` 0x57440003
and ``IDCODE`` 0x35744001 for the new mask set (``doc/interface.rst``
sections 4 and 5). Its layout final-17 was built from the RTL at commit
ae73600 with the flow at commit 94b7959. Ports, pins, pin order, outline,
TopMetal1 and TopMetal2 are those of releases 1.3 and 1.4, so the chip
keeps its floorplan and wiring to the block and takes the new timing
views. Release 1.5 is commit 46411b3, which differs from the rebuilt
commit 55a010d in the model comparison of ``make views`` only, and the
commits after it change records and documents only. The runs are recorded in
``runs/release_1_5.rst``, with final-16, a first layout that was signed off
and laid out again for a slow clock tree root.

The whole sign-off run ``weardec_10`` (``signoff run signoff/weardec.toml
--record``) gave ``SIGNOFF PASS`` with 31 checks. ``--release`` passed with
nothing open (``weardec_release17``), and the kit's extra DRC rules found
no marker on final-17's GDS (``weardec_extra_17``). The release changes the
following:

- Function: release 1.4's patch is part of the RTL, model, testbench, unit
  benches and netlist checks, and its six faults are faults of
  ``signoff/weardec.toml``. The ECO's patch, map, stage script and sign-off
  configuration left main and stand at commit 7f36297.
- Read check: two loop indices that two processes shared are split, and
  the top level's lint and read check run in CI.
- Constraints: the two-cycle clear-arc exception is written by query and
  read from the floorplan on, and each mode's SDC is under 100 KB.
- Spares: flip-flops on the ``s_axil_aclk`` and ``tck`` trees and a larger
  register file cluster, 670 cells in 39 clusters (``doc/plan.rst`` section
  7.3).
- Build: fixed GDS dates, one make at a time per build folder, hold repair
  on global routes without padding, clock tree roots on buf_16, and
  hand-off SDCs of 12 to 20 KB.

The figures of release 1.5 against release 1.4 are given in
``runs/release_1_5.rst`` section 4. ``make signoff`` in a fresh clone of
commit 55a010d with an empty build folder passed in 43 minutes 0 seconds
and rebuilt final-17's DEF and GDS byte for byte (``runs/release_1_5.rst``
section 8). ``make views``, ``make pin-access``, ``make pin-access-drc``,
``make ir-report SIGNOFF_DIR=... LAYOUT=final-17``, ``make idle-power
SIGNOFF_DIR=...`` and ``make signoff-extra`` then renew the hand-off
records and the run with the kit's extra rules.

6. Release 1.4
==============

Release 1.4 is layout eco2, a metal-only ECO on release 1.3's final-15. It
adds ``STATUS.COUNT_LIMIT``, which reads 1 while an error counter stands at
65,535, and the revision identifiers ``ID`` 0x57440002 and ``IDCODE``
0x25744001 (``doc/interface.rst`` sections 4 and 5). Release 1.4 is commit
7f36297, which the clean-checkout run below signed off, and the commits
after it change records and documents only. The change, the spare map, the
ECO stage and every run are recorded in ``runs/eco_2.rst``.

The whole sign-off run ``weardec_eco2_1`` (``signoff run
signoff/weardec_eco2.toml --record``) gave ``SIGNOFF PASS`` with 31 checks,
with ports, pins, pin order, outline, base layers, clock tree, TopMetal1 and
TopMetal2 frozen against final-15 and no cell added, removed, moved or
resized. ``--release`` passed with nothing open (``weardec_eco2_release``),
the kit's extra DRC rules found no marker on eco2's GDS
(``weardec_eco2_extra``), and ``make eco-checks`` passed. The release
changes the following:

- Function: the RTL, model, testbench, unit benches and the netlist
  checks' identifiers of the change stand in ``eco/release_1_4.patch``,
  which make applies to a copy in ``build/eco2/src``, so that the tree
  still builds final-15. The bench checks ``COUNT_LIMIT`` through the ports
  in its run ``saturation`` and both identifiers, and six faults in
  ``eco/faults`` each fail the bench or the unit bench.
- Layout: ``eco/release_1_4.map`` gives the change as 11 spare cells of the
  register file's and the TAP's clusters on final-15's nets, with one pin
  tied high from the register file's tie cell.
  ``scripts/eco_spares.py`` takes the spares and checks the patched
  netlist by simulation, and ``flow/eco_2.tcl`` connects them and routes
  the 36 touched nets again. Only Metal1 to Metal5 and Via1 to Via4
  differ from final-15's GDS (``make check-eco-masks``).
- Figures: setup, hold, skew, hold buffers, power and drop are final-15's
  (``runs/eco_2.rst`` section 3).

``make signoff`` from a clean checkout builds final-15, signs it off with
``signoff/weardec.toml`` and runs ``make checks``, then builds eco2, signs
it off with ``signoff/weardec_eco2.toml`` and runs ``make eco-checks``.
In a fresh clone of commit 7f36297 with an empty build folder it passed in
58 minutes 27 seconds, rebuilt final-15 (digest 96455254) and eco2 (digest
d99296c2) byte for byte, and gave ``SIGNOFF PASS`` for both, the lock
check not applicable in that clone (``runs/eco_2.rst`` section 5). ``make
eco-views``, ``make ir-report SIGNOFF_DIR=... LAYOUT=eco2`` and ``make
idle-power SIGNOFF_DIR=...`` then renew the hand-off records.

7. Release 1.3
==============

Release 1.3 lays the block out again from the RTL, which holds release 1.2's
function (the error counters stop at 65,535), with 669 spare cells in 43
clusters for later metal-only ECOs. Its layout final-15 was built from the
RTL at commit 95b6954 with the flow at commit 8f04c9d. Release 1.3 is
commit caf2f90, and the commits between bdef73f and it change records and
documents only. The runs and the closure are recorded in
``runs/release_1_3.rst``.

The whole sign-off run ``weardec_8`` (``signoff run signoff/weardec.toml
--record``) gave ``SIGNOFF PASS`` with 31 checks passed in all four modes
(``func``, ``scan_shift``, ``scan_capture``, ``mbist``) at the slow, typical
and fast corners, with ports, pins, pin order, outline and the supply layers
frozen against release 1.2's layout eco1-c. ``--release`` passed with
nothing open (``weardec_release15``), the kit's extra DRC rules found no
marker (``weardec_extra_15``), and ``make checks`` passed on the same
layout. The release changes the following:

- Function: the RTL, model, testbench and register block's unit bench are
  release 1.2's, in the tree (``doc/interface.rst`` section 4). The bench
  keeps its runs ``counters`` and ``saturation``, CI runs the unit bench, and
  the three faults that undo the saturation are faults of
  ``signoff/weardec.toml`` (``tests/faults``).
- Spare cells: 43 clusters hold 486 spare gates and flip-flops and 183
  ties, 1.26% of the placed instances. A kit holds NAND2, NOR2, an
  inverter, AOI21, OAI21, MUX2, XNOR2, a buffer, a delay cell and a scan
  flip-flop. Two kits stand beside the register file, the header path, the
  output stage, the BIST controller and the TAP, with six more flip-flops at
  the register file. Every flip-flop lies within 238.5 um of a full cluster
  (bound 250 um). The plan and its reasons are ``doc/plan.rst`` section
  7.3, and ``make check-spares`` counts and measures them in the final DEF.
- Interface: ports, pins, pin order, outline, TopMetal1 and TopMetal2 are
  those of eco1-c, which the sign-off's frozen check compares with
  ``signoff/weardec_eco1c_start.def``. ``make frozen-start ECO1C_DEF=...``
  writes that file from eco1-c's DEF, which release 1.2's commit builds.
- Closure: clear-arc paths of the core reset into clk registers have two
  cycles, with ``make check-reset-paths`` checking the netlist facts they
  rest on. Placement repair keeps its buffers, scan port buffers are
  ``dont_touch``, and the ECO stage repairs antennas 20% clear of the
  limits (``runs/release_1_3.rst`` section 2).

What stays open is listed under the open items of ``README.rst`` and in
``runs/release_1_3.rst`` section 8.

The figures of release 1.3 against release 1.2 are given in the following
table (``weardec_eco1_3`` on eco1-c, ``weardec_8`` on final-15).

=====================================  ================  ==========  ==========
Figure                                 Bound             1.2         1.3
=====================================  ================  ==========  ==========
Placed instances                       at most 53,169    52,233      53,046
Placed instances without spares        at most 52,500    52,233      52,377
Cell area (um2)                                          902,007     910,647
Setup slack, slow, every mode          at least 0.60 ns  0.898 ns    0.911 ns
Hold slack, fast, every mode           at least 0        0.071 ns    0.079 ns
Clock skew, slow (own check)           at most 0.6 ns    0.276 ns    0.300 ns
Hold buffers (own check)               under 8%          1.34%       1.48%
Clock network power, workload, typ     at most 8.8 mW    7.89 mW     7.20 mW
Total power, workload, typ             at most 56.22 mW  53.76 mW    53.30 mW
Static drop, VDD / VSS                 1.6%              0.38/0.42%  0.38/0.35%
=====================================  ================  ==========  ==========

Release 1.3 is rebuilt from its commit by ``make signoff`` in a clean
checkout, which builds final-15, signs it off with ``signoff/weardec.toml``
and runs ``make checks``. In a fresh clone of commit bdef73f with an empty
build folder it passed in 27 minutes 56 seconds on a machine shared with
other runs, rebuilt final-15's ``final.def`` byte for byte (digest
96455254) and gave ``SIGNOFF PASS`` with 31 checks, the lock check not
applicable in that clone (``runs/release_1_3.rst`` section 7). ``.ci/run``
passed in a fresh clone of commit aa8c71a, 4 passed and 0 failed. ``make
views``, ``make pin-access``, ``make pin-access-drc`` and ``make ir-report
SIGNOFF_DIR=... LAYOUT=final-15`` then renew the hand-off records.

8. Release 1.2
==============

Release 1.2 is layout eco1-c, a functional ECO on release 1.1's final-14,
signed off by run ``weardec_eco1_3`` and by ``--release``
(``weardec_eco1_release``). The kit's extra DRC rules found no marker on it
(``weardec_eco1_extra``). Release 1.2 is commit d7acb2d, and babf2a4
changes only the README. The change, the patch, the ECO stage and every run
are recorded in ``runs/eco_1.rst``. The release changes the following:

- Change: ``FCS_FAILS``, ``PHR_ERRORS`` and ``RS_FAILS`` stop at 65,535 and
  hold that value until a core reset or a ``COUNT_CLEAR`` write, and
  ``FRAMES`` keeps wrapping (``doc/interface.rst`` section 4). Releases up
  to 1.1 wrap all four.
- Patch: the change stood in ``eco/release_1_2.patch``, which release 1.2's
  make applied to a copy of release 1.1's RTL, model and benches. From
  release 1.3 the change is in the tree, and the patch, the ECO stage
  (``flow/eco_1.tcl``, ``scripts/eco_patch.py``) and its configuration
  (``signoff/weardec_eco1.toml``, ``eco/design_eco1.json``) remain as its
  record. The configuration's faults now name ``tests/faults``, where the
  patches moved.
- ECO: 62 cells added, 2 dead gates removed and 15 pins rewired on
  final-14, with 135 nets routed again on Metal1 to Metal5 and TopMetal1,
  TopMetal2 and the grid unchanged.

The figures of release 1.2 were 52,233 placed instances, setup slack
0.898 ns, hold slack 0.071 ns, 53.76 mW with 7.89 mW on the clock network
and a drop of 0.38% on VDD and 0.42% on VSS, as the table of section 2
gives.

Release 1.2 is rebuilt in a checkout of commit d7acb2d (or babf2a4) with an
empty build folder by ``make signoff``, which builds final-14, signs it off
with release 1.1's configuration and runs ``make checks``, then builds the
ECO, signs eco1-c off with ``signoff/weardec_eco1.toml`` and runs
``make eco-checks``. In a fresh clone of commit d5f6f9d it passed in 50
minutes 43 seconds and rebuilt both layouts byte for byte. ``make
eco-views``, ``make eco-report`` and ``make ir-report
SIGNOFF_DIR=build/signoff/weardec_eco1 LAYOUT=eco1-c`` then renew its
hand-off records there.

9. Release 1.1
==============

Release 1.1 is layout final-14, built from RTL e61e908 with the flow at
commit f3f1a11. It was signed off by run ``weardec_7`` and by ``--release``
(``weardec_release14``), and the kit's extra DRC rules found no marker on it
(``weardec_extra_4``). Release 1.1 is commit 75f4199, and the commits
between f3f1a11 and it change records and documents only. The release's
goals stand in ``signoff/weardec.toml`` of that commit beside the locked
limits.

The figures of release 1.1 against release 1.0 are given in the following
table (``weardec_5`` on final-12, ``weardec_7`` on final-14).

=====================================  ================  ==========  ==========
Figure                                 Target of 1.1     1.0         1.1
=====================================  ================  ==========  ==========
Placed instances                       at most 52,500    55,634      52,173
Clock network power, workload, typ     at most 8.8 mW    9.75 mW     7.89 mW
Total power, workload, typ             at most 56.22 mW  56.22 mW    53.76 mW
Setup slack, slow, every mode          at least 0.60 ns  0.755 ns    0.898 ns
Hold slack, fast, every mode           at least 0        0.098 ns    0.071 ns
Clock skew, slow (own check)           at most 0.6 ns    0.390 ns    0.276 ns
Hold buffers (own check)               under 8%          1.92%       1.34%
Static drop at 1.25 x, VDD / VSS       2%                0.48/0.50%  0.48/0.52%
Global route overflow                  none              0           0
Idle power, simulated, typ                               22.41 mW    20.90 mW
=====================================  ================  ==========  ==========

The release changes the following:

- Ties on SRAM pins: 176 ties serve the 1,198 constant SRAM pins, in runs
  of up to 8 pins within 80 um, where each pin had its own
  (``flow/ties.tcl``).
- Reset trees: each reset net gets a planned tree of fanout 8 (301
  buffers for 2,103 loads), and the final trees hold 465 buffers against
  618, of which setup repair after the tree added 237
  (``flow/reset_tree.tcl``).
- Clock tree leaves: 1,093 leaves drive 7.2 sinks each, against 4.9, with
  a cluster span of 150 um and a slew of 0.15 ns at the slow corner
  (``flow/config.mk``), and the test clock balance delays the TAP's side of
  the ``tck`` tree where needed (``flow/clock_balance.tcl``).
- Fanout repair: buffers on nets that met every limit before repair are
  removed again (1,134 after placement repair, 284 on global routes), so
  the fanout limit stays at 8 whatever the slew margin
  (``flow/repair_scope.tcl``).
- Repair after global routing: setup repair changes only the cells of
  failing paths and added no buffer on final-14, where the flow's own
  added 721 on final-12 (``flow/post_grt.tcl``). Hold repair before routing
  keeps 0.08 ns, and the ECO keeps 0.05 ns on the extracted layout.

The records are ``runs/recovery.rst`` (baseline, classes, fixes, trial runs
and targets), ``runs/release_1_1.rst`` (sign-off, release bars, extra
rules, rebuild from a clean checkout and hand-off records), ``doc/plan.rst``
section 7.2, and ``runs/ir_report.rst``, ``runs/mbist_final.rst`` and
``doc/integration.rst``, which were on final-14 at release 1.1.

Release 1.1 is rebuilt from its commit 75f4199 (or a69741f, which changes
only the README) with ``make signoff`` from an empty build folder, which in
a fresh clone of commit 408d51d took 30 minutes 37 seconds, passed and gave
the ``final.def`` of final-14 byte for byte (``runs/release_1_1.rst``).
Release 1.2's commits build the same layout with ``make final``. There,
``make views``, ``make pin-access-drc``, ``make ir-report``, ``make
power-groups`` and ``make idle-power`` renew the hand-off and power
records, and ``make signoff-extra`` the run with the kit's extra DRC rules.

10. Release 1.0.1
=================

Release 1.0.1 is commit 6dbf125, and the commits up to 24dc244 change only
the README. It changes the hand-off views of final-12 and their read-back,
and no shape of the layout, so release 1.0's sign-off record
(``weardec_5``, ``weardec_release``, ``weardec_extra_2``) still holds. The
flow's inputs are those of release 1.0. ``make final`` on the release 1.0
build folder redid its last stages and gave the ``final.def`` that
``weardec_5`` read, byte for byte, and the views are compared with
``weardec_5`` through the digest of that file. A rebuild from an empty build
folder was not repeated for 1.0.1. The release changes the following:

- Abstract: every pin lies in an opening of its own layer's obstruction,
  the pin grown by the layer's widest spacing (0.60 um on Metal2 and Metal3,
  2.00 um on TopMetal2), and other nets' metal inside an opening stays
  obstructed as drawn (``doc/integration.rst`` section 6). The read-back
  checks every pin shape against the obstructions and the GDS, and fails on
  the abstract as the router writes it, with all 231 pin shapes covered.
- Pin access: a router session placed the block in a larger top, joined a
  TopMetal2 ring to all 12 supply pins and routed a wire to each of the 219
  signal pins, with no router or DRC violation of the drawn shapes
  (``runs/pin_access.rst``). The stubs from the ring to the supply pins were
  drawn as special wires, because the grid commands could not draw them.
- Timing model: every port arc of the three Liberty models lies within
  0.105 ns of flat timing (bound 0.17 ns), apart from the arcs of
  ``scan_out`` and ``trst_n`` to ``tdo`` that the exceptions written with
  ``-to`` govern, which are listed with their size (``runs/model_check.rst``).
  The comparison fails on a model with one setup arc scaled by 1.5.
- Records: the run table names an existing record for every run.

The views of release 1.0.1 were built by ``make views THREADS=6`` at commit
6e26a75 on final-12 against ``weardec_5`` (5 min 35 s), and every read-back
check, the pin checks and the model comparison passed and failed on their
bad inputs.

Release 1.0.1 is rebuilt from its commit with ``make signoff``, which also
keeps the layout's digest beside the report, then ``make views``, ``make
pin-access`` and ``make pin-access-drc``. Release 1.0's ``make views``, by
contrast, writes the fully obstructed abstract.

11. Release 1.0
===============

Release 1.0 is layout final-12, built from RTL e61e908 with the flow at
commit 1e5e09d, and signed off at commit 91114ba, which the clean-checkout
rebuild below used. Commits up to 24dc244 change documents, records and one
comment of ``flow/pdn.tcl``, and no shape of the layout. Its figures were
55,634 placed instances, setup 0.755 ns, hold 0.098 ns and 56.22 mW
(``runs/signoff_5.rst``). The release was closed by the following runs:

- Sign-off: the whole run ``weardec_5`` gave ``SIGNOFF PASS`` and recorded
  ``runs/signoff.csv``, and ``signoff run signoff/weardec.toml --release``
  (run ``weardec_release``) passed 30 checks with nothing open
  (``runs/signoff_5.rst``, ``runs/release_1.rst``).
- Extra DRC rules: ``signoff/weardec_extra.toml`` (run ``weardec_extra_2``)
  ran the kit's 862 rules on the GDS and found no marker.
- Rebuild: ``make signoff`` in a clean checkout of commit 91114ba with an
  empty build folder rebuilt the layout, passed sign-off with the recorded
  figures and passed ``make checks`` in 26 minutes 17 seconds.
- Hand-off: ``make views`` builds the GDS, the LEF abstract, Liberty and SPEF
  for the slow, typical and fast corners, the scan-inserted netlist and its
  copy with supply ports, and a self-contained SDC for each mode, and reads
  them back against the sign-off report.

Closed in release 1.0 were the specification's targets, the outline goal,
the routing budget of the gap through macro rows 2 and 3 (``doc/plan.rst``
section 8.1, ``runs/gap.rst``), the supply stacks and pins
(``runs/grid.rst``) and the hand-off records. Its records of IR drop and
memory BIST were renewed on final-14 and are kept in the history of
``runs/ir_report.rst`` and ``runs/mbist_final.rst`` at commit 24dc244.

Release 1.0 is rebuilt in a checkout of commit 91114ba (or 24dc244) with an
empty build folder by ``make signoff``, which builds the layout and writes
``build/signoff/weardec/report.json``, then ``make views`` and
``make signoff-extra``. Its sign-off configuration has no release 1.1 goals
and its ``runs/signoff.csv`` holds final-12's figures.
