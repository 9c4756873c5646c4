# -----------------------------------------------------------------------------
# spgemm_model.py
# Job, tile and compress model of the engine
# -----------------------------------------------------------------------------

from collections import namedtuple

from model import fp32

SLOTS = 1024
WINDOW = 4096
MAX_B_COUNT = 1024
MAX_ROW_COUNT = 511

REGISTERS = (
    "B_ADDR",
    "B_COUNT",
    "PTR_ADDR",
    "ROW_COUNT",
    "A_ADDR",
    "A_COUNT",
    "ROW_BASE",
    "COL_BASE",
    "C_ADDR",
)

REGISTER_MASKS = {
    "B_ADDR":    0x0FFFFFFF,
    "B_COUNT":   0x000007FF,
    "PTR_ADDR":  0x0FFFFFFF,
    "ROW_COUNT": 0x000001FF,
    "A_ADDR":    0x0FFFFFFF,
    "A_COUNT":   0x00FFFFFF,
    "ROW_BASE":  0x000FFFFF,
    "COL_BASE":  0xFFFFFFFF,
    "C_ADDR":    0x0FFFFFFF,
}

Record = namedtuple("Record", "key value")
Word = namedtuple("Word", "tile last row a_value b_valid b_col b_value")


class Tile:
    def __init__(self, number):
        self.number = number
        self.slots = 0
        self.words = []
        self.records = []
        self.entries = []


class JobResult:
    def __init__(self):
        self.tiles = []
        self.c_words = []
        self.c_count = 0
        self.c_beats = 0
        self.drop_b = 0
        self.drop_a = 0
        self.products = 0
        self.records = 0

    @property
    def tile_count(self):
        return len(self.tiles)

    def counters(self):
        return {
            "C_COUNT": self.c_count,
            "C_BEATS": self.c_beats,
            "DROP_B": self.drop_b,
            "DROP_A": self.drop_a,
            "TILES": self.tile_count,
        }


# -----------------------------------------------------------------------------
# Memory items
# -----------------------------------------------------------------------------

def read_item64(memory, base, index):
    beat = memory.get((base + index // 4) & 0x0FFFFFFF, 0)
    return (beat >> (64 * (index % 4))) & 0xFFFFFFFFFFFFFFFF


def read_item32(memory, base, index):
    beat = memory.get((base + index // 8) & 0x0FFFFFFF, 0)
    return (beat >> (32 * (index % 8))) & 0xFFFFFFFF


def c_word(tile_number, key, value):
    return (1 << 63) | ((tile_number & 0x7F) << 56) | ((key & 0xFFFFFF) << 32) | (value & 0xFFFFFFFF)


# -----------------------------------------------------------------------------
# Slice level
# -----------------------------------------------------------------------------

def run_value(values, first_position):
    """Value of one run whose first record sits at first_position of the sorted tile."""
    groups = []
    index = 0
    while index < len(values):
        position = first_position + index
        if position % 2 == 0 and index + 1 < len(values):
            groups.append(fp32.add(values[index], values[index + 1]))
            index += 2
        else:
            groups.append(values[index])
            index += 1

    if len(groups) == 1:
        return groups[0]
    partial = groups[:3]
    for n in range(3, len(groups)):
        partial[n % 3] = fp32.add(partial[n % 3], groups[n])
    total = fp32.add(partial[0], partial[1])
    if len(groups) >= 3:
        total = fp32.add(total, partial[2])
    return total


def sort_records(records):
    return sorted(records, key=lambda record: record.key)


def compress(records):
    """C entries (key, value) of one tile from its records in position order."""
    ordered = sort_records(records)
    entries = []
    start = 0
    while start < len(ordered):
        key = ordered[start].key
        end = start + 1
        while end < len(ordered) and ordered[end].key == key:
            end += 1
        values = [record.value for record in ordered[start:end]]
        entries.append((key, run_value(values, start)))
        start = end
    return entries


def word_records(word):
    records = []
    for entry in range(2):
        if (word.b_valid >> entry) & 1:
            column = (word.b_col >> (12 * entry)) & 0xFFF
            value = (word.b_value >> (32 * entry)) & 0xFFFFFFFF
            key = (word.row << 12) | column
            records.append(Record(key, fp32.multiply(word.a_value, value)))
    return records


def slice_tiles(words):
    """Split broadcast words at their last flags into (tile number, records) in order."""
    tiles = []
    records = []
    for word in words:
        records.extend(word_records(word))
        if word.last:
            tiles.append((word.tile, records))
            records = []
    if records:
        raise ValueError("words end without a last word")
    return tiles


def slice_entries(words):
    """Expected C entry words of a slice for a sequence of broadcast words."""
    result = []
    for number, records in slice_tiles(words):
        for key, value in compress(records):
            result.append(c_word(number, key, value))
    return sorted(result)


# -----------------------------------------------------------------------------
# Job level
# -----------------------------------------------------------------------------

def check_registers(registers):
    values = {}
    for name in REGISTERS:
        values[name] = registers.get(name, 0) & REGISTER_MASKS[name]
    if values["B_COUNT"] > MAX_B_COUNT:
        raise ValueError("B_COUNT above 1024")
    if values["ROW_COUNT"] == 0 or values["ROW_COUNT"] > MAX_ROW_COUNT:
        raise ValueError("ROW_COUNT outside 1 to 511")
    return values


def load_panel(values, memory):
    entries = []
    drop_b = 0
    for index in range(values["B_COUNT"]):
        item = read_item64(memory, values["B_ADDR"], index)
        column = item & 0xFFFFFFFF
        offset = (column - values["COL_BASE"]) & 0xFFFFFFFF
        valid = offset < WINDOW
        if not valid:
            drop_b += 1
        entries.append((valid, offset & 0xFFF, item >> 32))

    pointers = []
    for index in range(values["ROW_COUNT"] + 1):
        pointer = read_item32(memory, values["PTR_ADDR"], index) & 0x7FF
        if pointer > values["B_COUNT"]:
            raise ValueError("row pointer above B_COUNT")
        pointers.append(pointer)
    return entries, pointers, drop_b


def run_job(registers, memory):
    """Model one job. registers maps names to values, memory maps beat addresses to 256-bit beats."""
    values = check_registers(registers)
    entries, pointers, drop_b = load_panel(values, memory)
    result = JobResult()
    result.drop_b = drop_b

    # broadcast into tiles
    tile = None
    for element in range(values["A_COUNT"]):
        item = read_item64(memory, values["A_ADDR"], element)
        a_value = item & 0xFFFFFFFF
        k = (item >> 32) & 0x1FF
        row = ((item >> 44) - values["ROW_BASE"]) & 0xFFFFF
        if k >= values["ROW_COUNT"] or row >= WINDOW:
            result.drop_a += 1
            continue

        index = pointers[k]
        end = pointers[k + 1]
        while index < end:
            if tile is None or tile.slots == SLOTS:
                tile = Tile(len(result.tiles))
                result.tiles.append(tile)
            take = min(2, end - index, SLOTS - tile.slots)
            b_valid = 0
            b_col = 0
            b_value = 0
            for entry in range(take):
                valid, offset, b = entries[index + entry]
                if valid:
                    b_valid |= 1 << entry
                    b_col |= offset << (12 * entry)
                    b_value |= b << (32 * entry)
            word = Word(tile.number & 0x7F, 0, row, a_value, b_valid, b_col, b_value)
            tile.words.append(word)
            tile.records.extend(word_records(word))
            tile.slots += take
            result.products += take
            index += take

    # compress and pack
    for tile in result.tiles:
        tile.words[-1] = tile.words[-1]._replace(last=1)
        tile.entries = compress(tile.records)
        result.records += len(tile.records)
        for key, value in tile.entries:
            result.c_words.append(c_word(tile.number, key, value))
    result.c_words.sort()
    result.c_count = len(result.c_words)
    result.c_beats = (result.c_count + 3) // 4
    return result
