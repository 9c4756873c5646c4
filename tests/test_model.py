# -----------------------------------------------------------------------------
# test_model.py
# Unit tests of the reference model
# -----------------------------------------------------------------------------

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model import fp32
from model import spgemm_model
from model.image import Image, a_element, b_entry

ONE = 0x3F800000
MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
NEG_ZERO = 0x80000000
NAN = 0x7FC00000


def code(value):
    return fp32.from_float(value)


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def test_subnormal_inputs_are_zero():
    subnormal = 0x00400000
    assert fp32.multiply(subnormal, code(2.0 ** 100)) == 0
    assert fp32.multiply(subnormal | 0x80000000, code(2.0 ** 100)) == NEG_ZERO
    assert fp32.add(subnormal, code(3.0)) == code(3.0)
    assert fp32.add(subnormal | 0x80000000, NEG_ZERO) == NEG_ZERO
    assert fp32.add(subnormal, NEG_ZERO) == 0
    assert fp32.add(subnormal, subnormal) == 0
    assert fp32.multiply(POS_INF, 0x00000001) == NAN


def test_small_results_flush_to_signed_zero():
    assert fp32.multiply(code(2.0 ** -70), code(2.0 ** -70)) == 0
    assert fp32.multiply(code(-(2.0 ** -70)), code(2.0 ** -70)) == NEG_ZERO
    assert fp32.add(code(1.5 * 2.0 ** -126), code(-(2.0 ** -126))) == 0
    assert fp32.add(code(-1.5 * 2.0 ** -126), code(2.0 ** -126)) == NEG_ZERO
    assert fp32.multiply(code(2.0 ** -63), code(2.0 ** -63)) == MIN_NORMAL


def test_flush_applies_after_rounding():
    # (1 - 2^-46) * 2^-126 rounds up to 2^-126 and so stays normal
    below = 0x1FFFFFFE
    above = 0x20000001
    assert fp32.multiply(below, above) == MIN_NORMAL
    assert fp32.multiply(below | 0x80000000, above) == MIN_NORMAL | 0x80000000


def test_ties_round_to_even():
    assert fp32.add(ONE, code(2.0 ** -24)) == ONE
    assert fp32.add(0x3F800001, code(2.0 ** -24)) == 0x3F800002
    assert fp32.add(ONE, 0x33800001) == 0x3F800001
    assert fp32.multiply(0x3F800001, code(1.5)) == 0x3FC00002
    assert fp32.multiply(0x3F800003, code(1.5)) == 0x3FC00004
    assert fp32.add(code(-1.0), code(-(2.0 ** -24))) == code(-1.0)


def test_overflow_to_infinity():
    assert fp32.multiply(code(2.0 ** 100), code(2.0 ** 100)) == POS_INF
    assert fp32.multiply(code(-(2.0 ** 100)), code(2.0 ** 100)) == NEG_INF
    assert fp32.add(MAX_FINITE, MAX_FINITE) == POS_INF
    assert fp32.add(MAX_FINITE, code(2.0 ** 103)) == POS_INF
    assert fp32.add(MAX_FINITE, code(2.0 ** 102)) == MAX_FINITE
    assert fp32.add(MAX_FINITE | 0x80000000, code(-(2.0 ** 103))) == NEG_INF


def test_nan_is_canonical():
    for nan in (NAN, 0x7F800001, 0xFFC00000, 0xFFFFFFFF):
        assert fp32.multiply(nan, ONE) == NAN
        assert fp32.multiply(ONE, nan) == NAN
        assert fp32.add(nan, ONE) == NAN
        assert fp32.add(POS_INF, nan) == NAN
    assert fp32.add(POS_INF, NEG_INF) == NAN
    assert fp32.add(NEG_INF, POS_INF) == NAN
    assert fp32.add(POS_INF, POS_INF) == POS_INF
    assert fp32.add(NEG_INF, code(5.0)) == NEG_INF


def test_infinity_times_zero():
    assert fp32.multiply(POS_INF, 0) == NAN
    assert fp32.multiply(NEG_ZERO, POS_INF) == NAN
    assert fp32.multiply(NEG_INF, code(2.0)) == POS_INF ^ 0x80000000
    assert fp32.multiply(NEG_INF, code(-2.0)) == POS_INF


def test_zero_signs():
    assert fp32.add(NEG_ZERO, NEG_ZERO) == NEG_ZERO
    assert fp32.add(NEG_ZERO, 0) == 0
    assert fp32.add(0, NEG_ZERO) == 0
    assert fp32.add(code(3.0), code(-3.0)) == 0
    assert fp32.add(code(-3.0), code(3.0)) == 0
    assert fp32.add(NEG_ZERO, code(5.0)) == code(5.0)
    assert fp32.add(code(-5.0), 0) == code(-5.0)
    assert fp32.multiply(code(-3.0), 0) == NEG_ZERO
    assert fp32.multiply(NEG_ZERO, code(-5.0)) == 0


# -----------------------------------------------------------------------------
# Tile rule
# -----------------------------------------------------------------------------

def build_job(rows, elements, column_base=0, row_base=0, row_count=None, first_pointer=0, tail=()):
    """rows: lists of (column, value); elements: (row, k, value)."""
    entries = [b_entry(0x10000000, ONE)] * first_pointer
    pointers = [first_pointer]
    for row in rows:
        entries.extend(b_entry(column, value) for column, value in row)
        pointers.append(len(entries))
    entries.extend(b_entry(column, value) for column, value in tail)
    image = Image()
    image.put_items64(0, entries)
    pointer_address = (len(entries) + 3) // 4
    image.put_items32(pointer_address, pointers)
    a_address = pointer_address + (len(pointers) + 7) // 8
    image.put_items64(a_address, [a_element(*element) for element in elements])
    registers = {
        "B_ADDR": 0,
        "B_COUNT": len(entries),
        "PTR_ADDR": pointer_address,
        "ROW_COUNT": row_count if row_count is not None else len(rows),
        "A_ADDR": a_address,
        "A_COUNT": len(elements),
        "ROW_BASE": row_base,
        "COL_BASE": column_base,
    }
    return registers, image


def test_row_split_across_tile_edge():
    long_row = [(column, ONE) for column in range(511)]
    single_row = [(1500, ONE)]
    short_row = [(2000, code(2.0)), (2001, code(3.0)), (2002, code(4.0))]
    elements = [(7, 0, ONE), (8, 0, ONE), (7, 1, ONE), (7, 2, ONE)]
    registers, image = build_job([long_row, single_row, short_row], elements)
    result = spgemm_model.run_job(registers, image)

    assert result.tile_count == 2
    assert result.products == 1026
    first, second = result.tiles
    assert first.slots == 1024
    assert len(first.words) == 514
    assert first.words[-1].b_valid == 0b01
    assert first.words[-1].b_col & 0xFFF == 2000
    assert first.words[-1].last == 1
    assert first.words[-2].b_valid == 0b01
    assert len(second.words) == 1
    assert second.words[0].b_valid == 0b11
    assert second.words[0].b_col == (2002 << 12) | 2001
    assert second.words[0].b_value == (code(4.0) << 32) | code(3.0)
    assert second.words[0].last == 1
    assert result.counters() == {"C_COUNT": 1026, "C_BEATS": 257, "DROP_B": 0, "DROP_A": 0, "TILES": 2}
    assert (1 << 63) | (1 << 56) | (7 << 44) | (2001 << 32) | code(3.0) in result.c_words


def test_even_row_splits_when_one_slot_is_left():
    rows = [[(0, ONE)], [(column, ONE) for column in range(6)]]
    elements = [(1, 0, ONE)] + [(2, 1, ONE)] * 172
    registers, image = build_job(rows, elements)
    result = spgemm_model.run_job(registers, image)
    assert result.products == 1 + 6 * 172
    first, second = result.tiles
    assert first.slots == 1024
    assert first.words[-1].b_valid == 0b01
    assert first.words[-1].b_col == 2
    assert [word.b_col for word in second.words[:3]] == [(4 << 12) | 3, 5, (1 << 12) | 0]
    assert second.words[1].b_valid == 0b01


def test_dropped_entries_take_slots():
    row = [(column if column % 2 else column + 5000, ONE) for column in range(600)]
    registers, image = build_job([row], [(0, 0, ONE), (1, 0, ONE)])
    result = spgemm_model.run_job(registers, image)
    assert result.products == 1200
    assert result.records == 600
    assert result.tile_count == 2
    assert result.tiles[0].slots == 1024
    assert len(result.tiles[0].records) == 512
    assert result.drop_b == 300
    assert result.c_count == 600


def test_dropped_elements_and_windows():
    rows = [[(0xFFFFFFF0, ONE), (0x00000005, ONE), (0x00000FF0, ONE), (0xFFFFFFEF, ONE)]]
    elements = [
        (0xFFFF0, 0, ONE),
        (0x00FEF, 0, ONE),
        (0x00FF0, 0, ONE),
        (0xFFFEF, 0, ONE),
        (0x00000, 1, ONE),
        (0x00000, 0x1FF, ONE),
    ]
    registers, image = build_job(rows, elements, column_base=0xFFFFFFF0, row_base=0xFFFF0)
    result = spgemm_model.run_job(registers, image)
    assert result.drop_b == 2
    assert result.drop_a == 4
    assert result.products == 8
    keys = sorted(key for key, _ in result.tiles[0].entries)
    assert keys == [(0x000 << 12) | 0x000, (0x000 << 12) | 0x015, (0xFFF << 12) | 0x000, (0xFFF << 12) | 0x015]


def test_full_tile_then_no_product_opens_no_tile():
    row = [(column, ONE) for column in range(512)]
    elements = [(0x900, 0, ONE), (0x901, 0, ONE), (0x902, 1, ONE), (0x800, 0, ONE), (0x903, 3, ONE)]
    registers, image = build_job([row, [], [(9, ONE)]], elements, row_base=0x900)
    result = spgemm_model.run_job(registers, image)
    assert result.drop_a == 2
    assert result.tile_count == 1
    assert result.products == 1024


def test_empty_job_has_no_tile():
    registers, image = build_job([[], [(1, ONE)]], [(0, 0, ONE), (0, 5, ONE)], row_count=2)
    result = spgemm_model.run_job(registers, image)
    assert result.tile_count == 0
    assert result.c_words == []
    assert result.drop_a == 1


def test_panel_entries_outside_rows_are_counted_once():
    rows = [[(3, ONE), (0x5000, ONE)]]
    registers, image = build_job(rows, [(0, 0, ONE)] * 3, first_pointer=2, tail=[(0x7000, ONE), (4, ONE)])
    result = spgemm_model.run_job(registers, image)
    assert result.drop_b == 4
    assert result.records == 3
    assert result.c_count == 1


def test_tile_number_wraps():
    row = [(column, 0) for column in range(1024)]
    registers, image = build_job([row], [(0, 0, ONE)] * 129)
    result = spgemm_model.run_job(registers, image)
    assert result.tile_count == 129
    assert result.tiles[128].words[0].tile == 0
    assert result.c_words.count(1 << 63) == 2


# -----------------------------------------------------------------------------
# Summation order
# -----------------------------------------------------------------------------

def symbolic_add(a, b):
    return "(" + "+".join(sorted((a, b))) + ")"


def expected_run(length, first):
    names = ["v%d" % index for index in range(length)]
    groups = []
    index = 0
    while index < length:
        if (first + index) % 2 == 0 and index + 1 < length:
            groups.append(symbolic_add(names[index], names[index + 1]))
            index += 2
        else:
            groups.append(names[index])
            index += 1
    table = {
        1: lambda g: g[0],
        2: lambda g: symbolic_add(g[0], g[1]),
        3: lambda g: symbolic_add(symbolic_add(g[0], g[1]), g[2]),
        4: lambda g: symbolic_add(symbolic_add(symbolic_add(g[0], g[3]), g[1]), g[2]),
        5: lambda g: symbolic_add(symbolic_add(symbolic_add(g[0], g[3]), symbolic_add(g[1], g[4])), g[2]),
    }
    return table[len(groups)](groups)


@pytest.mark.parametrize("first", [0, 1])
@pytest.mark.parametrize("length", range(1, 9))
def test_run_grouping(monkeypatch, length, first):
    monkeypatch.setattr(spgemm_model.fp32, "add", symbolic_add)
    records = [spgemm_model.Record(0x000001, "x%d" % index) for index in range(first)]
    records += [spgemm_model.Record(0x000002, "v%d" % index) for index in range(length)]
    records += [spgemm_model.Record(0x000003, "y")]
    entries = dict(spgemm_model.compress(records))
    assert entries[0x000002] == expected_run(length, first)
    assert entries[0x000003] == "y"


def test_long_run_partial_sums(monkeypatch):
    monkeypatch.setattr(spgemm_model.fp32, "add", symbolic_add)
    values = ["g%02d" % index for index in range(8)]
    result = spgemm_model.run_value(values, 1)
    groups = ["g00", symbolic_add("g01", "g02"), symbolic_add("g03", "g04"), symbolic_add("g05", "g06"), "g07"]
    partial = [symbolic_add(groups[0], groups[3]), symbolic_add(groups[1], groups[4]), groups[2]]
    assert result == symbolic_add(symbolic_add(partial[0], partial[1]), partial[2])

    values = ["h%02d" % index for index in range(14)]
    groups = [symbolic_add(values[2 * n], values[2 * n + 1]) for n in range(7)]
    partial = [
        symbolic_add(symbolic_add(groups[0], groups[3]), groups[6]),
        symbolic_add(groups[1], groups[4]),
        symbolic_add(groups[2], groups[5]),
    ]
    expected = symbolic_add(symbolic_add(partial[0], partial[1]), partial[2])
    assert spgemm_model.run_value(values, 4) == expected


def test_sort_is_stable(monkeypatch):
    monkeypatch.setattr(spgemm_model.fp32, "add", symbolic_add)
    keys = [5, 3, 5, 3, 5, 9]
    records = [spgemm_model.Record(key, "r%d" % index) for index, key in enumerate(keys)]
    entries = dict(spgemm_model.compress(records))
    assert entries[3] == "(r1+r3)"
    assert entries[5] == "((r0+r2)+r4)"
    assert entries[9] == "r5"


def test_run_values_are_rounded_in_order():
    # 1 + 2^-24 + 2^-24 depends on grouping: pairs first give 1 + 2^-23
    small = code(2.0 ** -24)
    values = [small, small, ONE]
    assert spgemm_model.run_value(values, 0) == 0x3F800001
    assert spgemm_model.run_value(values, 1) == ONE
    assert spgemm_model.run_value([NEG_ZERO], 1) == NEG_ZERO
    assert spgemm_model.run_value([NEG_ZERO, NEG_ZERO], 0) == NEG_ZERO
    assert spgemm_model.run_value([NEG_ZERO, 0], 1) == 0


def test_slice_words_give_sorted_entries():
    word = spgemm_model.Word
    words = [
        word(3, 0, 1, code(2.0), 0b11, (0x905 << 12) | 0x904, (code(1.0) << 32) | code(3.0)),
        word(3, 1, 1, code(-1.0), 0b10, (0x904 << 12) | 0xABC, (code(6.0) << 32) | 0x12345678),
        word(4, 1, 0, ONE, 0b00, 0x123456, 0),
    ]
    entries = spgemm_model.slice_entries(words)
    assert entries == sorted([
        (1 << 63) | (3 << 56) | (0x001904 << 32) | 0,
        (1 << 63) | (3 << 56) | (0x001905 << 32) | code(2.0),
    ])
    assert [number for number, _ in spgemm_model.slice_tiles(words)] == [3, 4]


# -----------------------------------------------------------------------------
# Committed case files
# -----------------------------------------------------------------------------

CASES = pathlib.Path(__file__).resolve().parent / "cases"


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by tests/gen_cases.py")
    return [int(line, 16) for line in lines[1:]]


def case_names(kind):
    names = []
    for line in (CASES / "model_cases.txt").read_text().splitlines():
        if line and not line.startswith("#") and line.split()[0] == kind:
            names.append(line.split()[1])
    return names


@pytest.mark.parametrize("name", case_names("job"))
def test_job_case_files(name):
    regs = read_hex(CASES / (name + ".regs.hex"))
    registers = dict(zip(spgemm_model.REGISTERS, regs))
    image = Image(enumerate(read_hex(CASES / (name + ".mem.hex"))))
    assert len(image) == regs[9]
    result = spgemm_model.run_job(registers, image)

    expect = read_hex(CASES / (name + ".expect.hex"))
    counts = read_hex(CASES / (name + ".counts.hex"))
    assert expect == [result.c_count] + result.c_words
    assert counts == [result.c_count, result.c_beats, result.drop_b, result.drop_a, result.tile_count,
                      result.products, result.records]
    assert regs[8] >= regs[9]
    assert regs[10] == (result.products + 3) // 4 + 1
    assert result.tile_count <= 128
    assert len({word >> 32 for word in result.c_words}) == result.c_count


@pytest.mark.parametrize("name", case_names("slice"))
def test_slice_case_files(name):
    packed = read_hex(CASES / (name + ".words.hex"))
    assert packed[0] == len(packed) - 1
    words = []
    for value in packed[1:]:
        assert value >> 142 == 1
        words.append(spgemm_model.Word(
            (value >> 134) & 0x7F, (value >> 141) & 1, (value >> 122) & 0xFFF, (value >> 90) & 0xFFFFFFFF,
            (value >> 88) & 3, (value >> 64) & 0xFFFFFF, value & 0xFFFFFFFFFFFFFFFF))
    entries = spgemm_model.slice_entries(words)
    assert read_hex(CASES / (name + ".slice_expect.hex")) == [len(entries)] + entries
    keys = [entry >> 32 for entry in entries]
    assert len(set(keys)) == len(keys)
