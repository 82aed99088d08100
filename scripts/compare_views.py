#!/usr/bin/env python3
# Hand-off views of a metal-only change against the base's

import argparse
import re
import sys
from pathlib import Path

NAME = "compare_views"
USAGE = """
Compares the hand-off views of a change with those of its base: the LEF
abstract must be the same file, and each corner's Liberty timing model must
have the same cells, pins and arcs, whose numbers may differ. It reports the
largest change of any number in each corner's model, with the arc it belongs
to, and fails on a missing or unreadable file, a changed abstract or a
changed structure.
"""
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    print(f"{NAME}: FAIL, {text}", flush=True)
    sys.exit(1)


def read(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def floats(text):
    return [float(n) for n in NUMBER.findall(text)]


def liberty_arcs(text):
    """Every table of the model by where it stands (pin, arc and table), with its indices, and
    every numeric pin attribute. The writer names and sizes the table templates from the
    layout's own slews, so a table is found by its place, not by its template."""
    text = re.sub(r"\\\n", "", text)
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
        templates[name] = (floats(index_1.group(1)) if index_1 else [], floats(index_2.group(1)) if index_2 else [])
    tables = {}
    stack = []
    arc = None
    counts = {}
    for line in text.splitlines():
        stripped = line.strip()
        opened = re.match(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", stripped)
        if opened:
            stack.append([opened.group(1), opened.group(2), None, None])
            if opened.group(1) == "timing":
                arc = {"related_pin": "", "timing_type": "", "timing_sense": ""}
        kinds = [entry[0] for entry in stack]
        pin = next((entry[1] for entry in reversed(stack) if entry[0] in ("pin", "bus")), None)
        attribute = re.match(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", stripped)
        if attribute and arc is not None and attribute.group(1) in arc:
            arc[attribute.group(1)] = attribute.group(2)
        elif attribute and "cell" in kinds and pin and "timing" not in kinds and NUMBER.fullmatch(attribute.group(2).strip()):
            tables[(pin, attribute.group(1))] = ([], [], [[float(attribute.group(2))]])
        own_index = re.match(r"index_([12])\s*\(\s*\"([^\"]*)\"", stripped)
        if own_index and arc is not None and stack:
            stack[-1][2 if own_index.group(1) == "1" else 3] = floats(own_index.group(2))
        values = re.match(r"values\s*\((.*)\)", stripped)
        if values and arc is not None and stack:
            table, template = stack[-1][0], stack[-1][1]
            index_1, index_2 = templates.get(template, ([], []))
            index_1 = stack[-1][2] or index_1
            index_2 = stack[-1][3] or index_2
            rows = [floats(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
            key = (pin, arc["related_pin"], arc["timing_type"], arc["timing_sense"], table)
            counts[key] = counts.get(key, 0) + 1
            tables[key + (counts[key],)] = (index_1, index_2, rows)
        for _ in range(stripped.count("}")):
            if stack:
                kind = stack.pop()[0]
                if kind == "timing":
                    arc = None
    return tables


def table_points(table):
    """The index points of a table and its value at each."""
    index_1, index_2, rows = table
    if len(rows) == 1 and len(rows[0]) == 1:
        return [((0.0, 0.0), rows[0][0])]
    if len(rows) == 1:
        return [((x, 0.0), v) for x, v in zip(index_1, rows[0])]
    return [((x, y), v) for x, row in zip(index_1, rows) for y, v in zip(index_2, row)]


def lef_parts(text):
    """The abstract's pins by name, and the rest of the file without them."""
    pattern = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.S | re.M)
    pins = {match.group(1): match.group(0) for match in pattern.finditer(text)}
    return pins, pattern.sub("", text)


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="hand-off folder of the base")
    parser.add_argument("--changed", required=True, help="hand-off folder of the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--changed-models", help="file name stem of the change's timing models, when it is not the top's,"
                        " such as the models of another speed grade")
    parser.add_argument("--note-above", type=float, default=1.0, help="list pins whose values move by more than this")
    args = parser.parse_args()

    # The abstract: the same pins with the same shapes, and the same rest, in any order of pins
    base_lef = read(Path(args.base) / f"{args.top}.lef")
    changed_lef = read(Path(args.changed) / f"{args.top}.lef")
    base_pins, base_rest = lef_parts(base_lef)
    changed_pins, changed_rest = lef_parts(changed_lef)
    if not base_pins:
        fail("the base LEF has no pins")
    for name in sorted(set(base_pins) | set(changed_pins)):
        if name not in changed_pins or name not in base_pins:
            fail(f"the LEF abstracts differ: pin {name} is in one only")
        if base_pins[name] != changed_pins[name]:
            fail(f"the LEF abstracts differ at pin {name}")
    if base_rest != changed_rest:
        for number, (a, b) in enumerate(zip(base_rest.splitlines(), changed_rest.splitlines()), 1):
            if a != b:
                fail(f"the LEF abstracts differ outside the pins, first at '{a.strip()}' against '{b.strip()}'")
        fail("the LEF abstracts differ in length outside the pins")
    order = "in the same order" if list(base_pins) == list(changed_pins) else "in another order of pins"
    same = "the same file" if base_lef == changed_lef else f"the same content {order}"
    say(f"LEF abstract: {same}, {len(base_pins)} pins with the same shapes and the same obstructions")

    # Each corner's timing model: each table is compared at the index points that it shares with
    # the base's, since the writer picks the last index of a table from the layout's own slews
    for corner in args.corners:
        base_model = liberty_arcs(read(Path(args.base) / f"{args.top}_{corner}.lib"))
        changed_model = liberty_arcs(read(Path(args.changed) / f"{args.changed_models or args.top}_{corner}.lib"))
        if not base_model:
            fail(f"{corner}: no table read from the base model")
        if set(base_model) != set(changed_model):
            extra = sorted(set(base_model) ^ set(changed_model))
            fail(f"{corner}: the models have different pins or arcs, first {extra[0]}")
        largest = (0.0, None, "")
        differ = 0
        regridded = 0
        compared = 0
        skipped = 0
        over = {}
        by_table = {}
        for key, base_table in base_model.items():
            changed_table = changed_model[key]
            if (base_table[0], base_table[1]) != (changed_table[0], changed_table[1]):
                regridded += 1
            changed_points = dict(table_points(changed_table))
            for (x, y), a in table_points(base_table):
                if (x, y) not in changed_points:
                    skipped += 1
                    continue
                compared += 1
                b = changed_points[(x, y)]
                if abs(b - a) > 1e-9:
                    differ += 1
                    if abs(b - a) > args.note_above:
                        over[key[0]] = max(over.get(key[0], 0.0), abs(b - a))
                    if abs(b - a) > largest[0]:
                        largest = (abs(b - a), key, f"{a:g} to {b:.6g} at index {x:g}, {y:g}")
                    if len(key) > 4 and abs(b - a) > by_table.get(key[4], (0.0,))[0]:
                        by_table[key[4]] = (abs(b - a), key, f"{a:g} to {b:.6g} at index {x:g}, {y:g}")
        where = " ".join(str(k) for k in largest[1] if k != "") if largest[1] else ""
        say(f"{corner}: same pins and arcs, {len(base_model)} tables and attributes, {regridded} of them on other "
            f"indices; {compared} values compared at index points that both tables have, {skipped} not; "
            f"{differ} values differ" + (f", the largest by {largest[0]:.4g} ({largest[2]}) in {where}" if differ else ""))
        for table in sorted(by_table):
            move, key, text = by_table[table]
            say(f"{corner}: largest {table} change {move:.4g} ({text}) in " + " ".join(str(k) for k in key if k != ""))
        worst = sorted(over.items(), key=lambda item: -item[1])
        say(f"{corner}: {len(worst)} pins have a value that moved by more than {args.note_above:g}"
            + (": " + ", ".join(f"{name} {move:.3g}" for name, move in worst[:8]) if worst else ""))
    say("PASS")


if __name__ == "__main__":
    main()
