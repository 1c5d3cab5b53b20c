=====================================
Bench runs at 64 ACS units
=====================================

The block is built with 32 ACS units in both layouts, and the specification
gives equal results at 32 and 64. Up to commit 618a14f no test in ``make
ci`` built the block at 64: the sign-off command builds the bench at the
default of ``weardec`` (32), and the Viterbi unit bench, which builds both
settings, is not part of CI. The 64-unit wiring in
``rtl/weardec_viterbi_array.v`` could therefore break without a CI failure.

1. Runs at 64 units
===================

``tb/run_acs64.sh`` builds the top-level bench against a copy of the RTL in
which the default of ``ACS_UNITS`` in ``weardec`` is 64, and runs the twelve
runs of ``design.json`` at the design file's ``clk`` period. The results on
the RTL of commit aaa60ac (release 1.7's RTL) are given in the following
table.

======================  ======  ===========================================
Run                     Result  Figures
======================  ======  ===========================================
``workload``            pass    107.421 M steps/s, header 4 cycles,
                                40,283 cycles
other eleven runs       pass    header 4 cycles
======================  ======  ===========================================

The build, with four jobs, and the twelve runs took 43 s together.

2. Fault
========

``tests/faults/viterbi_half_index.patch`` changes the half of the branch
metric pairs that states 4 to 63 read at 64 units
(``INDEX0 != 2'd2`` for ``INDEX0 == 2'd2``). States whose first branch label
is 0, 2 or 3 then add the wrong branch metrics. Its results in
``tb/run_acs64.sh`` are given in the following table.

===============================  ======  ======================================
Run                              Result  First message
===============================  ======  ======================================
``frames_k7``                    fail    ``frame 0 beat 0: expected tuser 00
                                         tlast 1 tkeep 0001 tdata 00000081,
                                         seen tuser 10 tlast 1 tkeep 0001
                                         tdata 000000c1``
``frames_k3``                    pass    K=3 uses the wiring of states 0 to 3
the other ten runs               fail    beat 0 of frame 0, 1 or 3 of the run
===============================  ======  ======================================

The Viterbi unit bench (``tests/unit/viterbi/run_bench.sh clean``) also
fails with the patch, in its 64-unit cases ``clean``, ``mixed`` and
``lengths`` with codewords that differ from the model's, and passes its
32-unit cases.

Both sign-off configurations list the patch under ``[[fault]]`` with the
command ``tb/run_acs64.sh`` on run ``frames_k7``. In the CI run below the
sign-off faults check reported it as caught: "the command exited with 1 and
printed 'frame 0 beat 0: expected tuser 00 tlast 1 tkeep 0001 tdata
00000081'".

``signoff run signoff/weardec_square.toml --only lock,faults`` at commit
aaa60ac passed its faults check, 10 of 10, with the same text for this
fault.

3. CI
=====

``make ci`` runs ``tb/run_acs64.sh`` as step ``ci-acs64``. ``.ci/run`` in a
fresh clone of commit aaa60ac with an empty home folder and nothing beside
it ended with ``6 passed, 0 failed`` in 7 minutes 40 seconds: ci-bench
460 s, ci-flow 414 s, ci-units 135 s, ci-acs64 53 s, ci-top 27 s and
ci-model 13 s.

The sign-off command's mutant and coverage checks still build the block at
32 units, so they draw no mutant in the 64-unit wiring and do not count its
coverage. No layout, sign-off run or hand-off view was rebuilt, because the
RTL and the flow are unchanged.
