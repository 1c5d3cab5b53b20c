# =============================================================================
# framing.py : payload codeword geometry and bit order
# =============================================================================

import rs

BLOCK_BITS = 330
SYMBOL_BITS = 6
PHR_STEPS = 21


class Codeword:
    def __init__(self, index, sent, first_bits, first_step):
        self.index = index
        self.sent = sent
        self.first_bits = first_bits
        self.first_step = first_step
        self.bits = SYMBOL_BITS * (sent - 1) + first_bits

    def symbol_bits(self, position):
        return self.first_bits if position == self.sent - 1 else SYMBOL_BITS

    def symbol_first_step(self, position):
        """Payload step of the first sent bit of a symbol."""
        if position == self.sent - 1:
            return self.first_step
        return self.first_step + self.first_bits + SYMBOL_BITS * (self.sent - 2 - position)


def codewords(octets):
    """The codewords of an N-octet payload, in the order sent."""
    if not 1 <= octets <= 1023:
        raise ValueError("payload length must be 1 to 1023 octets")
    bits = 8 * octets
    count = (bits + BLOCK_BITS - 1) // BLOCK_BITS
    remainder = bits - BLOCK_BITS * (count - 1)
    zeros = BLOCK_BITS - remainder
    result = []
    step = 0
    for index in range(count):
        if index < count - 1:
            word = Codeword(index, rs.ORDER, SYMBOL_BITS, step)
        else:
            sent = rs.DATA - zeros // SYMBOL_BITS + rs.PARITY
            word = Codeword(index, sent, remainder % SYMBOL_BITS or SYMBOL_BITS, step)
        result.append(word)
        step += word.bits
    return result


def coded_bits(octets):
    """Sent bits of the codewords, 8N + 48 ncw."""
    return 8 * octets + 48 * len(codewords(octets))


def payload_steps(octets, constraint):
    return coded_bits(octets) + constraint - 1


def octets_to_bits(octets):
    return [(octet >> i) & 1 for octet in octets for i in range(8)]


def bits_to_octets(bits):
    return [sum(bits[8 * k + i] << i for i in range(8)) for k in range(len(bits) // 8)]


def symbol_from_bits(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def symbol_to_bits(value, count):
    return [(value >> (count - 1 - i)) & 1 for i in range(count)]


# -----------------------------------------------------------------------------
# Transmit order
# -----------------------------------------------------------------------------

def encode_payload(octets):
    """Octet values to the sent codeword bits (no tail)."""
    data_bits = octets_to_bits(octets)
    words = codewords(len(octets))
    sent = []
    for word in words:
        block = data_bits[BLOCK_BITS * word.index:BLOCK_BITS * (word.index + 1)]
        block = [0] * (BLOCK_BITS - len(block)) + block
        data = [0] * rs.DATA
        for j in range(rs.DATA):
            data[rs.DATA - 1 - j] = symbol_from_bits(block[SYMBOL_BITS * j:SYMBOL_BITS * (j + 1)])
        codeword = rs.encode(data)
        for position in range(word.sent - 1, -1, -1):
            sent += symbol_to_bits(codeword[position], word.symbol_bits(position))
    return sent


# -----------------------------------------------------------------------------
# Receive order
# -----------------------------------------------------------------------------

def received_symbols(word, bits):
    """Symbols by position from the decoded bits of one codeword. Unsent
    positions and unsent bits of the first symbol are 0."""
    symbols = [0] * rs.ORDER
    offset = 0
    for position in range(word.sent - 1, -1, -1):
        count = word.symbol_bits(position)
        symbols[position] = symbol_from_bits(bits[offset:offset + count])
        offset += count
    return symbols


def data_bits(word, symbols):
    """Sent bits of the data symbols, positions n-1 down to 8."""
    bits = []
    for position in range(word.sent - 1, rs.PARITY - 1, -1):
        count = word.symbol_bits(position)
        bits += symbol_to_bits(symbols[position] & ((1 << count) - 1), count)
    return bits
