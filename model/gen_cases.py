#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench case files from the model
# =============================================================================
#
# Writes tests/cases/ with, for each case NAME:
#
#   NAME_beats.hex   one beat per line, 4 hex digits: bit 12 sym_start,
#                    bits 11:6 sym_soft1, bits 5:0 sym_soft0 (two's complement)
#   NAME_cfg.hex     one line per packet, 4 hex digits:
#                    {cfg_error, cfg_length[9:0], cfg_code, cfg_rate[1:0]}
#   NAME_stream.hex  one line per expected stream beat, 10 hex digits:
#                    {m_axis_tuser[1:0], m_axis_tlast, m_axis_tkeep[3:0],
#                    m_axis_tdata[31:0]}
#   NAME_meta.hex    9 lines of 8 hex digits: beats, packets, stream beats,
#                    threshold, drop_failed, frames done, FCS failures,
#                    PHR errors, RS failures
#
# Octet lanes with tkeep 0 are written as 0. Every run gives the same files.

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import weardec_model
from encoder import Channel, Rng, SymbolFault, filler, frame_octets, packet

CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")

RATE_850K = 0
RATE_6M8 = 1
RATE_27M = 2
K3 = 0
K7 = 1


class Case:
    def __init__(self, name, threshold=16, drop_failed=0):
        self.name = name
        self.threshold = threshold
        self.drop_failed = drop_failed
        self.beats = []

    def add(self, beats):
        self.beats += beats


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_short():
    case = Case("short")
    rng = Rng(101)
    case.add(filler(5, rng))
    case.add(packet(RATE_6M8, K3, frame_octets(rng, 1)))
    case.add(packet(RATE_27M, K7, frame_octets(rng, 2)))
    case.add(filler(3))
    case.add(packet(RATE_850K, K3, frame_octets(rng, 3)))
    case.add(packet(RATE_6M8, K7, frame_octets(rng, 6)))
    case.add(packet(RATE_27M, K3, frame_octets(rng, 8, good_fcs=False)))
    return case


def case_k7_frames():
    case = Case("k7_frames", threshold=32)
    rng = Rng(207)
    case.add(packet(RATE_27M, K7, frame_octets(rng, 1)))
    case.add(packet(RATE_27M, K7, frame_octets(rng, 20)))
    case.add(packet(RATE_6M8, K7, frame_octets(rng, 100), Channel(12, 11.0, seed=2077)))
    case.add(packet(RATE_27M, K7, frame_octets(rng, 331)))
    case.add(packet(RATE_27M, K7, frame_octets(rng, 41, good_fcs=False)))
    case.add(packet(RATE_27M, K7, frame_octets(rng, 83), Channel(10, 9.0, seed=2072)))
    case.add(packet(RATE_27M, K7, frame_octets(rng, 1023)))
    return case


def case_k3_frames():
    case = Case("k3_frames")
    rng = Rng(303)
    phr_noise = Channel(31, 10.0, seed=3031)
    case.add(packet(RATE_850K, K3, frame_octets(rng, 1)))
    case.add(packet(RATE_850K, K3, frame_octets(rng, 2)))
    case.add(packet(RATE_6M8, K3, frame_octets(rng, 3)))
    case.add(packet(RATE_6M8, K3, frame_octets(rng, 20), phr_channel=phr_noise))
    case.add(packet(RATE_27M, K3, frame_octets(rng, 41)))
    case.add(packet(RATE_27M, K3, frame_octets(rng, 42), Channel(14, 10.0, seed=3034)))
    case.add(packet(RATE_27M, K3, frame_octets(rng, 100, good_fcs=False)))
    case.add(packet(RATE_27M, K3, frame_octets(rng, 331), Channel(16, 11.0, seed=3035)))
    return case


WEAK = (0, -1)
FAINT = (1, -2)


def faults(codeword, positions, patterns, weak=None):
    return [SymbolFault(codeword, p, v, weak) for p, v in zip(positions, patterns)]


def case_rs_errors():
    case = Case("rs_errors", threshold=40)
    rng = Rng(401)
    patterns = (0x2A, 0x15, 0x3F, 0x07, 0x31, 0x0B, 0x26, 0x19, 0x34, 0x0E)

    # four weak symbols, erased only at bit t-(K-1)
    case.add(packet(RATE_27M, K7, frame_octets(rng, 100),
                    faults=faults(1, (58, 47, 33, 20), patterns, WEAK)))

    # four errors, and two in the shortened codeword's first symbols
    case.add(packet(RATE_27M, K7, frame_octets(rng, 100),
                    faults=faults(0, (61, 40, 22, 3), patterns)
                    + faults(2, (31, 29), patterns[4:])))

    # five errors, then three errors with two erasures
    case.add(packet(RATE_27M, K7, frame_octets(rng, 100),
                    faults=faults(0, (60, 45, 30, 15, 2), patterns)
                    + faults(1, (55, 40, 25), patterns[5:])
                    + faults(1, (50, 10), patterns[8:], WEAK)))

    # eight erasures, then nine tied candidates
    case.add(packet(RATE_27M, K7, frame_octets(rng, 100),
                    faults=faults(0, (62, 55, 48, 41, 34, 27, 20, 13), patterns, WEAK)
                    + faults(1, (60, 54, 48, 42, 36, 30, 24, 18, 12), patterns, WEAK)))

    # ten candidates, the eight weakest erased; four are faint but right
    case.add(packet(RATE_27M, K7, frame_octets(rng, 100),
                    faults=faults(1, (59, 49, 39, 29, 19, 9), patterns, WEAK)
                    + faults(1, (62, 54, 44, 34), (0, 0, 0, 0), FAINT)))

    # K=3: five weak symbols, four errors, six errors
    case.add(packet(RATE_27M, K3, frame_octets(rng, 120),
                    faults=faults(0, (58, 47, 33, 20, 9), patterns, WEAK)
                    + faults(1, (50, 37, 21, 6), patterns[3:])
                    + faults(2, (40, 35, 30, 25, 20, 15), patterns[2:])))
    return case


def case_phr():
    case = Case("phr")
    rng = Rng(501)
    junk = 16

    # corrected single errors: data, check, parity and code bits
    case.add(packet(RATE_850K, K3, frame_octets(rng, 2), phr_flips=(5,)))
    case.add(packet(RATE_6M8, K7, frame_octets(rng, 5), phr_flips=(15,)))
    case.add(packet(RATE_850K, K3, frame_octets(rng, 3), phr_flips=(18,)))
    case.add(packet(RATE_27M, K7, frame_octets(rng, 7), phr_flips=(2,)))
    case.add(packet(RATE_6M8, K3, frame_octets(rng, 4), phr_flips=(0,)))

    # detected double errors
    case.add(packet(RATE_27M, K7, [], phr_flips=(1, 10), phr_length=40) + filler(junk, rng))
    case.add(packet(RATE_27M, K3, [], phr_flips=(7, 18), phr_length=12) + filler(junk, rng))

    # illegal fields
    case.add(packet(3, K7, [], phr_length=10) + filler(junk, rng))
    case.add(packet(RATE_6M8, K3, [], phr_length=0) + filler(junk, rng))
    case.add(packet(3, K3, [], phr_flips=(0,), phr_length=5) + filler(junk, rng))

    # every length bit set, double error in the check bits
    case.add(packet(RATE_27M, K7, [], phr_flips=(13, 16), phr_length=1023) + filler(junk, rng))

    # clean frame after the errors
    case.add(packet(RATE_27M, K7, frame_octets(rng, 9)))
    return case


def case_mixed():
    case = Case("mixed", threshold=24)
    rng = Rng(601)
    case.add(packet(RATE_27M, K7, frame_octets(rng, 60), Channel(31, 6.0, seed=6011)))
    weak = [SymbolFault(c, p, 0x15, WEAK)
            for c in range(5) for p in (58, 50, 42, 34, 26, 18)]
    case.add(packet(RATE_27M, K3, frame_octets(rng, 200), Channel(14, 3.0, seed=6012),
                    faults=weak))
    return case


def case_backpressure():
    case = Case("backpressure")
    rng = Rng(701)
    case.add(packet(RATE_27M, K7, frame_octets(rng, 150)))
    case.add(packet(RATE_6M8, K3, frame_octets(rng, 200), Channel(16, 11.0, seed=3035)))
    case.add(packet(RATE_27M, K7, frame_octets(rng, 60), Channel(14, 12.0, seed=7011)))
    case.add(packet(RATE_27M, K3, frame_octets(rng, 90)))
    case.add(packet(RATE_27M, K7, frame_octets(rng, 130, good_fcs=False)))
    return case


def case_drop_failed():
    case = Case("drop_failed", drop_failed=1)
    rng = Rng(801)
    case.add(packet(RATE_27M, K7, frame_octets(rng, 30)))
    case.add(packet(RATE_27M, K3, frame_octets(rng, 25, good_fcs=False)))
    case.add(packet(RATE_27M, K7, frame_octets(rng, 1)))
    case.add(packet(RATE_27M, K3, frame_octets(rng, 40)))
    case.add(packet(RATE_27M, K7, frame_octets(rng, 50),
                    faults=faults(0, (60, 45, 30, 15, 2), (0x2A, 0x15, 0x3F, 0x07, 0x31))))
    case.add(packet(RATE_27M, K7, frame_octets(rng, 6)))
    return case


def case_workload():
    case = Case("workload", threshold=255)
    rng = Rng(901)
    for _ in range(4):
        case.add(packet(RATE_27M, K7, frame_octets(rng, 1023), random_values=rng))
    return case


def case_back_to_back():
    case = Case("back_to_back")
    rng = Rng(1001)
    for _ in range(4):
        case.add(packet(RATE_27M, K3, frame_octets(rng, 20)))
    return case


CASES = [case_short, case_k7_frames, case_k3_frames, case_rs_errors, case_phr,
         case_mixed, case_backpressure, case_drop_failed, case_workload, case_back_to_back]


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(case):
    result = weardec_model.run(case.beats, case.threshold, case.drop_failed)
    base = os.path.join(CASES_DIR, case.name)
    write_lines(base + "_beats.hex", [b.word() for b in case.beats], 4)
    write_lines(base + "_cfg.hex", result.cfg_words, 4)
    write_lines(base + "_stream.hex", [b.word() for b in result.stream], 10)
    meta = [len(case.beats), len(result.cfg_words), len(result.stream),
            case.threshold, case.drop_failed] + result.counters()
    write_lines(base + "_meta.hex", meta, 8)
    return result


def summary(case, result):
    frames = result.frames
    erased = sum(len(c.erasures) for f in frames for c in f.codewords)
    corrected = sum(c.outcome.errors for f in frames for c in f.codewords)
    return ("%-13s beats %6d  packets %2d  stream %5d  frames %2d  fcs_fail %2d"
            "  phr_err %2d  rs_fail %3d  erasures %4d  errors %3d"
            % (case.name, len(case.beats), len(result.cfg_words), len(result.stream),
               result.frames_done, result.fcs_fails, result.phr_errors,
               result.rs_fails, erased, corrected))


def main(names):
    os.makedirs(CASES_DIR, exist_ok=True)
    for make in CASES:
        case = make()
        if names and case.name not in names:
            continue
        result = write_case(case)
        print(summary(case, result))


if __name__ == "__main__":
    main(sys.argv[1:])
