# -----------------------------------------------------------------------------
# image.py
# Sparse memory image of 256-bit beats
# -----------------------------------------------------------------------------


class Image(dict):
    """Beat address to 256-bit beat, absent beats read as zero."""

    def put_item(self, base, index, value, width):
        per_beat = 256 // width
        address = base + index // per_beat
        shift = width * (index % per_beat)
        mask = ((1 << width) - 1) << shift
        beat = self.get(address, 0) & ~mask
        self[address] = beat | ((value << shift) & mask)

    def put_items64(self, base, items):
        for index, value in enumerate(items):
            self.put_item(base, index, value, 64)

    def put_items32(self, base, items):
        for index, value in enumerate(items):
            self.put_item(base, index, value, 32)

    def dense(self, length):
        return [self.get(address, 0) for address in range(length)]


def b_entry(column, value):
    return ((value & 0xFFFFFFFF) << 32) | (column & 0xFFFFFFFF)


def a_element(row, k, value):
    return ((row & 0xFFFFF) << 44) | ((k & 0x1FF) << 32) | (value & 0xFFFFFFFF)
