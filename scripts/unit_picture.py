# -----------------------------------------------------------------------------
# unit_picture.py
# PNG picture of the top with cells coloured by unit
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/unit_picture.py -rd source=X.def -rd png=X.png
#         -rd lefs="tech.lef cells.lef ..." -rd width=1000

import collections
import re

import pya

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

UNITS = [
    ("memory ports",              "#e69f00", r"u_ports\.",                   r"mem_"),
    ("fetch and reorder",         "#0072b2", r"u_fetch\.",                   None),
    ("staging SRAMs",             "#009e73", r"u_staging\.",                 None),
    ("broadcaster and repeaters", "#d62728", r"u_broadcaster\.|gen_pair\[\d+\]\.u_repeater\.", r"bcast_"),
    ("gather",                    "#cc79a7", r"u_gather\.",                  r"cout_"),
    ("AHB-Lite host interface",   "#56b4e9", r"u_host_if\.",                 r"ahb_|hclk|hresetn|irq"),
]
REST = ("clock tree, fill, other", "#bbbbbb")

cell_patterns = [(unit, re.compile(cells)) for unit, _, cells, _ in UNITS]
pin_patterns = [(unit, re.compile(pins)) for unit, _, _, pins in UNITS if pins]

# Netlist cells without a hierarchical name (combinational logic, buffers of
# repair and hold fixing) take the unit of their neighbours.
anonymous = re.compile(r"^(_\d+_|[a-z_]+\d+)$")
clock_tree = re.compile(r"^(clkbuf|clkload|clkdelay|delaybuf)")
port_buffer = re.compile(r"^(input|output)\d+$")
physical = re.compile(r"^(TAP|PHY_|FILLER|DECAP)")

# Scan and clock connections cross units, so they are not followed.
skipped_pins = {"SI", "SE", "CLK"}


def unit_of(name, patterns):
    for unit, pattern in patterns:
        if pattern.match(name):
            return unit
    return None


# -----------------------------------------------------------------------------
# Macro sizes and block pins from LEF
# -----------------------------------------------------------------------------

sizes = {}
block_pins = collections.defaultdict(list)
for lef in lefs.split():
    macro = pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin, block = words[1], None, False
            elif words[0] == "CLASS" and macro:
                block = words[1] == "BLOCK"
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "RECT" and pin and block:
                block_pins[macro].append((pin, [float(word) for word in words[1:5]]))

# -----------------------------------------------------------------------------
# DEF components, pins and connections
# -----------------------------------------------------------------------------

units_per_micron = 1000
die = None
cells = {}
pins = []
nets = []

section = None
statement = []
connections = []
collecting = False

with open(source) as handle:
    for line in handle:
        words = line.replace("\\", "").split()
        if not words:
            continue

        if section is None:
            if words[0] == "UNITS":
                units_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                die = pya.Box(*[int(words[i]) for i in (2, 3, 6, 7)])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue

        if words[0] == "END":
            section = None
            continue

        if section == "NETS":
            if words[0] == "-":
                connections = []
                nets.append(connections)
                collecting = True
                words = words[2:]
            if "USE CLOCK" in line:
                del connections[:]
            for index, word in enumerate(words if collecting else []):
                if word in ("+", ";"):
                    collecting = False
                    break
                if word == "(" and words[index + 1] != "PIN":
                    if words[index + 2] not in skipped_pins:
                        connections.append(words[index + 1])
            continue

        statement += words
        if statement[-1] != ";":
            continue
        status = [word for word in ("PLACED", "FIXED") if word in statement]
        if status:
            at = statement.index(status[0])
            location = pya.Point(int(statement[at + 2]), int(statement[at + 3]))
            if section == "COMPONENTS":
                cells[statement[1]] = (statement[2], location, statement[at + 5])
            else:
                pins.append((statement[1], location))
        statement = []

if die is None or not cells:
    raise RuntimeError("unit_picture: no DIEAREA or COMPONENTS in " + source)

micron = units_per_micron

# -----------------------------------------------------------------------------
# Placement geometry
# -----------------------------------------------------------------------------

# Rows and macros of the top use these four orientations only.
orientations = {"N": (0, False), "FS": (0, True), "S": (2, False), "FN": (2, True)}


def outline_of(macro):
    return pya.Box(0, 0, round(sizes[macro][0] * micron), round(sizes[macro][1] * micron))


def placement(macro, location, orientation):
    if orientation not in orientations:
        raise RuntimeError("unit_picture: orientation %s of %s not drawn" % (orientation, macro))
    rotation, mirror = orientations[orientation]
    turned = pya.Trans(rotation, mirror, 0, 0)
    corner = (turned * outline_of(macro)).p1
    return pya.Trans(location - corner) * turned


def tick(box, outline, length):
    gaps = [box.left - outline.left, outline.right - box.right,
            box.bottom - outline.bottom, outline.top - box.top]
    side = gaps.index(min(gaps))
    if side == 0:
        return pya.Box(outline.left - length, box.bottom, outline.left, box.top)
    if side == 1:
        return pya.Box(outline.right, box.bottom, outline.right + length, box.top)
    if side == 2:
        return pya.Box(box.left, outline.bottom - length, box.right, outline.bottom)
    return pya.Box(box.left, outline.top, box.right, outline.top + length)


# -----------------------------------------------------------------------------
# Units by name
# -----------------------------------------------------------------------------

blocks = {}
labels = {}
open_cells = set()
for name, (macro, _, _) in cells.items():
    if macro not in sizes:
        raise RuntimeError("unit_picture: no LEF size for " + macro)
    unit = unit_of(name, cell_patterns)
    if macro in block_pins:
        blocks[name] = unit
    elif clock_tree.match(name) or port_buffer.match(name) or physical.match(name):
        continue
    elif unit:
        labels[name] = unit
    elif anonymous.match(name):
        open_cells.add(name)

by_name = collections.Counter(labels.values())

# -----------------------------------------------------------------------------
# Units by connection
# -----------------------------------------------------------------------------

# Nets above 64 pins are buffered trees (reset, scan enable) that would tie
# the units together.
neighbours = collections.defaultdict(list)
for connections in nets:
    if not connections or len(connections) > 64:
        continue
    members = [name for name in connections if name in labels or name in open_cells]
    for name in members:
        if name in open_cells:
            neighbours[name].extend(other for other in members if other != name)

frontier = set(open_cells)
while frontier:
    found = {}
    for name in frontier:
        votes = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
        if votes:
            found[name] = max(sorted(votes), key=votes.get)
    labels.update(found)
    frontier = {other for name in found for other in neighbours[name]
                if other in open_cells and other not in labels}

by_connection = collections.Counter(labels.values()) - by_name

missing = [unit for unit, _, _, _ in UNITS
           if unit not in labels.values() and unit not in blocks.values()]
if missing:
    raise RuntimeError("unit_picture: no cells of %s in %s" % (", ".join(missing), source))

# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("units")

layers = {}
for unit, _ in [REST] + [(unit, colour) for unit, colour, _, _ in UNITS]:
    layers[unit] = layout.layer(len(layers) + 1, 0)
slice_layer = layout.layer(20, 0)
frame_layer = layout.layer(21, 0)
label_layer = layout.layer(22, 0)
legend_layer = layout.layer(23, 0)


def write(layer, text, size, x, y, centred=False):
    label = pya.Text(text, pya.Trans(x, y))
    label.size = size * micron
    if centred:
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
    top.shapes(layer).insert(label)


# die and top pins
top.shapes(frame_layer).insert(die)
for name, location in pins:
    unit = unit_of(name, pin_patterns) or REST[0]
    box = pya.Box(location, location).enlarged(micron // 2, micron // 2)
    top.shapes(layers[unit]).insert(tick(box, die, 4 * micron))

# standard cells
for name, (macro, location, orientation) in cells.items():
    if name in blocks:
        continue
    unit = labels.get(name, REST[0])
    top.shapes(layers[unit]).insert(placement(macro, location, orientation) * outline_of(macro))

# slices with their pins, SRAMs
for name, unit in blocks.items():
    macro, location, orientation = cells[name]
    place = placement(macro, location, orientation)
    outline = place * outline_of(macro)
    top.shapes(frame_layer).insert(outline)
    if unit:
        top.shapes(layers[unit]).insert(outline)
        continue
    top.shapes(slice_layer).insert(outline)
    write(label_layer, name, 14, outline.center().x, outline.center().y, True)
    for pin, rect in block_pins[macro]:
        pin_unit = unit_of(pin, pin_patterns)
        if pin_unit:
            box = place * pya.Box(*[round(value * micron) for value in rect])
            inward = tick(box, outline, -6 * micron).enlarged(micron // 4, 0)
            top.shapes(layers[pin_unit]).insert(inward)

# legend
# Each text starts under its swatch, which hides the origin mark that
# klayout draws at every text.
entries = [(unit, colour) for unit, colour, _, _ in UNITS] + [REST]
columns = 3
column_width = die.width() // columns
row_height = 13 * micron
for index, (unit, _) in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = die.bottom - 6 * micron - (index // columns + 1) * row_height
    swatch = pya.Box(x, y, x + 8 * micron, y + 8 * micron)
    top.shapes(layers[unit]).insert(swatch)
    top.shapes(frame_layer).insert(swatch)
    write(legend_layer, "  " + unit, 7, x + 4 * micron, y)

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")


def show(layer, fill, frame, dither=0):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layer).layer
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


# later layers are drawn over earlier ones
show(legend_layer, "#222222", "#222222")
show(slice_layer, "#f2f2f2", "#f2f2f2")
show(layers[REST[0]], REST[1], REST[1])
for unit, colour, _, _ in UNITS:
    show(layers[unit], colour, colour)
show(frame_layer, "#ffffff", "#444444", 1)
show(label_layer, "#222222", "#222222")

view.max_hier()
size = int(width)
box = top.dbbox().enlarged(4, 4)
height = int(size * box.height() / box.width())
view.save_image_with_options(png, size, height, 0, 1, 0, box, False)

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------

macros = collections.Counter(blocks.values())
print("%-26s %8s %14s %7s" % ("unit", "by name", "by connection", "macros"))
for unit, _, _, _ in UNITS:
    print("%-26s %8d %14d %7d" % (unit, by_name[unit], by_connection[unit], macros[unit]))
placed = sum(1 for name in cells if name not in blocks)
print("%-26s %8d" % ("grey", placed - len(labels)))
