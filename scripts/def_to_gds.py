"""Streams a routed DEF to GDS with the kit's cell layouts, keeping every cell as an instance."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("output", help="GDS to write")
parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", action="append", default=[], help="GDS files with the cells' layouts")
parser.add_argument("--black-box", action="append", default=[], help="macro that has no layout, written empty")
args = parser.parse_args()

# Reader settings from the technology, with the LEFs named in full, since the technology's paths count from the
# DEF's folder and a via cell that is not found is dropped with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
# Placement blockages and regions are no mask shapes, and have no layer in the map.
config.produce_placement_blockages = False
config.produce_regions = False

# Cells take their layouts from the kit's GDS, and the DEF reader places them as instances.
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
drawn = {cell.name for library in libraries for cell in library.each_cell()}
config.macro_layouts = libraries

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Every placed cell must have come from the GDS files, except the black boxes, which are emptied of the pins and
# obstructions that their LEF gave them.
missing = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in args.black_box:
        cell.clear()
    elif cell.name not in drawn and not cell.name.startswith("VIA") and "_via" not in cell.name.lower():
        missing.add(cell.name)

# Pin shapes of the ports are also drawn on the metal's drawing layer, so that they are metal for every deck.
metals = {info.layer for info in layout.layer_infos() if info.datatype == 0}
pins = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == config.pins_datatype and info.layer in metals:
        shapes = top.shapes(index)
        pins += shapes.size()
        top.shapes(layout.layer(info.layer, 0)).insert(shapes)

layout.write(args.output)
print(f"{args.output}: top cell {top.name}, {top.child_instances()} instances, {pins} pin shapes, "
      f"black boxes {', '.join(args.black_box) or 'none'}")
if missing:
    # A cell that is neither in the kit's GDS nor a via would stand as its LEF abstract.
    sys.exit(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")
