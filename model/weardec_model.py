# =============================================================================
# weardec_model.py : bit-exact Wear-DEC model at the block ports
# =============================================================================

import fcs
import framing
import phr
import rs
import viterbi

COUNTER_MAX = 0xFFFF
MAX_ERASURES = 8

BLOCK_ID = 0x57440003
IDCODE = 0x35744001


class Beat:
    def __init__(self, start, soft0, soft1):
        self.start = start
        self.soft0 = soft0
        self.soft1 = soft1

    def word(self):
        return (int(self.start) << 12) | ((self.soft1 & 63) << 6) | (self.soft0 & 63)


class StreamBeat:
    def __init__(self, tdata, tkeep, tlast, tuser):
        self.tdata = tdata
        self.tkeep = tkeep
        self.tlast = tlast
        self.tuser = tuser

    def word(self):
        return ((self.tuser << 37) | (self.tlast << 36) | (self.tkeep << 32)
                | self.tdata)


class CodewordResult:
    def __init__(self, word, erasures, outcome, received):
        self.word = word
        self.erasures = erasures
        self.outcome = outcome
        self.received = received


class Frame:
    def __init__(self, header, octets, codewords, fcs_passed, streamed):
        self.header = header
        self.octets = octets
        self.codewords = codewords
        self.fcs_passed = fcs_passed
        self.rs_failed = any(c.outcome.failed for c in codewords)
        self.streamed = streamed


class Result:
    def __init__(self):
        self.cfg_words = []
        self.headers = []
        self.frames = []
        self.stream = []
        self.frames_done = 0
        self.fcs_fails = 0
        self.phr_errors = 0
        self.rs_fails = 0

    def counters(self):
        """Register values after the events since a core reset. FRAMES
        wraps and the error counters stop at 65,535."""
        errors = [self.fcs_fails, self.phr_errors, self.rs_fails]
        return [self.frames_done % (COUNTER_MAX + 1)] + [min(count, COUNTER_MAX) for count in errors]

    def count_limit(self):
        """STATUS.COUNT_LIMIT: an error counter stands at 65,535."""
        return int(any(count >= COUNTER_MAX for count in self.counters()[1:]))


# -----------------------------------------------------------------------------
# Erasure marking
# -----------------------------------------------------------------------------

def erasure_list(word, bit_margins, threshold):
    """Up to 8 sent symbols below the threshold, lowest margin first, the
    symbol sent first winning a tie."""
    candidates = []
    for order, position in enumerate(range(word.sent - 1, -1, -1)):
        first = word.symbol_first_step(position)
        count = word.symbol_bits(position)
        margin = min(bit_margins[first:first + count])
        if margin < threshold:
            candidates.append((margin, order, position))
    candidates.sort()
    return [position for _, _, position in candidates[:MAX_ERASURES]]


# -----------------------------------------------------------------------------
# Payload decode
# -----------------------------------------------------------------------------

def decode_payload(header, soft_pairs, threshold, decoder):
    constraint = 7 if header.code else 3
    bits, bit_margins = decoder.decode(constraint, soft_pairs)
    words = framing.codewords(header.length)
    results = []
    data = []
    for word in words:
        received = framing.received_symbols(
            word, bits[word.first_step:word.first_step + word.bits])
        erasures = erasure_list(word, bit_margins, threshold)
        outcome = rs.decode(received, erasures, word.sent)
        results.append(CodewordResult(word, erasures, outcome, received))
        data += framing.data_bits(word, outcome.word)
    return framing.bits_to_octets(data), results


def stream_beats(octets, rs_failed, fcs_passed):
    beats = []
    for first in range(0, len(octets), 4):
        lanes = octets[first:first + 4]
        tdata = sum(octet << (8 * i) for i, octet in enumerate(lanes))
        last = first + 4 >= len(octets)
        tkeep = (1 << len(lanes)) - 1
        tuser = (int(rs_failed) << 1) | int(fcs_passed) if last else 0
        beats.append(StreamBeat(tdata, tkeep, int(last), tuser))
    return beats


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

def run(beats, threshold, drop_failed, decoder=None):
    """beats: Beat objects in the order taken. Raises ValueError when the
    sequence ends inside a packet."""
    if decoder is None:
        decoder = viterbi.PayloadViterbi()
    result = Result()
    index = 0
    while index < len(beats):

        # idle drops beats up to a start
        if not beats[index].start:
            index += 1
            continue

        # header
        if index + framing.PHR_STEPS > len(beats):
            raise ValueError("beats end inside a PHR")
        pairs = [(b.soft0, b.soft1) for b in beats[index:index + framing.PHR_STEPS]]
        index += framing.PHR_STEPS
        bits = viterbi.decode_header(pairs)
        header = phr.decode(phr.from_bits(bits[:phr.PHR_BITS]))
        result.cfg_words.append(header.cfg_word())
        result.headers.append(header)
        if header.error:
            result.phr_errors += 1
            continue

        # payload
        constraint = 7 if header.code else 3
        steps = framing.payload_steps(header.length, constraint)
        if index + steps > len(beats):
            raise ValueError("beats end inside a payload")
        pairs = [(b.soft0, b.soft1) for b in beats[index:index + steps]]
        index += steps
        octets, codewords = decode_payload(header, pairs, threshold, decoder)

        # verdict and stream
        passed = fcs.fcs_passed(octets)
        streamed = passed or not drop_failed
        frame = Frame(header, octets, codewords, passed, streamed)
        result.frames.append(frame)
        result.frames_done += 1
        result.fcs_fails += int(not passed)
        result.rs_fails += sum(int(c.outcome.failed) for c in codewords)
        if streamed:
            result.stream += stream_beats(octets, frame.rs_failed, passed)
    return result
