import struct

import numpy as np

CANONICAL_NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
POS_MAX = 0x7F7FFFFF
NEG_MAX = 0xFF7FFFFF
MIN_NORMAL = 0x00800000
SIGN = 0x80000000
MASK = 0xFFFFFFFF

# CLASSIFICATION

def is_nan(a):
    return (a & 0x7F800000) == 0x7F800000 and (a & 0x007FFFFF) != 0


def is_inf(a):
    return (a & 0x7FFFFFFF) == POS_INF


def is_zero(a):
    return (a & 0x7F800000) == 0


def sign_of(a):
    return (a >> 31) & 1


def flush(a):
    if is_zero(a):
        return a & SIGN
    return a


def _unpack(a):
    exponent = (a >> 23) & 0xFF
    return (1 << 23) | (a & 0x007FFFFF), exponent - 150

# ROUNDING

def _round(sign, magnitude, exponent):
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (quotient & 1)):
            quotient += 1
            if quotient == 1 << 24:
                quotient >>= 1
                shift += 1
        exponent += shift
    else:
        quotient = magnitude << (24 - length)
        exponent -= 24 - length

    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (quotient & 0x007FFFFF)

# ADD, SUBTRACT, MULTIPLY

def fp_add(a, b):
    a = int(a) & MASK
    b = int(b) & MASK
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN

    if is_inf(a) or is_inf(b):
        if is_inf(a) and is_inf(b) and sign_of(a) != sign_of(b):
            return CANONICAL_NAN
        return a if is_inf(a) else b

    a = flush(a)
    b = flush(b)
    if is_zero(a) and is_zero(b):
        return a & b
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    significand_a, exponent_a = _unpack(a)
    significand_b, exponent_b = _unpack(b)
    low = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - low)
    value_b = significand_b << (exponent_b - low)
    if sign_of(a):
        value_a = -value_a
    if sign_of(b):
        value_b = -value_b

    total = value_a + value_b
    if total == 0:
        return 0
    return _round(1 if total < 0 else 0, abs(total), low)


def fp_sub(a, b):
    return fp_add(a, (int(b) & MASK) ^ SIGN)


def fp_mul(a, b):
    a = int(a) & MASK
    b = int(b) & MASK
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN

    sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return (sign << 31) | POS_INF
    if is_zero(a) or is_zero(b):
        return sign << 31

    significand_a, exponent_a = _unpack(a)
    significand_b, exponent_b = _unpack(b)
    return _round(sign, significand_a * significand_b, exponent_a + exponent_b)

# COMPARE

def _order_key(a):
    a = flush(int(a) & MASK)
    if is_zero(a):
        return 0
    if sign_of(a):
        return -(a & 0x7FFFFFFF)
    return a


def fp_lt(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) < _order_key(b)


def fp_le(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) <= _order_key(b)


def fp_eq(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) == _order_key(b)


def fp_gt(a, b):
    return fp_lt(b, a)


def fp_ge(a, b):
    return fp_le(b, a)

# WIDENING

def next_up_ftz(a):
    a = int(a) & MASK
    if is_nan(a):
        return a
    if is_zero(a):
        return MIN_NORMAL
    if a == POS_INF:
        return POS_INF
    if a == NEG_INF:
        return NEG_MAX
    if sign_of(a):
        if a == SIGN | MIN_NORMAL:
            return 0
        return a - 1
    return a + 1


def widen2(a):
    return next_up_ftz(next_up_ftz(a))

# CONVERSION

def from_float(x):
    with np.errstate(over="ignore"):
        return int(np.array(x, dtype=np.float32).view(np.uint32))


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", int(a) & MASK))[0]
