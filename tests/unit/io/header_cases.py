#!/usr/bin/env python3
# =============================================================================
# header_cases.py : PHR cases for the header path bench
# =============================================================================
"""Writes header_beats.hex (21 lines a case: soft1 in 11:6, soft0 in 5:0) and
header_cfg.hex (one line a case: {error, length, code, rate}) into the folder
given. Expected values come from the reference model."""

import itertools
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import phr
import viterbi

STEPS = 21


def soft_value(bit, magnitude):
    return -magnitude - 1 if bit else magnitude


def channel(word, generator, noise):
    bits = phr.to_bits(word) + [0, 0]
    pairs = []
    for c0, c1 in viterbi.CODES[3].encode(bits):
        values = []
        for bit in (c0, c1):
            if noise == "clean":
                values.append(soft_value(bit, 31))
            elif noise == "weak":
                values.append(soft_value(bit, generator.randint(0, 31)))
            else:
                value = soft_value(bit, generator.randint(0, 31))
                if generator.random() < 0.08:
                    value = generator.randint(-32, 31)
                values.append(value)
        pairs.append(tuple(values))
    return pairs


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    generator = random.Random(seed)

    # base words
    bases = [phr.encode(0, 0, 1), phr.encode(2, 1, 1023), phr.encode(1, 1, 512)]
    for _ in range(5):
        bases.append(phr.encode(generator.randint(0, 2), generator.randint(0, 1),
                                generator.randint(1, 1023)))
    illegal = [phr.encode(3, 1, 100), phr.encode(0, 0, 0), phr.encode(3, 0, 0)]

    words = []

    # clean, every single-bit error, double-bit sample
    for base in bases + illegal:
        words.append((base, "clean"))
        for j in range(phr.PHR_BITS):
            words.append((base ^ (1 << j), "clean"))
    pairs = list(itertools.combinations(range(phr.PHR_BITS), 2))
    for pair in pairs:
        words.append((bases[0] ^ (1 << pair[0]) ^ (1 << pair[1]), "clean"))
    for base in bases[1:]:
        for pair in generator.sample(pairs, 20):
            words.append((base ^ (1 << pair[0]) ^ (1 << pair[1]), "clean"))

    # soft values of every magnitude, and channel errors for the trellis
    for _ in range(60):
        words.append((generator.choice(bases), "weak"))
    for _ in range(120):
        words.append((generator.choice(bases + illegal), "noisy"))

    beat_lines = []
    cfg_lines = []
    for word, noise in words:
        pairs = channel(word, generator, noise)
        bits = viterbi.decode_header(pairs)
        header = phr.decode(phr.from_bits(bits[:phr.PHR_BITS]))
        for soft0, soft1 in pairs:
            beat_lines.append("%03x" % (((soft1 & 63) << 6) | (soft0 & 63)))
        cfg_lines.append("%04x" % header.cfg_word())

    with open(os.path.join(folder, "header_beats.hex"), "w") as handle:
        handle.write("\n".join(beat_lines) + "\n")
    with open(os.path.join(folder, "header_cfg.hex"), "w") as handle:
        handle.write("\n".join(cfg_lines) + "\n")
    print("header cases %d" % len(cfg_lines))


if __name__ == "__main__":
    main()
