#!/usr/bin/env python3
# Bad copies of the merged GDS for the GDS comparison

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from compare_gds import BASE_LAYERS  # noqa: E402

NAME = "compare_gds_bad"
STANDARD_CELL = re.compile(r".+_ASAP7_75t_(L|R|SL|SRAM)")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    sys.exit(1)


# Find a spot near the die centre with nothing on the layer, so that the new shape shows in the XOR
def free_box(top, layer, width, height, dbu):
    centre = top.bbox().center()
    pitch = round(1.0 / dbu)
    for ring in range(0, 20):
        for dx in range(-ring, ring + 1):
            for dy in range(-ring, ring + 1):
                if max(abs(dx), abs(dy)) != ring:
                    continue
                left = centre.x + dx * pitch
                bottom = centre.y + dy * pitch
                box = db.Box(left, bottom, left + width, bottom + height)
                window = box.enlarged(pitch // 10, pitch // 10)
                if top.begin_shapes_rec_touching(layer, window).at_end():
                    return box
    fail("found no free spot on the layer within 20 um of the die centre")


def add_shape(layout, top, layer_name):
    if layer_name not in BASE_LAYERS:
        fail(f"{layer_name} is not a base layer; choose one of {', '.join(sorted(BASE_LAYERS))}")
    layer = layout.layer(*BASE_LAYERS[layer_name])
    dbu = layout.dbu
    box = free_box(top, layer, round(0.108 / dbu), round(0.054 / dbu), dbu)
    top.shapes(layer).insert(box)
    say(f"added a 0.108 x 0.054 um rectangle on {layer_name} at {box.to_dtype(dbu)} um")
    return [layer_name]


# Collect the base layers on which a cell draws shapes or texts
def drawn_base_layers(layout, cell):
    drawn = []
    for name, pair in BASE_LAYERS.items():
        layer = layout.find_layer(*pair)
        if layer is not None and not cell.begin_shapes_rec(layer).at_end():
            drawn.append(name)
    return drawn


# Take the flattened shapes and texts of each drawn layer inside a window
def window_content(layout, top, names, window):
    content = {}
    for name in names:
        layer = layout.find_layer(*BASE_LAYERS[name])
        shapes = db.Region(top.begin_shapes_rec_touching(layer, window)) & db.Region(window)
        texts = db.Texts(top.begin_shapes_rec_touching(layer, window))
        content[name] = (shapes, sorted((text.string, text.x, text.y) for text in texts.each()))
    return content


def move_cell(layout, top, wanted, step_um):
    chosen = None
    for instance in top.each_inst():
        name = instance.property(1)
        master = instance.cell.name
        if wanted:
            if name == wanted:
                chosen = instance
                break
        elif STANDARD_CELL.fullmatch(master) and not master.startswith(NOT_LOGIC):
            chosen = instance
            break
    if chosen is None:
        fail(f"no instance {wanted} in {top.name}" if wanted else f"no logic cell placed in {top.name}")

    # A layer that repeats at the site pitch across abutted cells can look the same after
    # the move, so expect a failure only where the flattened layer changes near the cell.
    drawn = drawn_base_layers(layout, chosen.cell)
    step = round(step_um / layout.dbu)
    margin = round(1.0 / layout.dbu)
    window = chosen.bbox().enlarged(step + margin, margin)
    before_content = window_content(layout, top, drawn, window)
    before = chosen.dtrans
    top.transform(chosen, db.Trans(db.Vector(step, 0)))
    after_content = window_content(layout, top, drawn, window)
    say(f"moved {chosen.property(1)} ({chosen.cell.name}) from {before} to {chosen.dtrans}, {step_um} um east")
    say(f"base layers drawn by {chosen.cell.name}: {' '.join(sorted(drawn))}")
    changed = []
    for name in drawn:
        shapes_before, texts_before = before_content[name]
        shapes_after, texts_after = after_content[name]
        if not (shapes_before ^ shapes_after).is_empty() or texts_before != texts_after:
            changed.append(name)
    return changed


parser = argparse.ArgumentParser(description="Write a copy of a merged GDS with one fault below M1.")
parser.add_argument("--kind", required=True, choices=["shape", "moved"],
                    help="shape: one rectangle added on a base layer; moved: one standard cell moved east")
parser.add_argument("--gds", required=True, help="merged GDS to copy")
parser.add_argument("--out", required=True, help="GDS file to write")
parser.add_argument("--top", default="captiva_bq")
parser.add_argument("--layer", default="Active", help="base layer of the added rectangle")
parser.add_argument("--instance", help="instance to move, by default the first logic cell placed")
parser.add_argument("--step-um", type=float, default=0.054, help="distance of the move, one site")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"can't read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
say(f"read {args.gds}")

if args.kind == "shape":
    expected = add_shape(layout, top, args.layer)
else:
    expected = move_cell(layout, top, args.instance, args.step_um)

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
layout.write(args.out)
say(f"wrote {args.out}")
say(f"expected base layers: {' '.join(sorted(expected))}")
