#!/usr/bin/env python3
# Global route congestion picture

import argparse
import array
import collections
import json
import math
import os
import re
import sys
import time

START = time.monotonic()
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BINS = [(0.25, "#eef2f7", "under 25%"), (0.5, "#a9cbe3", "25 to 50%"), (0.8, "#fbe07a", "50 to 80%"),
        (0.9, "#f7963c", "80 to 90%"), (1.0, "#d02020", "90 to 100%"), (math.inf, "#54106e", "over 100%")]
SHARES = (0.8, 0.9, 1.0)
NUMBER = r"(-?\d*\.?\d+)"


def say(text):
    print(f"congestion_picture: {text} ({time.monotonic() - START:.1f} s)", flush=True)


def fail(text):
    print(f"congestion_picture: FAIL, {text}", flush=True)
    sys.exit(1)


def parse_arguments(argv):
    parser = argparse.ArgumentParser(prog="congestion_picture.py",
                                     description="Map the global route's usage per gcell from its guides.")
    parser.add_argument("--guide", required=True, help="guide file written by the router")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF with the fixed macros")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and macro LEFs")
    parser.add_argument("--tracks", required=True, help="the kit's make_tracks script")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width-px", type=int, default=800)
    parser.add_argument("--regions", nargs="*", default=[], help="NAME=x1,y1,x2,y2 in um")
    parser.add_argument("--columns", action="store_true",
                        help="add the west strip, the centre column and the east side, from the banks' places")
    arguments = parser.parse_args(argv)
    for path in [arguments.guide, arguments.def_path, arguments.tracks] + arguments.lef:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}")
    if not os.path.isdir(os.path.dirname(os.path.abspath(arguments.out))) or arguments.width_px < 300:
        fail(f"no folder for {arguments.out}, or --width-px under 300")
    arguments.areas = {}
    for region in arguments.regions:
        found = re.fullmatch(r"(\w+)=" + ",".join([NUMBER] * 4), region)
        if not found:
            fail(f"cannot read the region {region}, expected NAME=x1,y1,x2,y2")
        arguments.areas[found.group(1)] = tuple(float(value) for value in found.groups()[1:])
    return arguments


def read_lefs(paths):
    directions, macros = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body)
            if direction and "TYPE ROUTING" in body:
                directions[name] = direction.group(1)[0]
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size or not re.search(r"CLASS\s+BLOCK", body):
                continue
            obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
            blocked = collections.defaultdict(list)
            for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)",
                                           obstruction.group(1) if obstruction else "", re.S):
                blocked[layer] += re.findall(r"RECT\s+" + r"\s+".join([NUMBER] * 4), rects)
            macros[name] = ((float(size.group(1)), float(size.group(2))), blocked)
    return directions, macros


def read_tracks(path, directions, dbu):
    tracks = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["make_tracks"] and len(words) > 1 and words[1] in LAYERS:
                options = {key: round(float(value) * dbu) for key, value in re.findall(r"-([xy]_\w+)\s+([\d.]+)", line)}
                axis = "y" if directions[words[1]] == "H" else "x"
                tracks[words[1]].append((options[f"{axis}_offset"], options[f"{axis}_pitch"]))
    return tracks


def read_def(path, macros):
    with open(path) as handle:
        text = handle.read().partition("END COMPONENTS")[0]
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or no rectangular DIEAREA")
    blocks = []
    for name, master, options in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", text.partition("COMPONENTS")[2], re.M):
        placed = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", options)
        if master in macros and placed:
            blocks.append((name.replace("\\", ""), master, int(placed.group(1)), int(placed.group(2)), placed.group(3)))
    if not blocks:
        fail(f"no macro of the given LEFs is placed in {path}")
    return int(units.group(1)), tuple(map(int, die.groups())), blocks


def place(rect, size, x, y, orient, dbu):
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"macro orientation {orient} is not handled")
    x1, y1, x2, y2 = (round(float(value) * dbu) for value in rect)
    width, height = (round(value * dbu) for value in size)
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return x + x1, y + y1, x + x2, y + y2


def read_guides(path, die):
    boxes, starts, skipped = array.array("q"), array.array("q"), collections.Counter()
    net, inside, number = None, False, 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if inside and words == [")"]:
                inside, net = False, None
            elif inside and len(words) == 5 and all(word.lstrip("-").isdigit() for word in words[:4]):
                x1, y1, x2, y2 = map(int, words[:4])
                if x1 >= x2 or y1 >= y2 or x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
                    fail(f"line {number} of {path} is empty or outside the die: {line.strip()}")
                if words[4] in LAYERS:
                    boxes.extend((x1, y1, x2, y2, LAYERS.index(words[4])))
                else:
                    skipped[words[4]] += 1
            elif not inside and net is None and len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
            elif not inside and net is not None and words == ["("]:
                inside = True
                starts.append(len(boxes) // 5)
            elif words:
                fail(f"cannot read line {number} of {path}: {line.strip()[:80]}")
    if inside or net is not None:
        fail(f"{path} ends inside the guide of {net}, line {number}")
    if not boxes:
        fail(f"no guides on M2 to M7 in {path}")
    return boxes, starts + array.array("q", [len(boxes) // 5]), skipped


def count_tracks(tracks, low, high):
    return sum(max(0, -(-(high - offset) // pitch)) - max(0, -(-(low - offset) // pitch)) for offset, pitch in tracks)


def analyse(arguments):
    # Read the kit, the placement and the guides
    try:
        directions, macros = read_lefs(arguments.lef)
        dbu, die, blocks = read_def(arguments.def_path, macros)
        tracks = read_tracks(arguments.tracks, directions, dbu) if set(LAYERS) <= set(directions) else {}
        missing = [layer for layer in LAYERS if layer not in tracks]
        if missing:
            fail(f"no direction or no tracks for {', '.join(missing)}, from the technology LEF and {arguments.tracks}")
        say(f"{len(blocks)} macros, die {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um")
        boxes, starts, skipped = read_guides(arguments.guide, die)
    except (OSError, ValueError, KeyError, UnicodeDecodeError) as error:
        fail(f"cannot read the inputs: {error!r}")
    say(f"{len(starts) - 1} nets, {len(boxes) // 5} guide boxes on M2 to M7, skipped "
        + (", ".join(f"{count} on {layer}" for layer, count in sorted(skipped.items())) or "none"))

    # Take the gcell from the most common box, which covers one gcell
    sizes = collections.Counter((boxes[i + 2] - boxes[i], boxes[i + 3] - boxes[i + 1]) for i in range(0, len(boxes), 5))
    (gcell_x, gcell_y), single = sizes.most_common(1)[0]
    columns, rows = (die[2] - die[0]) // gcell_x, (die[3] - die[1]) // gcell_y
    xs = [die[0] + i * gcell_x for i in range(columns)] + [die[2]]
    ys = [die[1] + j * gcell_y for j in range(rows)] + [die[3]]
    say(f"gcell {gcell_x / dbu:.3f} x {gcell_y / dbu:.3f} um from {single} of {len(boxes) // 5} boxes, {columns} x {rows} "
        f"gcells, the last column and row {(xs[-1] - xs[-2]) / dbu:.3f} and {(ys[-1] - ys[-2]) / dbu:.3f} um")

    # Count the distinct nets on each gcell and layer
    cells = columns * rows
    demand = array.array("q", bytes(8 * len(LAYERS) * cells))
    for net in range(len(starts) - 1):
        covered = set()
        for i in range(5 * starts[net], 5 * starts[net + 1], 5):
            x1, y1, x2, y2, layer = boxes[i:i + 5]
            first_x, last_x = (min((x - die[0]) // gcell_x, columns - 1) for x in (x1, x2 - 1))
            first_y, last_y = (min((y - die[1]) // gcell_y, rows - 1) for y in (y1, y2 - 1))
            for row in range(first_y, last_y + 1):
                base = layer * cells + row * columns
                covered.update(range(base + first_x, base + last_x + 1))
        for key in covered:
            demand[key] += 1
    say("demand counted")

    # Give each gcell its tracks across the preferred direction, none where a macro obstructs the layer
    capacity = array.array("q")
    for layer in LAYERS:
        per_column = [count_tracks(tracks[layer], xs[i], xs[i + 1]) for i in range(columns)]
        per_row = [count_tracks(tracks[layer], ys[j], ys[j + 1]) for j in range(rows)]
        capacity.extend(per_row[row] if directions[layer] == "H" else per_column[column]
                        for row in range(rows) for column in range(columns))
    obstructed = collections.defaultdict(set)
    for name, master, x, y, orient in blocks:
        size, blocked = macros[master]
        for layer in set(blocked) & set(LAYERS):
            obstructed[master].add(layer)
            for x1, y1, x2, y2 in (place(rect, size, x, y, orient, dbu) for rect in blocked[layer]):
                for row in (j for j in range(rows) if ys[j] >= y1 and ys[j + 1] <= y2):
                    for column in (i for i in range(columns) if xs[i] >= x1 and xs[i + 1] <= x2):
                        capacity[LAYERS.index(layer) * cells + row * columns + column] = 0
    for master, layers in sorted(obstructed.items()):
        say(f"{master} obstructs {', '.join(sorted(layers))} in its LEF, no tracks there in gcells wholly inside it")

    # Find each gcell's worst layer, leaving out demand on a layer with no tracks
    worst, worst_layer, blocked_demand = [None] * cells, [None] * cells, collections.Counter()
    for key, (used, offered) in enumerate(zip(demand, capacity)):
        cell, layer = key % cells, LAYERS[key // cells]
        if not offered:
            blocked_demand[layer] += used > 0
        elif worst[cell] is None or used / offered > worst[cell]:
            worst[cell], worst_layer[cell] = used / offered, layer
    counted = [cell for cell in range(cells) if worst[cell] is not None]
    if not counted:
        fail("no gcell has tracks on M2 to M7")
    say(f"{len(counted)} gcells counted; gcells with demand on an obstructed layer, left out: "
        + (", ".join(f"{count} on {layer}" for layer, count in sorted(blocked_demand.items()) if count) or "none"))

    # Report the layers
    say("layer  tracks/gcell  demand  capacity  usage   >80%   >90%  >100%")
    totals = {}
    for index, layer in enumerate(LAYERS):
        pairs = [pair for pair in zip(demand[index * cells:(index + 1) * cells],
                                      capacity[index * cells:(index + 1) * cells]) if pair[1]]
        used, offered = sum(pair[0] for pair in pairs), sum(pair[1] for pair in pairs)
        totals[layer] = used / offered
        shares = "  ".join(f"{100 * sum(a > share * b for a, b in pairs) / len(pairs):5.2f}%" for share in SHARES)
        say(f"{layer} {directions[layer]}  {offered / len(pairs):12.1f}  {used:6d}  {offered:8d}  "
            f"{100 * totals[layer]:4.1f}%  {shares}")
    say("worst layer of each gcell: " + ", ".join(
        f"{100 * sum(worst[cell] > share for cell in counted) / len(counted):.2f}% above {100 * share:.0f}%"
        for share in SHARES))
    busiest = max(totals, key=totals.get)
    say(f"most used layer {busiest}, {100 * totals[busiest]:.1f}% of its tracks")

    # Report the hottest gcells and the regions
    for cell in sorted(counted, key=lambda cell: -worst[cell])[:10]:
        column, row, key = cell % columns, cell // columns, LAYERS.index(worst_layer[cell]) * cells + cell
        say(f"hot gcell ({xs[column] / dbu:.2f}, {ys[row] / dbu:.2f}) to ({xs[column + 1] / dbu:.2f}, {ys[row + 1] / dbu:.2f})"
            f" um, {worst_layer[cell]}: {demand[key]} nets on {capacity[key]} tracks, {100 * worst[cell]:.0f}%")
    middle_x, middle_y = [(a + b) / 2 / dbu for a, b in zip(xs, xs[1:])], [(a + b) / 2 / dbu for a, b in zip(ys, ys[1:])]
    # Take the columns from the banks: the west strip ends at the west banks, the centre column runs
    # between the banks, and the east side starts at the east banks.
    if arguments.columns:
        banks = sorted(x for _, master, x, _, _ in blocks if master == "fakeram_256x128")
        if len(banks) != 4:
            fail(f"expected four banks for the columns, found {len(banks)}")
        bank_width = macros["fakeram_256x128"][0][0]
        low, high = die[1] / dbu, die[3] / dbu
        arguments.areas.update({
            "west_strip": (die[0] / dbu, low, banks[0] / dbu, high),
            "centre_column": (banks[0] / dbu + bank_width, low, banks[-1] / dbu, high),
            "east_side": (banks[-1] / dbu, low, die[2] / dbu, high)})
    for name, (x1, y1, x2, y2) in arguments.areas.items():
        inside = sorted(worst[cell] for cell in counted
                        if x1 <= middle_x[cell % columns] < x2 and y1 <= middle_y[cell // columns] < y2)
        if not inside:
            fail(f"region {name} holds no counted gcell")
        say(f"region {name} ({x1:g}, {y1:g}) to ({x2:g}, {y2:g}) um, {len(inside)} gcells: worst-layer usage mean "
            f"{100 * sum(inside) / len(inside):.1f}%, 95th percentile {100 * inside[math.ceil(0.95 * len(inside)) - 1]:.1f}%,"
            f" {100 * sum(value > 1.0 for value in inside) / len(inside):.2f}% of gcells above 100%")
    outlines = [(name, place((0, 0) + macros[master][0], macros[master][0], x, y, orient, dbu))
                for name, master, x, y, orient in blocks]
    return die, xs, ys, worst, outlines


def draw(arguments, die, xs, ys, worst, outlines):
    import pya

    # Frame the die
    width = arguments.width_px
    font_px = max(11, round(width / 55))
    legend_width, margin, top = round(width * 0.2), round(font_px * 1.5), round(font_px * 2.4)
    scale = (width - legend_width - 2 * margin) / (die[2] - die[0])
    height = round(top + (die[3] - die[1]) * scale + margin)
    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(pya.QColor("#ffffff"))
    painter = pya.QPainter(image)

    def box_rect(x1, y1, x2, y2):
        return pya.QRectF(margin + (x1 - die[0]) * scale, top + (die[3] - y2) * scale,
                          (x2 - x1) * scale, (y2 - y1) * scale)

    # Shade the gcells by their bins
    brushes, columns = [pya.QColor(colour) for _, colour, _ in BINS], len(xs) - 1
    for cell, usage in enumerate(worst):
        if usage is not None:
            column, row = cell % columns, cell // columns
            brush = brushes[next(i for i, (limit, _, _) in enumerate(BINS) if usage <= limit)]
            painter.fillRect(box_rect(xs[column], ys[row], xs[column + 1], ys[row + 1]), brush)

    # Outline the die and the macros
    painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(font_px)
    painter.setFont(font)
    stroke = pya.QPen(pya.QColor("#000000"))
    stroke.setWidthF(max(1.0, width / 500))
    painter.setPen(stroke)
    painter.setBrush(pya.QBrush())
    painter.drawRect(box_rect(*die))
    for name, box in outlines:
        rect = box_rect(*box)
        painter.drawRect(rect)
        found = re.match(r"u_([a-z]+)(\d+)\.", name)
        painter.save()
        painter.translate(rect.center())
        painter.rotate(-90 if rect.height > 2 * rect.width else 0)
        painter.drawText(pya.QRectF(-width, -font_px, 2 * width, 2 * font_px), int(pya.Qt.AlignCenter),
                         f"{found.group(1)} {found.group(2)}" if found else name)
        painter.restore()

    # Write the title and the legend
    painter.drawText(pya.QRectF(0, 0, width, top), int(pya.Qt.AlignCenter),
                     "Global route usage, worst of M2 to M7, estimated from the guides")
    x = width - legend_width + font_px
    for i, (_, colour, label) in enumerate(reversed(BINS)):
        y = top + font_px * (1 + 1.8 * i)
        painter.fillRect(pya.QRectF(x, y - font_px * 0.6, font_px * 1.4, font_px * 1.2), pya.QColor(colour))
        painter.drawText(pya.QRectF(x + font_px * 2, y - font_px, legend_width, 2 * font_px),
                         int(pya.Qt.AlignVCenter) | int(pya.Qt.AlignLeft), label)
    painter.end()

    # Write the picture
    if not image.save(arguments.out, "PNG"):
        fail(f"cannot write {arguments.out}")
    say(f"wrote {arguments.out}, {width} x {height} px")


def main():
    if "script_arguments" in globals():
        arguments = parse_arguments(json.loads(globals()["script_arguments"]))
        draw(arguments, *analyse(arguments))
        return

    # Run again inside KLayout, whose Qt draws the picture, because the installed Pythons have no plotting library
    parse_arguments(sys.argv[1:])
    klayout = os.environ.get("KLAYOUT", "klayout")
    command = [klayout, "-z", "-nc", "-rx", "-r", os.path.abspath(__file__),
               "-rd", "script_arguments=" + json.dumps(sys.argv[1:])]
    try:
        os.execvpe(klayout, command, dict(os.environ, QT_QPA_PLATFORM="offscreen"))
    except OSError as error:
        fail(f"cannot run {klayout}: {error}")


main()
