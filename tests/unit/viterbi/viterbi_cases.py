#!/usr/bin/env python3
# =============================================================================
# viterbi_cases.py : stimulus and expected ring contents of the unit bench
# =============================================================================
"""Writes NAME.stim (one soft-beat stream word a line, 6 hex digits:
threshold in 21:14, descriptor in 13, last in 12, data in 11:0) and
NAME.expect (one line per codeword in completion order) for a case, from
the reference model in model/. `check` compares a bench log against the
expected lines."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import encoder      # noqa: E402
import framing      # noqa: E402
import viterbi      # noqa: E402
import weardec_model  # noqa: E402


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
# A frame is (code, length, channel, threshold, faults, random values).

def clean(code, length, threshold=16):
    return (code, length, dict(amplitude=31, sigma=0.0), threshold, (), False)


def noisy(code, length, sigma, threshold, amplitude=20, faults=()):
    return (code, length, dict(amplitude=amplitude, sigma=sigma), threshold, faults, False)


def random_values(code, length, threshold):
    return (code, length, None, threshold, (), True)


# Beats that favour neither coded bit, in the given (first step, count)
# windows. Branch metrics of complementary outputs tie there, so path
# metrics, decisions and best states tie often.
NEUTRAL_VALUES = ((0, -1), (-1, 0))


def neutral(code, length, windows, threshold=64):
    return (code, length, dict(amplitude=31, sigma=0.0, neutral=windows), threshold, (), False)


CASES = {
    "clean": [clean(1, 1), clean(1, 2), clean(1, 20), clean(0, 1), clean(0, 20),
              clean(1, 100), clean(0, 331)],
    "lengths": [clean(n % 2, n, 8) for n in list(range(1, 14)) + [40, 41, 42, 43, 44, 82, 83, 84, 85]],
    "k7_noisy": [noisy(1, 331, 14, 40), noisy(1, 1023, 12, 60), noisy(1, 57, 16, 255)],
    "k3_noisy": [noisy(0, 1023, 9, 40), noisy(0, 100, 11, 80), noisy(0, 2, 10, 255),
                 noisy(0, 333, 10, 30)],
    "mixed": [noisy(1, 1023, 12, 50), noisy(0, 200, 10, 60), noisy(1, 20, 12, 255),
              noisy(0, 45, 10, 255)],
    "faults": [noisy(1, 331, 3, 200, faults=[
                   encoder.SymbolFault(0, 60, 0x2a, weak=(4, -4)),
                   encoder.SymbolFault(0, 10, 0x15, weak=(2, -2)),
                   encoder.SymbolFault(1, 7, 0x3f, weak=(1, -1))]),
               noisy(0, 100, 3, 200, faults=[
                   encoder.SymbolFault(0, 30, 0x21, weak=(3, -3)),
                   encoder.SymbolFault(2, 0, 0x01, weak=(1, -1))])],
    "ties": [neutral(1, 20, [(0, 1 << 20)]), neutral(0, 20, [(0, 1 << 20)]),
             neutral(1, 60, [(100, 150)]), neutral(0, 60, [(50, 200)], 255)],
    "workload": [random_values(1, 1023, 255) for _ in range(4)],
}


def frame_pairs(rng, frame):
    code, length, channel, threshold, faults, uniform = frame
    octets = encoder.frame_octets(rng, length)
    constraint = 7 if code else 3
    if uniform:
        return encoder.payload_pairs(octets, constraint, random_values=rng)
    settings = dict(channel)
    windows = settings.pop("neutral", ())
    chan = encoder.Channel(seed=rng.below(1 << 30), **settings)
    pairs = encoder.payload_pairs(octets, constraint, chan, faults)
    for first, count in windows:
        for step in range(first, min(first + count, len(pairs))):
            pairs[step] = NEUTRAL_VALUES[step % 2]
    return pairs


FAULTS = {
    "none": {},
    "stale": {"stale_states": True},
    "lag": {"margin_lag": 0},
}


def generate(name, directory, seed, fault="none"):
    rng = encoder.Rng(seed)
    decoder = viterbi.PayloadViterbi(**FAULTS[fault])
    stim = []
    expect = []
    for frame in CASES[name]:
        code, length, _, threshold, _, _ = frame
        pairs = frame_pairs(rng, frame)
        constraint = 7 if code else 3
        assert len(pairs) == framing.payload_steps(length, constraint)

        # descriptor, then the beats
        stim.append((threshold << 14) | (1 << 13) | (code << 10) | length)
        for index, (soft0, soft1) in enumerate(pairs):
            last = int(index == len(pairs) - 1)
            stim.append((threshold << 14) | (last << 12) | ((soft1 & 63) << 6) | (soft0 & 63))

        # ring contents per codeword
        bits, bit_margins = decoder.decode(constraint, pairs)
        words = framing.codewords(length)
        for word in words:
            received = framing.received_symbols(
                word, bits[word.first_step:word.first_step + word.bits])
            erasures = weardec_model.erasure_list(word, bit_margins, threshold)
            ring = [received[p] | (64 if p in erasures else 0) for p in range(63)]
            last = int(word.index == len(words) - 1)
            expect.append("CW %d %d %d " % (word.sent, word.first_bits, last)
                          + " ".join("%02x" % w for w in ring))

    with open(os.path.join(directory, name + ".stim"), "w") as handle:
        handle.write("".join("%06x\n" % w for w in stim))
    with open(os.path.join(directory, name + ".expect"), "w") as handle:
        handle.write("".join(line + "\n" for line in expect))
    return len(stim)


def check(expect_file, log_file):
    with open(expect_file) as handle:
        expected = [line.strip() for line in handle if line.strip()]
    with open(log_file) as handle:
        log = handle.read().splitlines()
    seen = [line.strip() for line in log if line.startswith("CW ")]
    failures = 0
    for index, (want, got) in enumerate(zip(expected, seen)):
        if want != got:
            failures += 1
            if failures <= 5:
                print("codeword %d differs" % index)
                print("  expected %s" % want)
                print("  got      %s" % got)
    if len(seen) != len(expected):
        failures += 1
        print("codewords: expected %d, got %d" % (len(expected), len(seen)))
    if not any(line.strip() == "BENCH PASS" for line in log):
        failures += 1
        print("bench did not pass")
    erased = sum(line.count(" ") and sum(1 for w in line.split()[4:] if int(w, 16) & 64)
                 for line in expected)
    print("%s: %d codewords, %d erasures, %s" % (os.path.basename(log_file), len(expected),
                                                 erased, "PASS" if failures == 0 else "FAIL"))
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("generate")
    make.add_argument("name", choices=sorted(CASES))
    make.add_argument("directory")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--fault", choices=sorted(FAULTS), default="none",
                      help="expect a broken rule, to see the check fail")
    compare = sub.add_parser("check")
    compare.add_argument("expect")
    compare.add_argument("log")
    args = parser.parse_args()
    if args.command == "generate":
        print(generate(args.name, args.directory, args.seed, args.fault))
        return 0
    return 0 if check(args.expect, args.log) else 1


if __name__ == "__main__":
    sys.exit(main())
