==================================================
Memory BIST on the square derivative's netlist
==================================================

The memory BIST was run on the final netlist of layout square-4, the square
derivative ``weardec_square`` of the release 1.7 RTL (flow at commit
c735049), whose sign-off run ``weardec_square_6`` gave SIGNOFF PASS. The
netlist is the flow's ``6_final.v`` of square-4 (52,887 instances),
written by the same finishing step as the DEF that sign-off read. The runs
were made by ``make OUTLINE=square check-mbist``
(``scripts/mbist_netlist.sh``) with the simulator that ``tools/flow.mk``
names and the bench of commit 5da8624, which expects ``IDCODE`` 0x35744001.
All six runs passed. The tables below were written from the run logs by
``scripts/mbist_report.py LOG_DIR runs/mbist_square_tables.rst --netlist
NAME --commit HASH`` and are included from ``runs/mbist_square_tables.rst``,
so the 3:2 block's record (``runs/mbist_final.rst``) is left as it is. The
run that made them is the following.

.. include:: mbist_square_tables.rst
   :start-after: .. begin run
   :end-before: .. end run

The bench, the fault models, the prediction of each result and the count
of a run's length are those of ``runs/mbist_final.rst`` section 1. The
results on square-4 and on final-18 are given in the following table.

===============================  ==============  ==============
Figure                           square-4        final-18
===============================  ==============  ==============
Instances in ``6_final.v``       52,887          53,040
Runs passed                      6 of 6          6 of 6
Full run, both algorithms        7,191 cycles    7,191 cycles
Go/no-go run                     574 cycles      574 cycles
Results equal to prediction      16 of 16        16 of 16
BIST_STATUS of ``faults_all``    0x7FEC          0x7FEC
===============================  ==============  ==============

Every length, status and result read through the TAP is the same on both
netlists, and the generated tables differ from final-18's in their run line
alone. The timing of the BIST at 8.68 ns is judged by sign-off in mode
``mbist``, which passed in ``weardec_square_6`` with 0.874 ns of setup
slack at the slow corner and 0.038 ns of hold slack at the fast one.

1. Runs
=======

The runs are given in the following table. BIST_STATUS holds DONE in bit 2,
FAIL in bit 3 and the failed memories in bits 14 to 5.

.. include:: mbist_square_tables.rst
   :start-after: .. begin runs
   :end-before: .. end runs

2. Faults
=========

The faults put into the memories are given in the following table.

.. include:: mbist_square_tables.rst
   :start-after: .. begin faults
   :end-before: .. end faults

3. Results
==========

The results read through the TAP and those predicted are given in the
following table, for every memory with a failure. Memories without a
failure read 0, as predicted, in every run.

.. include:: mbist_square_tables.rst
   :start-after: .. begin results
   :end-before: .. end results

4. Log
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

.. include:: mbist_square_tables.rst
   :start-after: .. begin log
   :end-before: .. end log

5. Bad inputs
=============

``scripts/mbist_report.py`` failed, as it must, on a copy of the square-4
logs with the checkerboard run's length raised by one cycle (``1 runs did
not pass``) and on a copy with the log of ``march_masked`` removed (``no
log of run march_masked``). The check's two bad inputs of the RTL
(``runs/mbist_final.rst`` section 6) do not depend on the layout and were
not run again for this record.

6. What this run leaves out
===========================

The limits of ``runs/mbist_final.rst`` section 7 apply unchanged. The
faults are stuck-at bits only, the simulation has no delays, the go/no-go
run has one fault, no run is stopped by STOP, ``trst_n`` or a core reset,
and the only partial memory mask is SB0, SB1, CW0 and CW1. The BIST runs
of the checks after ``weardec_square_2`` were made on the netlist of the
earlier layout square-1 and are not part of this record.
