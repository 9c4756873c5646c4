#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Radix pass engine test: stable sort, no loss, cycles per pass
# -----------------------------------------------------------------------------

import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

SOURCES = [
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

# Longest pass allowed: two records per cycle plus the pipeline and queue
# drain, and one record per cycle for the bank conflict pattern
RANDOM_PASS_LIMIT = 540
CONFLICT_PASS_LIMIT = 1024 + 24


def bank(position):
    return sum((position >> shift) & 3 for shift in (0, 2, 4, 6, 8)) & 3


# -----------------------------------------------------------------------------
# Key patterns, 1,024 records unless stated
# -----------------------------------------------------------------------------

def random_keys(rng, count=1024):
    return [rng.randrange(1 << 24) for _ in range(count)]


def one_bucket_keys(rng):
    low = rng.randrange(1 << 12)
    return [(rng.randrange(1 << 12) << 12) | low for _ in range(1024)]


def dense_keys(rng):
    row = rng.randrange(4096 - 32)
    column = rng.randrange(4096 - 32)
    return [((row + rng.randrange(32)) << 12) | (column + rng.randrange(32)) for _ in range(1024)]


def conflict_keys(rng):
    """Digit 0 chosen so that pass 0 keeps sending both records to one bank."""
    starts = [4 * m for m in range(256) if sum((m >> shift) & 3 for shift in (0, 2, 4, 6)) % 4 == 0]
    ends = starts[1:] + [1024]
    pointer = list(starts)
    digits = []
    wanted = 0
    while len(digits) < 1024:
        candidates = [b for b in range(64) if pointer[b] < ends[b] and bank(pointer[b]) == wanted]
        if not candidates:
            totals = [0, 0, 0, 0]
            for b in range(64):
                if pointer[b] < ends[b]:
                    totals[bank(pointer[b])] += 1
            wanted = max(range(4), key=lambda value: totals[value])
            continue
        digits.append(candidates[0])
        pointer[candidates[0]] += 1
    return [(rng.randrange(1 << 18) << 6) | digit for digit in digits]


def case_tiles(name, rng):
    """List of tiles, each a list of (valid, key)."""
    def full(keys):
        return [(1, key) for key in keys]

    if name == "random":
        return [full(random_keys(rng)) for _ in range(3)]
    if name == "one_bucket":
        return [full(one_bucket_keys(rng))]
    if name == "conflict":
        return [full(conflict_keys(rng))]
    if name == "dense":
        return [full(dense_keys(rng)) for _ in range(2)]
    if name == "equal":
        key = rng.randrange(1 << 24)
        return [full([key] * 1024)]
    if name == "small":
        tiles = []
        for count in (1, 2, 3, 0, 7, 64, 513, 1023):
            tile = [(1, key) for key in random_keys(rng, max(count, 1))]
            if count == 0:
                tile = [(0, tile[0][1])]
            tiles.append(tile)
        return tiles
    if name == "invalid":
        return [[(int(rng.random() > 0.3), key) for key in random_keys(rng)] for _ in range(2)]
    raise ValueError(name)


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def build(work):
    binary = os.path.join(work, "sort_engine.vvp")
    command = ["iverilog", "-g2005", "-o", binary, "-s", "sort_engine_tb",
               os.path.join(HERE, "sort_engine_tb.v"), CELL_MODEL] + [os.path.join(ROOT, name) for name in SOURCES]
    subprocess.run(command, check=True, stderr=subprocess.DEVNULL)
    return binary


def simulate(binary, work, tiles, gap_percent, room_percent):
    lines = []
    for tile in tiles:
        for position, (valid, key) in enumerate(tile):
            end = int(position == len(tile) - 1)
            lines.append("%07x" % ((end << 25) | (valid << 24) | key))
    with open(os.path.join(work, "entries.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(work, "settings.hex"), "w") as handle:
        for value in (len(lines), len(tiles), gap_percent, room_percent):
            handle.write("%08x\n" % value)
    result = subprocess.run(["vvp", "-n", binary], cwd=work, check=True, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("FAIL"):
            print(line)
    records = {}
    passes = []
    done = []
    end = None
    with open(os.path.join(work, "pairs.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "R":
                records.setdefault(int(fields[1]), []).append((int(fields[2], 16), int(fields[3])))
            elif fields[0] == "D":
                done.append(int(fields[1]))
            elif fields[0] == "P":
                passes.append(int(fields[2]))
            elif fields[0] == "END":
                end = [int(field) for field in fields[1:]]
    return records, passes, done, end


def expected_records(tiles):
    expected = {}
    index = 0
    for number, tile in enumerate(tiles):
        records = []
        for valid, key in tile:
            if valid:
                records.append((key, index))
            index += 1
        expected[number] = sorted(records, key=lambda record: record[0])
    return expected


def main():
    work = os.path.join(ROOT, "build", "rtl_slice", "sort_engine")
    os.makedirs(work, exist_ok=True)
    binary = build(work)

    passed = 0
    failed = 0
    rng = random.Random(11)
    cases = (("random", 0, 100), ("one_bucket", 0, 100), ("conflict", 0, 100), ("dense", 10, 100),
             ("equal", 0, 100), ("small", 20, 70), ("invalid", 0, 40))
    for name, gap, room in cases:
        tiles = case_tiles(name, rng)
        records, passes, done, end = simulate(binary, work, tiles, gap, room)
        expected = expected_records(tiles)
        problems = []
        if end is None or end[1] != len(tiles):
            problems.append("%s of %d tiles out" % (end[1] if end else 0, len(tiles)))
        if end and end[2]:
            problems.append("%d protocol errors" % end[2])
        if done != list(range(len(tiles))):
            problems.append("tile order %s" % done[:8])
        for number in expected:
            got = records.get(number, [])
            if got != expected[number]:
                lost = len(expected[number]) - len(got)
                problems.append("tile %d not a stable sort (%d records, %d missing)" % (number, len(got), lost))
        limit = CONFLICT_PASS_LIMIT if name == "conflict" else RANDOM_PASS_LIMIT
        if passes and max(passes) > limit:
            problems.append("pass of %d cycles, limit %d" % (max(passes), limit))
        if problems:
            failed += 1
            print("FAIL %s: %s" % (name, "; ".join(problems)))
        else:
            passed += 1
            full = [length for length in passes[:4]]
            print("PASS %s: %d tiles, cycles per pass %s, %d cycles in all" % (name, len(tiles), full, end[0]))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
