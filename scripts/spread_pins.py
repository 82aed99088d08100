#!/usr/bin/env python3
"""Pins of an outline, spread from the block's."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Pin tracks by layer: offset and pitch of the centre line across the edge, in um
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
# Closest pin centres along an edge, in tracks, as in the block's pin table
MIN_TRACKS = 2


def read_settings(*paths):
    values = {}
    for path in paths:
        for line in path.read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = path.read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def snap(value, step):
    return round(value / step) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-6) * step


def anchors(settings, sizes):
    """Die edges and the floorplan's column and row edges, as flow/floorplan.tcl places the macros."""
    margin = settings["core_margin"]
    core_right = margin + settings["core_width"]
    core_top = margin + settings["core_height"]
    halo = settings["macro_halo"]
    bank_width = sizes["fakeram_256x128"][0]
    table_width = sizes["fakeram7_256x32"][0]
    result_height = sizes["fakeram7_64x256"][1]
    west_x = snap(margin + settings["west_strip"], 0.432)
    east_x = snap(core_right - settings["east_side"], 0.432)
    table_west_x = snap(west_x + bank_width + settings["west_gap"], 0.432)
    table_east_x = snap(table_west_x + table_width + settings["clock_gap"], 0.432)
    result_north_y = snap_down(core_top - result_height, 2.16)
    return {
        "die": (core_right + margin, core_top + margin),
        # along the north edge: core, west banks, the clock gap between the tables, east banks
        "north": [0.0, margin, west_x, (table_west_x + table_width + table_east_x) / 2, east_x, core_right,
                  core_right + margin],
        # along the east edge: core, and the head band between the result buffers' halos
        "east": [0.0, margin, margin + result_height + halo, result_north_y - halo, core_top, core_top + margin],
        # along the west edge: the core
        "west": [0.0, margin, core_top, core_top + margin],
    }


def interpolate(value, source, target):
    for index in range(len(source) - 1):
        low, high = source[index], source[index + 1]
        if low <= value <= high:
            share = (value - low) / (high - low)
            return target[index] + share * (target[index + 1] - target[index])
    sys.exit(f"spread_pins: FAIL, {value} lies outside the edge {source[0]} to {source[-1]}")


def side_of(row, die):
    x, y = float(row["x_um"]), float(row["y_um"])
    width, height = float(row["width_um"]), float(row["height_um"])
    if abs(x - width / 2) < 1e-6:
        return "west"
    if abs(x + width / 2 - die[0]) < 1e-6:
        return "east"
    if abs(y + height / 2 - die[1]) < 1e-6:
        return "north"
    if abs(y - height / 2) < 1e-6:
        return "south"
    sys.exit(f"spread_pins: FAIL, {row['pin']} lies on no edge of the {die[0]:g} x {die[1]:g} um die")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", type=Path, default=ROOT / "flow/pins.csv", help="the block's pin table")
    parser.add_argument("--settings", type=Path, default=ROOT / "flow/settings.tcl")
    parser.add_argument("--from-outline", type=Path, default=ROOT / "flow/outline_block.tcl")
    parser.add_argument("--to-outline", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="the SRAM LEFs")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef)
    source = anchors(read_settings(args.settings, args.from_outline), sizes)
    target = anchors(read_settings(args.settings, args.to_outline), sizes)
    print(f"spread_pins: die {source['die'][0]:g} x {source['die'][1]:g} um to {target['die'][0]:g} x "
          f"{target['die'][1]:g} um")

    with args.pins.open() as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        sys.exit(f"spread_pins: FAIL, no pins in {args.pins}")

    # Map each pin along its edge, then lay each edge's pins on tracks in their order, at least two apart.
    placed = {}
    edges = {}
    for row in rows:
        edges.setdefault(side_of(row, source["die"]), []).append(row)
    for side, pins in edges.items():
        if side == "south":
            sys.exit("spread_pins: FAIL, the block has no pins on its south edge")
        along = "x_um" if side == "north" else "y_um"
        layers = {row["layer"] for row in pins}
        if len(layers) != 1 or layers.pop() not in TRACKS:
            sys.exit(f"spread_pins: FAIL, the {side} pins are not on one layer of {sorted(TRACKS)}")
        offset, pitch = TRACKS[pins[0]["layer"]]
        wanted = sorted((interpolate(float(row[along]), source[side], target[side]), float(row[along]), row["pin"], row)
                        for row in pins)
        last = None
        for position, _, name, row in wanted:
            track = round((position - offset) / pitch)
            if last is not None and track < last + MIN_TRACKS:
                track = last + MIN_TRACKS
            last = track
            centre = offset + track * pitch
            width, height = float(row["width_um"]), float(row["height_um"])
            if side == "north":
                x, y = centre, target["die"][1] - height / 2
            elif side == "east":
                x, y = target["die"][0] - width / 2, centre
            else:
                x, y = width / 2, centre
            placed[name] = (row["layer"], x, y, width, height)
        low, high = target[side][1], target[side][-2]
        spread = [placed[row["pin"]][1 if side == "north" else 2] for row in pins]
        if min(spread) < low or max(spread) > high:
            sys.exit(f"spread_pins: FAIL, the {side} pins run from {min(spread):.3f} to {max(spread):.3f} um, "
                     f"beyond the core's {low:.3f} to {high:.3f} um")
        print(f"spread_pins: {len(pins)} {side} pins from {min(spread):.3f} to {max(spread):.3f} um")

    clock = placed["clk"][1]
    gap = target["north"][3]
    print(f"spread_pins: clk at x {clock:.3f} um, the clock gap between the tables at {gap:.3f} um")
    if abs(clock - gap) > 0.5:
        sys.exit("spread_pins: FAIL, clk is not above the gap between the tables")

    with args.out.open("w", newline="") as handle:
        handle.write(f"# Generated by scripts/spread_pins.py from {args.pins.name} for "
                     f"{args.to_outline.name}; do not edit.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "layer", "x_um", "y_um", "width_um", "height_um"])
        for row in rows:
            layer, x, y, width, height = placed[row["pin"]]
            writer.writerow([row["pin"], layer, f"{x:.3f}", f"{y:.3f}", row["width_um"], row["height_um"]])
    print(f"spread_pins: wrote {len(rows)} pins to {args.out}")


if __name__ == "__main__":
    main()
