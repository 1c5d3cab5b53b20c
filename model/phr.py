# =============================================================================
# phr.py : PHR fields and SECDED code
# =============================================================================

INFO_BITS = 13
CHECK_BITS = 5
PHR_BITS = 19

# Columns of h0 to h12: the 5-bit numbers with at least two ones
COLUMNS = [c for c in range(32) if bin(c).count("1") >= 2][:INFO_BITS]


def parity(value):
    return bin(value).count("1") & 1


def info_word(rate, code, length):
    return (rate & 3) | ((code & 1) << 2) | ((length & 0x3FF) << 3)


def check_bits(info):
    check = 0
    for j in range(INFO_BITS):
        if (info >> j) & 1:
            check ^= COLUMNS[j]
    return check


def encode(rate, code, length):
    """Returns the 19-bit PHR word, bit j holding hj."""
    info = info_word(rate, code, length)
    word = info | (check_bits(info) << INFO_BITS)
    return word | (parity(word) << (PHR_BITS - 1))


def to_bits(word):
    return [(word >> j) & 1 for j in range(PHR_BITS)]


def from_bits(bits):
    return sum(b << j for j, b in enumerate(bits))


class Header:
    def __init__(self, rate, code, length, error, corrected):
        self.rate = rate
        self.code = code
        self.length = length
        self.error = error
        self.corrected = corrected

    def cfg_word(self):
        """{cfg_error, cfg_length, cfg_code, cfg_rate}, 14 bits."""
        return (self.rate | (self.code << 2) | (self.length << 3)
                | (int(self.error) << 13))


def decode(word):
    info = word & ((1 << INFO_BITS) - 1)
    check = (word >> INFO_BITS) & ((1 << CHECK_BITS) - 1)
    syndrome = check ^ check_bits(info)
    total_parity = parity(word)

    # syndrome and parity
    corrected = info
    correctable = True
    flipped = None
    if total_parity == 0:
        correctable = syndrome == 0
    elif syndrome == 0:
        flipped = PHR_BITS - 1
    elif syndrome in (1, 2, 4, 8, 16):
        flipped = INFO_BITS + syndrome.bit_length() - 1
    elif syndrome in COLUMNS:
        flipped = COLUMNS.index(syndrome)
        corrected = info ^ (1 << flipped)
    else:
        correctable = False

    # field check
    rate = corrected & 3
    length = (corrected >> 3) & 0x3FF
    error = (not correctable) or rate == 3 or length == 0
    if error:
        corrected = info
        flipped = None
    return Header(corrected & 3, (corrected >> 2) & 1, (corrected >> 3) & 0x3FF,
                  error, flipped)
