# -----------------------------------------------------------------------------
# fp32.py
# Bit-exact FP32 multiply and add of the engine
# -----------------------------------------------------------------------------

import struct

NAN = 0x7FC00000
INFINITY = 0x7F800000
NEGATIVE_ZERO = 0x80000000
SIGN = 0x80000000

ZERO = 0
FINITE = 1
INF = 2
NOT_A_NUMBER = 3


# -----------------------------------------------------------------------------
# Codes
# -----------------------------------------------------------------------------

def decode(code):
    """Return (class, sign, significand, exponent) with value significand * 2**exponent."""
    sign = (code >> 31) & 1
    exponent = (code >> 23) & 0xFF
    fraction = code & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return NOT_A_NUMBER, sign, 0, 0
        return INF, sign, 0, 0

    # subnormal inputs are taken as zero
    if exponent == 0:
        return ZERO, sign, 0, 0
    return FINITE, sign, fraction | 0x800000, exponent - 150


def round_pack(sign, significand, exponent):
    """Round significand * 2**exponent (significand > 0) to a code."""
    length = significand.bit_length()
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = significand << (24 - length)
        exponent -= 24 - length

    # range check after rounding, exponent of the leading bit
    leading = exponent + 23
    if leading < -126:
        return sign << 31
    if leading >= 128:
        return (sign << 31) | INFINITY
    return (sign << 31) | ((leading + 127) << 23) | (kept & 0x7FFFFF)


# -----------------------------------------------------------------------------
# Operations
# -----------------------------------------------------------------------------

def multiply(a, b):
    class_a, sign_a, significand_a, exponent_a = decode(a)
    class_b, sign_b, significand_b, exponent_b = decode(b)
    sign = sign_a ^ sign_b
    if class_a == NOT_A_NUMBER or class_b == NOT_A_NUMBER:
        return NAN
    if class_a == INF or class_b == INF:
        if class_a == ZERO or class_b == ZERO:
            return NAN
        return (sign << 31) | INFINITY
    if class_a == ZERO or class_b == ZERO:
        return sign << 31
    return round_pack(sign, significand_a * significand_b, exponent_a + exponent_b)


def add(a, b):
    class_a, sign_a, significand_a, exponent_a = decode(a)
    class_b, sign_b, significand_b, exponent_b = decode(b)
    if class_a == NOT_A_NUMBER or class_b == NOT_A_NUMBER:
        return NAN
    if class_a == INF and class_b == INF:
        if sign_a != sign_b:
            return NAN
        return (sign_a << 31) | INFINITY
    if class_a == INF:
        return (sign_a << 31) | INFINITY
    if class_b == INF:
        return (sign_b << 31) | INFINITY

    # zero operands, a flushed subnormal counts as zero
    if class_a == ZERO and class_b == ZERO:
        return NEGATIVE_ZERO if sign_a and sign_b else 0
    if class_a == ZERO:
        return b
    if class_b == ZERO:
        return a

    exponent = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - exponent)
    value_b = significand_b << (exponent_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    if total < 0:
        return round_pack(1, -total, exponent)
    return round_pack(0, total, exponent)


# -----------------------------------------------------------------------------
# Conversions for tests and generators
# -----------------------------------------------------------------------------

def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(code):
    return struct.unpack("<f", struct.pack("<I", code & 0xFFFFFFFF))[0]


def is_nan(code):
    return (code & 0x7F800000) == 0x7F800000 and (code & 0x7FFFFF) != 0
