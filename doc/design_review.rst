====================================
Wear-DEC design review: findings
====================================

1. Scope
========

The architecture was reviewed against the requirements before design work
began, and a second set of cases was worked through the plan afterwards.
Section 13 of the plan, added for the square derivative, had a review of its
own (section 4). Each finding below was shown with a failing case. The plan
was changed as the table states, and the last column names the bench run or
layout run that must show the fix. Bench runs are named by their plusargs
(``+test=NAME``).

2. Findings of the first review
===============================

The findings of the first review are given in the following table.

====  ==========================================  ========  ==============================================  ==================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ==================================
R1    The compare at step t decides the bit       serious   The margin of step t is credited to bit         ``rs_errors``: errors in chosen
      leaving the encoder. Crediting its margin             t-(K-1), and symbol m takes the steps that      symbols, decoded only with the
      to the symbol holding step t erases the               decide its own bits. A list closes K-1 steps    right erasures, K=7 and K=3
      next symbol instead, so four wrong symbols            after its codeword, the tail closing the last.
      give 4 errors and 4 wrong erasures
      (12 > 8) and the codeword fails or is
      miscorrected.
R2    A block of 256 steps holds parts of up to   serious   CW0 and CW1 form one ring of eight codeword     ``workload`` and ``backpressure``,
      three codewords. With even codewords in               slots, freed after the RS decoder's last read.  every frame against the model
      CW0 and odd ones in CW1, codeword 2                   The Viterbi stalls when no slot is free.
      overwrites codeword 0 while the RS
      decoder still reads it.
R3    After a K=7 frame the gated ACS units keep  serious   The minimum tree carries a valid bit on every   ``mixed``: a K=7 frame, then a K=3
      stale metrics. In a following K=3 frame a             input, and states 4 to 63 are invalid with      frame with erasures, against the
      stale state wins the minimum in about half            K=3.                                            model
      of the cases and sets the erasures.
R4    With every port registered, the stream      serious   Handshake inputs enable their output            ``backpressure``: random
      master acts on last cycle's tready, so a              registers in the same cycle. Only the           ``m_axis_tready``, ``bready``,
      beat is repeated when tready rises and                registered ``sym_ready`` needs a skid buffer.   ``rready`` and ``sym_valid`` gaps
      lost when it falls. bready and rready
      alike.
R5    Test clock muxes switched by scan_en give   serious   The muxes select ``tck`` whenever               Scan shift simulation through every
      5 or 6 clk edges per tck period in                    ``test_mode`` is 1. Capture is a stuck-at       chain with a capture cycle, and the
      capture, so results do not repeat.                    capture on ``tck``; the at-speed test is the    ``scan_capture`` timing mode
                                                            memory BIST.
R6    s_axil_aclk edges fall on every other clk   serious   Events cross as sticky levels cleared by an     ``regs``: events on both clk phases,
      edge. A one-cycle status pulse is missed              acknowledgement, commands as toggles that the   counts checked
      and a one-cycle command is taken twice.               core edge-detects.
R7    A core reset mid-stream drops TVALID        serious   The stream shares ``rst_n`` with the MAC's      ``resets``: core reset mid-stream and
      without TLAST, and the next frame's TLAST             receiver, and TVALID stays low after a core     an access in the first cycle after
      closes both frames as one good frame.                 reset until a new frame's first beat.           release
R8    The macros time DOUT from CLK only. With    minor     Each port's CLK and BIST_CLK share one leaf     ``mbist`` timing mode, and the BIST
      BIST_CLK on another branch the at-speed               net behind one clock gate. BIST_EN changes      on the final netlist with a TAP
      read is timed on the wrong branch, and                only while MEN and BIST_MEN are low.            reset during a BIST
      BIST_EN can cut a clock pulse.
R9    Each TopMetal1 strap drops via stacks that  serious   Stacks counted in the array's track budget.     Global-route congestion of the
      block Metal5 and Metal3 tracks in every               Drop cleared first by TopMetal2 cross-straps    array and the IR run, before and
      row, so added straps over the ACS array               and wider TopMetal1 straps, Metal5 straps       after each grid change, in a run
      take the tracks its wiring needs.                     over the array last.                            record
R10   With scan flop timing, 1.05 x (0.49 + 7.5)  minor     The ACS loop budget is 6.9 ns from register     Placed timing at the slow corner
      + 0.32 + 0.26 = 8.97 ns exceeds 8.68 ns.              output to register input.                       with scan flops, OCV and uncertainty
R11   15 chains of 400 flops hold exactly the     minor     Chain length set from the first synthesis's     Scan shift simulation and the
      estimated clk flops, and a second                     flop count.                                     floorplan and scan check in CI
      AXI4-Lite chain leaves 400 short.
R12   A die of 2,166 x 1,451 um is not 3:2, and   minor     Utilization counts the synthesized cells and    Floorplan check in CI (utilization,
      0.55 mm2 measured after scan and repair               the macros at the floorplan. The die is 3:2     aspect ratio)
      puts utilization near 49%.                            with fixed pin margins.
R13   The locked size of 62,000 cells lets the    minor     No change. Synthesis settings alone move the    Size check, and the cell count in the
      size check pass up to 93,000 cells.                   count by half, so the lock holds twice the      README's targets table
                                                            planned size. The planned size, corrected
                                                            to about 55,000 placed instances, is in
                                                            section 7 of the plan and the README.
====  ==========================================  ========  ==============================================  ==================================

3. Findings of the second review
================================

The findings of the second review are given in the following table. Each
case held for the plan as first written.

====  ==========================================  ========  ==============================================  ==================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ==================================
S1    A short last block is filled with zeros at  serious   The specification states the shortening rule:   ``frames_k7`` and ``frames_k3`` with
      its start. Grouping its bits into symbols             the first sent symbol of the last codeword      lengths not divisible by 3, and the
      from the frame start misplaces data and               holds ``r mod 6`` bits (6 when 0), and the      model's round-trip tests at every
      erasures for two lengths in three.                    prepended symbols are never erased.             ``r mod 6``
S2    A BIST started while a frame waits in FB0   serious   A start stops new packets. The BIST is granted  ``mbist``: a START while a frame is
      overwrites it, and the stream then                    only when the decoder is empty, and             held; the frame must stream intact
      delivers test patterns marked good.                   ``sym_ready`` stays low until it ends.          and the BIST wait. Its steps
                                                                                                            ``mbist_back_to_back`` and
                                                                                                            ``mbist_error_start``: a START
                                                                                                            during a packet
S3    With modulo metrics no constant is a worst  serious   Every input of the minimum tree carries a       ``mixed`` (as R3)
      value, so forcing the gated states to one             valid bit, and a valid input always wins.
      lets a stale state win over half the range
S4    A reset of one synchronous domain alone     serious   While either reset is active, the toggle        ``resets`` and ``regs``: each reset
      flips or clears a command toggle and the              detector's history is reloaded from the         alone after odd and even counts of
      other side executes a command nobody                  toggle with the command blocked.                COUNT_CLEAR
      wrote.
S5    An asynchronous reset of one domain clears  serious   Both synchronous resets are synchronized on     Timing of the crossing paths in
      registers that the other synchronous                  assertion and release, so their effect starts   ``func``, and ``resets``
      domain samples, inside its setup window.              on a clock edge and is timed.
S6    A synchronizer on ``trst_n`` keeps the TAP  serious   ``trst_n`` acts on the TAP directly. The        ``mbist``: IDCODE read with TMS
      in reset for two edges, so a tester's TMS             tester holds TMS high at release.               0,1,0,0 from the first edge after
      sequence after release lands in the wrong                                                             release
      state.
====  ==========================================  ========  ==============================================  ==================================

4. Findings of the review of the square derivative
==================================================

Section 13 of the plan, the square derivative of release 1.6, was reviewed
in the same way, with its areas, openings, grid and clock root worked
through in figures. The findings are given in the following table. Each
case held for section 13 as first written, at the 60% outline.

====  ==========================================  ========  ==============================================  ==================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ==================================
D1    At 60% the core less the macros and the     serious   The true density is stated, and the outline     The trial placements and global
      keep-outs that the flow draws (0.36 mm2)              was judged at placement and global route        routes in
      leaves 1.53 mm2 of rows, so the cells end             before it was fixed. Every floorplan tried at   ``runs/release_1_6.rst``, and the
      near 59% density and global placement                 60% overflowed, so the layout uses the 57.5%    floorplan check in CI (``make
      starts near 57% against a placement                   fallback (1,779.0 um square). Each region's     OUTLINE=square check-floorplan``,
      density of 0.62. The band south of row 4              area, cells and density and the units that      utilization target 57.5%)
      holds 20% to 29% of the rows for the                  stand in it are given in plan section 13.3.
      output stage, TAP and BIST controller, so
      the channels above it would run at 60% to
      74%.
D2    The gap can only open between SV2 and SV3,  serious   Widths restated from the layout. The nets that  Gap budget of every opening
      so CW0 and CW1 end near x = 1,568 um, the             cross rows 2 to 4 are counted for every         (``make OUTLINE=square
      east passage is 140 um wide and row 2                 opening and layer, with tracks, supply stacks,  gap-budget``), plan section 13.5
      leaves 59 um at its east end. North-south             capacity and use, in plan section 13.5.
      routes beside the gap shrink from 275 um
      on the 3:2 block to 59 um, about 194
      derated tracks against 867.
D3    The die centre falls inside the gap and     minor     No root at the die centre. The outline names a  Clock report of layout square-2
      row 3's pin keep-out, where no cell can               clock root in channel S under the gap, at the   (``make OUTLINE=square
      stand, so a trunk root at the die centre              middle of the gap and of the channel, and the   check-clocks``, plan section
      cannot be placed.                                     flow moves both test clock multiplexers there   13.7): ``clk`` skew 0.218 ns among
                                                            after global placement (plan section 13.7).     the registers and 0.387 ns with
                                                                                                            the SRAM clock pins at the slow
                                                                                                            corner, every tree under 0.6 ns
D4    Via stacks stand only over rows, so fewer   minor     Stacks counted on the layout (plan section      IR report of the derivative with
      stacks carry the same current, and the 3:2            13.6). If the busiest stack exceeds the limit,  the busiest stack against the via
      block's busiest stack (53% to 76% of the              the TopMetal1 straps over channel N are         current limit at 1.25 times the
      via current limit) projects to 70% to 99%.            widened for more cuts, and their tracks are     power
      A projection, not a shown failure.                    counted in the ACS array's budget.              (``runs/ir_report_square.rst``),
                                                                                                            from sign-off run
                                                                                                            ``weardec_square_3`` (static drop
                                                                                                            0.41% on VDD, 0.37% on VSS)
D5    BIST links routed round by the east         minor     Row 4 has an opening under the gap, so the      Placed-instance goal and the mbist
      passage make the SV0 collar's link about              links run straight north.                       mode's timing in sign-off run
      3.2 mm long against 2.2 mm through an                                                                 ``weardec_square_3`` on square-2:
      opening in row 4, and final-17 stands only                                                            52,896 placed instances against
      281 placed instances under the goal of                                                                53,169, mbist setup slack 0.929 ns
      53,169.                                                                                               at the slow corner and hold slack
                                                                                                            0.064 ns at the fast corner
====  ==========================================  ========  ==============================================  ==================================
