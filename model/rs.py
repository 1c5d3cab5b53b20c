# =============================================================================
# rs.py : RS(63,55) code over GF(64)
# =============================================================================

PRIMITIVE = 0x43
FIELD_SIZE = 64
ORDER = 63
PARITY = 8
DATA = 55

# -----------------------------------------------------------------------------
# Field tables
# -----------------------------------------------------------------------------

EXP = [0] * (2 * ORDER)
LOG = [0] * FIELD_SIZE

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    EXP[_power + ORDER] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & FIELD_SIZE:
        _value ^= PRIMITIVE


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(64) inverse of 0")
    return EXP[(ORDER - LOG[a]) % ORDER]


def power(exponent):
    return EXP[exponent % ORDER]


# -----------------------------------------------------------------------------
# Polynomials, lowest coefficient first
# -----------------------------------------------------------------------------

def poly_mul(a, b):
    result = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x:
            for j, y in enumerate(b):
                result[i + j] ^= mul(x, y)
    return result


def poly_eval(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = mul(result, x) ^ coefficient
    return result


def poly_degree(poly):
    for i in range(len(poly) - 1, -1, -1):
        if poly[i]:
            return i
    return -1


GENERATOR = [1]
for _i in range(1, PARITY + 1):
    GENERATOR = poly_mul(GENERATOR, [power(_i), 1])


# -----------------------------------------------------------------------------
# Encoder
# -----------------------------------------------------------------------------

def encode(data):
    """data[i] is D_i. Returns the codeword indexed by position 0 to 62."""
    if len(data) != DATA:
        raise ValueError("RS encoder takes 55 data symbols")
    remainder = [0] * PARITY
    for i in range(DATA - 1, -1, -1):
        feedback = data[i] ^ remainder[PARITY - 1]
        for j in range(PARITY - 1, 0, -1):
            remainder[j] = remainder[j - 1] ^ mul(feedback, GENERATOR[j])
        remainder[0] = mul(feedback, GENERATOR[0])
    return remainder + list(data)


def syndromes(word):
    return [poly_eval(word, power(i)) for i in range(1, PARITY + 1)]


# -----------------------------------------------------------------------------
# Errors-and-erasures decoder
# -----------------------------------------------------------------------------

class Outcome:
    def __init__(self, word, failed, errors, erasures, algorithm_failed, reason,
                 candidate):
        self.word = word
        self.failed = failed
        self.errors = errors
        self.erasures = erasures
        self.algorithm_failed = algorithm_failed
        self.reason = reason
        self.candidate = candidate


def decode(received, erasures, sent, degree_rule="length"):
    """received: 63 symbols by position. erasures: erased positions, all
    below sent. sent: n, the number of sent symbols; positions n to 62
    are known zeros. degree_rule "polynomial" takes the locator degree from
    the polynomial instead of the register length, to show the difference."""
    word = list(received)
    erasures = list(erasures)
    count = len(erasures)
    if count > PARITY:
        raise ValueError("more than 8 erasures")
    for position in erasures:
        if position >= sent:
            raise ValueError("erasure at an unsent position")

    syndrome = syndromes(word)

    # erasure locator
    locator = [1]
    for position in erasures:
        locator = poly_mul(locator, [1, power(position)])

    # Berlekamp-Massey from the erasure locator
    errata = list(locator) + [0] * (PARITY + 1)
    previous = list(errata)
    length = count
    for step in range(count + 1, PARITY + 1):
        discrepancy = 0
        for j in range(0, step):
            if j < len(errata):
                discrepancy ^= mul(errata[j], syndrome[step - j - 1])
        shifted = [0] + previous[:-1]
        if discrepancy == 0:
            previous = shifted
            continue
        update = [a ^ mul(discrepancy, b) for a, b in zip(errata, shifted)]
        if 2 * length <= step - 1 + count:
            scale = inv(discrepancy)
            previous = [mul(scale, a) for a in errata]
            length = step + count - length
        else:
            previous = shifted
        errata = update

    # The register length of Berlekamp-Massey, not the polynomial degree,
    # is the locator degree in the failure checks. The polynomial degree
    # can fall below it through a cancelled leading term, and the Forney
    # values are then not a codeword.
    degree = length if degree_rule == "length" else poly_degree(errata)
    errata = errata[:max(length, poly_degree(errata)) + 1]
    error_degree = degree - count

    # Chien search over every position
    roots = [p for p in range(ORDER) if poly_eval(errata, power(-p)) == 0]
    inside = [p for p in roots if p < sent]
    reason = None
    if 2 * error_degree > PARITY - count:
        reason = "locator degree"
    elif len(inside) != degree:
        reason = "root count"
    elif len(inside) != len(roots):
        reason = "root in unsent position"

    algorithm_failed = reason is not None
    if not algorithm_failed:

        # Forney values
        evaluator = poly_mul(syndrome, errata)[:PARITY]
        derivative = [errata[i] if i % 2 == 1 else 0 for i in range(1, len(errata))]
        for position in inside:
            x_inverse = power(-position)
            denominator = poly_eval(derivative, x_inverse)
            if denominator == 0:
                reason = "Forney denominator"
                algorithm_failed = True
                break
            word[position] ^= mul(poly_eval(evaluator, x_inverse), inv(denominator))

    # Outcome rule
    # The outcome is defined by the nearest-codeword rule. The algorithm's
    # own failure checks are kept apart so that a test can hold them to it.
    failed = algorithm_failed
    errors = 0
    if not failed:
        erased = set(erasures)
        changed = [p for p in range(ORDER) if word[p] != received[p]]
        errors = sum(1 for p in changed if p not in erased)
        if any(syndromes(word)) or any(word[sent:]) or 2 * errors + count > PARITY:
            failed = True
            reason = "not a codeword within the bound"
    candidate = word
    if failed:
        word = list(received)
        errors = 0
    return Outcome(word, failed, errors, count, algorithm_failed, reason, candidate)
