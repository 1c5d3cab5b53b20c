#!/usr/bin/env python3
# =============================================================================
# output_cases.py : frames for the output stage bench
# =============================================================================
"""Writes into the folder given: output_dq.hex (one data symbol a line: last
in bit 10, fail in 9, nbits in 8:6, symbol in 5:0), output_drop.hex (the
drop setting of each frame in the mixed run), and for each run MODE (0 never
drop, 1 always drop, 2 mixed) output_stream_MODE.hex (one expected beat a
line: tuser 38:37, tlast 36, tkeep 35:32, tdata 31:0) and output_events_MODE.hex
(frames done, FCS failures). Frame geometry, FCS and beats come from the
reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import fcs
import framing
import weardec_model

LENGTHS = [1, 2, 3, 5, 1023, 4, 6, 7, 8, 9, 20, 41, 42, 100, 331, 1023, 2, 1,
           1, 1, 2, 1, 1, 1, 3, 1, 2, 1, 1, 1, 40, 1, 1, 1]


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    generator = random.Random(seed)

    lengths = LENGTHS + [generator.randint(1, 200) for _ in range(40)]
    symbols = []
    drops = []
    frames = []
    for length in lengths:
        good = generator.random() < 0.6
        if length >= 3 and good:
            octets = fcs.append_fcs([generator.randrange(256) for _ in range(length - 2)])
        else:
            octets = [generator.randrange(256) for _ in range(length)]
        passed = fcs.fcs_passed(octets)

        # data symbols of each codeword, first sent bit highest
        bits = framing.octets_to_bits(octets)
        words = framing.codewords(length)
        failures = [generator.random() < 0.15 for _ in words]
        offset = 0
        frame_symbols = []
        for word, failed in zip(words, failures):
            for position in range(word.sent - 1, 7, -1):
                count = word.symbol_bits(position)
                value = framing.symbol_from_bits(bits[offset:offset + count])
                offset += count
                frame_symbols.append([0, int(failed), count, value])
        frame_symbols[-1][0] = 1
        assert offset == len(bits)
        symbols += frame_symbols
        drops.append(generator.randint(0, 1))
        frames.append((octets, any(failures), passed))

    with open(os.path.join(folder, "output_dq.hex"), "w") as handle:
        for last, failed, count, value in symbols:
            handle.write("%03x\n" % ((last << 10) | (failed << 9) | (count << 6) | value))
    with open(os.path.join(folder, "output_drop.hex"), "w") as handle:
        handle.write("".join("%x\n" % drop for drop in drops))

    for mode in range(3):
        beats = []
        failures = 0
        for index, (octets, rs_failed, passed) in enumerate(frames):
            drop = mode == 1 or (mode == 2 and drops[index])
            failures += int(not passed)
            if passed or not drop:
                beats += weardec_model.stream_beats(octets, rs_failed, passed)
        with open(os.path.join(folder, "output_stream_%d.hex" % mode), "w") as handle:
            handle.write("".join("%010x\n" % beat.word() for beat in beats))
        with open(os.path.join(folder, "output_events_%d.hex" % mode), "w") as handle:
            handle.write("%08x\n%08x\n" % (len(frames), failures))
    print("output symbols %d, frames %d" % (len(symbols), len(frames)))


if __name__ == "__main__":
    main()
