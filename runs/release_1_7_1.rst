=======================
Release 1.7.1 runs
=======================

Release 1.7.1 sets the TopMetal2 edge strap pairs of the supply grid 5 um
apart, as the kit's recommended rule TM2.bR asks, and lays both layouts out
again from release 1.7's RTL (commit b4b627b): final-19 for the 3:2 block
and square-5 for the square derivative. Outlines, signal pins, supply pin
centres, limits, constraints and identifiers are those of release 1.7. Both
layouts were built by the flow at commit 8b791d6 in
``/var/cache/weardec/main``, and every sign-off run used ``signoff 1.6d``.

1. The edge strap pairs
=======================

Rule TM2.bR of the kit asks for 5.0 um of space beside a TopMetal2 line
wider than 5.0 um where the two run side by side for more than 50.0 um. The
grid of releases 1.0 to 1.7 ran a pair of 10 um TopMetal2 straps along the
north and the south edge, VDD outside VSS, 2 um apart. VDD's outer strap is
opened in front of each VSS pin, so each outer strap stands in four pieces
of up to 712 um beside the unbroken VSS strap.

``scripts/wide_space.py`` measures the rule on a GDS or a DEF. It takes the
parts of TopMetal2 wider than 5 um, finds every space under 5 um with a
parallel run of more than 50 um, and keeps those beside a wide part. On the
layouts of commit d6b6ce4, rebuilt with the same DEF and GDS digests as
final-18 and square-4, it gave the following places, which are the centres
of the gaps between the straps:

=========  =======  ==============================================================
Layout     Places   Centres (um)
=========  =======  ==============================================================
final-18   8        x 305.92, 952.56, 1714.56 and 2171.82, at y 18.34 and 1495.00
square-4   6        x 242.56, 741.36 and 1334.40, at y 18.34 and 1748.26
=========  =======  ==============================================================

On the square the easternmost VDD piece of each edge runs beside the VSS
strap for 38 um only, under the rule's 50 um. The sign-off command's DRC reported
none of these places. The kit's KLayout deck, run with its recommended rules
on (``run_drc.py --table=topmetal2``), logged "Executing rule TM2.bR" and
found no marker on final-18's GDS (126 s) nor on a GDS of two 10 um lines
2 um apart over 200 um (``scripts/wide_pair_gds.py``). The deck measures all
of TopMetal2 against its wide parts as a second layer, and two wide lines
side by side give it no marker.

VSS's edge straps now lie 3 um further into the block, 5 um from VDD's, and
the VSS pins reach 3 um further in from the same die edge (``flow/pdn.tcl``,
``doc/integration.rst`` section 5). VDD's straps, the pins' centres and the
2.2 um cross straps stay where they were, so only VSS's TopMetal2 wiring and
its TopVia2 cuts changed. A first build that let the cross straps move 3 um
with the pair also changed VDD's wiring and failed the frozen check on both
nets; it was replaced after its sign-off runs. The frozen check of
``signoff/weardec.toml`` now lets VSS's TopMetal1 and TopMetal2 wiring
differ from release 1.2's layout, with that reason, and still holds VDD's,
the ports, pins, pin order and outline.

``make checks`` runs the measurement on each final GDS (``check-wide-space``)
and CI on each placed layout (``check-wide-space-placed``). Each must then
fail on the 2 um pair with one place and pass on the same lines 5 um
apart. On the layouts of release 1.7.1 it reads as follows:

.. code-block:: text

   wide_space.py: 6_final.gds, top weardec: 48 TopMetal2 polygons, 10 wider than 5.0 um
   PASS  TM2.bR  0 places under 5.0 um beside a line wider than 5.0 um over more than 50.0 um in weardec
   wide_space.py: 6_final.gds, top weardec: 55 TopMetal2 polygons, 10 wider than 5.0 um
   PASS  TM2.bR  0 places under 5.0 um beside a line wider than 5.0 um over more than 50.0 um in weardec

2. Layouts
==========

Both layouts come from one synthesis of the RTL at commit b4b627b, whose
netlist has 44,462 cells as in release 1.7. Square-5 equals square-4 in its
cells, their places and every signal and clock wire. Its DEF differs only
in VSS's special wiring and pins. The placed layout of final-19 equals
final-18's in the same way, but from the clock tree stage on the flow took
other choices: one cell stands elsewhere after the tree's repair, the
repair on global routes inserted and sized other buffers, and the two
final DEFs differ in 473 and 467 component lines (final-18, final-19), none
of them a flip-flop or a test clock multiplexer. The supply wiring is the
only input that changed, and how it reaches those choices was not traced.
Both global routes end as in release 1.7, with 1 track of overflow on 1
gcell edge on final-19 and 117 tracks on 33 edges on square-5, and
detailed routing ends clean.

3. Sign-off
===========

``signoff run signoff/weardec.toml --record`` on final-19 (``weardec_12``)
and ``signoff run signoff/weardec_square.toml --record`` on square-5
(``weardec_square_7``) ran side by side and ended as follows:

.. code-block:: text

   weardec_12
   PASS  bench        17 of 17 items passed
   PASS  slack        84 of 84 items passed
   PASS  frozen       7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS weardec: 31 passed; not applicable: rebuilt, levels, record

   weardec_square_7
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS weardec_square: 30 passed; not applicable: frozen, rebuilt, levels, record

Their figures were committed to ``runs/signoff.csv`` (commit d93eb82), and
the release runs then read them. ``signoff run signoff/weardec.toml
--release`` on final-19 (``weardec_release21``) gave ``SIGNOFF PASS`` with
32 checks and ``signoff run signoff/weardec_square.toml --release`` on
square-5 (``weardec_square_release7``) gave ``SIGNOFF PASS`` with 31
checks, both with nothing open. Their ``record`` checks found every figure
within its tolerance of the committed rows, and each noted that the kit's
extra DRC rules are left out of a release of over 10,000 cells.

The first build's plain sign-off runs, made before the frozen check's
exception was written, gave ``SIGNOFF FAIL`` on ``weardec`` with
``frozen`` failing on VDD and VSS in TopMetal1 and TopMetal2 and every
other check passing, the ``record`` check among them, and ``SIGNOFF PASS``
on ``weardec_square``.

4. Figures against release 1.7
==============================

The figures of the new layouts and of the layouts they replace are given in
the following table, from the sign-off runs ``weardec_12``,
``weardec_square_7``, ``weardec_11`` (final-18) and ``weardec_square_6``
(square-4).

=====================================  ============  ============  ============  ============
Figure                                 final-18      final-19      square-4      square-5
=====================================  ============  ============  ============  ============
Cells after synthesis                  44,462        44,462        44,462        44,462
Setup slack, slow, all modes (ns)      0.880         0.883         0.874         0.874
Hold slack, fast, all modes (ns)       0.064         0.067         0.038         0.038
Clock skew, clk (ns)                   0.281         0.244         0.197         0.197
Placed instances                       53,031        53,025        52,878        52,878
Spare cells (clusters)                 628 (36)      628 (36)      672 (39)      672 (39)
Cell area (um2)                        913,022       913,215       918,130       918,130
Wire length (mm)                       3,136         3,132         3,385         3,385
Clock power, workload (mW)             7.86          7.85          8.24          8.24
Power, workload, typ (mW)              53.93         53.92         55.36         55.36
Static drop, VDD / VSS                 0.37%/0.35%   0.37%/0.36%   0.37%/0.37%   0.37%/0.37%
Busiest via stack, VDD / VSS           54.6%/62.0%   55.1%/57.7%   61.5%/82.6%   61.5%/82.6%
TopMetal2 space, TM2.bR places         8             0             6             0
Router violations, antennas            0, 0          0, 0          0, 0          0, 0
=====================================  ============  ============  ============  ============

The square's VSS drop fell from 4.44 to 4.42 mV with the moved straps, and
its other figures are square-4's. On final-19 the worst setup path is
again the read data of ``u_sb1.u_ram`` to ``u_input.u_fifo.dout1[10]``
(0.883 ns) and the worst hold path ``u_viterbi.u_array.g_shared.decisions[24]``
to ``u_sv1.u_ram`` data input 56 (0.067 ns). The figures are typical-corner
power and drop with the SRAMs' share estimated from the kit's Liberty views.

5. Project checks
=================

``make checks`` passed on final-19 and ``make OUTLINE=square checks`` on
square-5 after the record runs, with every bad input failing as it must,
the new ``check-wide-space`` among them. The figures are given in the
following table.

==========================================  ================  ================
Figure                                      final-19          square-5
==========================================  ================  ================
Hold buffers, share of cell area            1.59%             0.87%
Spare cells, clusters                       628, 36           672, 39
Flip-flop to a full cluster, worst          238.8 um          240.0 um
Own-tree spare flip-flop, worst             937.2 um (not     361.3 um
                                            held)
``s_axil_aclk`` minus ``clk``, slow / fast  +0.055 / -0.005   -0.042 / +0.016
Test clock groups spread, slow / fast       0.136 / 0.014     0.061 / 0.056
TopMetal2 space (TM2.bR)                    0 places          0 places
Row 2 west column, Metal4                   -                 58 of 59 (98.3%)
==========================================  ================  ================

6. Hand-off records
===================

The hand-off records of both layouts were renewed, as given in the
following table.

==============================  ================================  ================================================
Record                          Run                               Result
==============================  ================================  ================================================
Views, read-back                ``make views``, ``make            45 of 45 checks pass on each layout, slack
                                OUTLINE=square views``            within 1 ps (final-19) and 3 ps (square-5)
                                                                  of sign-off; the three bad inputs fail, the
                                                                  report copy on its digest
Timing models                   the model comparison of ``make    pass at all three corners, worst 0.038 ns on
                                views``                           final-19 and 0.036 ns on square-5 against
                                                                  the 0.17 ns bound; the bad input fails
Pin access trial and DRC        ``make pin-access-drc`` on        12 of 12 supply and 219 of 219 signal pins
                                final-19                          joined, 0 router violations, 4 pins beside
                                                                  other metal; the kit's deck found no marker
                                                                  on the merged top (``runs/pin_access.rst``)
IR records and drop maps        ``make ir-report``                ``runs/ir_report.rst``,
                                                                  ``runs/ir_report_square.rst``
Integration datasheet           ``weardec_12``,                   ``doc/integration.rst``
                                ``weardec_square_7``
Layout pictures                 ``scripts/layout_image.tcl``      ``runs/routed.png``, ``runs/routed_square.png``
==============================  ================================  ================================================

The kit's extra DRC rules, which a release run of over 10,000 cells leaves
out, ran on both GDS files as sign-off's ``drc`` check alone, with
``signoff run signoff/weardec_extra.toml -D build=DIR --only drc`` and its
square counterpart: ``weardec_extra_19`` on final-19 in 2,394 s and
``weardec_square_extra_5`` on square-5 in 2,071 s, side by side and beside
the pin access DRC. Each passed with no marker in any of the deck's 862
rules. The same deck had found no marker on final-17 either
(``weardec_extra_17``), whose edge straps stood 2 um apart, so the extra
rules do not cover rule TM2.bR (section 1).

7. Rebuild from a clean checkout and CI
=======================================

``make BUILD=DIR signoff`` was run in a fresh clone of commit d93eb82, whose
RTL, constraints, flow and sign-off configuration equal those of the
release commit 6ee95e3, with an empty build folder outside the clone and
an empty home folder. It synthesized once, built both layouts side by
side, signed each off and ran the project's checks on each, every bad input
failing as it must, and ended with exit status 0 in 43 minutes 32 seconds,
beside the two extra-rules DRC runs for its first half. The sign-off lock
check had nothing to compare in the clone and was not applicable. The
results are given in the following table.

==========  ==========================  ===========  ===========  ======================
Layout      Sign-off                    DEF          GDS          Same as
==========  ==========================  ===========  ===========  ======================
final-19    SIGNOFF PASS, 31 checks     a1cf1d21     f4d8d4ee     ``weardec_12``'s
                                                                  layout, byte for byte
square-5    SIGNOFF PASS, 30 checks     1b3f416c     a81fbe4e     ``weardec_square_7``'s
                                                                  layout, byte for byte
==========  ==========================  ===========  ===========  ======================

``.ci/run`` in a fresh clone of commit d93eb82 with an empty home folder,
beside the pin access DRC and the two extra-rules DRC runs, ended with ``6
passed, 0 failed`` in 7 minutes 58 seconds: ci-bench 478 s, ci-flow 457 s,
ci-units 172 s, ci-acs64 61 s, ci-top 34 s and ci-model 14 s. Its placed
DEFs of both layouts equal those of final-19 and square-5 byte for byte,
and ``check-wide-space-placed`` passed on both and failed as it must on the
2 um pair. ``.ci/run`` in a fresh clone of commit ba657a5, which adds only
documents, with an empty home folder and nothing beside it ended with ``6
passed, 0 failed`` in 6 minutes 44 seconds: ci-bench 404 s, ci-flow 386 s,
ci-units 124 s, ci-acs64 53 s, ci-top 30 s and ci-model 14 s.

8. Failed or unchecked
======================

- The kit's KLayout deck does not report rule TM2.bR for two wide
  TopMetal2 lines side by side, and the sign-off DRC does not report it
  either, so the rule rests on ``scripts/wide_space.py`` alone. The other
  recommended rules of the kit (npn13G2.bR, Pad.fR, MIM.gR) concern devices
  that the block does not hold and were not measured.
- The frozen check no longer compares VSS's TopMetal1 and TopMetal2 wiring
  with release 1.2's layout.
- Why the 3:2 flow took other choices from the clock tree stage on, when
  only the supply wiring above Metal5 changed, was not traced.
- Square-5's row 2 west column carries 58 nets on its 59 derated Metal4
  tracks (98.3%), over the 95% rule of ``doc/plan.rst`` section 13.5, as
  square-4 did.
- The items of ``runs/release_1_7.rst`` section 10 stand, but for the kit's
  extra DRC rules, which now ran on both layouts (section 6).
- The pin access trial was run on final-19 only. Square-5's abstract,
  whose VSS pins are 3 um longer than square-4's, was not tried, and the
  pin access picture and ``runs/pin_access_square.rst`` are square-4's and
  final-18's.
