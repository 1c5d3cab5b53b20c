=====================================================
Wear-DEC header and payload decoder: specification
=====================================================

1. Design
=========

Wear-DEC decodes the PHR and the payload of an 802.15.4z HRP UWB receiver.
Soft values arrive from the demodulator on the west edge. The PHR is decoded
within 7 cycles and its rate, code and length are returned to the
demodulator. The payload is Viterbi decoded, Reed-Solomon decoded, checked
against its FCS and streamed to the MAC on the east edge.

The block is built in IHP SG13G2 at 115.2 MHz as one flat level named
``weardec`` with ten SRAM macros. A hierarchy is not used, because the block
lays out in minutes as one level and a split would divide the 2% IR budget
between levels. The flat-timing script of a hierarchy therefore has nothing to
do here.

Ports and registers are specified in ``doc/interface.rst``. This document
defines the data formats, the function of each unit, the clocks, resets and
modes, and derives the floorplan, power grid and timing budgets.

2. Data formats
===============

2.1 Soft values and beats
-------------------------

A soft value is a 6-bit two's complement number ``v`` from -32 to +31. A
positive value says that the coded bit is more likely 0, and its magnitude is
the confidence. The distance of ``v`` to a coded bit ``c`` is

.. math::

   d(v, 0) = 31 - v, \qquad d(v, 1) = v + 32

so both distances lie in 0 to 63 and add up to 63.

A beat is one transfer on the soft-symbol input. It carries ``sym_soft0``
for the first coded bit ``c0`` and ``sym_soft1`` for the second coded bit
``c1`` of one trellis step of the rate-1/2 code.

2.2 Convolutional codes
-----------------------

Both codes are rate 1/2 and start from the zero state. The encoder register
for input bit ``u(t)`` is the K-bit word ``r = (u(t), u(t-1), ..., u(t-K+1))``
with ``u(t)`` in bit K-1. Each coded bit is the parity of ``r`` masked with
its generator, as given in the following table (octal, most significant bit on
``u(t)``).

======  ===  =====  =====  =============================
Code    K    g0     g1     Use
======  ===  =====  =====  =============================
K=3     3    2      5      PHR, and payload when code=0
K=7     7    133    171    payload when code=1
======  ===  =====  =====  =============================

The codes are those of IEEE Std 802.15.4-2020, HRP UWB PHY, convolutional
encoding (the K=3 code) and its 802.15.4z amendment (the K=7 code).

The trellis state before step ``t`` is ``s = (u(t-1), ..., u(t-K+1))`` with
``u(t-1)`` in bit K-2. After the step the state is
``s' = (u(t) << (K-2)) | (s >> 1)``.

2.3 PHR
-------

The PHR is 19 bits ``h0`` to ``h18``, sent ``h0`` first and followed by two
zero tail bits, so it takes exactly 21 beats of the K=3 code. The fields are
given in the following table.

=========  ===========  ==============================================
Bits       Field        Meaning
=========  ===========  ==============================================
h1:h0      rate         0: 0.85, 1: 6.81, 2: 27.24 Mb/s, 3: illegal
h2         code         0: K=3 payload, 1: K=7 payload
h12:h3     length       payload octets, 1 to 1023; 0 is illegal
h17:h13    check        Hamming check bits c4:c0
h18        parity       even parity over h0 to h17
=========  ===========  ==============================================

The lower bit of each field is sent first. Each information bit ``hj``
(j = 0 to 12) has a 5-bit column, the j-th of the 5-bit numbers with at least
two ones in increasing order: 3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18.
Check bit ``ck`` is the XOR of the information bits whose column has bit k
set. Check bit ``ck`` has the column ``1 << k``.

On reception the syndrome ``S`` is the received check bits XOR the check bits
recomputed from the received information bits, and ``P`` is the XOR of all
19 received bits. The outcome is given in the following table.

======  ===========================  ====================================
P       S                            Outcome
======  ===========================  ====================================
0       0                            no error
1       0                            h18 in error, fields unchanged
1       ``1 << k``                   ck in error, fields unchanged
1       column of ``hj``             ``hj`` is inverted
1       any other value              uncorrectable
0       not 0                        uncorrectable (double error)
======  ===========================  ====================================

``cfg_error`` is set when the PHR is uncorrectable, when the corrected rate is
3 or when the corrected length is 0. The other ``cfg_*`` fields then carry the
received values without correction.

2.4 Payload and Reed-Solomon code
---------------------------------

A payload of ``N`` octets (1 to 1023) is the bit sequence ``b(8k+i)`` = bit
``i`` of octet ``k``, least significant bit first. The last two octets hold
the FCS (section 2.5).

The payload is cut into ``ncw = ceil(8N / 330)`` blocks of 330 bits. The last
block holds ``r = 8N - 330 (ncw - 1)`` bits, 1 to 330. It is completed to 330
bits by ``z = 330 - r`` zero bits put in front of it. Each 330-bit block is
read as 55 symbols of 6 bits, the first bit of each symbol being its most
significant bit, and the first symbol of the block being data symbol ``D54``.

The RS(63,55) code over GF(64) uses the primitive polynomial
``x^6 + x + 1`` with ``alpha = 000010b`` and the generator
``g(x) = (x - alpha)(x - alpha^2) ... (x - alpha^8)``. A codeword is

.. math::

   C(x) = D(x)\,x^8 + \left(D(x)\,x^8 \bmod g(x)\right)

so symbol ``D_i`` stands at position ``i + 8`` and parity symbol ``P_i`` at
position ``i``. Positions are sent from the highest to position 0, each symbol
most significant bit first.

In the last codeword the symbols that hold only prepended zeros are not sent.
Of the symbol that holds the first real bit, only its ``r mod 6`` low bits are
sent, or all 6 when ``r mod 6`` is 0. The codeword then has
``n = 55 - floor(z/6) + 8`` sent symbols at positions ``n-1`` to 0 and
``r + 48`` sent bits. Positions ``n`` to 62 are known zeros: they are never
erased and a correction there is a decoding failure. Every other codeword has
``n = 63`` and 378 bits.

The coded payload is the concatenation of the ``ncw`` codewords, followed by
K-1 zero tail bits. Each bit is one step of the payload code, so the payload
takes ``T = 8N + 48 ncw + K - 1`` beats. For ``N = 1023`` and K=7 that is 25
codewords and 9,390 beats.

2.5 FCS
-------

The FCS is the 16-bit CRC of IEEE Std 802.15.4-2020, MAC frame format, FCS
field: generator ``x^16 + x^12 + x^5 + 1``, remainder register cleared to 0,
bits taken in the order sent (each octet least significant bit first), no
final inversion. The remainder is sent in the last two octets, its low octet
first, and the CRC over the whole payload is then 0. A payload passes when
``N`` is at least 2 and the CRC over all ``N`` octets is 0. A payload of one
octet always fails.

3. Units
========

The decoder has the units given in the following table. Each is one or more
modules in files of their own. SRAMs, clock gates, clock multiplexers and
synchronizers stand behind wrappers.

==================  ====================  ====================================  ===========
Unit                Module                Function                              Memories
==================  ====================  ====================================  ===========
Input stage         ``weardec_input``     valid/ready link, PHR routing,        SB0, SB1
                                          soft-beat FIFO
Header path         ``weardec_header``    K=3 register-exchange Viterbi,        none
                                          SECDED, reconfiguration output
Payload Viterbi     ``weardec_viterbi``   branch metrics, ACS array, survivor   SV0 to SV3
                                          rotation, traceback, erasures
RS decoder          ``weardec_rs``        RS(63,55) errors and erasures         CW0, CW1
Output stage        ``weardec_output``    octet packing, FCS, frame buffers,    FB0, FB1
                                          AXI4-Stream master
Registers           ``weardec_regs``      AXI4-Lite slave, configuration,       none
                                          status, counters, interrupt
Memory BIST         ``weardec_mbist``     controller, one collar per memory     all ten
TAP                 ``weardec_tap``       IEEE 1149.1 controller and data       none
                                          registers
==================  ====================  ====================================  ===========

3.1 Input stage
---------------

A beat is taken on a rising edge of ``clk`` where ``sym_valid`` and
``sym_ready`` are both high. ``sym_ready`` comes from a register, so the
input stage holds a two-entry skid buffer behind the input register.

The input stage has three states. In ``idle`` it takes beats and drops them
until a beat with ``sym_start`` high, which is PHR beat 0. The 21 PHR beats
go to the header path. The beats after them are payload beats and are written
to the soft-beat FIFO. Once the header path has returned the PHR, the input
stage knows ``T`` (section 2.4) and counts the payload beats. After beat
``T-1`` it returns to ``idle``. ``sym_start`` is ignored outside ``idle``. When
the PHR has ``cfg_error`` set, the payload beats are taken and dropped up to
the next beat with ``sym_start``, and no frame enters the FIFO. A beat with
``sym_start`` that arrives before the PHR result waits for it. It starts a
packet when ``cfg_error`` is set, and otherwise it is a payload beat.

The FIFO holds the frame descriptor (code and length) ahead of the frame's
payload beats. Payload beats that arrive before the header result are written
behind a reserved descriptor word, which is filled in when the result
arrives. The Viterbi reads the FIFO only up to the first unfilled descriptor.

``sym_ready`` is low while the FIFO has fewer than 4 free words, during a core
reset, and while a memory BIST is requested or running, except for the rest of
the packet in progress when the request is made (section 3.8).

3.2 Header path
---------------

The header path decodes the 21 PHR beats with a four-state Viterbi whose
survivors are kept by register exchange over all 21 steps. Branch metrics,
path metrics, the start metrics and the compare rule are those of section
3.3, with K=3. The
decoded bits are the register of state 0 after step 20, because the tail
terminates the trellis there. The SECDED check of section 2.3 follows, and
the result is loaded into the reconfiguration output register.

``cfg_valid`` is high for one cycle when the register is loaded. ``cfg_rate``,
``cfg_code``, ``cfg_length`` and ``cfg_error`` hold their values until the
next load.

The header deadline is measured at the ports. Cycle 0 is the rising edge on
which PHR beat 20 is taken into the input register. The header latency is the
number of rising edges after it up to and including the one that loads
``cfg_valid``. It is at most 7. The planned pipeline is branch metric, ACS and
exchange, survivor select, syndrome, correction, field check and output
register.

3.3 Payload Viterbi
-------------------

Branch metrics
   For the transition from ``p`` to ``s'`` the encoder register is
   ``r = (s' << 1) | b`` with ``p = ((s' << 1) & M) | b`` and
   ``M = 2^(K-1) - 1``. The branch metric is
   ``d(v0, c0(r)) + d(v1, c1(r))``, 0 to 126.

ACS
   Path metrics are 12-bit and wrap modulo 4096. For state ``s'`` the two
   candidates are ``m_b = pm(p_b) + bm(p_b, s')`` for ``b`` = 0 and 1. Let
   ``diff`` be ``m_0 - m_1`` modulo 4096, read as a signed 12-bit number. The
   decision is ``d(s') = 1`` when ``diff > 0``, else 0, the new metric is
   ``m_d``, and the margin is ``min(|diff|, 255)``.

Start
   At payload step 0 state 0 has metric 0 and every other state 512.

Valid states
   With K=7 all 64 states are valid. With K=3 only states 0 to 3 are valid.
   The ACS units of states 4 to 63 are clock gated and keep stale metrics.

Best state
   After each step the best state is the lowest-numbered valid state whose
   metric is not greater than that of any other valid state, comparing two
   metrics by the sign of their 12-bit difference. A stale metric never takes
   part: each input of the minimum tree carries a valid bit, and a valid input
   always wins over an invalid one. The margin of step ``t`` is the margin of
   the best state at that step.

The ACS array has ``ACS_UNITS`` units, 64 or 32. With 64 it takes one step per
cycle, and with 32 each unit serves two states on alternate cycles. A count
between the two would still need two cycles a step, so only these two are
built. The results are equal for both settings.

Survivors and traceback
   The decisions of step ``t`` form the 64-bit word ``D(t)``, bit ``s'``
   holding ``d(s')`` (bits 4 to 63 are 0 with K=3). The steps of a payload
   are grouped in blocks of 256 from step 0, the last block being shorter. A
   traceback through block ``k`` from state ``x`` after its last step runs
   down over its steps ``t``: it emits ``u(t)`` = bit K-2 of ``x`` and
   continues with ``x = ((x << 1) & M) | D(t)[x]``.

   The last block is traced from state 0, because the tail terminates the
   trellis. Every other block ``k`` is traced from the state that a merge
   traceback through block ``k+1``, started from state 0 after the last step
   of block ``k+1``, ends in. Bits ``u(t)`` for ``t >= 8N + 48 ncw`` are the
   tail and are dropped.

   The four single-port survivor banks SV0 to SV3 turn in rotation. In each
   block period one bank is written, one is read by the merge pointer, one
   waits, and one is read by the decode pointer. The latency is three block
   periods. Decoded bits come out in reverse order and are written to the
   codeword ring at reversed addresses.

Erasures
   The margin of step ``t`` belongs to bit ``t - (K-1)``, because the compare
   at step ``t`` decides the bit leaving the encoder. The margin of a sent
   symbol is the least margin of its sent bits. A symbol is a candidate when
   its margin is below the erasure threshold (``CTRL.THRESHOLD``, sampled at
   the frame's first payload step). Each codeword erases the up to 8
   candidates with the lowest margins. Between equal margins the symbol sent
   first wins. A codeword's list closes K-1 steps after its last bit, and the
   tail closes the last one.

3.4 Codeword ring
-----------------

CW0 and CW1 form one ring of eight codeword slots, four in each memory. Slot
``j`` lies in CW(``j`` div 4) at word addresses ``64 (j mod 4)`` to
``64 (j mod 4) + 62``. The word for position ``p`` holds the received symbol
in bits 5:0 and the erasure flag in bit 6. The bits of the first sent symbol
of a short codeword that were not sent read 0, and so do the words of its
positions ``n`` to 62.

The Viterbi takes the next slot in ring order when a codeword's first step
enters the ACS array, and stalls the soft-beat FIFO while no slot is free.
The RS decoder frees a slot after its last read of it. Slots are used and
freed in order.

3.5 RS decoder
--------------

The RS decoder reads a slot twice: once to compute the syndromes
``S_i = R(alpha^i)``, i = 1 to 8, and once to correct and send the data
symbols. In between it forms the erasure locator from the flags, solves the
key equation with the erasures (Berlekamp-Massey, initialized with the
erasure locator), finds the roots by a Chien search and the values by the
Forney formula.

The outcome is defined as follows. Let ``f`` be the number of erasures. If a
codeword ``C`` exists that is 0 at every position from ``n`` to 62 and that
differs from the received word at ``e`` positions outside the erasures with
``2e + f <= 8``, it is unique, and its data symbols are sent. Otherwise the
codeword is a decoding failure and the received data symbols are sent
unchanged. The decoder detects failure when the degree of the error locator
exceeds ``(8 - f) / 2``, when the number of distinct roots at positions 0 to
``n - 1`` differs from the degree of the errata locator, or when a root lies
at a position from ``n`` to 62. The degree of the error locator here is the
length of the Berlekamp-Massey register, not the degree of the polynomial,
whose leading term can cancel: the polynomial degree lets a word that is not
a codeword pass the other two checks.

Only data symbols are sent on: positions ``n-1`` down to 8, the first one with
its sent bits only.

3.6 Output stage
----------------

The output stage packs the data bits into octets, computes the FCS and writes
each frame into a frame buffer (FB0 or FB1, one frame each, in turn). When
the frame's last octet is written its verdict is known, and the frame is
streamed from the buffer. Octet ``k`` of a frame is carried on
``m_axis_tdata`` bits ``8 (k mod 4) + 7`` to ``8 (k mod 4)``. Every beat but
the last has ``m_axis_tkeep`` = 1111b. The last beat has ``m_axis_tlast``
high, ``m_axis_tkeep`` set on its low lanes that hold octets, and
``m_axis_tuser`` = {RS failure in any codeword, FCS passed}. ``m_axis_tuser``
is 0 on every other beat. The lanes of the last beat whose ``m_axis_tkeep``
bit is 0 carry no data and their value is not specified.

When ``CTRL.DROP_FAILED`` is 1 (sampled at the frame's first octet), a frame
whose FCS fails is not streamed. Frames leave in the order of their packets.
A packet whose PHR has ``cfg_error`` set gives no frame.

The stream outputs come from registers. ``m_axis_tready`` enables those
registers in the same cycle, so a beat is never repeated or lost when
``m_axis_tready`` changes. Once ``m_axis_tvalid`` is high it stays high, with
every stream output unchanged, until the beat is taken.

3.7 Registers
-------------

The register file is an AXI4-Lite slave on ``s_axil_aclk`` (map in
``doc/interface.rst``). The core samples THRESHOLD and DROP_FAILED at the
points given in sections 3.3 and 3.6. Status events of the core (frame done,
FCS failure, PHR error, RS failure) set sticky bits of ``IRQ_STATUS``, and
``s_axil_irq`` is the OR of the enabled sticky bits.

3.8 Memory BIST
---------------

The memory BIST follows the self-test model of the AM62L PBIST register
analysis (sections 3.2 to 3.4 and 4.1): an algorithm mask and a memory
select mask, a start and a stop control, a go/no-go mode that stops at the
first failure, and for each memory the first failing address, the failing
data and a fail count. The controls and results are data registers of the TAP
(``doc/interface.rst``). The test runs on ``clk`` at speed through the BIST
ports of the macros.

The algorithms are given in the following table. ``0`` and ``1`` are all-zero
and all-one words, and ``cb(a)`` is the word whose bit ``i`` is 1 when
``i + a`` is odd. Up counts addresses from 0 to the memory's depth minus one.

==============  =====================================================
Algorithm       Elements
==============  =====================================================
March C-        up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
Checkerboard    up(w cb); up(r cb); up(w ~cb); up(r ~cb)
==============  =====================================================

In a two-port memory every write goes through port A. The reads of the last
March C- element and the reads of the checkerboard go through port B, all
other reads through port A. March C- runs before the checkerboard when both
are selected. All selected memories run in step, one operation a cycle, each
skipping addresses beyond its depth.

A read fails when any bit differs from the expected word. For each memory the
first failure's address, port and read data are captured, and a fail count
saturates at 255. In go/no-go mode the test ends after the first failure in
any memory.

A BIST start while the decoder holds a frame would overwrite its data. A start
therefore raises ``bist_hold``, which stops the input stage from taking a new
packet, and the BIST is granted only when every unit is idle and every frame
has left on the stream. While ``bist_hold`` is high, ``sym_ready`` is raised
only when the next beat at the port is known to belong to the packet in
progress, which is one of its 21 PHR beats or, once the PHR result has given
``T``, one of its payload beats. The beats already taken into the input
register and skid buffer are counted for this. ``sym_ready`` therefore falls
in the cycle after the packet's last payload beat is taken, and at once when
the input stage is between packets. After PHR beat 20 it stays low until the
PHR result has given ``T``, for 8 cycles, and for good when ``cfg_error`` is
set. It stays low until the BIST has ended.

A packet may still start in the cycle in which ``bist_hold`` rises, so the
input stage's ``idle`` counts for the grant only from the cycle after. No
packet starts later than that cycle. A beat with ``sym_start`` that was taken
before ``sym_ready`` fell and would start a packet waits at the head of the
skid buffer until the BIST has ended, and the input stage counts as idle while
it waits.

The macro datasheet (Operation Tables) allows no access in the cycle before
and the cycle after a change of ``BIST_EN``, so each macro's ``BIST_EN``
changes with at least two quiet clock edges on each side. After a BIST the
memories hold test patterns. The FIFO, ring and frame buffers are empty, so no
test pattern reaches the stream.

A start while a BIST is requested or running is ignored. A stop or a TAP reset
ends a BIST at once, sets ``aborted``, and returns the macros to functional
mode. A core reset also ends it.

3.9 TAP
-------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, the
BYPASS and IDCODE registers and the BIST data registers
(``doc/interface.rst``). There is no boundary-scan register, which is the
chip's. ``trst_n`` resets the TAP controller's flip-flops directly, so the
controller follows ``tms`` from the first rising ``tck`` edge after release.
The tester holds ``tms`` high while it releases ``trst_n``, so that the
controller stays in Test-Logic-Reset whatever the release timing.

4. Memories
===========

The ten memories are the kit's macros, each in a wrapper that ties ``A_DLY``
and ``B_DLY`` to 1 and connects the BIST ports to the collar. The Liberty
views time DOUT from CLK only, so each port's CLK and BIST_CLK are driven by
one leaf net behind one clock gate, enabled when the port's ``MEN`` or
``BIST_MEN`` is high. The memories are given in the following table.

==========  ==================================  ===============  =========================
Name        Macro                               Size (um)        Use
==========  ==================================  ===============  =========================
SB0, SB1    RM_IHPSG13_2P_512x32_c2_bm_bist     685.5 x 219.8    soft-beat FIFO, 1024 words
SV0 to SV3  RM_IHPSG13_1P_256x64_c2_bm_bist     784.5 x 118.8    survivor decisions
CW0, CW1    RM_IHPSG13_2P_256x32_c2_bm_bist     702.8 x 137.0    codeword ring, 8 slots
FB0, FB1    RM_IHPSG13_2P_512x16_c2_bm_bist     402.6 x 219.8    frame buffers, 1024 octets
==========  ==================================  ===============  =========================

The macro area is 1.044 mm2. The macros' clock-to-output at the slow corner
is 5.2 ns (256 words) to 6.6 ns (512x32) of the 8.68 ns period, so every read
port drives a register placed at the macro's pins with no logic in between.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The block has three clocks, given in the following table.

===============  ===============  ==========  ====================================
Clock            Port             Period      Domain
===============  ===============  ==========  ====================================
``clk``          ``clk``          8.68 ns     decoder, memory BIST, all SRAMs
``s_axil_aclk``  ``s_axil_aclk``  17.36 ns    AXI4-Lite slave and register file
``tck``          ``tck``          50 ns       TAP, and every scan flop in test
===============  ===============  ==========  ====================================

``s_axil_aclk`` is made by the chip from the source of ``clk`` by dividing by
two, so its rising edges coincide with every other rising edge of ``clk``.
Paths between the two are timed as synchronous. The core does not know which
``clk`` edge is also an ``s_axil_aclk`` edge, so no single-cycle pulse
crosses. Events from ``clk`` cross as sticky levels that an acknowledgement
clears, and commands from ``s_axil_aclk`` cross as toggles that ``clk``
edge-detects. ``tck`` is asynchronous. Its crossings use two-flop
synchronizers, and multi-bit values cross only while held stable by a
synchronized flag.

5.2 Resets
----------

Each domain has its own active-low reset: ``rst_n``, ``s_axil_aresetn`` and
``trst_n``. ``rst_n`` and ``s_axil_aresetn`` are synchronized to their own
clocks on both edges, so a reset takes and leaves effect on a clock edge and
never changes a register of the other synchronous domain inside its setup
window. ``trst_n`` acts on the TAP directly. In ``test_mode`` the reset
synchronizers are bypassed. The outcome of each reset alone is given in the
following table.

==================  =============================================  ==============================================
Reset               During reset                                   After release
==================  =============================================  ==============================================
``rst_n``           ``sym_ready``, ``cfg_valid`` and               The frame in progress is lost. The stream
                    ``m_axis_tvalid`` low, other ``cfg_*`` and     stays idle until the first beat of a new
                    ``m_axis_*`` outputs 0. Pipelines, FIFOs,      frame. Registers keep their values. A BIST
                    counters, LAST_PHR and the BIST are cleared.   that was running has ended.
``s_axil_aresetn``  ``s_axil_awready``, ``wready``, ``arready``,   Registers hold their defaults, while the
                    ``bvalid``, ``rvalid`` and ``s_axil_irq``      counters and LAST_PHR of the core keep theirs.
                    low. Events from the core are not recorded.    The core goes on and samples the defaults at
                                                                   the next frame start. No command reaches the
                                                                   core.
``trst_n``          TAP in Test-Logic-Reset, IDCODE selected,      A running BIST has ended with ``aborted``
                    ``tdo`` low. A running BIST is aborted.        set. BIST results stay readable.
==================  =============================================  ==============================================

No port accepts a transfer while the logic behind it is in reset. The toggle
detectors of the command crossings are reloaded from the toggle, with the
command blocked, while either of the two synchronous resets is active, so a
reset of one side alone never makes a command. The AXI4-Stream link shares
``rst_n`` with the MAC's receiver, so a frame cut by a core reset is dropped
on both sides and never joined to the next one.

5.3 Modes
---------

The four timing modes are set by ``test_mode``, ``scan_en`` and the BIST
enable, as given in the following table. The test clock multiplexers select
``tck`` whenever ``test_mode`` is 1, so their select never changes while the
clocks run. Scan capture is a stuck-at capture on ``tck``, and the at-speed
test of the block is the memory BIST.

================  ===========  =========  ==============================================
Mode              test_mode    scan_en    Clocks
================  ===========  =========  ==============================================
``func``          0            0          ``clk``, ``s_axil_aclk``, ``tck``
``scan_shift``    1            1          ``tck`` through the test multiplexers
``scan_capture``  1            0          ``tck`` through the test multiplexers
``mbist``         0            0          ``clk`` at speed with BIST enable, ``tck``
================  ===========  =========  ==============================================

6. Unit interfaces
==================

All units but the registers and the TAP run on ``clk`` with the synchronized
core reset. Every unit has a ``scan_en`` input for the test enable of its
clock gates and an ``idle`` output used by the BIST grant. The signals
between units are given in the following tables. A stream is a valid/ready
pair with a transfer on a rising edge where both are high.

The input stage sends the PHR beats to the header path and gets the result
back.

=================  ========  ===============================================
Signal             Width     Meaning
=================  ========  ===============================================
``phr_valid``      1         a PHR beat, one cycle (no back-pressure)
``phr_soft0/1``    6 each    its soft values
``phr_last``       1         beat 20
``hdr_valid``      1         result, one cycle, as ``cfg_valid`` is loaded
``hdr_code``       1         code field
``hdr_length``     10        length field
``hdr_error``      1         ``cfg_error``
=================  ========  ===============================================

The input stage gives the Viterbi the soft-beat stream ``sb_*``.

=================  ========  ===============================================
Signal             Width     Meaning
=================  ========  ===============================================
``sb_valid``       1         stream valid
``sb_ready``       1         stream ready
``sb_desc``        1         the word is a frame descriptor
``sb_data``        12        beat: soft1 in 11:6, soft0 in 5:0; descriptor:
                             code in 10, length in 9:0
``sb_last``        1         last payload beat of the frame
=================  ========  ===============================================

The Viterbi writes the codeword ring through port A of CW0 and CW1 and tells
the RS decoder of each complete codeword. The RS decoder reads port B.

=================  ========  ===============================================
Signal             Width     Meaning
=================  ========  ===============================================
``cw_done``        1         one cycle: the next slot in ring order is
                             complete, bits and flags
``cw_nsym``        6         ``n``, sent symbols of the codeword
``cw_firstbits``   3         sent bits of its first symbol, 1 to 6
``cw_last``        1         last codeword of the frame
``cw_release``     1         one cycle, from the RS decoder: the oldest slot
                             is free
=================  ========  ===============================================

The RS decoder sends the data symbols to the output stage as the stream
``dq_*``.

=================  ========  ===============================================
Signal             Width     Meaning
=================  ========  ===============================================
``dq_valid``       1         stream valid
``dq_ready``       1         stream ready
``dq_symbol``      6         symbol, its sent bits in the low ``dq_nbits``
                             bits, first sent bit the highest of them,
                             other bits 0
``dq_nbits``       3         1 to 6
``dq_fail``        1         this codeword is a decoding failure, on every
                             data symbol of it
``dq_last``        1         last data symbol of the frame
=================  ========  ===============================================

The core and the register file exchange configuration and events.

======================  ========  ===========================================
Signal                  Width     Meaning
======================  ========  ===========================================
``cfg_threshold``       8         ``CTRL.THRESHOLD``, s_axil_aclk domain
``cfg_drop_failed``     1         ``CTRL.DROP_FAILED``, s_axil_aclk domain
``ev_frame_done``       1         one clk cycle per frame that left or was
                                  dropped
``ev_fcs_fail``         1         one clk cycle per frame whose FCS failed
``ev_phr_error``        1         one clk cycle per PHR with ``cfg_error``
``ev_rs_fail``          1         one clk cycle per failed codeword
======================  ========  ===========================================

7. Size and outline
===================

The size is counted in two ways. Logic cells are the standard cells of the
synthesized netlist other than buffers and ties, as the size check counts
them, so they include the flip-flops and clock gates. Placed instances are
the standard cells of the routed layout other than fill cells, with the
antenna cells and without the macros. The first synthesis counted the cells,
and ``ACS_UNITS`` was then set between 32 and 64 to come nearest the 31,000
placed instances first estimated. The RTL of release 1.1 (e61e908) gave
42,650 logic cells at synthesis and 52,173 placed instances on layout
final-14 (55,634 on final-12 of release 1.0). The RTL of release 1.3
(95b6954), which holds release 1.2's function, gives 53,046 placed
instances on layout final-15, of which 669 are spare cells and their ties,
and the RTL of release 1.7 (b4b627b) gives 53,025 on layout final-19 of
release 1.7.1, of which 628 are spare cells and their ties (section 7.3).
The planned size is therefore about 53,000 placed instances, 71% above the
first estimate.
The locked size limit, which the size check applies as 93,000 logic cells, is
met. Section 7.2 gives the placed instances by class.

Utilization is the area of the synthesized cells and the macros over the core
area, 52% at the floorplan, before scan, clock tree and repair add their
area. The die is 3:2 east-west to north-south, with 15 um margins east and
west and 10 um north and south for the pins. The outline was derived from
the synthesized area of the frozen RTL in section 7.1, and from release 1.3
on it is fixed in the flow's settings, so that a later synthesis keeps the
outline, the pins and the grid that the chip holds. The square derivative of
release 1.6 has an outline of its own (section 13).

7.1 Derived outline
-------------------

The figures of the synthesis runs that set the size and the outline are
given in the following table.

=====================================  ===========  ===========  ==========
Figure                                 First        ACS 32       Frozen RTL
=====================================  ===========  ===========  ==========
RTL commit                             17c57a3      d0718c1      e61e908
``ACS_UNITS``                          64           32           32
Logic cells                            43,714       41,412       42,650
Flip-flops                             7,356        7,711        7,833
Cell area (um2)                        718,170      707,208      719,859
=====================================  ===========  ===========  ==========

At 64 units the same RTL gave 44,951 logic cells, so 32 comes nearer the
planned size and is the setting. The Viterbi's metric registers, margin
registers and minimum tree stay at both settings, so halving the ACS units
saves only about 8% of the block.

The outline is derived from the frozen RTL's synthesis. The core is the
synthesized area of cells and macros, 1,763,378 um2, over 0.52, which is
3,391,112 um2. A 3:2 die with the pin margins then measures 2,286.00 x
1,524.00 um, with the core from (15.36, 11.34) to (2,271.00, 1,514.00) um on
the site grid.

7.2 Placed instances
--------------------

The placed instances are classified from the databases that each step of the
layout flow writes. An instance added between two databases belongs to the
step that added it. A synthesized logic cell that a repair step changed to
another cell is counted under the last step that changed it, and flip-flops
stay in their row at any drive strength (the floorplan swaps 7,685 of them
for scan flip-flops). Clock tree cells are the added buffers and inverters
that drive a clock net. Hold buffers are told apart from the other cells that
the same repair step adds by the name that hold repair gives them. Areas are
the cells' outlines. ``make size-report`` prints the two tables below for any
build folder, given as ``BUILD``, with the layout and the commit it was built
from named by ``SIZE_RUN`` and ``SIZE_FLOW`` (the last commit by default).

The placed instances of layout final-14 (RTL e61e908, flow at commit f3f1a11)
fall into the classes given in the following table. Fill cells and the SRAM
macros are not counted.

=====================================  ============================  =========  ==========
Class                                  Step                          Instances  Area (um2)
=====================================  ============================  =========  ==========
Logic cells                            synthesis                        32,839     304,496
Flip-flops                             synthesis                         7,833     495,509
Clock gates                            synthesis                            27         833
Tie cells                              floorplan                         1,089       7,904
Port buffers                           global placement                    178       1,417
Repair before the tree, buffers added  placement repair                  3,344      28,559
Repair before the tree, cells resized  placement repair                     83         655
Clock tree buffers and inverters       clock tree                        1,347      18,057
Repair after the tree, buffers added   clock tree                        2,919      20,354
Repair after the tree, logic rebuilt   clock tree                          387       3,955
Repair after the tree, cells resized   clock tree                          976       7,419
Repair after routing, buffers added    global route, ECO                     7          73
Repair after routing, cells resized    global route                         13          82
Hold buffers after the tree            clock tree                          593       7,791
Hold buffers after routing             global route, ECO                   527       4,258
Antenna cells                          global route, detailed route         11          60
Placed instances                                                        52,173     901,421
Fill cells, not counted                                                 98,530   1,079,292
SRAM macros, not counted                                                    10   1,043,519
=====================================  ============================  =========  ==========

The steps of the flow added, removed and resized instances of layout final-14
(RTL e61e908, flow at commit f3f1a11) as given in the following table, without
fill cells and macros.

==================  =================  =====  =======  =======  =========  ==========
Step                Database           Added  Removed  Resized  Instances  Area (um2)
==================  =================  =====  =======  =======  =========  ==========
synthesis           1_synth                -        -        -     44,222     720,108
floorplan           2_floorplan        7,217    1,572    7,685     49,867     869,584
global placement    3_3_place_gp         179       16        0     50,030     870,999
placement repair    3_4_place_resized  4,907    6,112      459     48,825     875,738
detailed placement  3_place                0        0        0     48,825     875,738
clock tree          4_cts              5,246    2,443    3,223     51,628     897,223
global route        5_1_grt              311        0       85     51,939     899,625
detailed route      5_route_routed         7        0        0     51,946     899,663
ECO                 5_route              227        0       38     52,173     901,421
finishing           6_final                0        0        0     52,173     901,421
==================  =================  =====  =======  =======  =========  ==========

The planned reset trees (301 buffers) and the shared ties on SRAM pins go in
at placement repair and are counted with its buffers and with the tie cells.
Release 1.0's layout final-12 held 55,634 placed instances. On it, the ties
on SRAM pins (one for each of 1,198 pins), the reset trees (618 buffers for
2,103 loads), the clock tree leaves (4.9 sinks each), the buffers that
placement repair and repair on global routes put on nets of 8 loads or fewer
(543 and 325) and the 721 buffers that repair on global routes added with no
path failing were out of proportion to their causes. Final-14 fixes each at
its cause, as ``runs/recovery.rst`` records with the runs that decided it:

- 176 ties serve the 1,198 SRAM pins, in runs of up to 8 pins within 80 um;
- the reset trees are planned at a fanout of 8 and hold 465 buffers, of
  which setup repair after the tree added 237 for paths through the reset
  nets;
- the clock tree leaves drive 7.2 sinks each (1,093 leaves);
- 86 buffers of placement repair stand on nets of 8 loads or fewer, most of
  them on nets that broke a slew or capacitance limit, and none of repair
  on global routes;
- repair on global routes adds no setup buffer on paths that meet.

The ``scan_en`` tree, the port buffers, the ties on flip-flop reset pins,
the repair after the tree and the hold buffers remain in proportion to their
causes.

7.3 Spare cells
---------------

The layout carries spare cells from release 1.3 on, so that a small change
of function can be made in the metal layers alone. Each spare cluster holds
one or more kits of the cells given in the following table, with the tie
cells that hold their inputs. Every gate input is tied low and every spare
output is left open. A spare flip-flop has its data input tied low and its
reset input tied high.

=====  ========================  =======  =========================================
Type   Cell                      Per kit  Use in an ECO
=====  ========================  =======  =========================================
NAND2  ``sg13g2_nand2_2``        1        enable gating, decode (with an inverter)
NOR2   ``sg13g2_nor2_2``         1        enable gating of the other polarity
INV    ``sg13g2_inv_2``          1        polarity, AND and OR from NAND and NOR
AOI21  ``sg13g2_a21oi_2``        1        gated enable with an override, set term
OAI21  ``sg13g2_o21ai_1``        1        gated enable with a qualifier, clear term
MUX2   ``sg13g2_mux2_2``         1        select, register hold for an enable
XNOR2  ``sg13g2_xnor2_1``        1        one bit of a changed compare, parity
BUF    ``sg13g2_buf_4``          1        repeater, load split
DLY    ``sg13g2_dlygate4sd3_1``  1        hold fix
DFF    ``sg13g2_sdfrbpq_1``      1        one more register bit on ``clk``
=====  ========================  =======  =========================================

The kinds of change that the set serves in metal only are a gated or
qualified enable (NAND2, NOR2, AOI21 or OAI21 with an inverter), a compare
changed in one or two bits (XNOR2 into the existing reduction, or into a
NAND2 or NOR2), one more register bit with a load enable (DFF and MUX2), and
a hold fix on a path that misses by up to about 0.25 ns at the fast corner
(DLY, or DLY and BUF). A wider compare or a register of more than one bit
takes the cells of several clusters, and a change in a datapath is not
served.

A spare flip-flop can hold a register bit only of the clock whose tree it
hangs on, because the metal layers can neither move a sink to another tree
nor balance it there. The kit's flip-flop hangs on the ``clk`` tree. A field
that firmware writes is clocked by ``s_axil_aclk`` and a TAP data register
bit by ``tck``, so the register file's cluster also holds flip-flops on the
``s_axil_aclk`` tree and the TAP's cluster flip-flops on the ``tck`` tree.
Each spare flip-flop is connected to the net that clocks the flip-flops of
its domain, as given in the following table.

===============  ====================  ================================  ==========================
Clock tree       Cell                  Clock net                         Scan
===============  ====================  ================================  ==========================
``clk``          ``sg13g2_sdfrbpq_1``  output of ``u_clk_mux``           the ``clk`` chains
``s_axil_aclk``  ``sg13g2_sdfrbpq_1``  output of ``u_aclk_mux``          the ``s_axil_aclk`` chain
``tck``          ``sg13g2_dfrbpq_1``   net of the ``tck`` pin, which     none
                                       clocks the TAP's rising-edge
                                       flip-flops
===============  ====================  ================================  ==========================

The clock pins hang on their trees from the start, so the tree builder
balances the spares with the registers around them and an ECO that uses one
needs no new clock wiring. The scan stitching traces the clock of every scan
flip-flop back to its test clock multiplexer and stitches the spares on
``clk`` and ``s_axil_aclk`` by location into the chains of their own domain,
like every other flip-flop. A spare that an ECO puts to use is then scanned
without a new chain order, and unused spares are tested as chain links. The
spares on ``tck`` are plain flip-flops like the TAP's own, which the scan
swap keeps and the stitching leaves out of the chains (section 11). Their
reset pins are tied high, and an ECO that needs a reset joins the pin to the
nearest branch of the reset tree of its own domain. The ECO mapper of
section 7.4 takes the kit's types only, so the flip-flops on
``s_axil_aclk`` and ``tck``, and the resets of their domains, must be added
to it before a map can use them.

Ties follow the library's fanout limit of 8 pins and stand inside the
cluster, so no tie net leaves it. The spare gates and ties are created
``dont_touch``, so that repair and buffer removal leave them as they are.
The spare flip-flops stay free until the clock tree is built, because the
tree builder cannot connect a ``dont_touch`` flip-flop, and are set
``dont_touch`` before the repair that follows the tree.

The clusters are planned after global placement (``flow/spares.tcl`` with
``scripts/spare_sites.py``). A cluster goes to the free site nearest the
centre of each of five units: the register file (``regs``), the header path
and its state machines (``header``), the output stage (``output``), the BIST
controller without its collars (``mbist``) and the TAP (``tap``). The
register file's cluster holds four kits, since functional ECOs land there,
and the other four hold two each.

An 8-bit field that firmware writes at a free word address needs 8
flip-flops on ``s_axil_aclk``, 8 MUX2 that hold each bit while the write
enable is low, 8 MUX2 that put the field on the read data at its address,
and the write and read address decodes, each about a NAND2, a NOR2 and an
inverter on the widest partial terms that the netlist holds. The register
file's cluster therefore adds 8 ``s_axil_aclk`` flip-flops and 14 MUX2 to
its four kits, which makes 18 MUX2, and 4 ``clk`` flip-flops, so that a
read-only field of up to eight bits held on the core side can still be
added. After such a field the cluster keeps 2 MUX2, 2 NAND2, 2 NOR2, 2
inverters, 4 AOI21, 4 OAI21 and 8 ``clk`` flip-flops, at least what release
1.4 took from it (2 NAND2, a NOR2, an inverter, an AOI21, an OAI21, 2 MUX2
and one flip-flop). A TAP data register bit needs a shift stage that also
captures and an update stage, a MUX2 each for capture, shift and update, a
MUX2 onto ``tdo`` and the decode of its instruction, so the TAP's cluster
adds 2 ``tck`` flip-flops and 2 MUX2 to its two kits.

Clusters of one kit then cover the placed flip-flops. Candidate sites lie on
a 20 um grid clear of the macros, their halos and the keep-outs, and each
site reaches the flip-flops within 218 um (Manhattan). The flip-flop reached
by the fewest sites is covered first by the site that reaches the most
flip-flops still uncovered, and a site whose flip-flops all lie within reach
of others is dropped. Two sites are then replaced by one wherever a single
site reaches every flip-flop that only those two reach, because the greedy
cover leaves pairs of sites a few grid steps apart. The 32 um left to the
250 um requirement covers the cluster's own spread of about 20 um and the
moves of legalization. The cells of a cluster are placed in rows of about
five cells centred on its site, and detailed placement legalizes them.

The spare total is held between 400 and 700 cells. On the release 1.7.1
layout final-19 the plan gives 36 clusters, 31 of one kit, where the greedy
cover alone gave 43 clusters, 38 of one kit. The cells of each kind of
cluster are given by type and clock tree in the following table, where each
gate type other than MUX2 (NAND2, NOR2, INV, AOI21, OAI21, XNOR2, BUF and
DLY) is counted in one row.

=========================  ========  ========  ====  ===  =====
Cells                      One kit   Two kits  regs  tap  All
                           (each)    (each)
=========================  ========  ========  ====  ===  =====
Clusters                   31        3         1     1    36
Each other gate type       1         2         4     2    43
MUX2                       1         2         18    4    59
DFF on ``clk``             1         2         8     2    47
DFF on ``s_axil_aclk``     0         0         8     0    8
DFF on ``tck``             0         0         0     2    2
Tie low                    3         5         17    6    131
Tie high                   1         1         2     1    37
Cells                      14        26        85    31   628
=========================  ========  ========  ====  ===  =====

The 628 cells are 1.18% of the 53,025 placed instances of final-19.
``scripts/spare_check.py`` counts the spares by type and cluster in the
final DEF, checks their ties and their clock and scan pins, and measures for
every flip-flop of the design the Manhattan distance to the nearest cluster
that holds every type of the kit, which must not exceed 250 um. It traces
the clock of every flip-flop back through buffers, inverters and clock gates
to a test clock multiplexer or the ``tck`` pin, fails when a spare
flip-flop is off the tree of its type or a tree holds fewer spare
flip-flops than the table above, and reports the distance from every
flip-flop of each tree to the nearest unused spare flip-flop on the same
tree. It must fail on the final DEF with the cluster dropped that alone
covers the most flip-flops, and with a ``clk`` and an ``s_axil_aclk`` spare
flip-flop of the register file's cluster swapped by name.

On final-19 every flip-flop lies within 238.8 um of a full cluster (the
worst is ``u_mbist.u_sv3_collar.address_2[6]``). The distances to the spare
flip-flops of each tree are given in the following table.

===============  ===========  ==========  ===========  ==========  ====================================
Clock tree       Spare flops  Flip-flops  Median (um)  Worst (um)  Worst flip-flop
===============  ===========  ==========  ===========  ==========  ====================================
``clk``          47           7,628       118.6        228.3       ``u_header.path_metric[0][9]``
``s_axil_aclk``  8            59          326.4        937.2       ``u_regs.u_axil.s_axil_rvalid``
``tck``          2            148         121.8        745.7       ``u_tap.data_shift[49]``
===============  ===========  ==========  ===========  ==========  ====================================

The ``s_axil_aclk`` flip-flops stand in two groups, read data bits 16 to 0
and the interrupt registers at about (1,435, 1,326) um, and the reset
synchronizer, configuration, handshake and upper read data bits north-east
of them, from x = 1,649 to 2,215 um. The register file's cluster, planned at
(1,415, 1,321) um, lies among the first group. The TAP's flip-flops also
stand in two groups (section 8), 116 in channel S around the controller and
32 bits of the data register in channel N. Their mean position, (858, 728)
um, falls in the gap, so the TAP's cluster is planned at the nearest free
site, (855, 641) um at the south end of the gap. The 32 bits in channel N
are therefore the farthest from the ``tck`` spares.

7.4 Metal-only ECO
------------------

A change of function on a signed-off layout is made in the metal layers
alone when the spares can serve it. The change is given as gates of the
spare kit on nets of the signed-off netlist, each gate takes the nearest
unused spare of its type, and the patched netlist is simulated against the
synthesis of the patched RTL, register by register, before the edit is
made. The ECO stage connects the used spares, removes the wiring of the
touched nets and routes them again. No cell is added, removed, moved or
resized, fill included, so the base layers, TopMetal1 and TopMetal2 and
their vias stay as they were. A hold miss on a new path is mended with
spare delay cells or buffers, and an antenna violation stops the stage,
because a diode would be a new cell. The ECO has its own sign-off
configuration with the same limits, a ``[frozen]`` table that keeps the
base layers and the clock tree, and goals of zero cells added, removed,
moved or resized.

Release 1.4 was such a change on release 1.3's layout (``runs/eco_2.rst``).
Where the netlist had no net for a term of the change, as for the all-ones
state of a counter, the map built it from the widest partial terms that
the netlist already held. Its patch, map, mapper, stage script and mask
comparison stand at the release 1.4 commit 7f36297. Release 1.5 carries
the change in the RTL and lays the block out again, so the next ECO starts
from the current layout, final-19 of release 1.7.1, with the scripts of
that commit as its pattern.

8. Floorplan
============

The macros stand in four rows that face two logic channels running west to
east, as given in the following table. Row 1 lies on the north edge with its
pins facing south (R0). Row 2 faces north (MX) into channel N, back to back
with row 3, which faces south (R0) into channel S. Row 4 lies on the south
edge with its pins facing north (MX).

=====  ============  ====================
Row    Orientation   West to east
=====  ============  ====================
1      R0            SV0, SV1
2      MX            SV2, SV3
3      R0            SB0, CW0, FB0
4      MX            SB1, CW1, FB1
=====  ============  ====================

Channel N holds the payload Viterbi, with all four survivor banks' pins along
its edges and the ACS array at its centre. Channel S holds, from west to east,
the input stage and header path at the west pins, the soft-beat FIFO ports,
the RS decoder under CW0 and CW1, and the output stage under FB0 and FB1 at
the east pins. An 80 um gap through rows 2 and 3 carries the soft values
north, the decoded bits south and the BIST controller's links to SV0 to SV3.
The north-east corner, clear of row 1, holds the registers under their pins.
The test pins stand on the south edge east of row 4, where row 4 leaves the
edge free. The header path never leaves the west end of channel S, so the
reconfiguration word returns to the west edge without crossing a memory.
Macro halos are 40 um on pin edges and 10 um between backs.

The TAP has no placement region, and the placer sets its position from its
connections alone. Of its 148 flip-flops, 99 capture from the BIST
controller or a collar and 15 drive the BIST controller, while only ``tms``,
``tdi`` and ``tdo`` run to the test pins besides ``tck`` and ``trst_n``. The
TAP therefore stands beside the BIST controller at the south end of the
gap, and not beside the test pins. The bits ``data_shift[73:42]`` capture
the upper 32 bits of the failing data, which only the collars of SV0 to SV3
hold, so they are placed in channel N beside those collars, across the gap
from the rest of the TAP. The positions on final-19 are given in the
following table, as cell centres in its final DEF.

=====================================  =====  ==============  ==============  ============
Cells                                  Count  x (um)          y (um)          Centre (um)
=====================================  =====  ==============  ==============  ============
TAP controller (``state``)             4      852 to 863      584 to 607      (859, 598)
TAP flip-flops in channel S            116    746 to 1,013    463 to 671      (902, 604)
Data register, ``data_shift[73:42]``   32     655 to 738      1,117 to 1,211  (702, 1,174)
All TAP flip-flops                     148    655 to 1,013    463 to 1,211    (858, 728)
Spare flip-flops on ``tck``            2      845 to 870      644 to 648      (858, 646)
BIST controller in channel S           81     895 to 1,075    497 to 690      (996, 563)
TAP pins (``tck`` to ``tdo``)          5      2,023 to 2,048  0               (2,035, 0)
Test pins                              39     2,023 to 2,260  0               (2,141, 0)
=====================================  =====  ==============  ==============  ============

The TAP's pins thus lie about 1,770 um (Manhattan) from its controller, and
the ``tck`` tree starts at a buffer beside its pin at (2,012, 13) um. The
data register's shift path crosses the gap twice, from bit 74 to bit 73 and
from bit 42 to bit 41. Final-19 met setup and hold in every mode with this
placement in its sign-off run ``weardec_12``.

8.1 Routing through rows 2 and 3
--------------------------------

The SRAMs block Metal1 to Metal3 and about half of Metal4, so north-south
wires cross rows 2 and 3 only on Metal2 and Metal4, in the gap or east of
FB0. The 10 um back gap between rows 2 and 3 and the 10 um slit between CW0
and FB0 are closed to routing below Metal5. Both are narrower than two
global-route cells (7.2 um each), and the global route had filled them past
their capacity at the macros' corners. The gap holds no cells, but its rows
carry the Metal1 rails, and the supply stacks from the rails to TopMetal1
take eight tracks on each layer where a TopMetal1 strap crosses it.

The gap's tracks at the height of CW0, and the nets that cross them on
final-19, are given in the following table. Capacity is the free tracks
less the global route's reserve (20% on Metal2, 10% on Metal4), and use is
the global route's nets over the capacity. Tracks and nets are counted by
``scripts/gap_budget.py`` on the final DEF of final-19 and its global route
guides.

=======  ======  ======  ========  ==============  =============  =====
Layer    Tracks  Supply  Capacity  Global route    Detailed       Use
                 stacks            nets            route nets
=======  ======  ======  ========  ==============  =============  =====
Metal2   167     8       127       119             118            94%
Metal4   167     8       143       131             132            92%
Total    334     16      270       250             250            93%
=======  ======  ======  ========  ==============  =============  =====

On final-18 the 247 crossing nets belonged mostly to the memory BIST and
the TAP (143, between the controller in channel S and the collars of SV0 to
SV3) and to the payload Viterbi and its input (63), and 34 more joined the
two. The 250 of final-19 were not sorted again. At 40 um the gap had 130
tracks of capacity for 124 nets, so the global route after each repair
ended one track over capacity at CW0's corner. At 80 um the global route of
final-19 ends with one gcell edge one track over its capacity, and detailed
routing ends with no violation. Once routed, the gap leaves 9 tracks of its
Metal2 capacity and 11 of its Metal4 capacity free for ECO routes. The
wider gap moves SV3, CW0, CW1, FB0 and FB1 40 um east and leaves the
outline and the macro orientations as they were.

9. Power grid and IR drop
=========================

The grid uses the Metal1 rails, Metal5, TopMetal1 and TopMetal2, and no
Metal2 to Metal4 straps. TopMetal1 straps, 3.2 um wide at a pitch of 75.6 um
per rail, run north to south over the whole core and reach the rails through
via stacks of eight cuts on each via layer. TopMetal2 straps run east to west
and tie the TopMetal1 straps together. A wide TopMetal2 strap pair runs along
each of the north and south edges, VDD outside VSS. Metal5 straps cross each
SRAM's Metal4 supply pins.

Each edge pair is two 10 um straps 5 um apart, the space that the kit's
recommended rule TM2.bR asks beside a TopMetal2 line wider than 5 um over a
run of more than 50 um. The sign-off command's DRC does not report that
rule, so ``make checks`` measures it on the final GDS and CI on the placed
layout (``scripts/wide_space.py``).

The block's only supply pins are six per rail on TopMetal2, three on each
edge, and they alternate along the edge: VDD at 1/12, 5/12 and 9/12 of the
width and VSS at 3/12, 7/12 and 11/12. Each pin is 30 um wide and runs from
its strap to the die edge. VDD's strap is opened 50 um wide in front of each
VSS pin, so the chip's TopMetal2 ring reaches every pin from outside the
block without crossing the other rail.

The limit is 2% of 1.2 V (24 mV) per rail at 1.25 times the power-virus
power. Static drop scales with current, so the bar at the simulated power is
2% / 1.25 = 1.6% (19.2 mV). The budget is 12 mV from the taps to the farthest
strap, 4 mV in via stacks and rails, and 3.2 mV of margin.

10. Clock tree
==============

The ``clk`` pin is on the west edge at channel S. The placer sets the two
test clock multiplexers by their connections, and the tree builder starts
each trunk at its multiplexer. On final-19 ``u_clk_mux`` stands in channel
S at (1,634, 444) um, below FB0, and ``u_aclk_mux`` beside the register
file at (1,635, 1,416) um (cell centres). Leaf fanout is at most 8 (the
library's limit), the skew target is 0.3 ns against the 0.6 ns
limit, and the insertion delay is about 2 ns at the slow corner. The ACS
array's leaf buffers are spread over the array.

The ``s_axil_aclk`` tree is much smaller than the ``clk`` tree, so buffers
ahead of its multiplexer delay it to the ``clk`` tree's insertion at the
crossing registers, within 0.15 ns. In test mode ``tck`` reaches the two
multiplexers and the TAP by different routes, so after the tree is built the
mean ``tck`` arrivals of the three groups of registers are brought within
0.1 ns of each other, by buffers ahead of the early multiplexer's test input
or by moving a late one's test input up the ``tck`` tree.

On final-19 the balance after the tree added 11 buffers ahead of
``u_aclk_mux`` and one ahead of its test input, and ended with the test
groups within 0.06 ns of each other on the estimate. The clock report of
the final layout with its SPEF (``scripts/clock_report.sh``) reads
``s_axil_aclk`` 0.055 ns after ``clk`` at the slow corner and 0.005 ns
before it at the fast corner. Its test groups end 0.136 ns apart at the
slow corner (``clk`` 1.910, ``s_axil_aclk`` 1.857, TAP 1.774 ns) and 0.014
ns apart at the fast corner. The 3:2 block does not balance them again on
the extraction, as the square does (section 13.9).

11. Test
========

Scan flops are swapped in after the floorplan and stitched by location after
global placement into 16 chains. The chain length is set from the flop count
of the synthesis: the ``clk`` domain's flops are shared by 15 chains of about
500, and the ``s_axil_aclk`` domain has one chain of its own (59 flops and
8 spare flops). The
TAP's flops are left out of the chains, as the controller of the test. In
``test_mode`` the reset synchronizers are bypassed and every scan flop is
clocked by ``tck``. No chain ends on a synchronizer's first stage.

12. Timing budgets
==================

The tightest paths are planned as given in the following table, at the slow
corner with 5% OCV and 0.26 ns setup uncertainty.

=========================  ========================================================
Path                       Budget
=========================  ========================================================
SRAM read to register      8.68 - 0.26 - 1.05 x 6.6 - setup leaves about 1.2 ns
                           of wire and skew
ACS loop                   (8.68 - 0.26 - 0.32 setup - 0.3 skew) / 1.05 - 0.49
                           clock-to-output leaves 6.9 ns for adder, comparator,
                           select and shuffle-exchange wiring
West input to register     8.68 - 3.5 - 0.26 leaves 4.9 ns
East and west outputs      8.68 - 3.9 - 0.26 leaves 4.5 ns from register to pin
Header deadline            7 cycles (section 3.2)
=========================  ========================================================

13. Square derivative
=====================

The square derivative, added in release 1.6, is a second layout of the same
RTL for a square slot beside the demodulator of another chip, whose die
budget asks for about 13% less block area than the 3:2 block. The
derivative's sign-off name is ``weardec_square``. The function, ports,
clocks, modes, constraints, port budgets, routing layers, supply pins and IR
limit are those of sections 1 to 12. One synthesis serves both layouts, and
the 3:2 block's layout final-19 is built from the same checkout.
``OUTLINE=square`` selects the derivative's settings
(``flow/outline/square.mk`` and ``flow/outline/square.tcl``) and builds it
in the folder ``square`` of the build folder.

The figures of this section are measured on layout square-4, built from the
RTL at commit b4b627b by the flow at commit c735049, in its final DEF unless
another database or layout is named. Its sign-off figures are those of run
``weardec_square_6``, which passed with 30 checks, a setup slack of 0.874 ns
at the slow corner, a hold slack of 0.038 ns at the fast corner and 55.36
mW. Square-5, the layout of release 1.7.1, built from the same RTL by the
flow at commit 8b791d6, has square-4's cells, signal wiring and clock tree,
and differs from it only in VSS's edge straps, their TopVia2 cuts and its
supply pins (section 9). Its run ``weardec_square_7`` passed with 30 checks
and the same slack and power, and its drop is given in section 13.6.
Square-3, the layout of release 1.6.1, passed in run
``weardec_square_5``, square-2, the layout of release 1.6, in
``weardec_square_3``, and square-1, an earlier build of the same floorplan
without the clock root of section 13.7, in ``weardec_square_2``.

13.1 Outline
------------

The outline is derived from the synthesis of the release 1.5 RTL, 44,486 cells
and 10 macros with 1,768,676 um2, by ``scripts/outline.py`` with ``--aspect
1`` and the pin margins of the 3:2 block (15 um east and west, 10 um north and
south). The starting utilization of 60% and the fallback of 57.5% give the
outlines in the following table.

============  ===============  ==============  ===============
Utilization   Core (um2)       Die (um)        Die area (um2)
============  ===============  ==============  ===============
60%           2,947,794        1,742.4 square  3,035,958
57.5%         3,075,959        1,779.0 square  3,164,841
============  ===============  ==============  ===============

About 500 nets cross row 2 (486 on square-4, section 13.5). At 60% row 2
leaves 143 um free beside the 15 um die margin, about 559 derated tracks on
Metal2 and Metal4, and every floorplan tried at 60% overflowed the global
route, most of them at row 2's openings (section 13.10). The layout therefore
uses the 57.5% outline, which leaves 179.7 um free in row 2 and 717 derated
tracks. The die is 1,779.0 um square (3,164,841 um2), 9.2% smaller than the
3:2 block's 3,483,864 um2 where the 60% outline would have saved 12.9%, and
the core runs from (15.36, 11.34) to (1,764.00, 1,769.00) um. The derivative's
sign-off configuration holds the die area as a goal within 1%, and the
floorplan check holds the outline to the 57.5% target (it reads 57.7% on the
core as the rows align it, 3,066,975 um2).

The core of 3,073,495 um2 less the macros (1,043,519 um2) leaves 2,029,976
um2. The halos, the pin edge keep-outs, the gap and the row 4 opening take
0.39 mm2 of it, so 1,635,841 um2 of placeable rows remain. These are the rows
of the DEF less the placement blockages, with a row counted out wherever a
blockage covers part of its height. On square-4 the 52,878 placed instances
cover 918,130 um2, a density of 56.1%, and 54.2% after detailed placement
(887,224 um2). Final-18 stands at 45.4% after detailed placement and 46.1% on
its final layout, on 1,980,777 um2 of rows, so the placement density of 0.62
leaves the derivative 7.8 points of headroom against 16.6 on the 3:2 block.

13.2 Macro rows and channels
----------------------------

A core 1,748.6 um wide holds at most two macros side by side, so the macros
stand in five rows, all at R0 or MX. Rotation is not used, because the Metal5
straps of the grid must cross the SRAMs' upright Metal4 supply pins. The rows
are given in the following table, with the lower edge of each macro.

===================  ===========  ==========  ====================  ==================  ===========
Row                  Orientation  Macros      x (um)                y (um)              Faces
===================  ===========  ==========  ====================  ==================  ===========
1, north edge        R0           SV0, SV1    15.36, 810.24         1,644.30            channel N
2                    MX           SV2, SV3    34.56, 899.52         1,084.86            channel N
3, back to back      R0           SB0, CW0    133.44, 899.52        855.09, 937.89      channel S
4                    MX           SB1, CW1    133.44, 899.52        340.20              channel S
5, south edge        MX           FB0, FB1    948.48, 1,361.28      11.34               channel T
===================  ===========  ==========  ====================  ==================  ===========

Row 3's macros end at y = 1,074.86 um, 10 um below row 2. Channel N is 440.7
um tall from pin edge to pin edge. Channel S is 295.1 um tall between SB1 and
SB0 and 460.7 um between CW1 and CW0. Channel T is 109.1 um tall between row 5
and row 4, and west of row 5 the south band reaches 328.9 um from the core
edge to row 4, from x = 15.4 to 948.5 um.

The gap runs through rows 2 and 3 from x = 819.04 to 899.52 um (80.5 um),
between SV2 and SV3 and between SB0 and CW0, and continues through row 4 as
the opening between SB1 and CW1, so that the links between region T and the
channels above run straight north. Besides these, row 2 leaves a west column
of 19.2 um between the core edge and SV2 (34.6 um with the die margin) and
80.0 um at its east end (95.0 um with the margin). Rows 3 and 4 leave a west
strip of 118.1 um and the east passage of 161.7 um, which joins channel S to
channel T. Row 1 leaves 169.3 um free at its east end. The back gap between
rows 2 and 3 is closed to routing on Metal2 and Metal3, and Metal4 stays open
over the SRAMs wherever their own Metal4 leaves tracks free. Halos are 40 um
on pin edges and 10 um elsewhere, as on the 3:2 block.

13.3 Regions and units
----------------------

The block is divided into three regions by height: N above the back gap (y
from 1,079.86 um), S from row 4's lower edge to the back gap (y from 340.20 to
1,079.86 um) and T below row 4. A cell belongs to the region that holds its
centre. The areas and densities of the regions are given in the following
table, after detailed placement and on the final layout.

======  ===========  ===========  =======  ===========  =========  =======
Region  Rows (um2)   Placed       Density  Final cells  Instances  Density
                     cells (um2)           (um2)
======  ===========  ===========  =======  ===========  =========  =======
N       662,780      381,345      57.5%    396,290      25,231     59.8%
S       630,224      338,059      53.6%    350,012      17,397     55.5%
T       342,837      167,819      49.0%    171,827      10,250     50.1%
All     1,635,841    887,224      54.2%    918,130      52,878     56.1%
======  ===========  ===========  =======  ===========  =========  =======

Region T holds 21% of the rows. The TAP's registers are held in two
placement regions (section 13.9), and global placement sets every other unit
by its connections. The units' cell areas by region on the
final layout are given in the following table. A cell is counted to the unit
of its instance name, and an unnamed cell of synthesis or repair to the unit
of most of its neighbours on nets of up to 16 pins. The four ties on
constant AXI4-Lite outputs have no neighbour and are counted to the
registers.

==================================  =======  =======  =======  =======
Unit                                N (um2)  S (um2)  T (um2)  Total
==================================  =======  =======  =======  =======
ACS array and minimum tree          304,411  143      76       304,631
Payload Viterbi, other parts        63,812   111,199  778      175,790
Memory BIST collars                 4,385    138,134  29,411   171,931
RS decoder                          7        1,477    107,763  109,247
Output stage                        0        20,798   20,710   41,508
Input stage                         16       35,277   51       35,345
Header path                         0        14,011   7,884    21,894
Registers                           16,995   1,011    15       18,021
TAP                                 0        12,046   1,787    13,833
Spare cells and their ties          5,131    4,266    2,491    11,888
Memory BIST controller              142      9,077    125      9,344
SRAM wrappers, clock and reset      1,390    2,573    737      4,699
All                                 396,290  350,012  171,827  918,130
==================================  =======  =======  =======  =======

Channel N holds the ACS array and its minimum tree, the traceback, merge and
geometry logic of the payload Viterbi, and the register file under the north
pins in the free east end of row 1. Region S holds the input stage and the
header path at the west pins, the memory BIST controller, the collars of
every memory but FB0 and FB1, the TAP's data registers, and the Viterbi's
input side, erasure marking and codeword ring, which reach the east passage.
Region T holds the RS decoder in the band west of row 5, the output stage
between FB0, FB1 and the east pins, the FB collars and the TAP's controller
beside the test pins. Half of the output stage's area lies in region S, in
the east passage beside row 4. On the final layout region N stands 3.7 points
above the block's density, and T 6.0 points below it.

13.4 Pins
---------

Every pin keeps its edge and its order along the edge from release 1.5, and
the supply pins keep their twelfths of the width (section 9). The signal pins
stand in the segments given in the following table.

=====  ================  ========================  =====================  ====  ==========
Edge   Layer             Segment (um)              Facing                 Pins  Pitch (um)
=====  ================  ========================  =====================  ====  ==========
West   Metal3            y = 599.97 to 815.09      channel S              32    6.30
East   Metal3            y = 271.11 to 559.97      channel T, east        41    6.72
                                                   passage
North  Metal2, Metal4    x = 1,614.72 to 1,759.00  east end of row 1      107   0.96, 1.92
       in turn                                                                  per layer
South  Metal2            x = 508.48 to 928.48      band west of row 5     39    10.08
=====  ================  ========================  =====================  ====  ==========

The ``clk`` pin stands on the west edge at y = 704.34 um and ``tck`` on the
south edge at x = 527.04 um. No pin segment lies in front of a macro, so no
wire of a pin has to pass a halo.

The north pin plan follows from the abstract's opening rule. The abstract
obstructs each layer over the whole block and opens it around each pin by
the layer's widest spacing, 0.60 um on Metal2 and Metal4, so the opening
around a 0.20 um pin is 1.40 um wide. Where the openings of two pins on one
layer overlap, a wire of one pin can turn inside the other's opening and
stay obstructed within the spacing of that pin. On square-2, with every
north pin on Metal2 at 0.96 um, that held on 35 pins and failed the
abstract's read-back. Pins of one layer therefore stand at least one
opening and one 0.48 um track apart, 1.88 um, which the track grid rounds
to 1.92 um. On one layer the 107 pins would need 205.4 um, more than the
169.3 um that row 1 leaves free at its east end. They therefore take the
two upright signal layers in turn, Metal2 for the first pin
(``s_axil_aclk``) and every second one after it, and stand 0.96 um apart
along the edge, 101.8 um in all.

13.5 Routing through rows 2 to 4
--------------------------------

North-south wires cross rows 2 to 4 on Metal2 and Metal4 in the openings only,
and no net crosses a macro of these rows. The gap and the row 4 opening hold
no rows and therefore no supply stacks. The tracks of each opening and the
nets that cross them are given in the following table. Capacity is the free
tracks less the kit's global route reserve (20% on Metal2, 10% on Metal4),
and use is the routed nets over the capacity. No opening may carry more than
95% of its capacity, so that a metal-only ECO can still route through it.
Tracks and nets are counted by ``scripts/gap_budget.py`` on square-4 and its
global route guides (``make OUTLINE=square gap-budget``).

===  ============  ======  ======  ======  ========  ============  ======  ======
Row  Opening       Layer   Tracks  Supply  Capacity  Global route  Routed  Use
                                   stacks            nets          nets
===  ============  ======  ======  ======  ========  ============  ======  ======
2    west column   Metal2  71      5       52        49            41      78.8%
2    west column   Metal4  71      5       59        51            58      98.3%
2    gap           Metal2  167     0       133       92            64      48.1%
2    gap           Metal4  167     0       150       94            120     80.0%
2    east end      Metal2  198     8       152       102           76      50.0%
2    east end      Metal4  198     8       171       107           127     74.3%
3    west strip    Metal2  277     8       215       42            15      7.0%
3    west strip    Metal4  277     8       242       64            89      36.8%
3    gap           Metal2  167     0       133       91            68      51.1%
3    gap           Metal4  167     0       150       89            112     74.7%
3    east passage  Metal2  368     16      281       128           53      18.9%
3    east passage  Metal4  368     16      316       149           168     53.2%
4    west strip    Metal2  277     8       215       75            54      25.1%
4    west strip    Metal4  277     8       242       53            35      14.5%
4    opening       Metal2  167     0       133       90            70      52.6%
4    opening       Metal4  167     0       150       95            115     76.7%
4    east passage  Metal2  368     16      281       88            55      19.6%
4    east passage  Metal4  368     16      316       81            64      20.3%
===  ============  ======  ======  ======  ========  ============  ======  ======

The routed layout has 486 nets across row 2, 502 across row 3 and 392 across
row 4. In the gap through rows 2 and 3 the global route keeps a larger
reserve of its own, 25% of Metal2 and 30% of Metal4 (section 13.9), which
the global route stage sets before routing. Detailed routing moves many of
a narrow opening's nets from Metal2 to Metal4, whatever the guides hold. In
row 2's gap 61 nets guided on Metal2 cross on Metal4 and 35 cross the other
way, so the gap's Metal4 ends at 80.0% of its capacity in row 2 and 74.7% in
row 3. The global route ends with 33 gcell edges over their capacity, by 117
tracks in all. Of the 20 gcells in its congestion report, 17 lie at the
gap's north mouth (x = 813.6 to 900.0 um, y = 1,188.0 to 1,209.6 um), with
up to 11 tracks over, and 3 in row 2's west column, one track over each.
Detailed routing and the ECO end with no violation.

Row 2's west column misses the 95% rule. Its Metal4 carries 58 nets on 59
tracks of capacity (98.3%), while its Metal2 carries 41 of 52 and leaves 11
free. The gap's reserve sends more nets round the west end of SV2 (99,
against 85 in trial V without it), and detailed routing moves 32 of the
column's 49 nets guided on Metal2 to Metal4, against 24 the other way. A
reserve on the column itself (trial X, section 13.10) left its Metal4 at 58
nets and raised the global route's overflow to 381 gcell edges, so it is not
used. This miss is open. An ECO net that must cross row 2 west of SV2 has 11
Metal2 tracks and one Metal4 track of capacity left there.

In row 2's gap 139 of the 184 nets belong to the memory BIST alone, whose
collars of SV0 to SV3 stand in channel S while their macros' pins face
channel N, and so do 60 of the 99 nets of the west column. With the TAP's
data registers in channel S, the row 4 opening carries 185 nets, against 278
on square-2, and 27 of them belong to the TAP alone, against 168.

13.6 Power grid
---------------

The grid keeps the scheme of section 9 on the new outline, with 3.2 um
TopMetal1 straps at 75.6 um per rail, 2.2 um TopMetal2 cross straps at the
same pitch, a TopMetal2 strap pair 5 um apart along the north and south
edges and Metal5 straps over the SRAMs' supply pins. Its straps and stacks, counted in the
SPECIALNETS of the final DEFs, are given in the following table. A stack is a
via of each layer from Via1 to TopVia1 at one point, from a Metal1 rail to a
TopMetal1 strap.

======================================  ===============  ===============
Figure (VDD / VSS)                      Final-19         Square-5
======================================  ===============  ===============
TopMetal1 straps, full height           30 / 30          23 / 23
TopMetal1 short pieces                  0 / 0            2 / 2
TopMetal2 cross straps                  19 / 19          22 / 23
Stacks from Metal1 to TopMetal1         3,966 / 3,938    3,235 / 3,319
Stacks per full-height strap            132 / 131        140 / 142
======================================  ===============  ===============

The same current flows through 17% fewer stacks, so the mean stack current
rises by 1.23 on VDD and 1.19 on VSS. The core is 17% taller than the 3:2
block's, and the gap and the row 4 opening have no rows, so each strap holds a
few more stacks than on final-19. The static drop of each rail and the busiest
stack against the via current limit at 1.25 times the power-virus power are
reported in ``runs/ir_report_square.rst``. Sign-off run ``weardec_square_7``
reads a static drop of 0.373% on VDD (4.48 mV) and 0.369% on VSS (4.42 mV),
against the 1.6% of section 9. If the busiest stack stands above the via
current limit, the TopMetal1 straps over channel N are widened to hold more
cuts, and their tracks are counted against the ACS array's Metal2 to Metal5
demand.

13.7 Clock tree
---------------

The ``clk`` pin stands on the west edge at channel S, and the tree builder
starts each trunk at its test clock multiplexer, as on the 3:2 block. The die
centre, (889.5, 889.5) um, falls inside the gap, where no cell can stand. The
outline therefore names a clock root (``clock_root`` in
``flow/outline/square.tcl``) at the middle of the gap in x and of channel S in
y, (859.28, 707.53) um. After global placement ``flow/post_place.tcl`` moves
``u_clk_mux`` and ``u_aclk_mux`` there, and detailed placement sets them side
by side, ``u_clk_mux`` at (856.3, 706.9) um and ``u_aclk_mux`` at (867.4,
710.6) um on square-4 (lower left corners). The root lies in channel S under
the gap, about 182 um south of the die centre and at the height of the
``clk`` pin.

On the square the mean insertion of ``s_axil_aclk`` at its registers must lie
within 0.10 ns of that of ``clk`` at both corners, and in test mode the mean
``tck`` insertions of the ``clk`` registers, the ``s_axil_aclk`` registers
and the TAP's registers within 0.10 ns of each other. ``make OUTLINE=square
check-clocks`` holds both bounds on the final layout with its SPEF. The
balance after the tree works on the estimate at the slow corner's sign-off
capacitance and stops at a gap of zero, and the ECO balances the test groups
again on the extraction (section 13.9). On square-4 the first step added
three buffers ahead of ``u_aclk_mux`` and ended at -0.032 ns on the
estimate, and the test-mode step one ahead of ``u_clk_mux``'s test input.
The ECO added none ahead of ``u_aclk_mux``'s functional input and two ahead
of each multiplexer's test input.

The clock report of square-4 gives the insertion delays and skews in the
following table. Every tree is under the 0.6 ns limit. The ``clk`` tree's
skew is 0.177 ns among the registers at the slow corner, and 0.287 ns with
the SRAM clock pins, which the tree reaches first. Sign-off run
``weardec_square_6`` reads a clock skew of 0.197 ns and a clock power of
8.24 mW on the workload, against the goal of 8.8 mW.

======  ==========  ===============  =====  ===============  =========
Corner  Mode        Clock            Sinks  Insertion (ns)   Skew (ns)
======  ==========  ===============  =====  ===============  =========
slow    func        ``clk``          7,710  1.444 to 1.731   0.287
slow    func        ``s_axil_aclk``  67     1.607 to 1.611   0.004
slow    func        ``tck``          152    2.095 to 2.232   0.136
slow    scan_shift  ``tck``          7,929  1.989 to 2.276   0.287
fast    func        ``clk``          7,710  0.636 to 0.751   0.115
fast    scan_shift  ``tck``          7,929  0.875 to 0.991   0.116
======  ==========  ===============  =====  ===============  =========

The balance figures of square-4 and square-3 are given in the following
table, as the mean insertion at the registers in ns.

==========================================  ==============  ==============
Figure                                      square-4        square-3
==========================================  ==============  ==============
``s_axil_aclk`` less ``clk``, slow          -0.042          +0.018
``s_axil_aclk`` less ``clk``, fast          +0.016          +0.055
Test groups, slow (clk, aclk, TAP)          2.196, 2.237,   1.906, 1.900,
                                            2.177           1.863
Test groups, fast (clk, aclk, TAP)          0.962, 0.990,   0.830, 0.872,
                                            0.934           0.806
Test group spread, slow and fast            0.061, 0.056    0.043, 0.065
==========================================  ==============  ==============

13.8 Spare cells
----------------

The spares follow section 7.3, with one more rule on the square. Every
flip-flop must lie within 500 um of an unused spare flip-flop on its own clock
tree, so that an ECO on a register of any tree finds a spare of that tree
nearby. The planner (``SPARE_TREE_REACH``) places the spare flip-flops of
``s_axil_aclk`` and ``tck`` within 440 um of every flip-flop of their tree,
which leaves 60 um for the spread of the cluster and legalization. The
planner keeps its clusters out of the placement regions of section 13.9,
because detailed placement keeps other cells out of a region. On trial R a
cluster planned inside the TAP's data region was pushed 46 um aside, and six
collar flip-flops ended up to 258.7 um from a full cluster.

``scripts/spare_check.py`` with ``--own-tree-reach 500`` passes on square-4.
It counts 672 spare cells with their ties in 39 clusters, which is 1.27% of
the placed instances. Every flip-flop lies within 240.0 um of a full cluster
(the worst is ``u_regs.u_axil.s_axil_rdata[17]``). The distances to the spare
flip-flops of each tree are given in the following table.

===============  ===========  ==========  ===========  ==========  ======================================
Clock tree       Spare flops  Flip-flops  Median (um)  Worst (um)  Worst flip-flop
===============  ===========  ==========  ===========  ==========  ======================================
``clk``          50           7,628       114.6        227.8       ``u_output.u_pack.pending_count[0]``
``s_axil_aclk``  8            59          109.0        209.2       ``u_regs.u_axil.s_axil_rdata[31]``
``tck``          4            148         94.6         361.3       ``u_tap.instruction[0]``
===============  ===========  ==========  ===========  ==========  ======================================

Two of the four spare flip-flops of ``tck`` stand in the TAP's cluster in
channel S beside its data registers, at (860, 579) um, and two in cluster
c15 in the band west of row 5, at (294, 20) um, the nearer to the TAP's
controller.

13.9 Layout measures of the derivative
--------------------------------------

The derivative needs nine measures that the 3:2 block does not use. Each is
set by the outline's settings, and the 3:2 block's layout is unchanged by
them.

TAP regions
   The TAP is split by its nets into two placement regions, which global
   placement honours from its start (``regions`` in
   ``flow/outline/square.tcl``, applied by ``flow/regions.tcl``). The
   controller's state register, the instruction register and its shift
   stage and ``tdo`` (13 flip-flops) talk to the test pins and to little
   else, so they stand in a box of the band west of row 5 (x = 508 to 628
   um, y = 21 to 81 um) beside ``tck``. The data register, the BIST_CTRL and
   BIST_SELECT update registers and the synchronizers of the BIST status
   (135 flip-flops) capture BIST_RESULT and BIST_STATUS and drive the BIST
   controller, so they stand in channel S among the collars (x = 720 to 900
   um, y = 610 to 700 um). The placed-layout check and ``make OUTLINE=square
   check-regions`` hold every controller register within 200 um (Manhattan)
   of the centre of the five test pins and every data register within 250
   um of the centre of the ten collars' result registers. On square-4 the
   worst stand 151.0 um and 208.3 um away. Square-2 moved all 148 flip-flops
   beside the test pins after global placement, and 244 nets of the TAP alone
   then crossed row 4 (168 of them in its opening). On square-4, 27 do, all
   in the opening, and 8 more that the TAP shares with the memory BIST. A
   region that held the whole TAP beside its pins from the start (trials I
   and J) had pulled the ACS array down through row 2, and a third region
   that held the BIST controller's state registers beside the data
   registers (trial Q) filled the gap's Metal4.

Openings without rows
   The gap and the row 4 opening lose their rows at the floorplan (93 and 62
   rows are cut), and with them the Metal1 rails and the supply stacks. With
   rows in the gap, the stacks under the two TopMetal1 straps that cross it
   left 11 of 25 tracks in their columns, and the global route overflowed
   there. The row 4 opening also reaches down through row 4's 10 um back halo,
   whose rows had filled its mouth with stacks.

West column of row 2
   SV2 stands 19.2 um east of the core edge. Flush with the core, the die
   margin alone took the nets that cross row 2 west of SV2 and overflowed by
   one track on 17 edges. At 9.6 um the column overflowed again once the
   own-tree spares were added. On square-4, 99 nets cross the west column,
   and its Metal4 misses the 95% rule (section 13.5).

Slow corner capacitance in repair
   Repair after the tree and on global routes times the slow corner with 1.12
   times the nominal wire capacitance, as sign-off extracts it
   (``SLOW_CAP_SCALE``), and keeps 0.7 ns of setup slack
   (``SETUP_SLACK_MARGIN``). The paths across rows 2 and 3 run over a
   millimetre of wire. On trial L, with nominal capacitance, the flow read
   0.950 ns on the worst path, ``u_viterbi.u_decode.read_bank[0]`` to
   ``state[0]`` through cells in channel S, where sign-off run
   ``weardec_square_1`` read 0.392 ns. On square-4 the flow's worst setup
   slack was 0.83 ns after the tree and 0.78 ns after the global route, at the
   scaled capacitance, and sign-off read 0.874 ns.

Hold repair without padding
   The ECO's hold repair on the extracted layout stops at its margin of 0.09
   ns and leaves the endpoints that meet it as they are. The margin covers the
   0.04 ns or so by which sign-off's fast corner reads hold shorter than the
   flow's extraction. On trial L, which padded endpoints at a 0.05 ns margin,
   the repair inserted 272 hold buffers for 22 endpoints. On square-4 it found
   168 endpoints under 0.09 ns, inserted 119 hold buffers and resized 44 cells,
   and ended at 0.091 ns. Sign-off read 0.038 ns at the fast corner, so on
   square-4 the two extractions lay about 0.05 ns apart.

Earlier reset taps
   After the tree, each register that starts a path through its clear arc with
   negative setup slack takes its reset from the earliest net of its own reset
   tree within 100 um (``RESET_EARLY_SLACK`` = 0). On square-4, 12
   registers moved, one of them twice, among them ``u_tap.state[0]`` and
   ``state[2]`` (reset arrival from 1.95 and 1.93 ns to 0.31 and 0.29 ns)
   and ``u_viterbi.u_merge.read_bank[1]`` (from 5.39 to 4.77 ns). Three
   registers still started clear-arc paths under 0 ns on the estimate after
   the last move, which repair after the tree then took up, and sign-off's
   recovery and removal checks passed.

Gap reserve
   The global route keeps 25% of Metal2 and 30% of Metal4 free in the gap
   through rows 2 and 3 (``route_reserve``), where the kit's layers keep 20%
   and 10%. The database keeps the layer adjustments of the floorplan but
   not a regional one, so the global route stage sets the reserve again
   before routing (``flow/pre_grt.tcl``). Without the reserve (trial V) the
   gap's Metal4 ended at 103.3% and 102.7% of its capacity in rows 2 and 3
   once routed, and with it the gap stays under 95% on both layers. The
   global route then ends with 33 gcell edges over their capacity, against
   4 without the reserve, and detailed routing ends with no violation. The
   reserve also sends 14 more nets round the west end of SV2, where row 2's
   west column misses the 95% rule (section 13.5).

Clock balance on the slow corner
   The step that delays ``s_axil_aclk`` to ``clk`` after the tree runs with
   the slow corner's capacitance scaled by 1.12, as sign-off extracts it,
   and stops once ``clk`` no longer ends after ``s_axil_aclk`` on the
   estimate (``CLOCK_BALANCE_GAP`` = 0), where the 3:2 block stops under 0.1
   ns. Square-2 stopped at 0.073 ns on the nominal estimate and read 0.149
   ns on the final layout.

Clock balance on the extraction
   The ECO times the extracted layout and balances the clocks again to 0.05
   ns (``ECO_CLOCK_BALANCE_GAP``, ``flow/eco_clock_balance.tcl``). It counts
   the buffers that ``s_axil_aclk`` needs ahead of its multiplexer's
   functional input from the extracted gap, at 0.10 ns a buffer, because
   timing read back right after an insertion lagged behind it (trial T
   added three and ended 0.216 ns late). It then adds buffers ahead of the
   test input of a multiplexer whose test group ends more than 0.05 ns
   before the TAP's, one at a time. With the TAP in two places its ``tck``
   tree runs about 600 um from the test pins into channel S, and on trial P
   its routed insertion ended 0.20 ns after the multiplexers' groups against
   0.07 ns on the estimate. On trial S the tree's own balance left
   ``s_axil_aclk`` 0.097 ns before ``clk``. The ECO of square-4 added no
   buffer ahead of ``u_aclk_mux``'s functional input, where the extraction
   read ``clk`` 0.029 ns before ``s_axil_aclk``, and two ahead of each
   multiplexer's test input.

13.10 Floorplan trials
----------------------

Each floorplan was run through placement and global route, trials A to U on
the release 1.5 RTL and trials V to X on the release 1.7 RTL, and the
overflow counts the gcell edges over their capacity at the end of the global
route. The trials are given in the following table. The placements,
congestion and timing of trials A to N are recorded in
``runs/release_1_6.rst``, those of trials O to U in
``runs/release_1_6_1.rst`` and those of trials V to X in
``runs/release_1_7.rst``. The gap reserve of trials O to V was set at the
floorplan only and took no effect in the global route (section 13.9).

=====  =======  ==========================================  ==========  ============================================
Trial  Outline  Change against the trial before             Overflow    Where
=====  =======  ==========================================  ==========  ============================================
A      60%      80 um gap with rows, back gap closed on     7           gap, under the two TopMetal1 straps
                Metal2 to Metal4
B      60%      Metal4 open over the back gap               18          the same two columns of the gap
C      60%      gap and row 4 opening without rows          17          die margin west of SV2, one track each
D      60%      C with a 100 um gap                         91          row 2's east end, then 43 um wide
F      60%      C with channel N 480 um and T 90 um         14          not located
G      60%      C with SV2 9.6 um east of the core edge     0, 17 with  west column
                                                            the spares
G3     60%      C with SV2 14.4 um east of the core edge    20          row 2's east end at the back gap
H1     60%      G with channel N 470 um and T 100 um        256         channel S, squeezed
H2     57.5%    fallback outline, SV2 19.2 um east          0
I      57.5%    H2 with a region for the TAP and the BIST   3,634,      784 nets across row 2 on 745 tracks, ACS
                controller west of row 5                    failed      array pulled into channel S
J      57.5%    H2 with a region for the TAP only           4,547,      829 nets across row 2 on 745 tracks
                                                            failed
K      57.5%    H2 with the TAP's flip-flops moved after    4           mouth of the row 4 opening, stacks of the
                global placement                                        rows below it
L      57.5%    K with the opening through row 4's back     0
                halo
M      57.5%    L with the hold, reset and capacitance      0
                measures of section 13.9
N      57.5%    M with the clock root of section 13.7       0           the settings of square-2
O      57.5%    N with the north pins on Metal2 and Metal4  0           TAP data registers at x = 600 to 780 um
                in turn, the TAP in two regions, the gap
                reserve and the balance on the slow corner
P      57.5%    O with the TAP data registers at x = 720    13          row 3's gap; test clock groups 0.20 ns
                to 900 um                                               apart
Q      57.5%    P with a region for the BIST controller's   2           gap's Metal4 at 103.3% and 100.0% of its
                state registers beside the data registers               derated tracks once routed
R      57.5%    P with the test clock balance on the        13          signed off (``weardec_square_4``), but a
                extraction                                              spare cluster was pushed out of a region
S      57.5%    R with the spare clusters planned outside   15          ``s_axil_aclk`` 0.097 ns before ``clk``
                the regions
T      57.5%    S with ``s_axil_aclk`` balanced on the      15          ``s_axil_aclk`` 0.216 ns after ``clk``
                extraction one buffer at a time
U      57.5%    S with the buffers of ``s_axil_aclk``       15          the settings of square-3; row 3's gap
                counted once from the extracted gap
V      57.5%    U on the release 1.7 RTL                    4           gap's Metal4 at 103.3% and 102.7% of its
                                                                        derated tracks once routed
W      57.5%    V with the gap reserve applied in the       33          the settings of square-4; gap's north
                global route stage                                      mouth; row 2's west column at 98.3% of
                                                                        its Metal4 once routed
X      57.5%    W with a reserve of 30% on Metal2 and 35%   381         west column's Metal4 still at 98.3% once
                on Metal4 in row 2's west column                        routed; not kept
=====  =======  ==========================================  ==========  ============================================
