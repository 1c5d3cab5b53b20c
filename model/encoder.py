# =============================================================================
# encoder.py : packet encoder and soft-value channel
# =============================================================================

import math
import random

import fcs
import framing
import phr
import viterbi
from weardec_model import Beat

SOFT_MIN = -32
SOFT_MAX = 31


class Rng:
    """Seeded generator built only on getrandbits and random, whose
    sequences do not change between Python versions."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def below(self, limit):
        width = max(1, (limit - 1).bit_length())
        while True:
            value = self.source.getrandbits(width)
            if value < limit:
                return value

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def octets(self, count):
        return [self.source.getrandbits(8) for _ in range(count)]

    def gauss(self, sigma):
        u1 = 1.0 - self.source.random()
        u2 = self.source.random()
        return sigma * math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)


def clip(value):
    return max(SOFT_MIN, min(SOFT_MAX, value))


def soft(bit, amplitude):
    return clip(-amplitude if bit else amplitude)


class Channel:
    """Ideal values of the given amplitude plus rounded Gaussian noise."""

    def __init__(self, amplitude=31, sigma=0.0, seed=1):
        self.amplitude = amplitude
        self.sigma = sigma
        self.rng = Rng(seed)

    def value(self, bit):
        ideal = -self.amplitude if bit else self.amplitude
        if self.sigma:
            ideal += int(round(self.rng.gauss(self.sigma)))
        return clip(ideal)

    def pairs(self, coded):
        return [(self.value(c0), self.value(c1)) for c0, c1 in coded]


# -----------------------------------------------------------------------------
# PHR
# -----------------------------------------------------------------------------

def phr_pairs(rate, code, length, flips=(), channel=None):
    """PHR beats for the fields, with the given PHR bits inverted before
    encoding so that the header decoder sees them in error."""
    word = phr.encode(rate, code, length)
    for bit in flips:
        word ^= 1 << bit
    coded = viterbi.CODES[3].encode(phr.to_bits(word) + [0, 0])
    return (channel or Channel()).pairs(coded)


# -----------------------------------------------------------------------------
# Payload
# -----------------------------------------------------------------------------

class SymbolFault:
    """Codeword index, symbol position, XOR value and the soft values that
    carry the corrupted symbol: None for the channel's own values, or a pair
    (value for a coded 0, value for a coded 1)."""

    def __init__(self, codeword, position, pattern, weak=None):
        self.codeword = codeword
        self.position = position
        self.pattern = pattern
        self.weak = weak


def payload_pairs(octets, constraint, channel=None, faults=(), random_values=None):
    """Soft pairs of the payload. random_values, an Rng, replaces every
    value by a uniform draw from -32 to 31."""
    channel = channel or Channel()
    words = framing.codewords(len(octets))
    bits = framing.encode_payload(octets)

    # corrupt chosen symbols
    weak_steps = {}
    for fault in faults:
        word = words[fault.codeword]
        first = word.symbol_first_step(fault.position)
        count = word.symbol_bits(fault.position)
        pattern = framing.symbol_to_bits(fault.pattern & ((1 << count) - 1), count)
        for i, flip in enumerate(pattern):
            bits[first + i] ^= flip
        if fault.weak is not None:
            for step in range(first, first + count + constraint - 1):
                weak_steps[step] = fault.weak

    coded = viterbi.CODES[constraint].encode(bits + [0] * (constraint - 1))
    if random_values is not None:
        return [(random_values.between(SOFT_MIN, SOFT_MAX),
                 random_values.between(SOFT_MIN, SOFT_MAX)) for _ in coded]
    pairs = channel.pairs(coded)
    for step, (zero, one) in weak_steps.items():
        c0, c1 = coded[step]
        pairs[step] = (one if c0 else zero, one if c1 else zero)
    return pairs


def frame_octets(rng, length, good_fcs=True):
    """Random payload of `length` octets whose last two octets are the FCS,
    inverted in its low bit when good_fcs is False."""
    if length < 2:
        return rng.octets(length)
    octets = fcs.append_fcs(rng.octets(length - 2))
    if not good_fcs:
        octets[-2] ^= 1
    return octets


def packet(rate, code, octets, channel=None, phr_channel=None, faults=(),
           phr_flips=(), phr_length=None, random_values=None):
    """Beats of one packet: 21 PHR beats, then the payload."""
    length = len(octets) if phr_length is None else phr_length
    pairs = phr_pairs(rate, code, length, phr_flips, phr_channel)
    if octets:
        pairs += payload_pairs(octets, 7 if code else 3, channel, faults, random_values)
    return [Beat(i == 0, s0, s1) for i, (s0, s1) in enumerate(pairs)]


def filler(count, rng=None, value=0):
    """Beats without start, dropped while the input stage is idle."""
    if rng is None:
        return [Beat(False, value, value) for _ in range(count)]
    return [Beat(False, rng.between(SOFT_MIN, SOFT_MAX), rng.between(SOFT_MIN, SOFT_MAX))
            for _ in range(count)]
