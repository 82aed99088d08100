#!/usr/bin/env python3
"""Decap and supply charge per cycle by unit."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"decap_charge: FAIL {message}")
    sys.exit(1)


def read_units(path):
    units = {}
    with path.open() as stream:
        for row in csv.DictReader(stream):
            units[row["instance"].replace("\\", "")] = row["unit"] or "none"
    if not units:
        fail(f"{path} holds no instance")
    return units


def read_decaps(path):
    decaps = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: unparsed line '{line}'")
        decaps[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]))
    if "total" not in decaps:
        fail(f"{path} has no total line")
    return decaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", type=Path, required=True, help="instance and unit table of the flow")
    parser.add_argument("--decaps", type=Path, required=True, help="decap report of the flow")
    parser.add_argument("--power", type=Path, required=True, help="sign-off's power by instance")
    parser.add_argument("--limits", type=Path, required=True, help="locked limits, for the SRAM power and clock")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.units, args.decaps, args.power, args.limits):
        if not path.is_file():
            fail(f"missing {path}")
    units = read_units(args.units)
    decaps = read_decaps(args.decaps)
    limits = tomllib.loads(args.limits.read_text())
    macro_mw = limits["power"]["macro_mw"]
    periods = [clock["period_ns"] for clock in limits["timing"]["clock"] if "clk" in clock["name"]]
    if len(periods) != 1:
        fail(f"{args.limits} gives clk {len(periods)} periods")
    period_ns = periods[0]

    # power of the peak window by unit, with each SRAM at its specified figure and spares apart
    power = {}
    spare_leakage = 0.0
    spare_count = 0
    macros = {}
    print(f"decap_charge: reading {args.power}")
    with args.power.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name, cell = row["instance"], row["cell"]
            if cell in macro_mw:
                macros[name] = cell
                continue
            if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
                continue
            total = float(row["total_w"])
            if name.startswith("spare_"):
                spare_leakage += float(row["leakage_w"])
                spare_count += 1
            if name not in units:
                fail(f"{name} is in the power report but has no unit")
            power[units[name]] = power.get(units[name], 0.0) + total
    if len(macros) != 10:
        fail(f"{len(macros)} SRAM macros in the power report, 10 expected")
    macro_power = sum(macro_mw[cell] for cell in macros.values()) * 1e-3

    rows = []
    for unit in sorted(set(power) | set(decaps) - {"total"}):
        count, area, fill = decaps.get(unit, (0, 0.0, 0.0))
        watts = power.get(unit, 0.0)
        rows.append((unit, count, area, watts * 1e3, watts * period_ns * 1e-9 / args.volts * 1e12))
    rows.append(("SRAM macros", 0, 0.0, macro_power * 1e3, macro_power * period_ns * 1e-9 / args.volts * 1e12))
    total_watts = sum(power.values()) + macro_power
    rows.append(("total", decaps["total"][0], decaps["total"][1], total_watts * 1e3,
                 total_watts * period_ns * 1e-9 / args.volts * 1e12))

    lines = [f"{'unit':<12} {'decaps':>7} {'decap_um2':>10} {'peak_mw':>8} {'charge_pc':>10}"]
    lines += [f"{unit:<12} {count:>7} {area:>10.1f} {mw:>8.2f} {pc:>10.2f}" for unit, count, area, mw, pc in rows]
    lines.append(f"charge per cycle at {args.volts} V and {period_ns} ns; spare cells and ties: {spare_count}, "
                 f"leakage {spare_leakage * 1e6:.2f} uW at the power corner {limits['power']['corner']}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
