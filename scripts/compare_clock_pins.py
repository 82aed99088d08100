#!/usr/bin/env python3
# Clock pin comparison of two layouts

import argparse
import csv
import math
import sys
from pathlib import Path

NAME = "compare_clock_pins"
HEADER = ["pin", "clock", "rise_arrival_ps", "fall_arrival_ps", "rise_slew_ps", "fall_slew_ps"]
FIGURES = HEADER[2:]
KINDS = {"rise_arrival_ps": "arrival", "fall_arrival_ps": "arrival", "rise_slew_ps": "slew", "fall_slew_ps": "slew"}
LISTED = 20


class TableError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read_table(path):
    try:
        with path.open(newline="") as stream:
            rows = list(csv.reader(stream))
    except FileNotFoundError:
        raise TableError(f"{path} is missing")
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise TableError(f"{path} cannot be read: {error}")
    if not rows:
        raise TableError(f"{path} is empty")
    if rows[0] != HEADER:
        raise TableError(f"{path}: the header is '{','.join(rows[0])}', not '{','.join(HEADER)}'")

    # Read the rows, refusing blanks, text and duplicates
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            raise TableError(f"{path}:{number}: {len(row)} fields, not {len(HEADER)}")
        pin, clock = row[0].strip(), row[1].strip()
        if not pin or not clock:
            raise TableError(f"{path}:{number}: no pin or no clock")
        try:
            values = [float(field) for field in row[2:]]
        except ValueError:
            raise TableError(f"{path}:{number}: {pin} ({clock}) has a figure that is not a number: {','.join(row[2:])}")
        if not all(math.isfinite(value) for value in values):
            raise TableError(f"{path}:{number}: {pin} ({clock}) has a figure that is not finite")
        if (pin, clock) in table:
            raise TableError(f"{path}:{number}: {pin} ({clock}) appears twice")
        table[(pin, clock)] = dict(zip(FIGURES, values))
    if not table:
        raise TableError(f"{path} holds no pins")
    return table


def describe(move):
    size, pin, clock, figure = move
    if pin is None:
        return "0.000 ps (none moved)"
    return f"{size:+.3f} ps at {pin} ({clock}, {figure})"


def pins(count):
    return f"{count} pin" if count == 1 else f"{count} pins"


def compare(run, base, changed, tolerance):
    problems = []

    # List the pins on one side only
    only_base = sorted(base.keys() - changed.keys())
    only_changed = sorted(changed.keys() - base.keys())
    for side, keys in (("missing from the changed layout", only_base), ("missing from the base", only_changed)):
        for pin, clock in keys[:LISTED]:
            say(f"  {run}: {pin} ({clock}) is {side}")
        if keys:
            problems.append(f"{pins(len(keys))} {side}")

    # Measure the moves of the common pins
    largest = {"arrival": (0.0, None, None, None), "slew": (0.0, None, None, None)}
    over = []
    common = sorted(base.keys() & changed.keys())
    for pin, clock in common:
        for figure in FIGURES:
            move = round(changed[(pin, clock)][figure] - base[(pin, clock)][figure], 9)
            kind = KINDS[figure]
            if abs(move) > abs(largest[kind][0]):
                largest[kind] = (move, pin, clock, figure)
            if abs(move) > tolerance:
                over.append((abs(move), move, pin, clock, figure))
    over.sort(key=lambda entry: (-entry[0], entry[2], entry[3], entry[4]))
    for _, move, pin, clock, figure in over[:LISTED]:
        base_value = base[(pin, clock)][figure]
        say(f"  {run}: {pin} ({clock}) {figure} moved {move:+.3f} ps, from {base_value:.3f} to {base_value + move:.3f} ps")
    if over:
        moved_pins = len({(pin, clock) for _, _, pin, clock, _ in over})
        problems.append(f"{pins(moved_pins)} moved by more than {tolerance} ps")

    say(f"{run}: {pins(len(common))} compared, largest arrival move {describe(largest['arrival'])}, "
        f"largest slew move {describe(largest['slew'])}")
    return len(common), largest, problems


def main():
    parser = argparse.ArgumentParser(description="Compares the clock pin tables of the clock report on two layouts, "
                                     "one file for each corner and mode (for example SS-func.csv).")
    parser.add_argument("--base", type=Path, required=True, help="folder of the base layout's tables")
    parser.add_argument("--changed", type=Path, required=True, help="folder of the changed layout's tables")
    parser.add_argument("--tolerance-ps", type=float, required=True, help="largest allowed move of an arrival or slew")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    # Check the arguments
    if not (math.isfinite(args.tolerance_ps) and args.tolerance_ps >= 0):
        say(f"FAIL, the tolerance {args.tolerance_ps} ps is not a number of ps")
        sys.exit(1)
    if args.base.resolve() == args.changed.resolve():
        say(f"FAIL, the base and the changed layout are both {args.base}")
        sys.exit(1)
    say(f"base {args.base}, changed {args.changed}, tolerance {args.tolerance_ps} ps")

    # Compare each corner and mode
    failed = []
    total = 0
    overall = {"arrival": (0.0, None, None, None), "slew": (0.0, None, None, None)}
    runs = [f"{corner}-{mode}" for corner in args.corners for mode in args.modes]
    for run in runs:
        try:
            base = read_table(args.base / f"{run}.csv")
            changed = read_table(args.changed / f"{run}.csv")
        except TableError as error:
            say(f"{run}: FAIL, {error}")
            failed.append(f"{run} not compared")
            continue
        count, largest, problems = compare(run, base, changed, args.tolerance_ps)
        total += count
        for kind in overall:
            if abs(largest[kind][0]) > abs(overall[kind][0]):
                overall[kind] = largest[kind]
        if problems:
            say(f"{run}: FAIL, {', '.join(problems)}")
            failed.append(f"{run} {', '.join(problems)}")

    # Print the verdict
    summary = (f"{len(runs)} corners and modes, {pins(total)} compared, "
               f"largest arrival move {describe(overall['arrival'])}, largest slew move {describe(overall['slew'])}, "
               f"tolerance {args.tolerance_ps} ps")
    if failed:
        say(f"FAIL, {len(failed)} of {len(runs)} corners and modes: {'; '.join(failed)}; {summary}")
        sys.exit(1)
    say(f"PASS, {summary}")


if __name__ == "__main__":
    main()
