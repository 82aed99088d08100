#!/usr/bin/env python3
# Layer-by-layer GDS comparison

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

NAME = "compare_gds"

# Base layers of the ASAP7 kit, by the names that asap7.lyp gives them (asap7.lyt for
# poly and V0.label), with their GDS numbers. The standard cells draw well, fin, P_SUB.pin,
# Gate, GCut, Active, Nselect, Pselect, LIG, LISD, V0, SDT, SLVT, LVT, SRAMVT and BOUNDARY.
# A metal-only change leaves every layer here as it is.
BASE_LAYERS = {
    "well": (1, 0),
    "well.pin": (1, 251),
    "fin": (2, 0),
    "P_SUB.pin": (3, 251),
    "Gate": (7, 0),
    "Gate.label": (7, 2),
    "Gate.net": (7, 3),
    "Gate.pin": (7, 251),
    "Dummy": (8, 0),
    "poly": (9, 0),
    "GCut": (10, 0),
    "Active": (11, 0),
    "Nselect": (12, 0),
    "Pselect": (13, 0),
    "LIG": (16, 0),
    "LIG.label": (16, 2),
    "LIG.net": (16, 3),
    "LIG.blockage": (16, 4),
    "LIG.pin": (16, 251),
    "LISD": (17, 0),
    "LISD.label": (17, 2),
    "LISD.net": (17, 3),
    "LISD.blockage": (17, 4),
    "LISD.pin": (17, 251),
    "V0": (18, 0),
    "V0.blockage": (18, 4),
    "V0.pin": (18, 251),
    "V0.label": (29, 0),
    "SDT": (88, 0),
    "SDT.blockage": (88, 4),
    "SLVT": (97, 0),
    "LVT": (98, 0),
    "SRAMDRC": (99, 0),
    "BOUNDARY": (100, 0),
    "SRAMVT": (110, 0),
}

# Die outline and text markers, which a metal-only change keeps as well
MARKER_LAYERS = {
    "TEXT": (101, 0),
    "Die_Area": (235, 5),
    "DIEAREA": (235, 0),
}

# Signal and power metal with its vias, M1 to M9 and V1 to V9, in every purpose
METAL = re.compile(r"[MV][1-9]")

PURPOSES = {"drawing": "", "pin": ".pin", "label": ".label", "net": ".net", "blockage": ".blockage"}


class InputError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def numbers(pair):
    return f"{pair[0]}/{pair[1]}"


def base_name(name):
    return name.split(".")[0]


def layer_class(name):
    if name in BASE_LAYERS:
        return "base"
    if name in MARKER_LAYERS:
        return "marker"
    if METAL.fullmatch(base_name(name)):
        return "metal"
    return None


def parse_pair(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*(@\d+)?\s*", text)
    return (int(match.group(1)), int(match.group(2))) if match else None


# Name a layer of the .lyp ("19 / 0 M1 drawing") as M1, M1.pin, M1.label and so on
def lyp_name(text):
    words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", text).split()
    if not words:
        return None
    purpose = words[-1].lower()
    if len(words) > 1 and purpose in PURPOSES:
        return "_".join(words[:-1]) + PURPOSES[purpose]
    return "_".join(words)


def lefdef_name(text):
    layer, _, purpose = text.partition(".")
    return layer + ("." + purpose.lower() if purpose else "")


# Read the kit's layer names: the .lyp first, then the LEF/DEF map and the
# connectivity symbols of the .lyt for numbers that the .lyp leaves unnamed.
def read_kit_map(tech):
    try:
        technology = ElementTree.parse(tech).getroot()
        properties_file = technology.findtext("layer-properties_file")
        properties = ElementTree.parse(Path(tech).parent / properties_file).getroot()
    except (OSError, ElementTree.ParseError, TypeError) as error:
        raise InputError(f"can't read the kit's layer map from {tech}: {error}")

    kit = {}
    for entry in properties.iter("properties"):
        pair = parse_pair(entry.findtext("source") or "")
        name = lyp_name(entry.findtext("name") or "")
        if pair and name:
            kit.setdefault(pair, name)

    for text in technology.findall("reader-options/lefdef/layer-map"):
        for name, pair_text in re.findall(r"'([^':]+?)\s*:\s*([0-9/ ]+)'", text.text or ""):
            pair = parse_pair(pair_text)
            if pair:
                kit.setdefault(pair, lefdef_name(name.strip()))

    for symbol in technology.findall("connectivity/symbols"):
        match = re.fullmatch(r"\s*(\w+)\s*=\s*'([^']*)'\s*", symbol.text or "")
        pair = parse_pair(match.group(2)) if match else None
        if pair:
            kit.setdefault(pair, match.group(1))

    if not kit:
        raise InputError(f"the kit's layer map in {tech} names no layer")
    say(f"read {len(kit)} layer names from {Path(tech).parent / properties_file} and {tech}")
    return kit, Path(tech).parent / properties_file


# Hold the written tables to the kit, so that a kit with other numbers or new layers stops here
def check_tables(kit):
    for table in (BASE_LAYERS, MARKER_LAYERS):
        for name, pair in table.items():
            if kit.get(pair) != name:
                raise InputError(f"the kit's layer map names {numbers(pair)} {kit.get(pair) or 'nothing'}, "
                                 f"where {name} is expected")
    unclassified = sorted(f"{name} ({numbers(pair)})" for pair, name in kit.items() if not layer_class(name))
    if unclassified:
        raise InputError(f"the kit's layer map has layers with no class here: {', '.join(unclassified)}")


def read_gds(path, label, options):
    if not Path(path).is_file():
        raise InputError(f"no GDS file {path}")
    started = time.monotonic()
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise InputError(f"can't read {path}: {error}")
    say(f"read {label} {path}: {layout.cells()} cells, {len(layout.layer_indexes())} layers "
        f"({time.monotonic() - started:.1f} s)")
    return layout


def top_cell(layout, path, wanted):
    tops = [cell.name for cell in layout.top_cells()]
    if wanted:
        cell = layout.cell(wanted)
        if cell is None:
            raise InputError(f"{path} has no cell {wanted}")
        if wanted not in tops:
            raise InputError(f"{wanted} is not a top cell in {path}")
        others = sorted(name for name in tops if name != wanted)
        if others:
            say(f"{path} has other top cells, which are not compared: {', '.join(others[:5])}")
        return cell
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells ({', '.join(tops[:5])}), name one with --top")
    return layout.top_cell()


# Count how often each cell is placed in the flattened top, arrays included
def placements(layout, top):
    count = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        times = count.get(index, 0)
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            count[instance.cell_index] += times * size
    return count


# Count the flattened shapes and texts of a layer from the placements of each cell
def flat_counts(layout, count, layer):
    shapes_total = 0
    texts_total = 0
    for index, times in count.items():
        shapes = layout.cell(index).shapes(layer)
        if shapes.is_empty():
            continue
        texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
        shapes_total += times * (shapes.size() - texts)
        texts_total += times * texts
    return shapes_total, texts_total


def flat_texts(top, layer, expected):
    if not expected:
        return Counter()
    texts = db.Texts(top.begin_shapes_rec(layer))
    return Counter((text.string, text.x, text.y) for text in texts.each())


# XOR the flattened shapes tile by tile, then merge the pieces that the tile borders cut
def xor_layer(top_a, layer_a, top_b, layer_b, dbu, tile_um, threads):
    processor = db.TilingProcessor()
    processor.input("a", top_a.begin_shapes_rec(layer_a))
    processor.input("b", top_b.begin_shapes_rec(layer_b))
    result = db.Region()
    processor.output("result", result)
    processor.dbu = dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("_output(result, a ^ b)")
    processor.execute(f"{NAME} XOR")
    return result.merged()


def main():
    parser = argparse.ArgumentParser(
        description="Compare two merged GDS files layer by layer and fail on a change below M1.")
    parser.add_argument("--base", required=True, help="GDS of the released layout (A)")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout (B)")
    parser.add_argument("--top", default="captiva_bq", help="top cell of both files")
    parser.add_argument("--out", help="report file, written as well as printed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=20.0, help="tile edge of the XOR")
    parser.add_argument("--tech", help="KLayout technology of the kit, by default "
                        "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt")
    parser.add_argument("--allowed-layers", help="metal layers that may change, such as 'M2 V2 M3'; "
                        "a change on any other layer fails as well")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        report, failed = compare(args)
    except InputError as error:
        say(f"FAIL, input: {error}")
        return 1
    except RuntimeError as error:
        say(f"FAIL, KLayout stopped: {error}")
        return 1

    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(report)
        say(f"wrote {args.out}")
    print(report, end="", flush=True)
    peak_mb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    say(f"took {time.monotonic() - started:.0f} s, peak memory {peak_mb:.0f} MB")
    if failed:
        say(f"FAIL, {failed}")
        return 1
    say("PASS")
    return 0


def compare(args):
    if args.threads < 1:
        raise InputError("--threads must be at least 1")
    if args.tile_um <= 0:
        raise InputError("--tile-um must be positive")

    # map and check the kit's layers
    tech = args.tech or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                     "platforms/asap7/KLayout/asap7.lyt")
    kit, properties_file = read_kit_map(tech)
    check_tables(kit)
    names = {name: pair for pair, name in kit.items()}

    # check the allowed layers
    allowed = set()
    if args.allowed_layers is not None:
        allowed = set(args.allowed_layers.replace(",", " ").split())
        if not allowed:
            raise InputError("--allowed-layers names no layer")
        for name in sorted(allowed):
            known = name in names or any(base_name(other) == name for other in names)
            if not known:
                raise InputError(f"--allowed-layers names {name}, which the kit's layer map does not have")
            if not METAL.fullmatch(base_name(name)):
                raise InputError(f"--allowed-layers names {name}, which is not a metal or via layer")

    # read both files with the kit's reader options
    technology = db.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    layout_a = read_gds(args.base, "A", options)
    layout_b = read_gds(args.changed, "B", options)
    top_a = top_cell(layout_a, args.base, args.top)
    top_b = top_cell(layout_b, args.changed, args.top)
    if top_a.name != top_b.name:
        raise InputError(f"the top cells differ: {top_a.name} in A, {top_b.name} in B")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise InputError(f"the database units differ: {layout_a.dbu} um in A, {layout_b.dbu} um in B")
    dbu = layout_a.dbu

    # map every GDS layer of both files to the kit
    pairs = set()
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    unknown = sorted(pair for pair in pairs if pair not in kit)
    if unknown:
        raise InputError(f"GDS layers that the kit's layer map does not name: {', '.join(map(numbers, unknown))}")
    unmapped = sorted(kit[pair] for pair in pairs if not layer_class(kit[pair]))
    if unmapped:
        raise InputError(f"layers with no class here: {', '.join(unmapped)}")
    say(f"{len(pairs)} GDS layers, all named by the kit")

    # count placements for the flat shape counts
    count_a = placements(layout_a, top_a)
    count_b = placements(layout_b, top_b)
    say(f"{sum(count_a.values()) - 1} placements under {top_a.name} in A, {sum(count_b.values()) - 1} in B")

    # compare every layer
    rows = []
    order = {"base": 0, "metal": 1, "marker": 2}
    for pair in sorted(pairs, key=lambda pair: (order[layer_class(kit[pair])], pair)):
        name = kit[pair]
        layer_started = time.monotonic()
        info = db.LayerInfo(*pair)
        index_a = layout_a.find_layer(info)
        index_b = layout_b.find_layer(info)
        if index_a is None:
            index_a = layout_a.insert_layer(info)
        if index_b is None:
            index_b = layout_b.insert_layer(info)

        shapes_a, text_count_a = flat_counts(layout_a, count_a, index_a)
        shapes_b, text_count_b = flat_counts(layout_b, count_b, index_b)
        difference = xor_layer(top_a, index_a, top_b, index_b, dbu, args.tile_um, args.threads)
        changed = difference.count()
        area = difference.area() * dbu * dbu
        texts_a = flat_texts(top_a, index_a, text_count_a)
        texts_b = flat_texts(top_b, index_b, text_count_b)
        texts_changed = sum((texts_a - texts_b).values()) + sum((texts_b - texts_a).values())

        row = {
            "name": name, "pair": pair, "class": layer_class(name),
            "shapes_a": shapes_a, "shapes_b": shapes_b, "changed": changed, "area": area,
            "texts_a": sum(texts_a.values()), "texts_b": sum(texts_b.values()), "texts_changed": texts_changed,
        }
        row["mask"] = changed > 0
        row["differs"] = changed > 0 or texts_changed > 0 or shapes_a != shapes_b
        rows.append(row)
        say(f"{name} ({numbers(pair)}): {shapes_a} shapes in A, {shapes_b} in B, {changed} changed polygons, "
            f"{area:.4f} um2, {texts_changed} changed texts ({time.monotonic() - layer_started:.1f} s)")

    # judge each layer
    failures = []
    for row in rows:
        label = f"{row['name']} ({numbers(row['pair'])})"
        what = (f"{row['changed']} changed polygons, {row['area']:.4f} um2, {row['texts_changed']} changed texts, "
                f"{row['shapes_a']} shapes in A and {row['shapes_b']} in B")
        row["result"] = "same" if not row["differs"] else ("changed" if row["mask"] else "texts or count")
        if not row["differs"]:
            continue
        if row["class"] == "base":
            row["result"] = "FAIL base"
            say(f"FAIL base layer {label}: {what}")
            failures.append(row)
        elif row["class"] == "marker":
            row["result"] = "FAIL marker"
            say(f"FAIL marker layer {label}: {what}")
            failures.append(row)
        elif allowed and row["name"] not in allowed and base_name(row["name"]) not in allowed:
            row["result"] = "FAIL not allowed"
            say(f"FAIL layer {label} is not among the allowed layers: {what}")
            failures.append(row)

    failed_base = sorted(row["name"] for row in failures if row["class"] == "base")
    failed_marker = sorted(row["name"] for row in failures if row["class"] == "marker")
    failed_other = sorted(row["name"] for row in failures if row["class"] == "metal")
    say(f"failed base layers: {' '.join(failed_base) or 'none'}")

    report = write_report(args, tech, properties_file, rows, allowed, top_a.name, dbu,
                          sum(count_a.values()) - 1, sum(count_b.values()) - 1)
    reasons = []
    if failed_base:
        reasons.append(f"changes on base layers below M1: {', '.join(failed_base)}")
    if failed_marker:
        reasons.append(f"changes on marker layers: {', '.join(failed_marker)}")
    if failed_other:
        reasons.append(f"changes on layers outside the allowed list: {', '.join(failed_other)}")
    return report, "; ".join(reasons)


def write_report(args, tech, properties_file, rows, allowed, top, dbu, placed_a, placed_b):
    lines = [
        f"GDS comparison of {top}",
        "",
        f"A (base)     {args.base}",
        f"B (changed)  {args.changed}",
        f"layer map    {properties_file} and {tech}",
        f"database unit {dbu} um, {placed_a} placements under {top} in A, {placed_b} in B",
        "",
        "Comparisons run:",
        "  top cell name and database unit of both files",
        "  every GDS layer of both files named by the kit's layer map and given a class",
        f"  per layer, XOR of the flattened, merged polygons, boxes and paths of A and B "
        f"({args.tile_um:g} um tiles, {args.threads} threads)",
        "  per layer that holds texts, flattened texts compared by string and position",
        "  per layer, count of flattened polygons, boxes and paths in A and in B",
        "Not compared: cell names, instance names and properties, cells that the top cell does not place.",
        "",
        "Shapes are the polygons, boxes and paths of the flattened top cell, each placement counted.",
        "Changed is the number of polygons in the merged XOR of A and B, each an area drawn in one",
        "file and not the other. Area is the area of that XOR.",
        "Base layers (below M1) and marker layers must not differ at all. A change on M1 and above is",
        "reported" + (", and fails on a layer outside the allowed list." if allowed else ", not failed."),
        "",
    ]
    header = ("layer", "gds", "class", "shapes A", "shapes B", "changed", "area um2",
              "texts A", "texts B", "texts changed", "result")
    table = [header]
    for row in rows:
        table.append((row["name"], numbers(row["pair"]), row["class"], str(row["shapes_a"]), str(row["shapes_b"]),
                      str(row["changed"]), f"{row['area']:.4f}", str(row["texts_a"]), str(row["texts_b"]),
                      str(row["texts_changed"]), row["result"]))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        cells = [text.ljust(width) if column < 3 or column == len(header) - 1 else text.rjust(width)
                 for column, (text, width) in enumerate(zip(line, widths))]
        lines.append("  ".join(cells).rstrip())

    masks = [row["name"] for row in rows if row["mask"] and "." not in row["name"]]
    purposes = [row["name"] for row in rows if row["mask"] and "." in row["name"]]
    others = [row["name"] for row in rows if row["differs"] and not row["mask"]]
    lines += [
        "",
        f"Changed layers (mask list): {', '.join(masks) if masks else 'none'}",
        f"Changed pin, label and blockage layers: {', '.join(purposes) if purposes else 'none'}",
        f"Layers with only texts or shape counts changed: {', '.join(others) if others else 'none'}",
    ]
    if allowed:
        lines.append(f"Allowed layers: {' '.join(sorted(allowed))}")
    if any(row["name"] == "M1" and row["mask"] for row in rows):
        lines.append("M1 is drawn by the cells and by the router, so check that its change lies in the routing.")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
