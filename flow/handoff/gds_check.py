#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_check.py
# Top GDS read back with its slice cells
# ------------------------------------------------------------------------------
import re
import sys

import klayout.db as db

gds_file, def_file, slice_lef = sys.argv[1:4]
failures = []


def fail(text):
    failures.append(text)
    print(f"readback gds FAIL {text}")


# ------------------------------------------------------------------------------
# Placements from the top's DEF and the slice size from its abstract
# ------------------------------------------------------------------------------

units = None
die = None
slices = {}
with open(def_file) as file:
    for line in file:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        found = re.match(r"\s*-\s+(u_slice\d)\s+spgemm_slice\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
        if found:
            name, x, y, orient = found.groups()
            slices[name] = (int(x) / units, int(y) / units, orient)
        if line.startswith("NETS"):
            break
if units is None or die is None or len(slices) != 4:
    sys.exit(f"readback gds: {def_file} gives units {units}, die {die} and {len(slices)} slices, expected four")

with open(slice_lef) as file:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.M)
if not size:
    sys.exit(f"readback gds: no SIZE in {slice_lef}")
slice_width, slice_height = float(size.group(1)), float(size.group(2))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds_file)
grid = layout.dbu
tops = [cell.name for cell in layout.top_cells()]
if tops != ["spgemm"]:
    fail(f"top cells {tops}, expected spgemm alone")
    sys.exit(1)
top = layout.cell("spgemm")


def same(a, b):
    return abs(a - b) < grid


box = top.dbbox()
die_box = [value / units for value in die]
print(f"readback gds top {box.width():.3f} x {box.height():.3f} um, die {die_box[2] - die_box[0]:.3f} x {die_box[3] - die_box[1]:.3f} um")
if not all(same(a, b) for a, b in zip((box.left, box.bottom, box.right, box.top), die_box)):
    fail(f"top cell box {box} differs from the die {die_box}")

# The SRAM models have an abstract only, so their cells stay empty.
empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty() and not cell.name.startswith("fakeram")]
if empty:
    fail(f"cells without layout: {empty[:10]}")

slice_cell = layout.cell("spgemm_slice")
if slice_cell is None:
    fail("no cell spgemm_slice")
    sys.exit(1)
slice_box = slice_cell.dbbox()
print(f"readback gds spgemm_slice {slice_box.width():.3f} x {slice_box.height():.3f} um, abstract {slice_width:.3f} x {slice_height:.3f} um")
if not (same(slice_box.left, 0) and same(slice_box.bottom, 0)
        and same(slice_box.right, slice_width) and same(slice_box.top, slice_height)):
    fail(f"spgemm_slice box {slice_box} differs from its abstract")

# DEF places an instance by the lower left of its box. MY, which DEF writes
# as FN, is a mirror about the y axis, which KLayout calls m90.
klayout_orients = {"N": "r0", "FN": "m90"}
placed = []
for instance in top.each_inst():
    if instance.cell_index == slice_cell.cell_index():
        placed.append((instance.dbbox(), str(instance.trans).split()[0]))
print(f"readback gds slice instances {len(placed)}")
if len(placed) != 4:
    fail(f"{len(placed)} instances of spgemm_slice, expected four")

for name, (x, y, orient) in sorted(slices.items()):
    match = [bbox for bbox, rotation in placed
             if same(bbox.left, x) and same(bbox.bottom, y) and rotation == klayout_orients.get(orient)]
    status = "found" if match else "FAIL missing"
    print(f"readback gds {name} {orient} at ({x:.3f}, {y:.3f}) um: {status}")
    if not match:
        fail(f"{name} {orient} at ({x:.3f}, {y:.3f}) um has no matching instance")

print(f"readback gds failures {len(failures)}")
sys.exit(1 if failures else 0)
