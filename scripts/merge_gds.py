#!/usr/bin/env python3
# GDS merge

import argparse
import re
import sys

import klayout.db as db


def say(text):
    print(f"merge_gds: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--empty", default="", help="regular expression of the macros that have no GDS")
parser.add_argument("--out", required=True, help="GDS file to write")
args = parser.parse_args()

# Take the layer map and reader options from the platform, but name the LEFs here, because the
# technology file finds its own relative to the DEF's folder and then loses the vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
# A placement region (the output head's band) is no mask shape: the reader would draw it on a
# layer of its own that the kit does not have.
config.produce_regions = False

# read the cells' layouts, which replace their LEF views
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    say(f"read {library.cells()} cells from {path}")
config.macro_layouts = libraries
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
say(f"read {args.def_file}, top cell {top.name}")

# Keep each macro without a GDS as an empty cell of its name. Its LEF pins would otherwise
# stand in the GDS as if they were the macro's layout.
empty = re.compile(args.empty) if args.empty else None
drawn = {cell.name for library in libraries for cell in library.each_cell()}
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in drawn or cell.name.startswith("VIA") or "_via" in cell.name.lower():
        continue
    if empty and empty.fullmatch(cell.name):
        cell.clear_shapes()
        cell.clear_insts()
        say(f"{cell.name} has no GDS in the kit, so it stays an empty cell")
    elif cell.is_leaf() and not any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
        missing.append(cell.name)
if missing:
    fail(f"cells without a layout: {', '.join(sorted(missing)[:10])}")

# Copy the ports' pin shapes onto the drawn metal of their layer (datatype 251 to 0), so that
# wires from the level above meet metal that every deck reads.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    region = db.Region(top.shapes(index))
    top.shapes(drawing).insert(region)
    copied += region.count()
say(f"copied {copied} port shapes onto drawn metal")

layout.write(args.out)
say(f"wrote {args.out}")
