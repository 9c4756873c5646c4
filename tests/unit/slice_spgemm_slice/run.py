#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Slice smoke test against the reference model
# -----------------------------------------------------------------------------

import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import spgemm_model  # noqa: E402

SLICE_SOURCES = [
    "rtl/slice/spgemm_slice.v",
    "rtl/slice/slice_broadcast_queue.v",
    "rtl/slice/slice_formation.v",
    "rtl/slice/slice_sort_engine.v",
    "rtl/slice/slice_sequencer.v",
    "rtl/slice/slice_reader.v",
    "rtl/slice/slice_histogram.v",
    "rtl/slice/slice_sort.v",
    "rtl/slice/slice_bank_queue.v",
    "rtl/slice/prefix_adder.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/clock_gate.v",
    "sim/fakeram_256x64.v",
]

CELL_MODEL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                          "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def random_value(rng):
    choice = rng.random()
    if choice < 0.02:
        return rng.choice([0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00001, 0x00000123])
    exponent = rng.randrange(100, 156)
    return (rng.randrange(2) << 31) | (exponent << 23) | rng.randrange(1 << 23)


def make_tile(rng, number, records, key_of, invalid_percent=5):
    """Words of one tile holding up to `records` slots, keys drawn by key_of."""
    words = []
    slots = 0
    while slots < records:
        row_key = key_of(rng)
        take = min(2, records - slots)
        b_valid = 0
        b_col = 0
        b_value = 0
        for entry in range(take):
            key = key_of(rng) if entry else row_key
            if rng.randrange(100) >= invalid_percent:
                b_valid |= 1 << entry
            b_col |= (key & 0xFFF) << (12 * entry)
            b_value |= random_value(rng) << (32 * entry)
        # one word holds entries of one row
        row = row_key >> 12
        words.append(spgemm_model.Word(number & 0x7F, 0, row, random_value(rng), b_valid, b_col, b_value))
        slots += take
    words[-1] = words[-1]._replace(last=1)
    return words


def case_words(name, rng):
    tiles = []
    if name == "random":
        for number in range(2):
            tiles.append(make_tile(rng, number, 1024, lambda r: r.randrange(1 << 24)))
    elif name == "mixed":
        sizes = [1, 2, 3, 0, 700, 5, 1023]
        for number, size in enumerate(sizes):
            tiles.append(make_tile(rng, number, max(size, 1), lambda r: r.randrange(1 << 24),
                                   100 if size == 0 else 5))
    elif name == "dense":
        for number in range(1):
            base_row = rng.randrange(4096 - 32)
            base_col = rng.randrange(4096 - 32)
            tiles.append(make_tile(rng, number, 1024,
                                   lambda r: ((base_row + r.randrange(32)) << 12) | (base_col + r.randrange(32))))
    elif name == "equal":
        key = rng.randrange(1 << 24)
        tiles.append(make_tile(rng, 0, 1024, lambda r: key, 0))
        tiles.append(make_tile(rng, 1, 300, lambda r: key ^ r.randrange(2), 0))
    else:
        raise ValueError(name)
    return [word for tile in tiles for word in tile], len(tiles)


def pack(word):
    value = word.last
    value = (value << 7) | word.tile
    value = (value << 12) | word.row
    value = (value << 32) | word.a_value
    value = (value << 2) | word.b_valid
    value = (value << 24) | word.b_col
    value = (value << 64) | word.b_value
    return value


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def build(work, sources):
    binary = os.path.join(work, "slice_smoke.vvp")
    command = ["iverilog", "-g2005", "-o", binary, "-s", "slice_smoke_tb",
               os.path.join(HERE, "slice_smoke_tb.v"), CELL_MODEL] + sources
    subprocess.run(command, check=True)
    return binary


def simulate(binary, work, words, tiles, gap_percent, ready_percent):
    with open(os.path.join(work, "words.hex"), "w") as handle:
        for word in words:
            handle.write("%036x\n" % pack(word))
    with open(os.path.join(work, "settings.hex"), "w") as handle:
        for value in (len(words), tiles, gap_percent, ready_percent):
            handle.write("%08x\n" % value)
    subprocess.run(["vvp", "-n", binary], cwd=work, check=True, stdout=subprocess.DEVNULL)
    entries = []
    done = []
    passes = []
    end = None
    with open(os.path.join(work, "entries.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "E":
                tile = int(fields[1])
                entries.append(spgemm_model.c_word(tile, int(fields[2], 16), int(fields[3], 16)))
            elif fields[0] == "D":
                done.append(int(fields[1]))
            elif fields[0] == "P":
                passes.append(int(fields[2]))
            elif fields[0] == "END":
                end = [int(field) for field in fields[1:]]
    return entries, done, passes, end


def main():
    work = os.path.join(ROOT, "build", "rtl_slice", "smoke")
    os.makedirs(work, exist_ok=True)
    compress_sources = sorted(os.path.join("rtl/slice", name) for name in os.listdir(os.path.join(ROOT, "rtl/slice"))
                              if name.startswith(("compress", "fp32_")))
    sources = [os.path.join(ROOT, name) for name in SLICE_SOURCES + compress_sources]
    binary = build(work, sources)

    passed = 0
    failed = 0
    rng = random.Random(7)
    for name, gap, ready in (("random", 0, 100), ("mixed", 30, 60), ("dense", 0, 100), ("equal", 10, 90)):
        words, tiles = case_words(name, rng)
        expected = spgemm_model.slice_entries(words)
        entries, done, passes, end = simulate(binary, work, words, tiles, gap, ready)
        problems = []
        if end is None or end[1] != tiles:
            problems.append("%d of %d tiles done" % (end[1] if end else 0, tiles))
        if end and end[2]:
            problems.append("%d protocol errors" % end[2])
        if sorted(entries) != expected:
            problems.append("C entries differ: %d got, %d expected" % (len(entries), len(expected)))
        if done != [word.tile for word in words if word.last]:
            problems.append("done order %s" % done[:8])
        longest = max(passes) if passes else 0
        if problems:
            failed += 1
            print("FAIL %s: %s" % (name, "; ".join(problems)))
        else:
            passed += 1
            print("PASS %s: %d tiles, %d entries, %d cycles, longest pass %d cycles" %
                  (name, tiles, len(entries), end[0], longest))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
