# =============================================================================
# test_model.py : round-trip tests of the Wear-DEC model
# =============================================================================

import itertools
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import encoder
import fcs
import framing
import phr
import rs
import viterbi
import weardec_model
from encoder import Channel, Rng, SymbolFault, filler, frame_octets, packet

LENGTHS = [1, 2, 3, 20, 41, 42, 82, 83, 124, 165, 330, 331]


def run(beats, threshold=16, drop_failed=0, decoder=None):
    return weardec_model.run(beats, threshold, drop_failed, decoder)


# -----------------------------------------------------------------------------
# Independent GF(64) linear algebra
# -----------------------------------------------------------------------------

def solve(rows, columns):
    """Gaussian elimination over GF(64). rows are lists of `columns`
    coefficients followed by the right-hand side. Returns a solution or
    None when the system is inconsistent."""
    rows = [list(r) for r in rows]
    pivots = []
    rank = 0
    for column in range(columns):
        pivot = next((i for i in range(rank, len(rows)) if rows[i][column]), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        scale = rs.inv(rows[rank][column])
        rows[rank] = [rs.mul(scale, x) for x in rows[rank]]
        for i in range(len(rows)):
            if i != rank and rows[i][column]:
                factor = rows[i][column]
                rows[i] = [x ^ rs.mul(factor, y) for x, y in zip(rows[i], rows[rank])]
        pivots.append(column)
        rank += 1
    if any(row[columns] for row in rows[rank:]):
        return None
    solution = [0] * columns
    for i, column in enumerate(pivots):
        solution[column] = rows[i][columns]
    return solution


def brute_force_decode(received, erasures, sent):
    """Every codeword, zero at positions sent to 62, within 2e + f <= 8 of
    the received word, found by trying each error position set."""
    syndrome = [0] * rs.PARITY
    for i in range(rs.PARITY):
        for position in range(sent):
            syndrome[i] ^= rs.mul(received[position], rs.power((i + 1) * position))
    count = len(erasures)
    others = [p for p in range(sent) if p not in erasures]
    found = []
    for errors in range((rs.PARITY - count) // 2 + 1):
        for chosen in itertools.combinations(others, errors):
            unknowns = list(erasures) + list(chosen)
            rows = [[rs.power((i + 1) * p) for p in unknowns] + [syndrome[i]]
                    for i in range(rs.PARITY)]
            values = solve(rows, len(unknowns))
            if values is None or not all(values[count:]):
                continue
            word = list(received)
            for p, v in zip(unknowns, values):
                word[p] ^= v
            if word not in found:
                found.append(word)
    return found


# -----------------------------------------------------------------------------
# FCS
# -----------------------------------------------------------------------------

class FcsTest(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(fcs.crc16(b"123456789"), 0x2189)

    def test_append_and_check(self):
        rng = Rng(11)
        for length in range(0, 40):
            octets = fcs.append_fcs(rng.octets(length))
            self.assertTrue(fcs.fcs_passed(octets))
            for bit in range(8 * len(octets)):
                bad = list(octets)
                bad[bit // 8] ^= 1 << (bit % 8)
                self.assertFalse(fcs.fcs_passed(bad))

    def test_one_octet_fails(self):
        for value in range(256):
            self.assertFalse(fcs.fcs_passed([value]))

    def test_two_zero_octets_pass(self):
        self.assertTrue(fcs.fcs_passed([0, 0]))


# -----------------------------------------------------------------------------
# PHR
# -----------------------------------------------------------------------------

class PhrTest(unittest.TestCase):

    def legal_fields(self):
        for info in range(1 << phr.INFO_BITS):
            rate, code, length = info & 3, (info >> 2) & 1, info >> 3
            if rate != 3 and length != 0:
                yield rate, code, length

    def test_known_words(self):
        self.assertEqual(phr.encode(2, 1, 1), 0x0800E)
        self.assertEqual(phr.encode(0, 0, 1023), 0x19FF8)
        self.assertEqual(phr.encode(1, 0, 2), 0x14011)

    def test_clean(self):
        for rate, code, length in self.legal_fields():
            header = phr.decode(phr.encode(rate, code, length))
            self.assertEqual((header.rate, header.code, header.length, header.error),
                             (rate, code, length, False))

    def test_every_single_error_corrected(self):
        for rate, code, length in self.legal_fields():
            word = phr.encode(rate, code, length)
            for bit in range(phr.PHR_BITS):
                header = phr.decode(word ^ (1 << bit))
                self.assertEqual((header.rate, header.code, header.length, header.error),
                                 (rate, code, length, False))
                self.assertEqual(header.corrected, bit)

    def test_every_double_error_flagged(self):
        for info in range(0, 1 << phr.INFO_BITS, 7):
            word = phr.encode(info & 3, (info >> 2) & 1, info >> 3)
            for a, b in itertools.combinations(range(phr.PHR_BITS), 2):
                bad = word ^ (1 << a) ^ (1 << b)
                header = phr.decode(bad)
                self.assertTrue(header.error)
                received = bad & 0x1FFF
                self.assertEqual(header.cfg_word() & 0x1FFF, received)

    def test_illegal_fields(self):
        for rate, length in ((3, 20), (1, 0), (3, 0)):
            header = phr.decode(phr.encode(rate, 1, length))
            self.assertTrue(header.error)
            self.assertEqual((header.rate, header.length), (rate, length))

    def test_corrected_to_illegal_keeps_received(self):
        word = phr.encode(3, 0, 5) ^ (1 << 0)
        header = phr.decode(word)
        self.assertTrue(header.error)
        self.assertEqual(header.rate, 2)


# -----------------------------------------------------------------------------
# Reed-Solomon
# -----------------------------------------------------------------------------

class RsTest(unittest.TestCase):

    def codeword(self, rng, sent):
        data = [rng.below(64) for _ in range(rs.DATA)]
        for i in range(sent - rs.PARITY, rs.DATA):
            data[i] = 0
        return rs.encode(data)

    def corrupt(self, rng, word, sent, erasures, errors):
        positions = []
        while len(positions) < erasures + errors:
            p = rng.below(sent)
            if p not in positions:
                positions.append(p)
        received = list(word)
        for i, p in enumerate(positions):
            if i >= erasures or rng.below(4):
                received[p] ^= 1 + rng.below(63)
        return received, positions[:erasures]

    def test_field_and_generator(self):
        self.assertEqual(rs.power(6), 0b000011)
        self.assertEqual(len(set(rs.EXP[:rs.ORDER])), rs.ORDER)
        for i in range(1, rs.PARITY + 1):
            self.assertEqual(rs.poly_eval(rs.GENERATOR, rs.power(i)), 0)
        self.assertNotEqual(rs.poly_eval(rs.GENERATOR, rs.power(9)), 0)

    def test_encoder_systematic(self):
        rng = Rng(21)
        for _ in range(200):
            word = self.codeword(rng, 63)
            self.assertEqual(rs.syndromes(word), [0] * rs.PARITY)

    def test_within_capability(self):
        rng = Rng(22)
        for trial in range(3000):
            sent = (63, 63, 40, 17, 9)[trial % 5]
            erasures = rng.below(9)
            errors = rng.below((rs.PARITY - erasures) // 2 + 1)
            word = self.codeword(rng, sent)
            received, erased = self.corrupt(rng, word, sent, erasures, errors)
            outcome = rs.decode(received, erased, sent)
            self.assertFalse(outcome.failed, (sent, erasures, errors))
            self.assertEqual(outcome.word, word)
            self.assertFalse(outcome.algorithm_failed)

    def test_beyond_capability_against_brute_force(self):
        rng = Rng(23)
        failures = 0
        for trial in range(60):
            sent = 9 + rng.below(14)
            erasures = rng.below(9)
            errors = (rs.PARITY - erasures) // 2 + 1 + rng.below(3)
            if erasures + errors > sent:
                continue
            word = self.codeword(rng, sent)
            received, erased = self.corrupt(rng, word, sent, erasures, errors)
            outcome = rs.decode(received, erased, sent)
            found = brute_force_decode(received, erased, sent)
            self.assertLessEqual(len(found), 1)
            if found:
                self.assertFalse(outcome.failed)
                self.assertEqual(outcome.word, found[0])
            else:
                failures += 1
                self.assertTrue(outcome.failed)
                self.assertEqual(outcome.word, received)
            self.assertEqual(outcome.algorithm_failed, outcome.failed)
        self.assertGreater(failures, 20)

    def test_within_capability_against_brute_force(self):
        rng = Rng(24)
        for trial in range(40):
            sent = 9 + rng.below(12)
            erasures = rng.below(9)
            errors = rng.below((rs.PARITY - erasures) // 2 + 1)
            if erasures + errors > sent:
                continue
            word = self.codeword(rng, sent)
            received, erased = self.corrupt(rng, word, sent, erasures, errors)
            self.assertEqual(brute_force_decode(received, erased, sent), [word])

    def test_algorithm_checks_match_outcome_rule(self):
        rng = Rng(25)
        mismatches = {None: 0, "polynomial": 0}
        for trial in range(4000):
            sent = (63, 40, 20, 9)[trial % 4]
            erasures = 4 + rng.below(5)
            errors = 1 + rng.below(4)
            if erasures + errors > sent:
                continue
            word = self.codeword(rng, sent)
            received, erased = self.corrupt(rng, word, sent, erasures, errors)
            for rule in mismatches:
                if rule is None:
                    outcome = rs.decode(received, erased, sent)
                else:
                    outcome = rs.decode(received, erased, sent, rule)
                if outcome.algorithm_failed != outcome.failed:
                    mismatches[rule] += 1
                if not outcome.failed:
                    self.assertEqual(rs.syndromes(outcome.word), [0] * rs.PARITY)
                    self.assertFalse(any(outcome.word[sent:]))
                    self.assertLessEqual(2 * outcome.errors + len(erased), rs.PARITY)
        self.assertEqual(mismatches[None], 0)
        self.assertGreater(mismatches["polynomial"], 0)

    def test_unsent_positions_never_erased(self):
        with self.assertRaises(ValueError):
            rs.decode([0] * 63, [20], 20)


# -----------------------------------------------------------------------------
# Viterbi
# -----------------------------------------------------------------------------

class ViterbiTest(unittest.TestCase):

    def test_generators(self):
        code = viterbi.CODES[3]
        self.assertEqual(code.encode([1, 0, 0, 0]), [(0, 1), (1, 0), (0, 1), (0, 0)])
        code = viterbi.CODES[7]
        self.assertEqual(code.encode([1, 0, 0, 0, 0, 0, 0, 0]),
                         [(1, 1), (0, 1), (1, 1), (1, 1), (0, 0), (1, 0), (1, 1), (0, 0)])

    def test_metric_wrap_and_margin(self):
        code = viterbi.CODES[3]
        # state 0: 4090 + 0 against 34 + 63 across the wrap
        metrics = [4090, 34, 4000, 10] + [0] * 60
        new_metrics = [0] * 64
        margins = [0] * 64
        decisions = viterbi.acs_step(code, metrics, 31, 31, new_metrics, margins)
        self.assertEqual(new_metrics[0], 4090)
        self.assertEqual(margins[0], 103)
        self.assertEqual(decisions & 1, 0)
        metrics[1] = 4000
        decisions = viterbi.acs_step(code, metrics, 31, 31, new_metrics, margins)
        self.assertEqual(new_metrics[0], 4063)
        self.assertEqual(margins[0], 27)
        self.assertEqual(decisions & 1, 1)
        metrics[0] = metrics[1] + 2048 - 63
        viterbi.acs_step(code, metrics, 31, 31, new_metrics, margins)
        self.assertEqual(margins[0], 255)
        self.assertEqual(viterbi.best_state([4094, 3, 4094, 4095], 4), 0)
        self.assertEqual(viterbi.best_state([10, 4090, 4093, 4090], 4), 1)
        self.assertEqual(viterbi.best_state([10, 4090, 4093, 4090, 4000], 4), 1)

    def test_tie_keeps_even_predecessor(self):
        code = viterbi.CODES[7]
        metrics = [100] * 64
        new_metrics = [0] * 64
        margins = [0] * 64
        decisions = viterbi.acs_step(code, metrics, 0, -1, new_metrics, margins)
        self.assertEqual(margins[0], 0)
        self.assertEqual(decisions & 1, 0)

    def test_clean_round_trip(self):
        rng = Rng(31)
        for constraint in (3, 7):
            code = viterbi.CODES[constraint]
            for steps in (1, 5, 255, 256, 257, 600, 1030):
                bits = [rng.below(2) for _ in range(steps)] + [0] * (constraint - 1)
                pairs = Channel().pairs(code.encode(bits))
                decoded, _ = viterbi.PayloadViterbi().decode(constraint, pairs)
                self.assertEqual(decoded, bits)

    def test_block_traceback_matches_full_traceback(self):
        rng = Rng(32)
        for constraint, amplitude in ((3, 12), (7, 8)):
            code = viterbi.CODES[constraint]
            bits = [rng.below(2) for _ in range(1500)] + [0] * (constraint - 1)
            pairs = Channel(amplitude, 10.0, seed=33).pairs(code.encode(bits))
            decoder = viterbi.PayloadViterbi()
            decoded, _ = decoder.decode(constraint, pairs)
            metrics = viterbi.start_metrics()
            decisions = []
            new_metrics = list(metrics)
            margins = [0] * 64
            for soft0, soft1 in pairs:
                decisions.append(viterbi.acs_step(code, metrics, soft0, soft1,
                                                  new_metrics, margins))
                metrics[:code.states] = new_metrics[:code.states]
            full, _ = viterbi.trace(code, decisions, 0, len(pairs) - 1, 0)
            self.assertTrue(decoded == full)
            self.assertGreater(sum(a != b for a, b in zip(decoded, bits)), 10)

    def test_header(self):
        for rate, code, length in ((0, 0, 1), (2, 1, 1023), (1, 1, 331)):
            word = phr.encode(rate, code, length)
            pairs = encoder.phr_pairs(rate, code, length)
            self.assertEqual(phr.from_bits(viterbi.decode_header(pairs)[:19]), word)

    def test_header_is_locally_best(self):
        # No PHR word within two bit flips of the decoded one, with a zero
        # tail, is closer to the soft values.
        rng = Rng(34)
        code = viterbi.CODES[3]
        checked = 0
        for trial in range(12):
            pairs = Channel(6, 14.0, seed=340 + trial).pairs(
                code.encode([rng.below(2) for _ in range(19)] + [0, 0]))
            decoded = viterbi.decode_header(pairs)[:19]

            def cost(bits):
                return sum(viterbi.distance(s0, c0) + viterbi.distance(s1, c1)
                           for (s0, s1), (c0, c1) in zip(pairs, code.encode(bits + [0, 0])))

            best = cost(decoded)
            for a, b in itertools.combinations(range(-1, 19), 2):
                other = list(decoded)
                for bit in (a, b):
                    if bit >= 0:
                        other[bit] ^= 1
                self.assertLessEqual(best, cost(other))
                checked += 1
        self.assertEqual(checked, 12 * 190)

    def test_header_corrects_weak_soft_values(self):
        pairs = encoder.phr_pairs(2, 1, 500)
        pairs[4] = (-pairs[4][0] // 3, pairs[4][1])
        pairs[12] = (pairs[12][0], -pairs[12][1] // 3)
        word = phr.from_bits(viterbi.decode_header(pairs)[:19])
        self.assertEqual(word, phr.encode(2, 1, 500))


# -----------------------------------------------------------------------------
# Codeword geometry
# -----------------------------------------------------------------------------

class GeometryTest(unittest.TestCase):

    def test_every_length(self):
        seen = set()
        for octets in range(1, 1024):
            words = framing.codewords(octets)
            bits = 8 * octets
            count = -(-bits // 330)
            remainder = bits - 330 * (count - 1)
            zeros = 330 - remainder
            self.assertEqual(len(words), count)
            last = words[-1]
            self.assertEqual(last.sent, 55 - zeros // 6 + 8)
            self.assertEqual(last.first_bits, remainder % 6 or 6)
            self.assertEqual(last.bits, remainder + 48)
            for word in words[:-1]:
                self.assertEqual((word.sent, word.bits), (63, 378))
            self.assertEqual(framing.coded_bits(octets), bits + 48 * count)
            seen.add(remainder % 6)
        # 8N mod 6 is even, so octet payloads reach r mod 6 of 0, 2 and 4 only
        self.assertEqual(seen, {0, 2, 4})
        self.assertEqual(framing.payload_steps(1023, 7), 9390)

    def test_shortened_codeword_bit_placement(self):
        # one length per reachable r mod 6, data ones only in the last block
        for octets, residue in ((45, 0), (43, 2), (44, 4), (42, 0), (124, 2), (125, 4)):
            words = framing.codewords(octets)
            last = words[-1]
            self.assertEqual(last.first_bits, residue or 6)
            data = [0] * octets
            data[-1] = 0x80
            sent = framing.encode_payload(data)
            first = last.first_step
            symbols = framing.received_symbols(last, sent[first:first + last.bits])
            self.assertEqual(rs.syndromes(symbols), [0] * rs.PARITY)
            self.assertEqual(symbols[8] & 1, 1)
            self.assertEqual(sum(sent[:first]), 0)
            data = [0] * octets
            bit = 330 * (len(words) - 1)
            data[bit // 8] = 1 << (bit % 8)
            sent = framing.encode_payload(data)
            symbols = framing.received_symbols(last, sent[first:first + last.bits])
            self.assertEqual(rs.syndromes(symbols), [0] * rs.PARITY)
            self.assertEqual(symbols[last.sent - 1], 1 << (last.first_bits - 1))
            self.assertEqual(sent[first], 1)


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class FrameTest(unittest.TestCase):

    def check_clean(self, code, octets):
        rng = Rng(41 + octets)
        data = frame_octets(rng, octets)
        result = run(packet(2, code, data))
        self.assertEqual(len(result.frames), 1)
        frame = result.frames[0]
        self.assertEqual(frame.octets, data, (code, octets))
        self.assertEqual(frame.fcs_passed, octets >= 2)
        self.assertFalse(frame.rs_failed)
        self.assertEqual(result.cfg_words, [phr.decode(phr.encode(2, code, octets)).cfg_word()])
        stream = result.stream
        self.assertEqual(len(stream), (octets + 3) // 4)
        for i, beat in enumerate(stream):
            lanes = data[4 * i:4 * i + 4]
            self.assertEqual(beat.tdata, sum(o << (8 * k) for k, o in enumerate(lanes)))
            self.assertEqual(beat.tkeep, (1 << len(lanes)) - 1)
            self.assertEqual(beat.tlast, int(i == len(stream) - 1))
            self.assertEqual(beat.tuser, int(octets >= 2) if beat.tlast else 0)

    def test_clean_k3(self):
        for octets in LENGTHS + [1023]:
            self.check_clean(0, octets)

    def test_clean_k7(self):
        for octets in LENGTHS + [1023]:
            self.check_clean(1, octets)

    def test_input_stage_rules(self):
        rng = Rng(51)
        first = frame_octets(rng, 12)
        second = frame_octets(rng, 9)
        third = frame_octets(rng, 5)
        payload = packet(1, 0, first)
        for beat in payload[5:7] + payload[30:40]:
            beat.start = True
        beats = filler(7, rng) + payload
        beats += packet(1, 0, [], phr_length=0) + filler(15, rng)
        beats += packet(1, 1, frame_octets(rng, 30), phr_flips=(2, 9)) + filler(4)
        beats += packet(0, 1, second)
        beats += packet(2, 1, [], phr_length=1, phr_flips=(4, 5))
        beats += packet(2, 0, third)
        result = run(beats)
        self.assertEqual([f.octets for f in result.frames], [first, second, third])
        self.assertEqual(len(result.cfg_words), 6)
        self.assertEqual(result.counters(), [3, 0, 3, 0])

    def test_drop_failed(self):
        rng = Rng(52)
        beats = packet(2, 1, frame_octets(rng, 10))
        beats += packet(2, 1, frame_octets(rng, 11, good_fcs=False))
        beats += packet(2, 0, frame_octets(rng, 1))
        beats += packet(2, 0, frame_octets(rng, 7))
        kept = run(beats, drop_failed=0)
        dropped = run(beats, drop_failed=1)
        self.assertEqual(len(kept.stream), 3 + 3 + 1 + 2)
        self.assertEqual(len(dropped.stream), 3 + 2)
        self.assertEqual(kept.counters(), dropped.counters())
        self.assertEqual(dropped.counters(), [4, 2, 0, 0])

    def test_counter_limits(self):
        result = weardec_model.Result()
        for events, frames, errors in ((65534, 65534, 65534), (65535, 65535, 65535),
                                       (65536, 0, 65535), (65541, 5, 65535)):
            result.frames_done = events
            result.fcs_fails = events
            result.phr_errors = events
            result.rs_fails = events
            self.assertEqual(result.counters(), [frames, errors, errors, errors], events)

    def test_count_limit(self):
        result = weardec_model.Result()
        result.frames_done = 65535
        self.assertEqual(result.count_limit(), 0)
        for name in ('fcs_fails', 'phr_errors', 'rs_fails'):
            result = weardec_model.Result()
            setattr(result, name, 65534)
            self.assertEqual(result.count_limit(), 0, name)
            setattr(result, name, 65535)
            self.assertEqual(result.count_limit(), 1, name)
            setattr(result, name, 70000)
            self.assertEqual(result.count_limit(), 1, name)

    def test_identifiers(self):
        self.assertEqual(weardec_model.BLOCK_ID, 0x57440003)
        self.assertEqual(weardec_model.IDCODE >> 28, 3)
        self.assertEqual(weardec_model.IDCODE & 0x0FFFFFFF, 0x5744001)

    def test_phr_errors_stop_at_limit(self):
        rng = Rng(54)
        error = packet(2, 1, [], phr_length=1, phr_flips=(4, 5))
        beats = error * 65537 + packet(2, 0, frame_octets(rng, 6))
        result = run(beats)
        self.assertEqual(len(result.cfg_words), 65538)
        self.assertEqual(result.phr_errors, 65537)
        self.assertEqual(result.counters(), [1, 0, 65535, 0])

    def test_truncated_packet_rejected(self):
        beats = packet(2, 1, frame_octets(Rng(53), 10))
        with self.assertRaises(ValueError):
            run(beats[:-1])


# -----------------------------------------------------------------------------
# Erasure marking
# -----------------------------------------------------------------------------

class ErasureTest(unittest.TestCase):

    def test_margin_credited_to_leaving_bit(self):
        rng = Rng(61)
        positions = (58, 47, 33, 20, 9)
        patterns = (0x2A, 0x15, 0x3F, 0x07, 0x31)
        for constraint, code, count in ((7, 1, 4), (3, 0, 5)):
            data = frame_octets(rng, 100)
            faults = [SymbolFault(1, p, v, weak=(0, -1))
                      for p, v in zip(positions[:count], patterns)]
            beats = packet(2, code, data, faults=faults)
            good = run(beats, threshold=40)
            frame = good.frames[0]
            self.assertEqual(frame.codewords[1].erasures, list(positions[:count]))
            self.assertEqual(frame.octets, data)
            wrong = run(beats, threshold=40,
                        decoder=viterbi.PayloadViterbi(margin_lag=0))
            self.assertNotEqual(wrong.frames[0].codewords[1].erasures, list(positions[:count]))
            self.assertFalse(wrong.frames[0].octets == data)

    def test_erasure_limit_and_tie_order(self):
        word = framing.codewords(100)[0]
        margins = [200] * (framing.coded_bits(100) + 6)
        for position in range(62, 40, -2):
            first = word.symbol_first_step(position)
            margins[first + 3] = 7
        chosen = weardec_model.erasure_list(word, margins, 16)
        self.assertEqual(chosen, list(range(62, 46, -2)))
        margins[word.symbol_first_step(42) + 1] = 6
        chosen = weardec_model.erasure_list(word, margins, 16)
        self.assertEqual(chosen, [42] + list(range(62, 48, -2)))
        self.assertEqual(weardec_model.erasure_list(word, margins, 6), [])

    def test_stale_states_never_win(self):
        rng = Rng(62)
        beats = packet(2, 1, frame_octets(rng, 60), Channel(31, 6.0, seed=63))
        data = frame_octets(rng, 200)
        faults = [SymbolFault(c, p, 0x15, weak=(0, -1))
                  for c in range(5) for p in (58, 50, 42, 34, 26, 18)]
        beats += packet(2, 0, data, Channel(14, 3.0, seed=64), faults=faults)
        good = run(beats, threshold=24)
        self.assertEqual(good.frames[1].octets, data)
        self.assertFalse(good.frames[1].rs_failed)
        stale = run(beats, threshold=24,
                    decoder=viterbi.PayloadViterbi(stale_states=True))
        self.assertNotEqual(
            [c.erasures for c in stale.frames[1].codewords],
            [c.erasures for c in good.frames[1].codewords])
        self.assertTrue(stale.frames[1].rs_failed)


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------

class CaseFilesTest(unittest.TestCase):

    def test_cases_match_generator(self):
        import tempfile
        import gen_cases
        committed = gen_cases.CASES_DIR
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.CASES_DIR = folder
            try:
                for make in gen_cases.CASES:
                    gen_cases.write_case(make())
            finally:
                gen_cases.CASES_DIR = committed
            names = sorted(n for n in os.listdir(folder) if n.endswith(".hex"))
            self.assertEqual(names, sorted(n for n in os.listdir(committed)
                                           if n.endswith(".hex")))
            for name in names:
                with open(os.path.join(folder, name)) as fresh, \
                        open(os.path.join(committed, name)) as old:
                    self.assertTrue(fresh.read() == old.read(), name)


if __name__ == "__main__":
    unittest.main()
