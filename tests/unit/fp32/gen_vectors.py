#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_vectors.py
# FP32 multiply and add test vectors from the model
# -----------------------------------------------------------------------------
"""Write tests/cases/unit_fp32_mul.hex and unit_fp32_add.hex.

Each line holds the operands a and b and the expected result, as three
8-digit hexadecimal codes. The files are generated, so regenerate them with
this script rather than editing them.
"""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import fp32  # noqa: E402

SEED = 20250601
RANDOM_COUNT = 6000


# -----------------------------------------------------------------------------
# Operand sources
# -----------------------------------------------------------------------------

def code(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


SPECIAL = [
    0x00000000, 0x80000000,
    0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x3F7FFFFF,
    0x3FC00000, 0x40000000, 0x3F000000, 0x3EAAAAAB,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7EFFFFFF,
    0x1F800000, 0x5F800000, 0x20000000, 0x1F7FFFFF,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0xFFFFFFFF,
]


def random_normal(rng, low=1, high=254):
    return code(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def near_ones(rng):
    return (1 << 23) - 1 - rng.getrandbits(rng.randint(0, 6))


def short_significand(rng, bits):
    """Odd significand with the given number of bits, as a 23-bit fraction."""
    value = (1 << (bits - 1)) | rng.getrandbits(bits - 1) | 1
    return (value << (24 - bits)) & 0x7FFFFF


def multiply_operands(rng):
    pairs = [(a, b) for a in SPECIAL for b in SPECIAL]

    # random codes, every class
    for _ in range(RANDOM_COUNT):
        pairs.append((rng.getrandbits(32), rng.getrandbits(32)))

    # random normal values in a moderate range
    for _ in range(RANDOM_COUNT):
        pairs.append((random_normal(rng, 64, 190), random_normal(rng, 64, 190)))

    # ties: odd significands of 12 and 13 or 14 bits give exact halfway products
    for _ in range(RANDOM_COUNT):
        a = code(rng.getrandbits(1), rng.randint(100, 150), short_significand(rng, 12))
        b = code(rng.getrandbits(1), rng.randint(100, 150), short_significand(rng, rng.choice([13, 14])))
        pairs.append((a, b))

    # near overflow, biased exponent sum around 381
    for _ in range(RANDOM_COUNT):
        total = rng.randint(376, 383)
        exponent_a = rng.randint(total - 254, 254)
        fraction_a = near_ones(rng) if rng.random() < 0.5 else rng.getrandbits(23)
        fraction_b = near_ones(rng) if rng.random() < 0.5 else rng.getrandbits(23)
        pairs.append((code(rng.getrandbits(1), exponent_a, fraction_a),
                      code(rng.getrandbits(1), total - exponent_a, fraction_b)))

    # near underflow, biased exponent sum around 127
    for _ in range(RANDOM_COUNT):
        total = rng.randint(124, 130)
        exponent_a = rng.randint(1, total - 1)
        fraction_a = near_ones(rng) if rng.random() < 0.5 else rng.getrandbits(23)
        fraction_b = near_ones(rng) if rng.random() < 0.5 else rng.getrandbits(23)
        pairs.append((code(rng.getrandbits(1), exponent_a, fraction_a),
                      code(rng.getrandbits(1), total - exponent_a, fraction_b)))

    # one special operand against random values
    for _ in range(2000):
        a = rng.choice(SPECIAL)
        b = rng.getrandbits(32)
        pairs.append((a, b) if rng.random() < 0.5 else (b, a))

    return pairs


def add_operands(rng):
    pairs = [(a, b) for a in SPECIAL for b in SPECIAL]

    # random codes, every class
    for _ in range(RANDOM_COUNT):
        pairs.append((rng.getrandbits(32), rng.getrandbits(32)))

    # exponents within 32 of each other, both signs
    for _ in range(3 * RANDOM_COUNT):
        exponent_a = rng.randint(1, 254)
        exponent_b = min(254, max(1, exponent_a + rng.randint(-32, 32)))
        pairs.append((code(rng.getrandbits(1), exponent_a, rng.getrandbits(23)),
                      code(rng.getrandbits(1), exponent_b, rng.getrandbits(23))))

    # cancellation: opposite signs, close magnitudes
    for _ in range(RANDOM_COUNT):
        exponent = rng.randint(1, 254)
        fraction = rng.getrandbits(23)
        other = fraction ^ rng.getrandbits(rng.randint(0, 23))
        shift = rng.choice([0, 0, 1, 1, 2])
        sign = rng.getrandbits(1)
        pairs.append((code(sign, exponent, fraction),
                      code(sign ^ 1, min(254, max(1, exponent - shift)), other)))

    # ties: short significands one to three places apart
    for _ in range(RANDOM_COUNT):
        exponent = rng.randint(4, 253)
        a = code(rng.getrandbits(1), exponent, rng.getrandbits(23) | 1)
        b = code(rng.getrandbits(1), exponent - rng.randint(1, 3), rng.getrandbits(23) | 1)
        pairs.append((a, b) if rng.random() < 0.5 else (b, a))

    # near overflow
    for _ in range(RANDOM_COUNT // 2):
        a = code(rng.getrandbits(1), rng.randint(250, 254), near_ones(rng) if rng.random() < 0.5 else rng.getrandbits(23))
        b = code(rng.getrandbits(1), rng.randint(220, 254), rng.getrandbits(23))
        pairs.append((a, b))

    # near underflow, results around 2**-126
    for _ in range(RANDOM_COUNT // 2):
        a = code(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
        b = code(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
        pairs.append((a, b))

    # one special operand against random values
    for _ in range(2000):
        a = rng.choice(SPECIAL)
        b = rng.getrandbits(32)
        pairs.append((a, b) if rng.random() < 0.5 else (b, a))

    return pairs


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def write(path, operation, pairs):
    with open(path, "w") as handle:
        for a, b in pairs:
            handle.write("%08x %08x %08x\n" % (a, b, operation(a, b)))


def main():
    cases = os.path.join(ROOT, "tests", "cases")
    rng = random.Random(SEED)
    write(os.path.join(cases, "unit_fp32_mul.hex"), fp32.multiply, multiply_operands(rng))
    write(os.path.join(cases, "unit_fp32_add.hex"), fp32.add, add_operands(rng))


if __name__ == "__main__":
    main()
