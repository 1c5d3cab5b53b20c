# =============================================================================
# fcs.py : 16-bit frame check sequence
# =============================================================================

# x^16 + x^12 + x^5 + 1, taken least significant bit first
REFLECTED_POLYNOMIAL = 0x8408


def crc16(octets):
    remainder = 0
    for octet in octets:
        remainder ^= octet
        for _ in range(8):
            if remainder & 1:
                remainder = (remainder >> 1) ^ REFLECTED_POLYNOMIAL
            else:
                remainder >>= 1
    return remainder


def append_fcs(octets):
    remainder = crc16(octets)
    return list(octets) + [remainder & 0xFF, remainder >> 8]


def fcs_passed(octets):
    return len(octets) >= 2 and crc16(octets) == 0
