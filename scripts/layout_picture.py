#!/usr/bin/env python3
# Layout picture

import argparse
import collections
import json
import os
import re
import sys
import time

START = time.monotonic()
CLOCK_NETS = re.compile(r"^(clknet_|sram_clock_|sram_pad_clock|apb_clock_delay|clk$|apb_pclk$)")
REPAIR_CELLS = re.compile(r"^(hold|rebuffer|split|wire|load_slew|input|output)\d+$")
PORT_GROUPS = {"pt": "points", "qry": "queries", "grp": "groups", "apb": "APB", "scan": "scan",
               "clk": "clk", "rst": "reset"}
PALETTE = ["#4e79a7", "#f28e2b", "#59a14f", "#e15759", "#b07aa1", "#edc948", "#76b7b2", "#ff9da7",
           "#9c755f", "#8cd17d", "#a0cbe8", "#ffbe7d", "#d4a6c8", "#86bcb6"]
GREY = "#c8c8c8"
CLOCK_COLOUR = "#000000"
MARK_COLOUR = "#ff2020"
MASTER_MARK_COLOUR = "#1f3fbf"


def say(text):
    print(f"layout_picture: {text} ({time.monotonic() - START:.1f} s)", flush=True)


def fail(text):
    print(f"layout_picture: FAIL, {text}", flush=True)
    sys.exit(1)


def parse_arguments(argv):
    parser = argparse.ArgumentParser(prog="layout_picture.py",
                                     description="Draw a small picture of a routed layout for the README.")
    parser.add_argument("--def", dest="def_path", default="build/route/captiva_bq.def")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width-px", type=int, default=600)
    parser.add_argument("--name", help="layout name for the title, the DEF's design name unless given")
    parser.add_argument("--mark", help="regular expression of instance names to mark with a dot, such as new clock gates")
    parser.add_argument("--mark-label", default="marked cell", help="legend text of the marked instances")
    parser.add_argument("--mark-master", help="regular expression of cell masters to mark with a small dot, such as a Vt flavour")
    parser.add_argument("--mark-master-label", default="marked master", help="legend text of the marked masters")
    arguments = parser.parse_args(argv)
    for path in [arguments.def_path] + arguments.lef:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}")
    if arguments.width_px < 300:
        fail("--width-px must be 300 or more")
    return arguments


def read_lefs(paths):
    """Sizes, classes and pin centres of every macro, in microns."""
    macros, sites = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))),
                            "class": kind.group(1) if kind else "CORE", "pins": pins}
    return macros, sites


def read_def(path):
    """Outline, rows, components, pins and net connections of a DEF, routing skipped."""
    design = {"rows": [], "components": {}, "pins": [], "nets": {}, "clock_use": set()}
    section, statement, net = None, "", None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    say(f"reading {words[1]} {section.lower()}")
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Read components and pins, one statement each
            if section in ("COMPONENTS", "PINS"):
                statement += line
                if ";" not in line:
                    continue
                tokens = statement.replace("\\", "").split()
                statement = ""
                placed = next((i for i, token in enumerate(tokens) if token in ("PLACED", "FIXED")), None)
                if placed is None:
                    continue
                x, y, orient = int(tokens[placed + 2]), int(tokens[placed + 3]), tokens[placed + 5]
                if section == "COMPONENTS":
                    design["components"][tokens[1]] = (tokens[2], x, y, orient)
                elif "POWER" not in tokens and "GROUND" not in tokens:
                    design["pins"].append((tokens[1], x, y))
                continue

            # Read net connections up to the first option
            if words[0] == "-":
                net, statement = words[1].replace("\\", ""), ""
            if net is None:
                continue
            statement += line
            if "+" in words or ";" in line:
                head, _, options = statement.partition(" + ")
                design["nets"][net] = [(instance.replace("\\", ""), pin) for instance, pin
                                       in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                if "USE CLOCK" in options:
                    design["clock_use"].add(net)
                net = None
    for key, keyword in (("name", "DESIGN"), ("dbu", "UNITS"), ("die", "DIEAREA")):
        if key not in design:
            fail(f"{path} has no {keyword} line")
    return design


def unit_of(name):
    """Top-level unit of an instance, or None."""
    if re.match(r"g_lane\[\d+\]\.", name):
        return "lanes"
    if name.startswith("u_admission.u_scoreboard."):
        return "scoreboard"
    first = re.match(r"u_([a-z_]+?)\d*\.", name)
    return first.group(1).replace("_", " ") if first else None


def place(component, macros, dbu, point=None):
    """Box of a placed instance, or a point of its master moved with it, in database units."""
    master, x, y, orient = component
    width, height = (round(size * dbu) for size in macros[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if point is None:
        return x, y, x + width, y + height
    px, py = round(point[0] * dbu), round(point[1] * dbu)
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return x + px, y + py


def attribute_units(design, barred):
    """Name a unit for every logic cell, from named registers outward through small nets."""
    units = {}
    for name in design["components"]:
        unit = unit_of(name)
        if unit and name not in barred:
            units[name] = unit

    # Follow only small nets, because a reset, scan enable or configuration net would carry one unit across the die
    neighbours = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        instances = [instance for instance, _ in connections if instance != "PIN" and instance not in barred]
        if 2 <= len(instances) <= 12 and net not in design["clock_use"]:
            for instance in instances:
                neighbours[instance].append(instances)
    queue = collections.deque(units)
    while queue:
        name = queue.popleft()
        for instances in neighbours[name]:
            for other in instances:
                if other not in units:
                    units[other] = units[name]
                    queue.append(other)
    return units


def spanning_tree(points):
    """Edges of a minimum spanning tree over a few points (Prim)."""
    if len(points) < 2:
        return []
    distance = {i: (abs(points[i][0] - points[0][0]) + abs(points[i][1] - points[0][1]), 0)
                for i in range(1, len(points))}
    edges = []
    while distance:
        nearest = min(distance, key=lambda i: (distance[i][0], i))
        edges.append((points[distance.pop(nearest)[1]], points[nearest]))
        for i in distance:
            length = abs(points[i][0] - points[nearest][0]) + abs(points[i][1] - points[nearest][1])
            if length < distance[i][0]:
                distance[i] = (length, nearest)
    return edges


def short_label(name):
    found = re.match(r"u_([a-z]+)(\d+)\.", name)
    return f"{found.group(1)} {found.group(2)}" if found else name.split(".")[0]


def draw(arguments):
    import pya

    # Read the views
    try:
        macros, sites = read_lefs(arguments.lef)
    except (AttributeError, UnicodeDecodeError) as error:
        fail(f"cannot parse the LEFs: {error}")
    say(f"{len(macros)} LEF macros")
    try:
        design = read_def(arguments.def_path)
    except (ValueError, IndexError, UnicodeDecodeError) as error:
        fail(f"cannot parse {arguments.def_path}: {error}")
    components, dbu = design["components"], design["dbu"]
    missing = sorted({master for master, *_ in components.values() if master not in macros})
    if missing:
        fail(f"{len(missing)} masters without LEF, such as {missing[0]}")
    blocks = sorted(name for name, component in components.items() if macros[component[0]]["class"] == "BLOCK")
    if not blocks:
        fail(f"no macros in {arguments.def_path}")
    clock_nets = sorted(net for net in design["nets"] if CLOCK_NETS.match(net) or net in design["clock_use"])
    if not clock_nets:
        fail(f"no clock nets in {arguments.def_path}")
    say(f"{len(components)} components, {len(blocks)} macros, {len(design['pins'])} pins, "
        f"{len(design['nets'])} nets, {len(clock_nets)} clock nets")

    # Sort the cells into units
    clock_pins = collections.Counter(instance for net in clock_nets for instance, _ in design["nets"][net])
    clock_cells = {instance for instance, count in clock_pins.items() if count > 1}
    units = attribute_units(design, set(blocks) | clock_cells)
    cells = []
    for name, component in components.items():
        kind = macros[component[0]]["class"]
        if kind == "BLOCK" or kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            continue
        unit = None if name in clock_cells or REPAIR_CELLS.match(name) else units.get(name)
        cells.append((unit, place(component, macros, dbu)))
    area = collections.Counter()
    for unit, box in cells:
        area[unit] += (box[2] - box[0]) * (box[3] - box[1])
    named = sorted((unit for unit in area if unit), key=lambda unit: (-area[unit], unit))
    total = sum(area.values())
    legend_units = [unit for unit in named if area[unit] >= 0.005 * total][:len(PALETTE)]
    colours = {unit: PALETTE[i] for i, unit in enumerate(legend_units)}
    say(f"{len(cells)} cells in {len(legend_units)} units, {100 * area[None] / total:.0f}% of cell area grey")

    # Frame the die
    width = arguments.width_px
    font_px = max(11, round(width / 50))
    legend_width = round(width * 0.27)
    margin = round(font_px * 2.2)
    die = design["die"]
    scale = (width - legend_width - 2 * margin) / (die[2] - die[0])
    top = round(font_px * 2.2) + margin
    height = round(top + (die[3] - die[1]) * scale + margin)

    def at(x, y):
        return pya.QPointF(margin + (x - die[0]) * scale, top + (die[3] - y) * scale)

    def box_rect(box, factor=1.0):
        corner = at(box[0], box[3])
        return pya.QRectF(corner.x * factor, corner.y * factor,
                          (box[2] - box[0]) * scale * factor, (box[3] - box[1]) * scale * factor)

    # Shade the cells at three times the size, then scale down, so that rows blend
    factor = 3
    layer = pya.QImage(width * factor, height * factor, pya.QImage.Format_RGB32)
    layer.fill(pya.QColor("#ffffff"))
    painter = pya.QPainter(layer)
    brushes = {unit: pya.QColor(colours.get(unit, GREY)) for unit in area}
    for unit, box in sorted(cells, key=lambda cell: cell[0] in colours):
        painter.fillRect(box_rect(box, factor), brushes[unit])
    painter.end()
    image = layer.scaled(width, height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)
    say("cells shaded")

    # Darken the shading by multiplying it with itself, because half the core is filler and the units look pale
    painter = pya.QPainter(image)
    painter.setCompositionMode(pya.QPainter.CompositionMode_Multiply)
    painter.setOpacity(0.6)
    painter.drawImage(0, 0, image.copy())
    painter.setOpacity(1)
    painter.setCompositionMode(pya.QPainter.CompositionMode_SourceOver)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(font_px)
    painter.setFont(font)
    metrics = pya.QFontMetrics(font)

    def pen(colour, line_width, style=None):
        stroke = pya.QPen(pya.QColor(colour))
        stroke.setWidthF(line_width * width / 600)
        if style:
            stroke.setStyle(style)
        return stroke

    def text(x, y, label, angle=0):
        painter.save()
        painter.setPen(pen("#000000", 1))
        painter.translate(x, y)
        painter.rotate(angle)
        painter.drawText(pya.QRectF(-width, -font_px, 2 * width, 2 * font_px), int(pya.Qt.AlignCenter), label)
        painter.restore()

    # Outline the die and core
    core = [design["die"][2], design["die"][3], design["die"][0], design["die"][1]]
    for site, x, y, count, step in design["rows"]:
        site_width, site_height = sites.get(site, (step / dbu, 0))
        core = [min(core[0], x), min(core[1], y), max(core[2], x + (count - 1) * step + round(site_width * dbu)),
                max(core[3], y + round(site_height * dbu))]
    painter.setBrush(pya.QBrush())
    painter.setPen(pen("#777777", 1, pya.Qt.DashLine))
    if design["rows"]:
        painter.drawRect(box_rect(core))
    painter.setPen(pen("#000000", 1.5))
    painter.drawRect(box_rect(die))

    # Draw the clock nets as spanning trees over their pins
    leaf_pen = pen(CLOCK_COLOUR, 0.7)
    leaf_pen.setColor(pya.QColor(0, 0, 0, 80))
    pin_at = {name: (x, y) for name, x, y in design["pins"]}
    for net in clock_nets:
        points = []
        for instance, pin in design["nets"][net]:
            if instance == "PIN":
                points.append(pin_at.get(pin))
            elif instance in components:
                component = components[instance]
                centre = macros[component[0]]["pins"].get(pin)
                box = place(component, macros, dbu)
                points.append(place(component, macros, dbu, centre) if centre else
                              ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
        points = sorted(point for point in points if point)

        # Draw a net bold where it joins two clock cells, a port or a macro, and faint where it reaches registers
        trunk = sum(instance in clock_cells for instance, _ in design["nets"][net]) > 1 or any(
            instance == "PIN" or instance in blocks for instance, _ in design["nets"][net])
        painter.setPen(pen(CLOCK_COLOUR, 1.1) if trunk else leaf_pen)
        for start, end in spanning_tree(points):
            painter.drawLine(pya.QLineF(at(*start), at(*end)))
    say("clock nets drawn")

    # Outline and name the macros
    for name in blocks:
        rect = box_rect(place(components[name], macros, dbu))
        painter.setPen(pen("#000000", 1.2))
        painter.setBrush(pya.QBrush(pya.QColor("#eeeeee")))
        painter.drawRect(rect)
        label = short_label(name)
        upright = metrics.horizontalAdvance(label) + 4 > rect.width and rect.height > rect.width
        text(rect.center().x, rect.center().y, label, -90 if upright else 0)

    # Mark the signal pins and name each edge by its port groups
    edges = collections.defaultdict(list)
    for name, x, y in sorted(design["pins"], key=lambda pin: (pin[1], pin[2], pin[0])):
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edges[min(gaps, key=gaps.get)].append((name, x, y))
    tick = font_px * 0.5
    painter.setPen(pen("#b00000", 1))
    for edge, pins in edges.items():
        groups = []
        for name, x, y in pins:
            point = at(x, y)
            dx, dy = {"west": (-tick, 0), "east": (tick, 0), "south": (0, tick), "north": (0, -tick)}[edge]
            painter.drawLine(pya.QLineF(point, pya.QPointF(point.x + dx, point.y + dy)))
            group = PORT_GROUPS.get(re.split(r"[_\[]", name)[0], re.split(r"[_\[]", name)[0])
            if group not in groups:
                groups.append(group)
        first, last = at(pins[0][1], pins[0][2]), at(pins[-1][1], pins[-1][2])
        middle = pya.QPointF((first.x + last.x) / 2, (first.y + last.y) / 2)
        offset = tick + font_px * 0.9
        label = ", ".join(groups)
        if edge == "west":
            text(middle.x - offset, middle.y, label, -90)
        elif edge == "east":
            text(middle.x + offset, middle.y, label, 90)
        else:
            text(middle.x, middle.y + (offset if edge == "south" else -offset), label)
        say(f"{len(pins)} pins on the {edge} edge: {label}")

    # Mark each spare group at the middle of its cells
    groups = collections.defaultdict(list)
    for name, component in components.items():
        match = re.match(r"spare_([a-z]+\d*_\d+)_", name)
        if match:
            box = place(component, macros, dbu)
            groups[match.group(1)].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    painter.setPen(pen("#000000", 1))
    painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
    marker = font_px * 0.55
    for points in groups.values():
        middle = at(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        painter.drawRect(pya.QRectF(middle.x - marker / 2, middle.y - marker / 2, marker, marker))
    say(f"{len(groups)} spare groups marked")

    # Mark the instances of the masters that the master pattern names, under the instance marks
    flavoured = set()
    if arguments.mark_master:
        try:
            master_pattern = re.compile(arguments.mark_master)
        except re.error as error:
            fail(f"cannot read the pattern {arguments.mark_master}: {error}")
        flavoured = {name for name, component in components.items() if master_pattern.fullmatch(component[0])}
        if not flavoured:
            fail(f"no instance has a master that matches {arguments.mark_master}")
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(pya.QColor(MASTER_MARK_COLOUR)))
        speck = max(1.5, font_px * 0.2)
        for name in sorted(flavoured):
            box = place(components[name], macros, dbu)
            middle = at((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            painter.drawEllipse(pya.QRectF(middle.x - speck / 2, middle.y - speck / 2, speck, speck))
        say(f"{len(flavoured)} instances marked as {arguments.mark_master_label}")

    # Mark the instances that the pattern names
    used = set()
    if arguments.mark:
        try:
            pattern = re.compile(arguments.mark)
        except re.error as error:
            fail(f"cannot read the pattern {arguments.mark}: {error}")
        used = {name for name in components if pattern.fullmatch(name.replace("\\", ""))}
        if not used:
            fail(f"no instance matches {arguments.mark}")
        painter.setPen(pen("#000000", 0.8))
        painter.setBrush(pya.QBrush(pya.QColor(MARK_COLOUR)))
        dot = font_px * 0.45
        for name in sorted(used):
            box = place(components[name], macros, dbu)
            middle = at((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            painter.drawEllipse(pya.QRectF(middle.x - dot / 2, middle.y - dot / 2, dot, dot))
        say(f"{len(used)} instances marked as {arguments.mark_label}")

    # Write the title and legend
    title = pya.QFont(font)
    title.setPixelSize(round(font_px * 1.25))
    title.setBold(True)
    painter.setFont(title)
    painter.setPen(pen("#000000", 1))
    painter.drawText(pya.QRectF(0, 0, width, font_px * 2.4), int(pya.Qt.AlignCenter),
                     f"{arguments.name or design['name']}, {(die[2] - die[0]) / dbu:.1f} x {(die[3] - die[1]) / dbu:.1f} µm die")
    painter.setFont(font)
    row = font_px * 1.6
    x = width - legend_width + font_px * 0.5
    y = top
    entries = [(unit, "cells") for unit in legend_units]
    entries += [("buffers, clock cells", "grey"), ("clock tree", "clock"), ("SRAM macro", "macro"), ("signal pins", "pin")]
    if groups:
        entries.append(("spare group", "spare"))
    if flavoured:
        entries.append((arguments.mark_master_label, "flavour"))
    if used:
        entries.append((arguments.mark_label, "used"))
    for label, kind in entries:
        swatch = pya.QRectF(x, y - font_px * 0.45, font_px * 1.2, font_px * 0.9)
        if kind == "cells" or kind == "grey":
            painter.fillRect(swatch, pya.QColor(colours.get(label, GREY)))
        elif kind == "macro":
            painter.setPen(pen("#000000", 1.2))
            painter.setBrush(pya.QBrush(pya.QColor("#eeeeee")))
            painter.drawRect(swatch)
        elif kind == "spare":
            painter.setPen(pen("#000000", 1))
            painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
            painter.drawRect(pya.QRectF(swatch.center().x - marker / 2, y - marker / 2, marker, marker))
        elif kind == "used":
            painter.setPen(pen("#000000", 0.8))
            painter.setBrush(pya.QBrush(pya.QColor(MARK_COLOUR)))
            painter.drawEllipse(pya.QRectF(swatch.center().x - font_px * 0.175, y - font_px * 0.175,
                                           font_px * 0.35, font_px * 0.35))
        elif kind == "flavour":
            painter.setPen(pya.QPen(pya.Qt.NoPen))
            painter.setBrush(pya.QBrush(pya.QColor(MASTER_MARK_COLOUR)))
            painter.drawEllipse(pya.QRectF(swatch.center().x - font_px * 0.12, y - font_px * 0.12,
                                           font_px * 0.24, font_px * 0.24))
        elif kind == "clock":
            painter.setPen(pen(CLOCK_COLOUR, 1.1))
            painter.drawLine(pya.QLineF(swatch.left, y, swatch.right, y))
        else:
            painter.setPen(pen("#b00000", 1))
            painter.drawLine(pya.QLineF(swatch.left, y, swatch.right, y))
        painter.setPen(pen("#000000", 1))
        painter.drawText(pya.QRectF(x + font_px * 1.7, y - font_px, legend_width, 2 * font_px),
                         int(pya.Qt.AlignVCenter) | int(pya.Qt.AlignLeft), label)
        y += row
    painter.end()

    # Write the picture
    if not image.save(arguments.out, "PNG"):
        fail(f"cannot write {arguments.out}")
    say(f"wrote {arguments.out}, {width} x {height} px")


def main():
    try:
        import pya
        inside = hasattr(pya, "QPainter")
    except ImportError:
        inside = False
    if inside:
        draw(parse_arguments(json.loads(globals()["script_arguments"])))
        return

    # Run again inside KLayout, whose Qt draws the picture, because the installed Pythons have no plotting library
    arguments = parse_arguments(sys.argv[1:])
    out_folder = os.path.dirname(os.path.abspath(arguments.out))
    if not os.path.isdir(out_folder):
        fail(f"no folder {out_folder}")
    klayout = os.environ.get("KLAYOUT", "klayout")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    command = [klayout, "-z", "-nc", "-rx", "-r", os.path.abspath(__file__),
               "-rd", "script_arguments=" + json.dumps(sys.argv[1:])]
    try:
        os.execvpe(klayout, command, environment)
    except OSError as error:
        fail(f"cannot run {klayout}: {error}")


main()
