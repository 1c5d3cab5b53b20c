======================================
Memory BIST on the final netlist
======================================

The memory BIST was run on the final netlist of layout final-18 of release
1.7 (``6_final.v``), whose RTL carries the input stage's mended BIST hold
and the release 1.5 identifiers. The runs were those of ``make
check-mbist`` in the ``make checks`` of final-18 before its sign-off run
``weardec_11``, which runs ``scripts/mbist_netlist.sh``, whose bench expects
``IDCODE`` 0x35744001, with the simulator that ``tools/flow.mk`` names. The
testbench and scripts were those of commit 5da8624. All six runs passed. The tables below were
written from the run logs by
``scripts/mbist_report.py LOG_DIR runs/mbist_final_tables.rst --netlist NAME --commit HASH``
and are included from ``runs/mbist_final_tables.rst``. The run that made
them is the following.

.. include:: mbist_final_tables.rst
   :start-after: .. begin run
   :end-before: .. end run

The earlier records ran the same six runs on layouts final-11, final-12,
final-14, eco1-c, final-15 and eco2. The netlists differ in their ties,
buffers and sizing, which each layout sets, as the instance counts show,
and final-15 adds the spare cells, none of them in the BIST or its memory collars. Eco2
has final-15's cells, 11 spares of which are connected outside the BIST,
final-17 is laid out again from the release 1.5 RTL and final-18 from the
release 1.7 RTL. The results on all eight are given in the following table.

===============================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Figure                           final-11        final-12        final-14        eco1-c          final-15        eco2            final-17        final-18
===============================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Instances in ``6_final.v``       55,080          55,636          52,172          52,232          53,052          53,052          52,895          53,040
Runs passed                      6 of 6          6 of 6          6 of 6          6 of 6          6 of 6          6 of 6          6 of 6          6 of 6
Full run, both algorithms        7,191 cycles    7,191 cycles    7,191 cycles    7,191 cycles    7,191 cycles    7,191 cycles    7,191 cycles    7,191 cycles
Go/no-go run                     574 cycles      574 cycles      574 cycles      574 cycles      574 cycles      574 cycles      574 cycles      574 cycles
Results equal to prediction      16 of 16        16 of 16        16 of 16        16 of 16        16 of 16        16 of 16        16 of 16        16 of 16
BIST_STATUS of ``faults_all``    0x7FEC          0x7FEC          0x7FEC          0x7FEC          0x7FEC          0x7FEC          0x7FEC          0x7FEC
===============================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============

Every length, status and result read through the TAP is the same on the
eight netlists, as the function of the BIST does not depend on the layout.
From final-14 on the SRAMs' constant BIST and mask pins share tie cells, up
to 8 pins a tie, and the runs read the same results.

1. Set-up
=========

``tests/checks/mbist_netlist_tb.sv`` drives ``weardec`` through its pins
alone. ``clk`` runs at 8.68 ns (115.2 MHz), ``s_axil_aclk`` at twice that
period, and ``tck`` at 50 ns with a phase that drifts against ``clk``. After
every reset is released, the bench moves the TAP to Run-Test/Idle, reads
IDCODE, and writes BIST_CTRL with the run's algorithms, memory mask, GO_NO_GO
and START. It polls BIST_STATUS until DONE is set, then selects each of the
ten memories with BIST_SELECT and reads its BIST_RESULT. Every read goes
through ``tdi`` and ``tdo``.

The netlist runs on the kit's cell models without delays, so each BIST
operation takes one ``clk`` cycle at the 8.68 ns period but no path delay is
simulated. Timing at that speed is judged by sign-off in mode ``mbist``. The
run ``clean_kit`` uses the kit's SRAM models. The others use the models in
``tests/models/``, which behave as the kit's and take stuck-at faults from
``+mbist_fault``.

The bench predicts every result. It steps the algorithm elements of the
specification over the depth ``D`` of the deepest selected memory (512 when
SB0, SB1, FB0 or FB1 is selected) and applies the stuck bits to each read.
A go/no-go run still issues and compares the four reads that follow the
first failing one. The length of a run is counted as the ``clk`` cycles with
``sym_ready`` low, sampled on the falling edge, and must form one period of
exactly the issued operations plus 23 cycles. These are the 21 cycles that
the specification adds to the operations (8 of idle core before the grant, 3
after BIST_EN rises, 1 to end, 6 to drain the collars and 3 after BIST_EN
falls) and the 2 more for which ``sym_ready`` is held low around them.

2. Runs
=======

The runs are given in the following table. BIST_STATUS holds DONE in bit 2,
FAIL in bit 3 and the failed memories in bits 14 to 5.

.. include:: mbist_final_tables.rst
   :start-after: .. begin runs
   :end-before: .. end runs

Both algorithms take ``14 D`` operations, March C- alone ``10 D`` and the
checkerboard alone ``4 D``, with ``D`` = 512 in every run here. Counted from
0, the go/no-go run first fails on operation 546, the read of address 17 in
March C-'s second element (512 writes, then two operations per address), so
551 operations are issued.

3. Faults
=========

The faults put into the memories are given in the following table. Every
macro type gets stuck-at-0 and stuck-at-1 bits, at the first and last
address, in the highest and lowest data bit, and in one case at every
address.

.. include:: mbist_final_tables.rst
   :start-after: .. begin faults
   :end-before: .. end faults

4. Results
==========

The results read through the TAP and those predicted are given in the
following table, for every memory with a failure. Memories without a failure
read 0, as predicted, in every run.

.. include:: mbist_final_tables.rst
   :start-after: .. begin results
   :end-before: .. end results

A bit stuck at 1 at one address fails the three ``r0`` reads of March C- and
one checkerboard read, so its count is 4. A bit stuck at 0 fails the two
``r1`` reads and one checkerboard read, so its count is 3. The bit of SV2
stuck at every address saturates the count at 255. In the checkerboard run
the first failures of CW1 and FB0 come from port B, which serves the
checkerboard reads of a two-port memory. In the masked run the fault in SV2
is in a memory that is not selected, and nothing is recorded for it.

5. Log
======

The script printed the following lines:

.. code-block:: text

   PASS 6_final clean_kit (done after 63.5 us (41 status reads), 7191 cycles, 0 faults)
   PASS 6_final clean_model (done after 63.5 us (41 status reads), 7191 cycles, 0 faults)
   PASS 6_final faults_all (done after 63.5 us (41 status reads), 7191 cycles, 10 faults)
   PASS 6_final checkerboard (done after 20.1 us (13 status reads), 2071 cycles, 3 faults)
   PASS 6_final march_masked (done after 46.5 us (30 status reads), 5143 cycles, 3 faults)
   PASS 6_final go_no_go (done after 6.2 us (4 status reads), 574 cycles, 1 faults)
   mbist_netlist 6_final: 0 of 6 runs failed

The log of the go/no-go run contains these lines:

.. include:: mbist_final_tables.rst
   :start-after: .. begin log
   :end-before: .. end log

The time to DONE includes the TAP accesses and the status polls at 20 MHz,
so the cycle count is the measure of a run's length.

6. Bad inputs
=============

The check's two bad inputs change the RTL, so they run on the RTL and do not
depend on the layout. Both were run again with the scripts of commit
eac0524, each in its own ``CHECK_WORK`` folder, and both failed as they
must. On final-14, final-15, final-17 and final-18 ``make checks``, and on eco1-c and
eco2 the checks of those ECOs, ran them again, and both failed as they must
each time.
``tests/cases/checks/mbist_netlist_saturation.sed`` stops the fail
count at 254, and the run ``faults_all`` then failed with
``MBIST error: sv2 result: ... count 254, expected ... count 255``.
``tests/cases/checks/mbist_netlist_flush.sed`` lengthens the collars' drain
by one cycle, and the run ``clean_model`` then failed with ``MBIST error:
length 7192 cycles in 1 periods of sym_ready low, 7191 cycles in 1 period
expected``. ``scripts/mbist_report.py`` failed, as it must, on a copy of the
final-15 logs with the checkerboard run's length raised by one cycle
(``1 runs did not pass``) and on a copy with the log of ``march_masked``
removed (``no log of run march_masked``), as it had on the final-12 and
eco1-c logs.

7. What this run leaves out
===========================

- The fault models inject stuck-at bits only. Transition, coupling and
  address decoder faults are not modelled.
- The simulation has no delays, so it shows the BIST's function at the
  8.68 ns period and not its timing.
- The go/no-go run has one fault. A second memory that fails within the four
  reads behind the first failure is not exercised on the netlist.
- No run is stopped by STOP or by ``trst_n``, and no core reset is applied
  during a run.
- The only memory mask tried besides all ten is SB0, SB1, CW0 and CW1. A mask
  of 256-word memories alone, which shortens the sweep to ``D`` = 256, is not
  run on the netlist.
