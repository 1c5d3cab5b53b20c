===============================================
ECO 1, error counters that stop at 65,535
===============================================

Release 1.2 changes one function of release 1.1. The error counters
``FCS_FAILS``, ``PHR_ERRORS`` and ``RS_FAILS`` stop at 65,535 and hold that
value until a core reset or a ``COUNT_CLEAR`` write, ``FRAMES`` keeps
wrapping, and an event that meets a clear is still lost
(``doc/interface.rst`` section 4). The change is made as an ECO on the
signed-off routed layout final-14 of release 1.1 (RTL e61e908, flow at
commit f3f1a11), because chip integration holds that layout's views. The
ECO layout is eco1-c. Every figure below names the run or the layout that
gave it. Power figures rest on the kit's typical Liberty views of the SRAMs
and are estimates in that sense.

1. Change and patch
===================

The RTL, reference model and test changes stand in
``eco/release_1_2.patch``, which ``make eco-src`` applies to a copy of the
tree in ``build/eco/src``. Release 1.1's files stay unchanged, so ``make
final`` still rebuilds final-14. The RTL change is three lines in
``rtl/weardec_regs_core.v``: each error counter's increment is gated by the
NAND of its 16 bits. The patch also changes the reference model, the
testbench (runs ``counters`` and ``saturation``), the unit bench of the
register file and the testbench's description, and adds
``scripts/counters_netlist.sh``. ``eco/design_eco1.json`` names the patched
RTL, model and bench for sign-off, with the twelve runs of the patched bench.

The tests of the change and where each of them runs are given in the
following table.

==========================================  =====================================  ==========================================
Test                                        Shows                                  Runs on
==========================================  =====================================  ==========================================
Unit bench of the register file             all three error counters reach         patched RTL (``make check-counters``,
(``tests/unit/regs``, patched)              65,535 and hold it, a clear from       ``make ci``)
                                            65,535 gives 0, an event and a clear
                                            in one cycle at 65,535 give 0,
                                            ``FRAMES`` wraps from 65,535 to 0
Testbench run ``saturation``                ``PHR_ERRORS`` reaches 65,535 and      patched RTL, patched synthesis netlist
                                            holds it through 3 more errors and a   and ECO netlist in sign-off (bench and
                                            frame, ``COUNT_CLEAR`` gives 0         gate-level checks, 4 starts each), ECO
                                                                                   netlist in ``make check-counters``
Testbench run ``counters``                  counts through the ports, a clear      as ``saturation``
                                            swept across a PHR error
Model tests (``model/test_model.py``)       the model's counters stop and wrap     patched model (``make ci``)
==========================================  =====================================  ==========================================

The three faults of ``eco/faults`` each undo part of the change in the
patched copy. ``FCS_FAILS`` wrapping and a clear at 65,535 that keeps the
value fail the unit bench, and ``PHR_ERRORS`` wrapping fails the sign-off
bench in run ``saturation``. Sign-off's fault check planted all three, and
``make check-counters`` runs the unit bench on each. Release 1.1's final
netlist fails the saturation run (``PHR_ERRORS`` reads 2 after 65,538
errors). Of the 30 mutants that sign-off drew over all modules, number 8
inverted a bit of ``~&phr_errors`` and was caught by run ``saturation``.

2. ECO stage
============

2.1 Patch
---------

The patched RTL is synthesized with the release's own script (44,376
cells against release 1.1's 44,222, with every register under its RTL
name). ``scripts/eco_patch.py`` then finds the patch. It simulates release
1.1's final netlist and the new netlist on 4,096 words of biased random
values at every register, memory output and input, with ``scan_en`` and
``test_mode`` at 0, and pairs registers by name. The 48 registers of the
three counters take another next state. For them it searches for points
of substitution: a net read only inside those registers' cones that, read
as a new function at those pins, gives every register its new next state.
The new function is taken from an existing net where one matches, or from
the new netlist's cone with one more gate. Gates left without a load are
removed. The patched netlist is simulated again from another seed and must
match the new netlist register by register.

The patch is given in the following table, from ``build/eco/patch/patch.rst``.

==============================================  ======
Item                                            Count
==============================================  ======
Registers with a new next state                 48
Points of substitution                          8
Cells added (eco1_cell_*)                       62
Pins of release 1.1 cells rewired               15
Cells removed (``_48978_``, ``_48979_``)        2
Cells resized                                   0
==============================================  ======

One substitution fixes 15 of the 16 ``FCS_FAILS`` registers (a counter bit
gated at the 4 pins of its carry logic), one 15 of ``RS_FAILS`` and one 13
of ``PHR_ERRORS``. Five more fix the last five registers one by one. The
added cells come from the new synthesis netlist's cones: 25 NAND2, 13 NOR2,
10 AND2, 10 inverters and 4 AND-OR gates. The two removed gates fed only the
replaced counter logic.

2.2 Layout
----------

``flow/eco_1.tcl`` runs on a copy of final-14's ``6_final.odb`` in the flow
variant ``eco1``: fill removed, incremental global routing started, the
patch applied, each new cell put at the centre of its loads and legalized
with every other cell locked, supplies connected, the wires of every
touched net removed, incremental global routing ended and detailed routing
run. Antenna repair would follow a violation, and the stage stops if the
extracted layout misses timing or a limit. Fill is placed again and the
flow's report and GDS steps write the ECO layout. The stage and the
finishing steps take about 20 seconds on 8 threads, and ``make eco-final``
from the patched RTL about 2 minutes, most of it in synthesis and the patch
search.

The router's first pass left 24 violations, which its second pass cleared;
``check_antennas`` found none, and no repair ran. The patch's cells lie
within 145 by 64 um beside the counter registers (picture below,
``make eco-report``: patch cells red, their nets by layer).

.. image:: eco_1.png
   :width: 640
   :alt: patch cells of ECO 1 and their wires

The layers whose drawing differs from final-14 are given in the following
table (``scripts/mask_layers.py``, from the two DEFs). The special wiring,
and with it the power grid, is unchanged.

=================================  ===============================================
Layers                             Change
=================================  ===============================================
Base layers to Metal1 of cells     62 cells added, 2 removed, fill in their rows
                                   (112 fill cells differ)
Metal1, Via1, Metal2               135 nets
Metal3, Via2                       123 nets
Metal4, Via3                       53 nets
Metal5, Via4                       15 nets
TopVia1, TopMetal1, TopVia2,       unchanged
TopMetal2
=================================  ===============================================

The earlier placements of the same patch are kept in section 6.

3. Sign-off
===========

``signoff run signoff/weardec_eco1.toml --record`` on eco1-c (run
``weardec_eco1_3``) gave ``SIGNOFF PASS``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 64 s
   PASS  slack        84 of 84 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  frozen       9 of 9 items passed, 236 s
         note: placement: frozen.except allows 2 changes
   PASS  gatesim      24 of 24 items passed, 369 s
   PASS  power        5 of 5 items passed, 525 s
   PASS  mutants      2 of 2 items passed, 656 s
   PASS  ir           2 of 2 items passed, 666 s
   PASS  lvs          13 of 13 items passed, 911 s
   PASS  drc          3 of 3 items passed, 913 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 103 s
   SIGNOFF PASS weardec_eco1: 31 passed; not applicable: rebuilt, levels, record

The configuration includes the locked limits, names the patched RTL's
netlist as ``files.synth`` and freezes ports, pins, pin order, outline,
clock tree and placement against final-14's DEF, with the two removed
gates listed under ``except``, and TopMetal1 and TopMetal2 under
``layers``. Its goals are those of release 1.1 and the patch's own.

The figures of eco1-c against final-14 are given in the following table
(``weardec_7`` on final-14, ``weardec_eco1_3`` on eco1-c).

=====================================  ==================  ==========  ==========
Figure                                 Bound               final-14    eco1-c
=====================================  ==================  ==========  ==========
Cells added (frozen)                   at most 100                     62
Cells removed, resized, moved                                          2, 0, 0
Nets rerouted (frozen)                 at most 500                     135
Placed instances                       at most 52,500      52,173      52,233
Cell area (um2)                                            901,421     902,007
Wire length (m)                                            3.1019      3.1046
Setup slack, slow, func and mbist      at least 0.60 ns    0.898 ns    0.898 ns
Setup slack, slow, scan modes          at least 0.60 ns    1.928 ns    1.928 ns
Hold slack, fast, every mode           at least 0          0.071 ns    0.071 ns
Clock skew, slow (own check)           at most 0.6 ns      0.276 ns    0.276 ns
Hold buffers (own check)               under 8%            1.34%       1.34%
Clock network power, workload, typ     at most 8.8 mW      7.89 mW     7.89 mW
Total power, workload, typ             at most 56.22 mW    53.76 mW    53.76 mW
Static drop, VDD / VSS                 1.6%                0.38/0.42%  0.38/0.42%
Mutants caught, all / control          85% / 70%           90% / 85%   90% / 85%
=====================================  ==================  ==========  ==========

The patch adds 586 um2 of cells and 2.75 mm of wire, and leaves timing,
power and drop within a few tenths of a percent of final-14's. The clock tree
is frozen and unchanged, so skew, insertion and clock slew stay as they
were.

The worst paths through the patch cells, timed with the sign-off run's
parasitics and 5% derates in the functional mode (``make eco-report``),
have 3.14 ns of setup slack at the slow corner (into ``FCS_FAILS`` bit 14)
and 0.31 ns of hold slack at the fast one (into ``RS_FAILS`` bit 0).

4. Checks
=========

``make eco-checks`` passed on eco1-c in 8 minutes 34 seconds. It runs the
release's own checks on the ECO layout's netlist and layout (``make checks``
with the ECO results and the patched RTL), ``make check-eco-sim``,
``make equiv-eco`` and ``make check-counters``. Its results are given in the
following table.

=====================================  ====================================================
Check                                  Result on eco1-c
=====================================  ====================================================
Reset X check, RTL and netlist         pass, 4 cases each
Scan flush                             pass, 16 chains (14 of 509 flops, 500, 59), 0
                                       mismatches
Memory BIST on the netlist             6 of 6 runs pass
Clock report                           skew 0.276 ns over all ``clk`` sinks at the slow
                                       corner, 0.129 ns at the fast one,
                                       ``s_axil_aclk`` 0.051 ns ahead of ``clk``
Hold buffers                           1.34% of cell area
Bad inputs                             each of the 7 fails as it must
Register comparison (``eco_patch``)    7,870 registers take the same next state as in
                                       the patched RTL's netlist on 4,096 words; release
                                       1.1's netlist fails with 48
Equivalence (the project's tool)       equivalent to the patched RTL, functional mode
Unit bench, patched RTL                pass, both clock phases
Faults in the unit bench               each of the 3 fails it
Saturation run on the ECO netlist      pass, 1,640,186 cycles; release 1.1's netlist fails
=====================================  ====================================================

5. Release bars, rebuild and hand-off
=====================================

``signoff run signoff/weardec_eco1.toml --release`` (run
``weardec_eco1_release``) passed with nothing open, its record check
comparing eco1-c's figures with those that ``weardec_eco1_3`` wrote:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1094 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          13 of 13 items passed, 1095 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 106 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS weardec_eco1: 32 passed; not applicable: rebuilt, levels

The kit's extra DRC rules ran on eco1-c's GDS with
``signoff run signoff/weardec_extra.toml -D build=DIR --only drc``, where DIR
held eco1-c's DEF, GDS and netlist under the names that configuration reads
(run ``weardec_eco1_extra``, 36 minutes). The drc check passed and the
deck's reports hold 862 rule categories with no item, as on final-14. The
SRAMs were read as black boxes, and density was not checked.

``weardec_eco1_3`` read eco1-c as the ECO stage wrote it before commit
1239d06 made the patch's order of statements independent of hashing. That
layout has the same cells, places and wiring as eco1-c; only the order in
which three nets list their pins differs in the DEF. ``weardec_eco1_release``
and the rebuild below read eco1-c itself, byte for byte.

``make signoff`` ran in a fresh clone of commit d5f6f9d with an empty build
folder. It synthesized the RTL, built final-14, signed it off with release
1.1's configuration and ran ``make checks``, then applied the patch, built
the ECO, signed eco1-c off with ``signoff/weardec_eco1.toml`` and ran
``make eco-checks``. It ended with exit 0 after 50 minutes 43 seconds (20:44
to 21:35, on a machine shared with the release run, the views and the extra
DRC rules):

.. code-block:: text

   SIGNOFF PASS weardec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   bad_inputs: 0 of 7 checks did not fail as they must
   SIGNOFF PASS weardec_eco1: 31 passed; not applicable: lock, rebuilt, levels
   bad_inputs: 0 of 7 checks did not fail as they must
   PASS  eco_patch: 7870 registers take the same next state on 4096 words
   PASS  fault counters_wrap_phr fails the unit bench
   PASS 6_final saturation (1640186 cycles, 89 s)

Its ``final.def`` of final-14 has final-14's digest (c12085bc...) and its
ECO ``final.def`` eco1-c's (75eaefe7...), so the clone rebuilt both layouts
byte for byte. Both record checks passed. The lock check has nothing to
compare in a clone outside the project's workspace, so it is not applicable
there; it passed in ``weardec_eco1_3`` and ``weardec_eco1_release``. Later
commits change records and documents only.

``make eco-views`` at commit d5f6f9d built the views of eco1-c against
``weardec_eco1_release`` (views ``views_eco1c``, 6 minutes 23 seconds on 6
threads). Every read-back check passed, with the slack of all four modes at
all three corners within 1 ps of the sign-off run's, the model comparison
passed with a worst arc 0.084 ns from flat timing (``scan_in[12]`` setup,
slow corner, bound 0.17 ns), and each check failed as it must on its bad
input. The abstract equals final-14's. ``make ir-report``,
``make idle-power`` and ``make power-groups`` on ``weardec_eco1_3`` renewed
``runs/ir_report.rst`` and the figures of ``doc/integration.rst``, and
``runs/mbist_final.rst`` was renewed from the memory BIST runs of
``make eco-checks``. The pins and supply pins are final-14's, which the
frozen check confirms, so the pin access records of release 1.1 still hold.

6. Runs
=======

Three placements of the same patch were laid out and signed off. They are
given in the following table.

======  =========================================  =========  ======================  ==========================
Layout  New cell placed at the centre of           Span (um)  Sign-off run            Result
======  =========================================  =========  ======================  ==========================
eco1-a  every pin on its nets                      486 x 129  ``weardec_eco1_1``      every check passed but
                                                                                      record, which had no rows
eco1-b  the drivers of its inputs and its loads    790 x 219  ``weardec_eco1_2``      ``SIGNOFF PASS``
eco1-c  its loads                                  145 x 64   ``weardec_eco1_3``      ``SIGNOFF PASS``
======  =========================================  =========  ======================  ==========================

Eco1-a and eco1-b put an inverter of ``ev_rs_fail`` about 450 and 750 um
from the counters, towards the decoder that drives it. Both met every
check, but the patch then spread over a third of the die's width. Placing each cell
among its loads keeps the patch together, and the nets from afar already
end at the counters.

7. Not checked
==============

- ``FCS_FAILS`` and ``RS_FAILS`` at their limit, ``FRAMES`` wrapping and
  an event and a clear in one cycle at 65,535 are tested on the RTL alone,
  in the unit bench of the register file, since 65,536 frames through the
  ports take far longer than any run. On the ECO netlist they rest on the
  equivalence checks.
- The patch's points of substitution are found by simulation of random
  words, which proves nothing by itself. The sign-off equivalence check and
  the project's equivalence tool prove the ECO netlist against the patched
  RTL.
- The stage's antenna repair and its stop on a missed limit did not act on
  this patch, which needed neither, so those branches have not run.
- Power and drop are taken at the typical corner on the simulated workload,
  with the SRAMs' share from the kit's Liberty views, an estimate. No
  dynamic drop was computed.
- Noise on the rerouted nets was not analysed, and sign-off has no such
  check.
