#!/usr/bin/env python3
# =============================================================================
# input_cases.py : packets for the input stage bench
# =============================================================================
"""Writes into the folder given: input_beats.hex (one beat a line: PHR beat
20 marked in bit 13 for the bench, start in bit 12, soft1 in 11:6, soft0 in
5:0), input_stream.hex (one expected sb_*
word a line: desc in bit 13, last in 12, data in 11:0) and input_cfg.hex
(one expected cfg word a packet). Beat counts and PHR results come from the
reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import framing
import phr
import viterbi

LENGTHS = [1, 2, 3, 5, 20, 41, 42, 82, 83, 100, 124, 331]


def phr_beats(word, generator):
    bits = phr.to_bits(word) + [0, 0]
    beats = []
    for c0, c1 in viterbi.CODES[3].encode(bits):
        values = [(-1 - generator.randint(4, 31)) if c else generator.randint(4, 31)
                  for c in (c0, c1)]
        beats.append(values)
    return beats


def word12(soft0, soft1):
    return ((soft1 & 63) << 6) | (soft0 & 63)


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    generator = random.Random(seed)

    beats = []
    stream = []
    cfgs = []

    def noise(count, start_allowed):
        for _ in range(count):
            start = start_allowed and generator.random() < 0.05
            beats.append((int(start) << 12) | generator.randrange(4096))

    # packet list: lengths in order, two maximum frames, PHR errors between
    packets = []
    for length in LENGTHS:
        packets.append(("good", length))
    packets += [("good", 1023), ("bad_rate", 50), ("good", 7), ("bad_length", 0),
                ("double", 60), ("good", 1023), ("good", 9)]
    for _ in range(40):
        kind = generator.choice(["good"] * 6 + ["bad_rate", "double"])
        packets.append((kind, generator.randint(1, 160)))

    noise(5, False)
    for kind, length in packets:
        code = generator.randint(0, 1)
        rate = generator.randint(0, 2)
        if kind == "bad_rate":
            word = phr.encode(3, code, length)
        elif kind == "bad_length":
            word = phr.encode(rate, code, 0)
        elif kind == "double":
            word = phr.encode(rate, code, length) ^ 0x41
        else:
            word = phr.encode(rate, code, length)
        pairs = phr_beats(word, generator)
        bits = viterbi.decode_header([tuple(p) for p in pairs])
        header = phr.decode(phr.from_bits(bits[:phr.PHR_BITS]))
        cfgs.append(header.cfg_word())
        for index, (soft0, soft1) in enumerate(pairs):
            start = index == 0 or generator.random() < 0.1
            final = index == len(pairs) - 1
            beats.append((int(final) << 13) | (int(start) << 12) | word12(soft0, soft1))

        if header.error:
            # taken and dropped up to the next start
            noise(generator.choice([0, 3, 40, 200]), False)
            continue

        constraint = 7 if header.code else 3
        steps = framing.payload_steps(header.length, constraint)
        stream.append((1 << 13) | (header.code << 10) | header.length)
        for step in range(steps):
            soft = generator.randrange(4096)
            start = generator.random() < 0.01
            beats.append((int(start) << 12) | soft)
            stream.append((int(step == steps - 1) << 12) | soft)

        # back to back, or dropped beats between packets
        if generator.random() < 0.5:
            noise(generator.randint(1, 30), False)

    with open(os.path.join(folder, "input_beats.hex"), "w") as handle:
        handle.write("".join("%04x\n" % value for value in beats))
    with open(os.path.join(folder, "input_stream.hex"), "w") as handle:
        handle.write("".join("%04x\n" % value for value in stream))
    with open(os.path.join(folder, "input_cfg.hex"), "w") as handle:
        handle.write("".join("%04x\n" % value for value in cfgs))
    print("input beats %d, stream words %d, packets %d" % (len(beats), len(stream), len(cfgs)))


if __name__ == "__main__":
    main()
