#!/usr/bin/env python3
# Clock pin tables with one slew shifted

import argparse
import csv
import shutil
import sys
from pathlib import Path

NAME = "shift_slew"


def fail(text):
    print(f"{NAME}: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copies the clock pin tables of one layout and shifts the rising "
                                     "slew of one pin in one of them.")
    parser.add_argument("source", type=Path, help="folder of the tables to copy")
    parser.add_argument("target", type=Path, help="folder to write")
    parser.add_argument("--run", default="SS-func", help="corner and mode of the table to change")
    parser.add_argument("--pin", help="pin to shift; the one with the largest rising slew by default")
    parser.add_argument("--shift-ps", type=float, default=1.0)
    args = parser.parse_args()

    # Copy every table
    tables = sorted(args.source.glob("*.csv"))
    if not tables:
        fail(f"{args.source} holds no tables")
    args.target.mkdir(parents=True, exist_ok=True)
    for table in tables:
        shutil.copyfile(table, args.target / table.name)
    print(f"{NAME}: copied {len(tables)} tables from {args.source} to {args.target}")

    # Pick the pin
    changed = args.target / f"{args.run}.csv"
    if not changed.is_file():
        fail(f"no table {changed.name} in {args.source}")
    with changed.open(newline="") as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2 or "rise_slew_ps" not in rows[0]:
        fail(f"{changed} has no rise_slew_ps column or no rows")
    column = rows[0].index("rise_slew_ps")
    pin = args.pin or max(rows[1:], key=lambda row: float(row[column]))[0]

    # Shift its slew in every row of the pin
    shifted = 0
    for row in rows[1:]:
        if row[0] == pin:
            before = float(row[column])
            row[column] = f"{before + args.shift_ps:.3f}"
            shifted += 1
    if not shifted:
        fail(f"no pin {pin} in {changed}")
    with changed.open("w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)
    print(f"{NAME}: shifted {pin} rise_slew_ps in {changed.name} by {args.shift_ps:+.3f} ps, "
          f"from {before:.3f} to {before + args.shift_ps:.3f} ps")


if __name__ == "__main__":
    main()
