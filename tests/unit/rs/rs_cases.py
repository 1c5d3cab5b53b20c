#!/usr/bin/env python3
# =============================================================================
# rs_cases.py : codeword cases and expected streams for the RS bench
# =============================================================================
"""Writes the RS unit bench's inputs into a build folder. These files are
generated at run time and never committed.

For each case NAME:
  NAME_cw.hex    64 words per codeword: word 0 {last, firstbits, nsym},
                 word 1+p the ring word of position p (erasure flag in bit 6)
  NAME_exp.hex   64 words per codeword: word 1+i the i-th data symbol sent,
                 {fail, last, nbits, symbol}
  NAME_meta.hex  codewords, failed codewords, data symbols

Expected outcomes come from an errors-and-erasures decoder by the Euclidean
algorithm, whose every correction is checked to be a codeword within the
bound. Where the reference model's RS code can be imported, its encoder and
decoder must agree on every codeword, or the generator stops.
"""

import argparse
import os
import random
import sys

# -----------------------------------------------------------------------------
# GF(64), x^6 + x + 1
# -----------------------------------------------------------------------------
EXP = [0] * 126
LOG = [0] * 64
value = 1
for power in range(63):
    EXP[power] = EXP[power + 63] = value
    LOG[value] = power
    value <<= 1
    if value & 64:
        value ^= 0x43


def gmul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def ginv(a):
    return EXP[(63 - LOG[a]) % 63]


def alpha(power):
    return EXP[power % 63]


# Polynomials are lists, lowest coefficient first.
def trim(p):
    p = list(p)
    while len(p) > 1 and p[-1] == 0:
        p.pop()
    return p


def degree(p):
    p = trim(p)
    return -1 if p == [0] else len(p) - 1


def padd(a, b):
    size = max(len(a), len(b))
    a = a + [0] * (size - len(a))
    b = b + [0] * (size - len(b))
    return trim([x ^ y for x, y in zip(a, b)])


def pmul(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            out[i + j] ^= gmul(x, y)
    return trim(out)


def pdivmod(a, b):
    a = trim(a)
    b = trim(b)
    quotient = [0] * max(1, len(a) - len(b) + 1)
    while degree(a) >= degree(b) and a != [0]:
        shift = degree(a) - degree(b)
        factor = gmul(a[-1], ginv(b[-1]))
        quotient[shift] ^= factor
        a = padd(a, [0] * shift + [gmul(factor, c) for c in b])
    return trim(quotient), a


def peval(p, x):
    out = 0
    for c in reversed(p):
        out = gmul(out, x) ^ c
    return out


GENERATOR = [1]
for i in range(1, 9):
    GENERATOR = pmul(GENERATOR, [alpha(i), 1])


def encode(data):
    shifted = [0] * 8 + list(data)
    _, remainder = pdivmod(shifted, GENERATOR)
    remainder = remainder + [0] * (8 - len(remainder))
    return remainder + list(data)


def syndromes(word):
    return [peval(word, alpha(i)) for i in range(1, 9)]


# -----------------------------------------------------------------------------
# Reference decoder
# -----------------------------------------------------------------------------
def decode(received, erased, nsym):
    """Returns (word, failed) by the outcome rule of RS(63,55) with
    positions nsym to 62 known zeros."""
    count = len(erased)
    if count > 8:
        return list(received), True
    syndrome = syndromes(received)
    erasure_locator = [1]
    for position in erased:
        erasure_locator = pmul(erasure_locator, [1, alpha(position)])
    modified = pmul(erasure_locator, syndrome)[:8]
    previous_remainder = [0] * 8 + [1]
    remainder = trim(modified)
    previous_factor = [0]
    factor = [1]
    while remainder != [0] and 2 * degree(remainder) >= 8 + count:
        quotient, rest = pdivmod(previous_remainder, remainder)
        previous_remainder, remainder = remainder, rest
        previous_factor, factor = factor, padd(previous_factor, pmul(quotient, factor))
    if factor[0] == 0:
        return list(received), True
    errata = pmul(factor, erasure_locator)
    evaluator = remainder
    roots = [p for p in range(63) if peval(errata, alpha(-p)) == 0]
    if len(roots) != degree(errata) or any(p >= nsym for p in roots):
        return list(received), True
    derivative = [errata[j] if j % 2 == 1 else 0 for j in range(1, len(errata))] or [0]
    word = list(received)
    for p in roots:
        denominator = peval(derivative, alpha(-p))
        if denominator == 0:
            return list(received), True
        word[p] ^= gmul(peval(evaluator, alpha(-p)), ginv(denominator))
    errors = sum(1 for p in range(63) if word[p] != received[p] and p not in erased)
    if any(syndromes(word)) or any(word[nsym:]) or 2 * errors + count > 8:
        return list(received), True
    return word, False


def load_model():
    here = os.path.dirname(os.path.abspath(__file__))
    model = os.path.normpath(os.path.join(here, "..", "..", "..", "model"))
    if not os.path.isfile(os.path.join(model, "rs.py")):
        return None
    sys.path.insert(0, model)
    import rs
    return rs


# -----------------------------------------------------------------------------
# Codewords
# -----------------------------------------------------------------------------
def shape(bits):
    """Sent symbols and sent bits of the first symbol for a block of
    bits bits (1 to 330)."""
    zeros = 330 - bits
    nsym = 63 - zeros // 6
    firstbits = bits % 6 or 6
    return nsym, firstbits


def bits_for(nsym, firstbits):
    for bits in range(1, 331):
        if shape(bits) == (nsym, firstbits):
            return bits
    return None


class Codeword:
    def __init__(self, nsym, firstbits, last, sent, received, erased, note):
        self.nsym = nsym
        self.firstbits = firstbits
        self.last = last
        self.sent = sent
        self.received = received
        self.erased = sorted(erased)
        self.note = note


def random_data(rng, nsym, firstbits):
    data = [0] * 55
    for i in range(nsym - 8):
        data[i] = rng.randrange(64)
    data[nsym - 9] &= (1 << firstbits) - 1
    return data


def error_value(rng, position, nsym, firstbits):
    # Only the sent bits of the first symbol can be wrong.
    limit = (1 << firstbits) if position == nsym - 1 else 64
    return rng.randrange(1, limit)


def corrupt(rng, nsym, firstbits, errors, erasures, sent, fixed=None):
    received = list(sent)
    positions = list(fixed) if fixed else rng.sample(range(nsym), errors + erasures)
    wrong = positions[:errors]
    erased = positions[errors:errors + erasures]
    for p in wrong:
        received[p] ^= error_value(rng, p, nsym, firstbits)
    for p in erased:
        # an erased symbol is often right
        if rng.random() < 0.6:
            received[p] ^= error_value(rng, p, nsym, firstbits)
    return received, erased


def make(rng, nsym, firstbits, last, errors, erasures, note):
    sent = encode(random_data(rng, nsym, firstbits))
    received, erased = corrupt(rng, nsym, firstbits, errors, erasures, sent)
    return Codeword(nsym, firstbits, last, sent, received, erased, note)


def random_shape(rng):
    return shape(rng.randrange(1, 331))


def shortened_root(rng, nsym, firstbits, last):
    """A word within reach of a full-length codeword that is not zero at
    one position from nsym to 62, so that a decoder of the full code would
    correct a position that is never sent."""
    data = random_data(rng, nsym, firstbits)
    outside = rng.randrange(nsym, 63)
    data[outside - 8] = rng.randrange(1, 64)
    full = encode(data)
    received = list(full)
    received[outside] = 0
    others = rng.randrange(0, 4)
    erasures = rng.randrange(0, 8 - 2 * (1 + others) + 1)
    positions = rng.sample(range(nsym), others + erasures)
    for p in positions[:others]:
        received[p] ^= error_value(rng, p, nsym, firstbits)
    erased = positions[others:]
    return Codeword(nsym, firstbits, last, full, received, erased, "shortened root")


# -----------------------------------------------------------------------------
# Case sets
# -----------------------------------------------------------------------------
def case_capability(rng):
    words = []
    for errors in range(5):
        for erasures in range(0, 9 - 2 * errors):
            for copy in range(6):
                if copy < 4:
                    nsym, firstbits = 63, 6
                else:
                    nsym, firstbits = random_shape(rng)
                while errors + erasures > nsym:
                    nsym, firstbits = random_shape(rng)
                note = "e=%d f=%d" % (errors, erasures)
                words.append(make(rng, nsym, firstbits, copy == 5, errors, erasures, note))
    return words


def case_beyond(rng):
    words = []
    for _ in range(160):
        erasures = rng.randrange(0, 9)
        errors = rng.randrange((9 - erasures + 1) // 2, 12)
        nsym, firstbits = (63, 6) if rng.random() < 0.7 else random_shape(rng)
        if errors + erasures > nsym:
            continue
        note = "beyond e=%d f=%d" % (errors, erasures)
        words.append(make(rng, nsym, firstbits, rng.random() < 0.1, errors, erasures, note))

    # minimum-distance neighbours: 5 errors that put the word 4 away from
    # another codeword, so that the decoder must move to that codeword
    for _ in range(12):
        data = random_data(rng, 63, 6)
        first = encode(data)
        other_data = list(data)
        delta = encode([0] * 55)
        while True:
            other_data = [rng.randrange(64) if rng.random() < 0.05 else d for d in data]
            delta = [a ^ b for a, b in zip(encode(other_data), first)]
            if 9 <= sum(1 for d in delta if d) <= 14:
                break
        second = encode(other_data)
        differing = [p for p in range(63) if first[p] != second[p]]
        taken = differing[:len(differing) - 4]
        received = list(first)
        for p in taken:
            received[p] = second[p]
        words.append(Codeword(63, 6, False, first, received, [], "near neighbour"))

    # more than 8 flags, which the erasure marking never makes
    for flags in (9, 10, 12):
        codeword = make(rng, 63, 6, False, 0, flags, "flags=%d" % flags)
        words.append(codeword)
    words[-1].last = True
    return words


def case_short(rng):
    words = []
    for firstbits in range(1, 7):
        sizes = [9, 10, 33, 62, 63]
        for nsym in sizes:
            if bits_for(nsym, firstbits) is None:
                continue
            for errors, erasures in ((0, 0), (1, 0), (0, 1), (2, 3), (4, 0), (0, 8), (3, 2), (6, 0)):
                if errors + erasures > nsym:
                    continue
                sent = encode(random_data(rng, nsym, firstbits))
                fixed = [nsym - 1] + rng.sample(range(nsym - 1), errors + erasures - 1) \
                    if errors + erasures else None
                received, erased = corrupt(rng, nsym, firstbits, errors, erasures, sent, fixed)
                note = "short n=%d first=%d e=%d f=%d" % (nsym, firstbits, errors, erasures)
                words.append(Codeword(nsym, firstbits, True, sent, received, erased, note))
    return words


def case_shortened(rng):
    words = []
    for _ in range(40):
        nsym, firstbits = random_shape(rng)
        while nsym > 61:
            nsym, firstbits = random_shape(rng)
        words.append(shortened_root(rng, nsym, firstbits, rng.random() < 0.3))
    return words


def case_stream(rng):
    words = []
    for _ in range(40):
        full = rng.randrange(0, 8)
        for index in range(full + 1):
            if index < full:
                nsym, firstbits = 63, 6
            else:
                nsym, firstbits = random_shape(rng)
            pick = rng.random()
            if pick < 0.08 and nsym < 63:
                words.append(shortened_root(rng, nsym, firstbits, index == full))
                continue
            if pick < 0.3:
                erasures = rng.randrange(0, 9)
                errors = rng.randrange((9 - erasures + 1) // 2, 10)
            else:
                erasures = rng.randrange(0, 9)
                errors = rng.randrange(0, (8 - erasures) // 2 + 1)
            if errors + erasures > nsym:
                errors, erasures = 0, 0
            words.append(make(rng, nsym, firstbits, index == full, errors, erasures, "stream"))
    return words


def case_throughput(rng):
    words = []
    for index in range(64):
        words.append(make(rng, 63, 6, index % 16 == 15, 4, 0, "throughput"))
    return words


CASES = {
    "capability": case_capability,
    "beyond": case_beyond,
    "short": case_short,
    "shortened": case_shortened,
    "stream": case_stream,
    "throughput": case_throughput,
}


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def expected(codeword, model, tally):
    word, failed = decode(codeword.received, codeword.erased, codeword.nsym)
    if model is not None:
        if encode(codeword.sent[8:]) != model.encode(codeword.sent[8:]):
            raise SystemExit("encoder differs from the reference model")
        if len(codeword.erased) <= 8:
            outcome = model.decode(codeword.received, codeword.erased, codeword.nsym)
            if outcome.failed != failed or outcome.word != word:
                raise SystemExit("decoder differs from the reference model: %s" % codeword.note)
    errors = sum(1 for p in range(63)
                 if codeword.received[p] != codeword.sent[p] and p not in codeword.erased)
    if codeword.note == "shortened root":
        # sent is the full-length codeword, and no sent codeword is in reach
        if not failed:
            raise SystemExit("reference decodes a shortened-root word")
        tally["failed"] += 1
    elif 2 * errors + len(codeword.erased) <= 8:
        if failed or word != codeword.sent:
            raise SystemExit("reference fails within the bound: %s" % codeword.note)
        tally["corrected"] += 1
    elif failed:
        tally["failed"] += 1
    elif word == codeword.sent:
        tally["beyond but decoded"] += 1
    else:
        tally["moved to another codeword"] += 1
    return word, failed


def write_case(name, words, folder, model):
    tally = {"corrected": 0, "failed": 0, "beyond but decoded": 0, "moved to another codeword": 0}
    cw_lines = []
    exp_lines = []
    failures = 0
    symbols = 0
    for codeword in words:
        word, failed = expected(codeword, model, tally)
        failures += failed
        cw_lines.append("%04x" % ((codeword.last << 9) | (codeword.firstbits << 6) | codeword.nsym))
        for p in range(63):
            flag = 1 if p in codeword.erased else 0
            cw_lines.append("%04x" % ((flag << 6) | codeword.received[p]))
        exp_lines.append("%04x" % failed)
        sent_symbols = 0
        for p in range(codeword.nsym - 1, 7, -1):
            nbits = codeword.firstbits if p == codeword.nsym - 1 else 6
            symbol = word[p] & ((1 << nbits) - 1)
            last = codeword.last and p == 8
            exp_lines.append("%04x" % ((failed << 10) | (last << 9) | (nbits << 6) | symbol))
            sent_symbols += 1
        exp_lines.extend(["0000"] * (63 - sent_symbols))
        symbols += sent_symbols
    with open(os.path.join(folder, name + "_cw.hex"), "w") as out:
        out.write("\n".join(cw_lines) + "\n")
    with open(os.path.join(folder, name + "_exp.hex"), "w") as out:
        out.write("\n".join(exp_lines) + "\n")
    with open(os.path.join(folder, name + "_meta.hex"), "w") as out:
        out.write("%08x\n%08x\n%08x\n" % (len(words), failures, symbols))
    summary = ", ".join("%s %d" % item for item in tally.items())
    print("%-11s %4d codewords: %s" % (name, len(words), summary))
    return tally


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    model = load_model()
    print("reference model RS code: %s" % ("compared" if model else "not found, not compared"))
    for index, (name, build) in enumerate(CASES.items()):
        rng = random.Random(arguments.seed * 1000 + index)
        write_case(name, build(rng), arguments.out, model)


if __name__ == "__main__":
    main()
