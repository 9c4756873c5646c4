#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py
# Sorted tiles and expected C entries for compress
# -----------------------------------------------------------------------------
"""Write tests/cases/unit_compress_words.hex and unit_compress_expect.hex.

Each words line is one pair word: live, last, tile, key0, key1, value0 and
value1 in hexadecimal. Each expect line is tile, key and value of one C
entry, and a line "end <count>" closes the entries of a tile. The expected
values come from the model's compress of the same records. The files are
generated, so regenerate them with this script rather than editing them.
"""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import fp32  # noqa: E402
from model.spgemm_model import Record, compress  # noqa: E402

SEED = 20250602
TILE_RECORDS = 1024


# -----------------------------------------------------------------------------
# Values and keys
# -----------------------------------------------------------------------------

SPECIAL = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000,
           0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000, 0x00000001]


def random_value(rng):
    choice = rng.random()
    if choice < 0.02:
        return rng.choice(SPECIAL)
    if choice < 0.10:
        # values that cancel
        return fp32.from_float(rng.choice([1.0, -1.0, 0.5, -0.5, 3.0, -3.0]))
    sign = rng.getrandbits(1)
    exponent = rng.randint(110, 140)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def keys_from_lengths(rng, lengths):
    """Increasing keys, one per run, with a run of each given length."""
    keys = []
    key = rng.randint(0, 1 << 10)
    for length in lengths:
        keys.extend([key] * length)
        key += rng.choice([1, 1, 2, 17, 4096, 65537])
    return [k & 0xFFFFFF for k in keys]


# -----------------------------------------------------------------------------
# Tile patterns
# -----------------------------------------------------------------------------

def tile_patterns(rng):
    tiles = []

    # empty tile and very short tiles
    tiles.append([])
    for count in range(1, 10):
        tiles.append(keys_from_lengths(rng, [1] * count))
        tiles.append(keys_from_lengths(rng, [count]))

    # all keys equal, several sizes up to a full tile
    for count in [11, 12, 13, 14, 15, 16, 17, 31, 64, 99, 255, 1023, TILE_RECORDS]:
        tiles.append(keys_from_lengths(rng, [count]))

    # runs of one length in every alignment
    for length in range(1, 9):
        for offset in range(length):
            lengths = ([offset] if offset else []) + [length] * (rng.randint(40, 120) // length)
            tiles.append(keys_from_lengths(rng, lengths))

    # random run lengths
    for _ in range(60):
        lengths = []
        total = rng.randint(1, TILE_RECORDS)
        while sum(lengths) < total:
            lengths.append(rng.choice([1, 1, 1, 2, 2, 3, 4, 5, 6, 7, 8, 9, 12, 20, 40]))
        tiles.append(keys_from_lengths(rng, lengths)[:TILE_RECORDS])

    # full tiles of short runs
    for lengths in ([1], [2], [3], [1, 2], [2, 3, 1], [4, 1]):
        pattern = []
        while sum(pattern) < TILE_RECORDS:
            pattern.extend(lengths)
        tiles.append(keys_from_lengths(rng, pattern)[:TILE_RECORDS])

    return tiles


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def main():
    rng = random.Random(SEED)
    cases = os.path.join(ROOT, "tests", "cases")
    words_path = os.path.join(cases, "unit_compress_words.hex")
    expect_path = os.path.join(cases, "unit_compress_expect.hex")

    with open(words_path, "w") as words, open(expect_path, "w") as expect:
        for number, keys in enumerate(tile_patterns(rng)):
            tile = number % 128
            records = [Record(key, random_value(rng)) for key in keys]

            # pair words in position order, the last one may be half full
            count = max(1, (len(records) + 1) // 2)
            for n in range(count):
                pair = records[2 * n:2 * n + 2]
                live = (1 if len(pair) > 0 else 0) | (2 if len(pair) > 1 else 0)
                key0, value0 = pair[0] if len(pair) > 0 else (0, 0)
                key1, value1 = pair[1] if len(pair) > 1 else (0, 0)
                last = 1 if n == count - 1 else 0
                words.write("%x %x %02x %06x %06x %08x %08x\n"
                            % (live, last, tile, key0, key1, value0, value1))

            entries = compress(records)
            for key, value in entries:
                expect.write("%02x %06x %08x\n" % (tile, key, value))
            expect.write("end %x\n" % len(entries))


if __name__ == "__main__":
    main()
