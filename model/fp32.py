# every nan result is this one, whatever the operand payloads
CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000

FRACTION_BITS = 23
EXPONENT_BIAS = 127
MAX_EXPONENT = 0xFF

# scale of the last mantissa place for exponent fields 0 and 1
MIN_SCALE = 1 - EXPONENT_BIAS - FRACTION_BITS


def unpack(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> FRACTION_BITS) & MAX_EXPONENT
    fraction = bits & ((1 << FRACTION_BITS) - 1)
    return sign, exponent, fraction


def is_nan(bits):
    _, exponent, fraction = unpack(bits)
    return exponent == MAX_EXPONENT and fraction != 0


def is_infinity(bits):
    _, exponent, fraction = unpack(bits)
    return exponent == MAX_EXPONENT and fraction == 0


def to_integer(bits):
    """Return (signed mantissa, scale) with value = mantissa * 2**scale."""
    sign, exponent, fraction = unpack(bits)
    if exponent == 0:
        mantissa = fraction
        scale = MIN_SCALE
    else:
        mantissa = fraction | (1 << FRACTION_BITS)
        scale = exponent - EXPONENT_BIAS - FRACTION_BITS
    return (-mantissa if sign else mantissa), scale


def round_pack(sign, magnitude, scale):
    """Round magnitude * 2**scale to binary32, nearest even."""
    top = magnitude.bit_length() - 1 + scale
    last_place = max(top - FRACTION_BITS, MIN_SCALE)
    shift = last_place - scale

    if shift > 0:
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    else:
        quotient = magnitude << -shift

    if quotient >> (FRACTION_BITS + 1):
        quotient >>= 1
        last_place += 1

    if quotient >> FRACTION_BITS:
        exponent = last_place - MIN_SCALE + 1
    else:
        exponent = 0

    if exponent >= MAX_EXPONENT:
        return (sign << 31) | POSITIVE_INFINITY
    fraction = quotient & ((1 << FRACTION_BITS) - 1)
    return (sign << 31) | (exponent << FRACTION_BITS) | fraction


def add(a_bits, b_bits):
    a_bits &= 0xFFFFFFFF
    b_bits &= 0xFFFFFFFF

    if is_nan(a_bits) or is_nan(b_bits):
        return CANONICAL_NAN
    if is_infinity(a_bits) and is_infinity(b_bits):
        if (a_bits ^ b_bits) >> 31:
            return CANONICAL_NAN
        return a_bits
    if is_infinity(a_bits):
        return a_bits
    if is_infinity(b_bits):
        return b_bits

    a_mantissa, a_scale = to_integer(a_bits)
    b_mantissa, b_scale = to_integer(b_bits)
    scale = min(a_scale, b_scale)
    total = (a_mantissa << (a_scale - scale)) + (b_mantissa << (b_scale - scale))

    # an exact zero is +0 unless both operands are -0
    if total == 0:
        return ((a_bits & b_bits) >> 31) << 31

    return round_pack(1 if total < 0 else 0, abs(total), scale)
