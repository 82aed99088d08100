#!/usr/bin/env python3
# Cell count and threshold mix

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def read_areas(paths):
    """Cell areas from Liberty files, plain or gzipped."""
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def flavour(master):
    found = re.search(r"_ASAP7_\w+?_(SL|L|R|SRAM)$", master)
    return FLAVOURS[found.group(1)] if found else None


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by kind and threshold flavour.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for the area")
    parser.add_argument("--max-slvt-percent", type=float, help="fail if SLVT cells exceed this share of standard cells")
    options = parser.parse_args()

    print(f"count_cells: reading {options.netlist}")
    text = Path(options.netlist).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    masters = collections.Counter(master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS)

    standard = {master: count for master, count in masters.items() if flavour(master)}
    macros = {master: count for master, count in masters.items() if not flavour(master)}
    physical = sum(count for master, count in standard.items() if PHYSICAL_ONLY.match(master))
    logic = {master: count for master, count in standard.items() if not PHYSICAL_ONLY.match(master)}
    total = sum(logic.values())
    by_flavour = collections.Counter()
    for master, count in logic.items():
        by_flavour[flavour(master)] += count
    flops = sum(count for master, count in logic.items() if re.match(r"(S?DFF|SDF)", master))
    gates = sum(count for master, count in logic.items() if master.startswith("ICG"))
    latches = sum(count for master, count in logic.items() if re.match(r"D[HL]L", master))

    rows = [("standard cells", total), ("flip-flops", flops), ("latches", latches), ("clock gates", gates),
            ("physical-only cells", physical), ("macros", sum(macros.values()))]
    for name in ("LVT", "RVT", "SLVT"):
        rows.append((f"{name} cells", by_flavour[name]))
    for name, value in rows:
        print(f"{name:24s} {value:8d}")
    for master, count in sorted(macros.items()):
        print(f"{'  ' + master:24s} {count:8d}")

    if options.liberty:
        areas = read_areas(options.liberty)
        missing = sorted(master for master in masters if master not in areas)
        cell_area = sum(areas.get(master, 0.0) * count for master, count in logic.items())
        macro_area = sum(areas.get(master, 0.0) * count for master, count in macros.items())
        print(f"{'standard cell area um2':24s} {cell_area:10.1f}")
        print(f"{'macro area um2':24s} {macro_area:10.1f}")
        if missing:
            print(f"count_cells: no area for {', '.join(missing)}")

    share = 100.0 * by_flavour["SLVT"] / total if total else 0.0
    print(f"{'SLVT share %':24s} {share:10.1f}")
    if options.max_slvt_percent is not None:
        if share > options.max_slvt_percent:
            print(f"count_cells: FAIL, SLVT share {share:.1f}% is over {options.max_slvt_percent:g}%")
            return 1
        print(f"count_cells: PASS, SLVT share {share:.1f}% is within {options.max_slvt_percent:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
