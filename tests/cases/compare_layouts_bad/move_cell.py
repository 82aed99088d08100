#!/usr/bin/env python3
# Routed layout with one cell moved by one site

import argparse
import re
import sys
from pathlib import Path

NAME = "move_cell"
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
PLACEMENT = re.compile(r"\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(text):
    print(f"{NAME}: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copies a DEF with one placed standard cell moved east by one site.")
    parser.add_argument("source", type=Path, help="routed DEF")
    parser.add_argument("target", type=Path, help="copy to write")
    parser.add_argument("--cell", help="instance to move, as the DEF spells it; "
                        "the first placed cell that is not a filler, decap or tap by default")
    parser.add_argument("--site-um", type=float, default=0.054, help="site width in um")
    args = parser.parse_args()

    print(f"{NAME}: copying {args.source} to {args.target}")
    units = None
    inside = False
    moved = None
    with args.source.open() as source, args.target.open("w") as target:
        for line in source:

            # Read the database unit before any coordinate
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False

            # Shift the chosen cell's origin by one site
            if inside and moved is None and line.lstrip().startswith("- "):
                fields = line.split()
                name, master = fields[1], fields[2]
                wanted = name == args.cell if args.cell else not master.startswith(PHYSICAL_ONLY)
                found = PLACEMENT.search(line)
                if wanted and not found:
                    fail(f"{name} is not PLACED on one line: {line.strip()}")
                if wanted:
                    if units is None:
                        fail("no UNITS DISTANCE MICRONS before the components")
                    step = round(args.site_um * units)
                    x, y = int(found.group(1)), int(found.group(2))
                    line = line[:found.start()] + f"+ PLACED ( {x + step} {y} )" + line[found.end():]
                    moved = (name, master, x, y, x + step)
            target.write(line)

    if moved is None:
        fail(f"no cell {args.cell} in the components" if args.cell else "no placed standard cell in the components")
    name, master, x, y, new_x = moved
    print(f"{NAME}: moved {name} ({master}) from ( {x} {y} ) to ( {new_x} {y} ), "
          f"{(new_x - x) / units:.3f} um east")


if __name__ == "__main__":
    main()
