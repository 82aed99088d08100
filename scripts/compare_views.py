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


def liberty_lines(text):
    """Each line with its numbers taken out, the numbers, and the group that it lies in."""
    stack = []
    rows = []
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith(("date", "comment")):
            continue
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if opened:
            stack.append([f"{opened.group(1)}({opened.group(2).strip()})", []])
        attribute = re.match(r"(related_pin|timing_type)\s*:\s*(.*?);?$", stripped)
        if attribute and stack:
            stack[-1][1].append(f"{attribute.group(1)} {attribute.group(2)}")
        where = " / ".join(name + (f" [{', '.join(attrs)}]" if attrs else "") for name, attrs in stack)
        numbers = [float(n) for n in NUMBER.findall(stripped)]
        rows.append((NUMBER.sub("#", stripped), numbers, where))
        for _ in range(stripped.count("}")):
            if stack:
                stack.pop()
    return rows


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="hand-off folder of the base")
    parser.add_argument("--changed", required=True, help="hand-off folder of the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    # The abstract
    base_lef = read(Path(args.base) / f"{args.top}.lef")
    changed_lef = read(Path(args.changed) / f"{args.top}.lef")
    if base_lef != changed_lef:
        for number, (a, b) in enumerate(zip(base_lef.splitlines(), changed_lef.splitlines()), 1):
            if a != b:
                fail(f"the LEF abstracts differ, first at line {number}: '{a.strip()}' against '{b.strip()}'")
        fail("the LEF abstracts differ in length")
    say(f"LEF abstract: the same file, {len(base_lef.splitlines())} lines")

    # Each corner's timing model
    for corner in args.corners:
        base_rows = liberty_lines(read(Path(args.base) / f"{args.top}_{corner}.lib"))
        changed_rows = liberty_lines(read(Path(args.changed) / f"{args.top}_{corner}.lib"))
        if len(base_rows) != len(changed_rows):
            fail(f"{corner}: the models have {len(base_rows)} and {len(changed_rows)} lines")
        largest = (0.0, "", "")
        changed = 0
        for (shape_a, numbers_a, where), (shape_b, numbers_b, _) in zip(base_rows, changed_rows):
            if shape_a != shape_b or len(numbers_a) != len(numbers_b):
                fail(f"{corner}: the models differ in structure at {where}: '{shape_a}' against '{shape_b}'")
            for a, b in zip(numbers_a, numbers_b):
                if a != b:
                    changed += 1
                    if abs(b - a) > largest[0]:
                        largest = (abs(b - a), where, f"{a:g} to {b:g}")
        if changed:
            say(f"{corner}: same cells, pins and arcs; {changed} numbers differ, the largest by {largest[0]:.6g} "
                f"({largest[2]}) in {largest[1]}")
        else:
            say(f"{corner}: the same model, every number equal")
    say("PASS")


if __name__ == "__main__":
    main()
