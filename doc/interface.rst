==============================================
Wear-DEC header and payload decoder: interface
==============================================

1. Ports
========

Every output is driven by a register at its pin, and every input reaches a
register at its pin through at most a few gates. The ports are given in the
following table. Directions are seen from the block.

=====================  =====  ======  =================  ========================================
Port                   Dir    Width   Clock              Function
=====================  =====  ======  =================  ========================================
``clk``                in     1       -                  core clock, 115.2 MHz
``rst_n``              in     1       -                  core reset, active low
``sym_valid``          in     1       clk                a beat is offered
``sym_ready``          out    1       clk                a beat is taken (registered)
``sym_start``          in     1       clk                the beat is PHR beat 0
``sym_soft0``          in     6       clk                soft value of coded bit c0
``sym_soft1``          in     6       clk                soft value of coded bit c1
``cfg_valid``          out    1       clk                PHR result loaded, one cycle
``cfg_rate``           out    2       clk                rate field
``cfg_code``           out    1       clk                code field, 1 for K=7
``cfg_length``         out    10      clk                length field, octets
``cfg_error``          out    1       clk                PHR uncorrectable or illegal
``m_axis_tvalid``      out    1       clk                stream beat valid
``m_axis_tready``      in     1       clk                MAC takes the beat
``m_axis_tdata``       out    32      clk                four octets, octet 0 in 7:0
``m_axis_tkeep``       out    4       clk                octet lanes in use
``m_axis_tlast``       out    1       clk                last beat of a frame
``m_axis_tuser``       out    2       clk                last beat: {RS failure, FCS passed}
``s_axil_aclk``        in     1       -                  register clock, 57.6 MHz
``s_axil_aresetn``     in     1       -                  register reset, active low
``s_axil_awvalid``     in     1       s_axil_aclk        write address valid
``s_axil_awready``     out    1       s_axil_aclk        write address ready
``s_axil_awaddr``      in     8       s_axil_aclk        write byte address
``s_axil_awprot``      in     3       s_axil_aclk        ignored
``s_axil_wvalid``      in     1       s_axil_aclk        write data valid
``s_axil_wready``      out    1       s_axil_aclk        write data ready
``s_axil_wdata``       in     32      s_axil_aclk        write data
``s_axil_wstrb``       in     4       s_axil_aclk        byte strobes
``s_axil_bvalid``      out    1       s_axil_aclk        write response valid
``s_axil_bready``      in     1       s_axil_aclk        write response ready
``s_axil_bresp``       out    2       s_axil_aclk        always OKAY
``s_axil_arvalid``     in     1       s_axil_aclk        read address valid
``s_axil_arready``     out    1       s_axil_aclk        read address ready
``s_axil_araddr``      in     8       s_axil_aclk        read byte address
``s_axil_arprot``      in     3       s_axil_aclk        ignored
``s_axil_rvalid``      out    1       s_axil_aclk        read data valid
``s_axil_rready``      in     1       s_axil_aclk        read data ready
``s_axil_rdata``       out    32      s_axil_aclk        read data
``s_axil_rresp``       out    2       s_axil_aclk        always OKAY
``s_axil_irq``         out    1       s_axil_aclk        interrupt, active high
``tck``                in     1       -                  test clock, 20 MHz
``trst_n``             in     1       -                  TAP reset, active low
``tms``                in     1       tck                test mode select
``tdi``                in     1       tck                test data in
``tdo``                out    1       tck (falling)      test data out, 0 when not shifting
``test_mode``          in     1       static             selects tck for every scan flop
``scan_en``            in     1       tck                scan shift enable
``scan_in``            in     16      tck                scan chain inputs
``scan_out``           out    16      tck                scan chain outputs
=====================  =====  ======  =================  ========================================

The ``scan_out`` ports read 0 in the RTL, and the chains are stitched by the
layout flow.

2. Soft-symbol input and reconfiguration output
===============================================

A beat is taken on a rising edge of ``clk`` with ``sym_valid`` and
``sym_ready`` high. ``sym_ready`` may fall at any time, and the demodulator
holds its beat until it is taken. The packet format and the beat count are
given in sections 2 and 3.1 of ``doc/plan.rst``. ``cfg_valid`` is high for one
cycle per packet, at most 7 cycles after PHR beat 20 was taken. The demodulator
switches to the rate and code of ``cfg_rate`` and ``cfg_code`` for the next
beat it sends, or stops the packet when ``cfg_error`` is high.

3. AXI4-Stream master
=====================

The stream follows the AXI4-Stream protocol with the fields of section 3.6
of ``doc/plan.rst``. A frame is a run of beats ending with ``m_axis_tlast``.
There is no gap requirement, and ``m_axis_tvalid`` may be low between beats
of one frame.

4. AXI4-Lite registers
======================

The register file answers every address with OKAY. Address bits 1:0 are
ignored. A read of an unlisted address returns 0, and a write to it has no
effect. Writes honour
``s_axil_wstrb``. The write address and data channels are taken together: the
slave raises ``awready`` and ``wready`` in the same cycle once both valids
are high and no write response is pending. One read and one write may be in
progress at once. A write and a read of the same register in one cycle
return the value from before the write. The registers are given in the
following table.

=======  ===============  ======  =====================  ==============================================
Offset   Name             Access  Reset                  Fields
=======  ===============  ======  =====================  ==============================================
0x00     ``ID``           RO      by release (below)     block identifier and version
0x04     ``CTRL``         RW      0x00001000             15:8 THRESHOLD, 0 DROP_FAILED
0x08     ``STATUS``       RO      0                      0 busy (a frame in the decoder), 1 BIST
                                                         requested or running, 2 COUNT_LIMIT (from 1.4)
0x0C     ``IRQ_STATUS``   RW1C    0                      0 FRAME_DONE, 1 FCS_FAIL, 2 PHR_ERROR,
                                                         3 RS_FAIL
0x10     ``IRQ_ENABLE``   RW      0                      same bits as IRQ_STATUS
0x14     ``FRAMES``       RO      0                      15:0 frames done (left or dropped)
0x18     ``FCS_FAILS``    RO      0                      15:0 frames whose FCS failed
0x1C     ``PHR_ERRORS``   RO      0                      15:0 PHRs with ``cfg_error``
0x20     ``RS_FAILS``     RO      0                      15:0 codewords that failed to decode
0x24     ``LAST_PHR``     RO      0                      16 error, 12:3 length, 2 code, 1:0 rate
0x28     ``COUNT_CLEAR``  WO      -                      writing 1 to bit 0 clears the four counters
=======  ===============  ======  =====================  ==============================================

The values of ``ID`` and of the TAP's ``IDCODE`` in each release are given
in the following table.

=======  ==========  ==========
Release  ``ID``      ``IDCODE``
=======  ==========  ==========
1.0      0x57440001  0x15744001
1.0.1    0x57440001  0x15744001
1.1      0x57440001  0x15744001
1.2      0x57440001  0x15744001
1.3      0x57440001  0x15744001
1.4      0x57440002  0x25744001
1.5      0x57440003  0x35744001
=======  ==========  ==========

The counters and ``LAST_PHR`` live in the core. They are cleared by a core
reset, and the counters also by ``COUNT_CLEAR``, but not by an AXI4-Lite
reset. A count that coincides with a clear is lost, so the counter reads 0
after it. The behaviour at 65,535 depends on the release, as given in the
following table.

===============  ===================  ===================================
Counter          Releases up to 1.1   Release 1.2 and later
===============  ===================  ===================================
``FRAMES``       wraps to 0           wraps to 0
``FCS_FAILS``    wraps to 0           stops at 65,535 until a core reset
                                      or a ``COUNT_CLEAR`` write
``PHR_ERRORS``   wraps to 0           stops at 65,535, as ``FCS_FAILS``
``RS_FAILS``     wraps to 0           stops at 65,535, as ``FCS_FAILS``
===============  ===================  ===================================

``FRAMES`` wraps because firmware takes the difference of two reads. An error
counter that stops at 65,535 holds that value through further events, and an
event together with a clear at 65,535 leaves it at 0.

From release 1.4, ``STATUS.COUNT_LIMIT`` reads 1 while at least one of
``FCS_FAILS``, ``PHR_ERRORS`` and ``RS_FAILS`` stands at 65,535, so firmware
learns that an error counter has stopped without reading all three.
``FRAMES`` takes no part. The bit is held in the core register of
``STATUS`` bits 1:0 and follows the counters one ``clk`` cycle later. A core
reset clears it, and it falls one cycle after the ``COUNT_CLEAR`` write
that clears the counters. Up to release 1.3 the bit reads 0.

``IRQ_STATUS`` bits are set by core events and cleared by writing 1. An event
is recorded at the first ``s_axil_aclk`` edge after the ``clk`` edge that
takes it, so an event taken two ``clk`` cycles or less before the handshake
edge of a clearing write leaves its bit set, and an earlier one is cleared.
Events are not recorded while the synchronized AXI4-Lite reset is low. An
event taken after ``rst_n`` falls can be lost, even where its ``cfg_valid``
reaches the port. ``s_axil_irq`` is the registered OR of ``IRQ_STATUS`` AND
``IRQ_ENABLE``.

THRESHOLD applies to every frame whose first payload step follows the write,
and DROP_FAILED to every frame whose first octet follows it.
The reset value of ``CTRL.THRESHOLD`` is 16. Bits without a field read 0, and
a read of ``COUNT_CLEAR`` returns 0.

5. TAP
======

The TAP follows IEEE Std 1149.1 with a 4-bit instruction register, which
captures 0001b. The instructions are given in the following table. Every
code not listed selects BYPASS. On Test-Logic-Reset the instruction is
IDCODE.

======  ===============  ======  ================================================
Code    Instruction      Bits    Data register
======  ===============  ======  ================================================
0001b   IDCODE           32      by release (section 4), version in 31:28
1000b   BIST_CTRL        16      BIST controls, read and write
1001b   BIST_STATUS      16      BIST status, read only
1010b   BIST_SELECT      4       memory index for BIST_RESULT, read and write
1011b   BIST_RESULT      82      result of the selected memory, read only
1111b   BYPASS           1       captures 0
======  ===============  ======  ================================================

Data registers shift least significant bit first. A register that is read
only captures its value on Capture-DR and ignores what is shifted in. A
register that is written takes the shifted value on Update-DR.

The fields of BIST_CTRL are given in the following table. Capture-DR loads
the current settings with START and STOP read as 0.

======  ==============  ====================================================
Bits    Field           Meaning
======  ==============  ====================================================
1:0     ALGORITHMS      bit 0 March C-, bit 1 checkerboard
11:2    MEMORIES        bit 2+i selects memory i (table below)
12      GO_NO_GO        end at the first failure
13      START           1 on Update-DR requests a BIST
14      STOP            1 on Update-DR aborts a BIST
15      reserved        0
======  ==============  ====================================================

The memory index runs as given in the following table.

=====  ======  =====  ======  =====  ======  =====  ======  =====  ======
Index  Memory  Index  Memory  Index  Memory  Index  Memory  Index  Memory
=====  ======  =====  ======  =====  ======  =====  ======  =====  ======
0      SB0     2      SV0     4      SV2     6      CW0     8      FB0
1      SB1     3      SV1     5      SV3     7      CW1     9      FB1
=====  ======  =====  ======  =====  ======  =====  ======  =====  ======

The fields of BIST_STATUS are given in the following table.

======  ==============  ====================================================
Bits    Field           Meaning
======  ==============  ====================================================
0       REQUESTED       a start waits for the decoder to drain
1       RUNNING         the BIST runs
2       DONE            the last BIST has ended
3       FAIL            the last BIST found a failure
4       ABORTED         the last BIST was stopped or reset
14:5    FAILED          bit 5+i: memory i failed
15      reserved        0
======  ==============  ====================================================

The fields of BIST_RESULT for the memory that BIST_SELECT names are given in
the following table. They hold the first failure of the last BIST and are 0
for a memory without failure. An index above 9 reads 0.

======  ==============  ====================================================
Bits    Field           Meaning
======  ==============  ====================================================
8:0     ADDRESS         address of the first failing read
9       PORT            0 port A, 1 port B
73:10   DATA            data read there, zero-extended
81:74   COUNT           failing reads, saturating at 255
======  ==============  ====================================================

A START while a BIST is requested or running is ignored. While a BIST is
requested or running, or a START is not yet taken by the core, an Update-DR of
BIST_CTRL takes only STOP. STOP with no BIST requested or running has no
effect. STOP of a requested BIST cancels it. A START and a STOP in one
Update-DR start nothing. A stop or a ``trst_n`` reset ends a BIST with DONE
and ABORTED set. Test-Logic-Reset reached through ``tms`` alone selects IDCODE
and does not stop a BIST, while ``trst_n`` also clears BIST_CTRL and
BIST_SELECT.

A START is lost when the ``tck`` edge that leaves its Update-DR comes while
``rst_n`` is low or up to 2 ``clk`` cycles after ``rst_n`` rises, and is taken
when that edge comes 3 or more ``clk`` cycles after ``rst_n`` rises. In the
cycle between, the outcome depends on the phase of the rising ``rst_n``
against ``clk``, so the crossing adds an uncertainty of one ``clk`` cycle.
After an odd number of STARTs since ``trst_n`` was low, a core reset leaves
the TAP as if a START were not yet taken by the core, so BIST_CTRL takes only
STOP until 2 ``tck`` cycles and 6 ``clk`` cycles after ``rst_n`` rises, again
with an uncertainty of one ``clk`` cycle.

DONE, FAIL, ABORTED, FAILED and the results are cleared when a START is taken
by the core, and by a core reset. A core reset also cancels a requested BIST.
FAIL and FAILED follow the run, and DONE rises after them. BIST_RESULT reads 0
while a BIST is requested or running. In go/no-go mode the operations already
issued behind the failing read still complete and are compared, so COUNT can
exceed 1 and another memory can record a failure. A memory mask of 0 with an
algorithm selected still runs the address sweep, with no access.

The sweep runs to the depth ``D`` of the deepest selected memory, 512 when
SB0, SB1, FB0 or FB1 is selected and 256 otherwise. A BIST of both algorithms
takes ``14 D + 21`` cycles of ``clk`` from the grant to the end, March C-
alone ``10 D + 21`` and the checkerboard alone ``4 D + 21``, and with no
algorithm selected 21 cycles, with no access. Started on an
idle decoder, a BIST holds ``sym_ready`` low for exactly two cycles more than
these figures.

Once a START is taken by the core, the decoder takes the rest of the packet
in progress and no further packet until the BIST ends. ``sym_ready`` falls in
the cycle after that packet's last payload beat is taken, or after its PHR
beat 20 when ``cfg_error`` is set, or at once when no packet is in progress,
and stays low until the BIST ends. While the PHR result of the packet in
progress is not yet known, ``sym_ready`` is also low after PHR beat 20. A
packet whose beat 0 was taken before ``sym_ready`` fell, but which had not
started, waits until the BIST has ended.
