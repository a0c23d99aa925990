"""Picture of a placed or routed layout with every standard cell in the colour of its unit."""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from netlist import Netlist, pin_directions

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("netlist")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--clock", default="clk")
parser.add_argument("--spares", action="store_true", help="colour the spare cells by kind and every other cell grey")
args = parser.parse_args()

# Units in legend order, each with its instance prefixes. The first prefix that matches wins, so the decode core's
# submodules come before the core itself.
units = [
    ("check array", "#2ca02c", ["u_decode_core.u_check_array."]),
    ("flip unit", "#ffd000", ["u_decode_core.u_flip_unit."]),
    ("sequencer, code table", "#ff7f0e", ["u_decode_core.u_sequencer.", "u_decode_core.u_code_table."]),
    ("decode core registers", "#8c4a1c", ["u_decode_core."]),
    ("bit store", "#17b8cc", ["u_bit_store."]),
    ("load unit", "#f07cc0", ["u_load_unit."]),
    ("channel ingress", "#d62728", ["u_ch_ingress."]),
    ("slot control, configuration", "#7b4fb0", ["u_slot_control.", "u_decoder_config."]),
    ("drain", "#1f5fbf", ["u_drain_unit."]),
    ("egress", "#8a8a00", ["u_bm_egress."]),
    ("clock tree, clock gates", "#000000", []),
    ("taps, fillers, other", "#d4d4d4", []),
]
clock_unit = len(units) - 2
other_unit = len(units) - 1

sequential = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
repeater = re.compile(r"^(BUF|HB|INV|CKINV)")
clock_gate = re.compile(r"^ICG")


def unit_by_name(name):
    for index, (_, _, prefixes) in enumerate(units):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return other_unit


# Cell sizes, macro pin extents
sizes = {}
pin_boxes = defaultdict(list)
macro = pin = None
for path in args.lef:
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            pin = None
        elif words[0] == "RECT" and macro and pin:
            pin_boxes[macro].append(tuple(float(word) for word in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = pin = None

# Placement
text = open(args.def_file).read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units_per_micron for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
core = None
for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
    x, y = int(x) / units_per_micron, int(y) / units_per_micron
    row = [x, y, x + int(count) * int(step) / units_per_micron, y]
    core = row if core is None else [min(core[0], row[0]), min(core[1], row[1]),
                                      max(core[2], row[2]), max(core[3], row[3])]
if core is None:
    sys.exit(f"{args.def_file}: no rows")
row_height = min(size[1] for name, size in sizes.items() if name.endswith("_ASAP7_75t_R"))
core[3] += row_height

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"{args.def_file}: no COMPONENTS section")
placements = {}
for statement in section.group(1).split(";"):
    words = statement.split()
    if len(words) < 2:
        continue
    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not match:
        sys.exit(f"{args.def_file}: component {words[1]} is not placed")
    name = words[1].replace("\\", "")
    placements[name] = (words[2], int(match.group(1)) / units_per_micron,
                        int(match.group(2)) / units_per_micron, match.group(3))

ports = []
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
for statement in section.group(1).split(";") if section else []:
    if "USE SIGNAL" in statement:
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            ports.append((int(match.group(1)) / units_per_micron, int(match.group(2)) / units_per_micron))
del text

# Registers and macros keep their unit's name
netlist = Netlist(args.netlist)
directions = pin_directions(args.lef)
drivers, loads = netlist.connections(directions)
missing = [name for name in netlist.instances if name not in placements]
if missing:
    sys.exit(f"{len(missing)} netlist instances not in the DEF, such as {missing[0]}")
unknown = [cell for cell, _, _, _ in placements.values() if cell not in sizes]
if unknown:
    sys.exit(f"no LEF view of cell {unknown[0]}")


def is_macro(cell):
    return sizes[cell][1] > 10 * row_height


unit_of = {}
for name, (cell, pins) in netlist.instances.items():
    if sequential.match(cell) or is_macro(cell):
        unit_of[name] = unit_by_name(name)
registers = len(unit_of)


def direction(cell, pin):
    return directions[cell].get(pin, directions[cell].get(pin.split("[")[0]))


def outputs(name):
    cell, pins = netlist.instances[name]
    return [net for pin, net in pins.items() if direction(cell, pin) == "OUTPUT"]


def inputs(name):
    cell, pins = netlist.instances[name]
    return [net for pin, net in pins.items() if direction(cell, pin) == "INPUT"]


# Clock network, traced from the port through repeaters and the clock pins of gates
clock_cells = set()
nets = [args.clock]
while nets:
    for name, pin in loads.get(nets.pop(), []):
        cell = netlist.instances[name][0]
        if name in clock_cells or not (repeater.match(cell) or clock_gate.match(cell) and pin == "CLK"):
            continue
        clock_cells.add(name)
        nets.extend(outputs(name))
if not clock_cells:
    sys.exit(f"no clock tree found on {args.clock}")

# Every other cell takes the unit of the nearest register or macro in its fan-out. The search runs backwards from all
# of them at once, one level at a time, and a cell that meets several units on one level takes the most frequent.
frontier = list(unit_of)
while frontier:
    votes = defaultdict(Counter)
    for name in frontier:
        for net in inputs(name):
            driver = drivers.get(net)
            if driver and driver[0] not in unit_of:
                votes[driver[0]][unit_of[name]] += 1
    for name, count in votes.items():
        unit_of[name] = min(count, key=lambda unit: (-count[unit], unit))
    frontier = list(votes)

# Cells with no register downstream, such as output buffers, take the unit of their driver
downstream = len(unit_of)
frontier = list(unit_of)
while frontier:
    reached = {}
    for name in frontier:
        for net in outputs(name):
            for load, _ in loads.get(net, []):
                if load not in unit_of and load not in reached:
                    reached[load] = unit_of[name]
    unit_of.update(reached)
    frontier = list(reached)
for name in clock_cells:
    unit_of[name] = clock_unit
logic = [name for name, (cell, pins) in netlist.instances.items() if pins]
source = Counter("named" if index < registers else "clock" if name in clock_cells else
                 "fan-out" if index < downstream else "fan-in" for index, name in enumerate(unit_of))
unattributed = sum(1 for name in logic if name not in unit_of)

# Spare cells by kind, over every other cell in grey
if args.spares:
    units = [
        ("spare gates", "#d62728", []),
        ("spare flops", "#1f5fbf", []),
        ("spare ties, delay cells", "#2ca02c", []),
        ("other cells", "#d4d4d4", []),
    ]
    other_unit = len(units) - 1
    unit_of = {}
    for name, (cell, _, _, _) in placements.items():
        if not name.startswith("spare_"):
            continue
        unit_of[name] = 1 if sequential.match(cell) else 2 if re.match(r"^(TIE|HB)", cell) else 0

# Drawing, in microns
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = [layout.layer(index, 0) for index in range(len(units))]
die_layer, core_layer, macro_layer, pin_layer, port_layer, text_layer = (layout.layer(100 + index, 0)
                                                                          for index in range(6))


def box(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


def label(words, x, y, height, centre=False):
    text = db.DText(words, db.DTrans(db.DVector(x, y)))
    text.size = height
    text.font = 2
    text.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
    top.shapes(text_layer).insert(text)


box(die_layer, *die)
box(core_layer, *core)
counts = Counter()
areas = Counter()
macros = []
group_extents = {}
frame_layer = layout.layer(110, 0)
for name, (cell, x, y, orientation) in placements.items():
    width, height = sizes[cell]
    if orientation in ("E", "W", "FE", "FW"):
        sys.exit(f"{name}: rotated placement {orientation} not drawn")
    if is_macro(cell):
        macros.append((name, cell, x, y, orientation))
        continue
    unit = unit_of.get(name, other_unit)
    counts[unit] += 1
    areas[unit] += width * height
    if args.spares and unit == other_unit and re.match(r"^(FILLER|DECAP|TAPCELL)", cell):
        continue
    box(layers[unit], x, y, x + width, y + height)
    if unit != other_unit and args.spares:
        group = name.split("_")[:3]
        extent = group_extents.setdefault("_".join(group), [x, y, x + width, y + height])
        extent[:] = [min(extent[0], x), min(extent[1], y), max(extent[2], x + width), max(extent[3], y + height)]

# Spare groups framed, since a group is a few microns wide
margin = 1.5
for left, bottom, right, top_edge in group_extents.values():
    top.shapes(frame_layer).insert(db.DBox(left - margin, bottom - margin, right + margin, top_edge + margin))

# Macros with their pin edge, name and slot
macros_per_slot = 3
for name, cell, x, y, orientation in sorted(macros, key=lambda item: item[2]):
    width, height = sizes[cell]
    box(macro_layer, x, y, x + width, y + height)
    edges = [(left, right) if orientation in ("N", "FS") else (width - right, width - left)
             for left, _, right, _ in pin_boxes[cell]]
    bottom = min(rect[1] for rect in pin_boxes[cell])
    top_pin = max(rect[3] for rect in pin_boxes[cell])
    if orientation in ("S", "FS"):
        bottom, top_pin = height - top_pin, height - bottom
    if max(right for _, right in edges) < width / 2:
        box(pin_layer, x, y + bottom, x + 1.0, y + top_pin)
    elif min(left for left, _ in edges) > width / 2:
        box(pin_layer, x + width - 1.0, y + bottom, x + width, y + top_pin)
    number = re.search(r"g_macro\[(\d+)\]", name)
    title = f"g_macro[{number.group(1)}]" if number else cell
    size = 3.2
    label(title, x + width / 2, y + height / 2 + 1.0, size, centre=True)
    if number:
        label(f"slot {int(number.group(1)) // macros_per_slot}", x + width / 2, y + height / 2 - 1.0 - size, size, centre=True)

# Block pins as ticks across the die edge
for x, y in ports:
    if abs(y - die[1]) < 0.5 or abs(y - die[3]) < 0.5:
        box(port_layer, x - 0.15, y - 1.2, x + 0.15, y + 1.2)
    else:
        box(port_layer, x - 1.2, y - 0.15, x + 1.2, y + 0.15)

# Legend below the die, with a scale bar
text_height = 4.4
columns = 3
column_width = (die[2] - die[0]) / columns
pitch = 7.5
for index, (name, colour, _) in enumerate(units):
    column, row = index % columns, index // columns
    x = die[0] + column * column_width
    y = die[1] - 8.0 - row * pitch
    box(layers[index], x, y, x + 6.0, y + text_height)
    label(name, x + 8.0, y, text_height)
rows = (len(units) + columns - 1) // columns
bar_y = die[1] - 8.0 - rows * pitch - 1.0
box(text_layer, die[0], bar_y, die[0] + 50.0, bar_y + 1.0)
label("50 um", die[0] + 53.0, bar_y - 1.5, text_height)
bottom = bar_y - 3.0

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame=None, hollow=False, width=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn over earlier ones
show(layers[other_unit], units[other_unit][1])
for index in range(len(units) - 1):
    show(layers[index], units[index][1])
show(frame_layer, "#ffffff", frame="#d62728", hollow=True, width=2)
show(macro_layer, "#dff4f7", frame="#2f6f7f", width=1)
show(pin_layer, "#2f6f7f")
show(core_layer, "#ffffff", frame="#808080", hollow=True, width=1)
show(die_layer, "#ffffff", frame="#000000", hollow=True, width=1)
show(port_layer, "#b00000")
show(text_layer, "#000000")
view.max_hier()

margin = 2.0
extent = db.DBox(die[0] - margin, bottom - margin, die[2] + margin, die[3] + margin)
height = round(args.width * extent.height() / extent.width())
view.save_image_with_options(args.output, args.width, height, 0, 3, 0, extent, False)

# The picture names its generator and inputs in a text chunk after the header
png = open(args.output, "rb").read()
comment = f"Comment\0Generated by scripts/unit_picture.py from {args.def_file} and {args.netlist}".encode()
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment))
open(args.output, "wb").write(png[:33] + chunk + png[33:])

print(f"{len(logic)} cells with connections: {source['named']} registers and macros by name, {source['clock']} in "
      f"the clock tree, {source['fan-out']} by fan-out, {source['fan-in']} by fan-in, {unattributed} unattributed")
for index, (name, _, _) in enumerate(units):
    print(f"{name:30s} {counts[index]:8d} cells {areas[index]:10.1f} um2")
print(f"{len(macros)} macros, {len(ports)} signal pins, {args.width} x {height} pixels")
