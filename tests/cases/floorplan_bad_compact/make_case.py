#!/usr/bin/env python3
"""Floorplan check case of the compact derivative, cut from its placed layout."""

import argparse
import csv
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import make_bumps  # noqa: E402

FLIPPED_MACRO = "u_bank1.u_macro"
MOVED_PIN = "qry_valid"
LONG_CHAIN = 5
KEPT_PINS = ["clk", "rst_n", "scan_en", "pt_valid", "pt_ready", "qry_valid", "qry_ready", "grp_valid",
             "grp_ready", "apb_pclk", "apb_presetn", "apb_psel"] + \
            [f"scan_{way}[{index}]" for index in range(8) for way in ("in", "out")]
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
SYNCHRONISER = re.compile(r"sync.*stage|stage1_q")


def section(text, name):
    return re.search(rf"^{name}\s+\d+\s*;\n(.*?)^END\s+{name}", text, re.M | re.S).group(1)


def statements(body):
    return [entry.strip() for entry in re.split(r";\s*\n", body) if entry.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, default=ROOT / "build/compact/pnr/results",
                        help="the derivative's placement results")
    args = parser.parse_args()

    text = (args.results / "4_place.def").read_text()
    width, height = (int(value) for value in re.search(r"DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text).groups())
    print(f"make_case: cutting {args.results / '4_place.def'}, die {width / 1000:g} x {height / 1000:g} um")

    # add one 2.16 um row to the die, which takes it over the derivative's die area goal
    tall = height + 2160
    units = "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN captiva_bq ;\nUNITS DISTANCE MICRONS 1000 ;\n"

    # index the components by name, keeping their DEF spelling
    components = {}
    for entry in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            components[match.group(1).replace("\\", "")] = match.groups()

    # Pick two flops a chain, four on one, from the core clock's flops. Keep them off the mirrored
    # bank's east side below the bank above it, since the bank's pin strip moves there.
    with (args.results / "scan_chains.csv").open() as handle:
        rows = list(csv.DictReader(handle))
    flipped_x = int(components[FLIPPED_MACRO][3])
    north_y = int(components[FLIPPED_MACRO.replace("bank1", "bank3")][4])
    chains = {}
    for row in rows:
        _, _, _, x, y, _ = components[row["instance"]]
        if row["clock"] == "clk" and row["cell"].startswith("SDFH") and not SYNCHRONISER.search(row["instance"]) \
                and not (int(x) >= flipped_x and int(y) < north_y):
            chains.setdefault(int(row["chain"]), []).append(row)
    picked = {}
    for index in range(8):
        middle = len(chains[index]) // 2
        picked[index] = chains[index][middle:middle + (4 if index == LONG_CHAIN else 2)]
    flops = [row["instance"] for chain in picked.values() for row in chain]

    # keep the rows under the picked flops and the taps on them
    row_lines = []
    row_spans = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;$", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        if any(int(components[name][4]) == y and x <= int(components[name][3]) < x + count * step for name in flops):
            row_lines.append(match.group(0))
            row_spans.append((x, x + count * step, y))
    taps = sorted(name for name, (_, master, _, x, y, _) in components.items() if master.startswith("TAPCELL")
                  and any(low <= int(x) < high and int(y) == row_y for low, high, row_y in row_spans))

    # mirror one bank
    macros = sorted(name for name in components if name.endswith(".u_macro"))
    component_lines = []
    for name in macros + flops + taps:
        spelled, master, status, x, y, orient = components[name]
        if name == FLIPPED_MACRO:
            orient = MIRROR[orient]
        component_lines.append(f"    - {spelled} {master} + {status} ( {x} {y} ) {orient} ;")

    # move the north pins to the taller die's edge and one west stream pin to the east edge
    pin_lines = []
    for entry in statements(section(text, "PINS")):
        name = entry.split()[1]
        if name not in KEPT_PINS:
            continue
        x, y = (int(value) for value in re.search(r"(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)", entry).groups())
        if name == MOVED_PIN:
            x = width - x
        if y > height - 1000:
            y += tall - height
        entry = re.sub(r"(PLACED|FIXED)\s+\(\s*\d+\s+\d+\s*\)", rf"\1 ( {x} {y} )", entry)
        pin_lines.append("    " + entry + " ;")

    # copy the grid's M9 straps
    straps = {}
    for entry in statements(section(text, "SPECIALNETS")):
        net = entry.split()[1]
        straps[net] = re.findall(r"M9 \d+ \+ SHAPE STRIPE \( \d+ \d+ \) \( \d+ \d+ \)", entry)
    special_lines = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        special_lines.append(f"    - {net} ( * {net} ) + USE {use}\n      + ROUTED "
                             + "\n      NEW ".join(straps[net]) + " ;")

    # stitch each chain from its scan_in pin through its flops to its scan_out pin
    net_lines = []
    for index, chain in picked.items():
        spelled = [components[row["instance"]][0] for row in chain]
        net_lines.append(f"    - scan_in[{index}] ( PIN scan_in[{index}] ) ( {spelled[0]} SI ) + USE SIGNAL ;")
        for position in range(1, len(spelled)):
            net_lines.append(f"    - chain{index}_{position} ( {spelled[position - 1]} QN ) ( {spelled[position]} SI ) + USE SIGNAL ;")
        net_lines.append(f"    - scan_out[{index}] ( PIN scan_out[{index}] ) ( {spelled[-1]} QN ) + USE SIGNAL ;")

    # write the placed layout
    note = "# Generated by tests/cases/floorplan_bad_compact/make_case.py from the compact derivative's placement."
    faults = (f"# Faults planted on purpose: the die one 2.16 um row taller ({width / 1000:g} x {tall / 1000:g} um, "
              f"{width * tall / 1e6:,.0f} um2),\n# {FLIPPED_MACRO} mirrored so that its pins face east, {MOVED_PIN} "
              f"on the east edge and chain {LONG_CHAIN} four flops long\n# against two elsewhere. floorplan.def "
              "holds the macros and these flops alone, under the derivative's\n# starting utilisation, and bumps.csv "
              "has three bumps a rail.\n")
    placed = [note, faults + units + f"DIEAREA ( 0 0 ) ( {width} {tall} ) ;", *row_lines,
              f"COMPONENTS {len(component_lines)} ;", *component_lines, "END COMPONENTS",
              f"PINS {len(pin_lines)} ;", *pin_lines, "END PINS",
              "SPECIALNETS 2 ;", *special_lines, "END SPECIALNETS",
              f"NETS {len(net_lines)} ;", *net_lines, "END NETS", "END DESIGN"]
    (HERE / "placed.def").write_text("\n".join(placed) + "\n")

    # write the floorplan, before placement
    floorplan = [note, units + f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", *row_lines,
                 f"COMPONENTS {len(component_lines)} ;", *component_lines, "END COMPONENTS", "END DESIGN"]
    (HERE / "floorplan.def").write_text("\n".join(floorplan) + "\n")

    # write the chain list
    with (HERE / "scan_chains.csv").open("w", newline="") as handle:
        handle.write(note + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["chain", "position", "instance", "cell", "clock"])
        for index, chain in picked.items():
            for position, row in enumerate(chain):
                writer.writerow([index, position, row["instance"], row["cell"], row["clock"]])

    # Count bumps from the die rather than the core's footprints: two columns and three rows.
    settings = make_bumps.read_settings(ROOT / "flow/settings.tcl")
    pitch = settings["bump_pitch"]
    bumps = []
    for row in range(3):
        for column in range(2):
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((f"B{row}{column}", rail, round(width / 2000 + (column - 0.5) * pitch, 3),
                          round(height / 2000 + (row - 1) * pitch, 3)))
    with (HERE / "bumps.csv").open("w", newline="") as handle:
        handle.write(note + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["bump", "rail", "x", "y"])
        writer.writerows(bumps)
    lines = [note, "[power]"]
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for bump in bumps if bump[1] == rail
                  for x, y in make_bumps.straps_under(bump, settings)]
        lines.append("]")
    (HERE / "sources.toml").write_text("\n".join(lines) + "\n")

    print(f"make_case: {len(macros)} macros, {len(flops)} flops, {len(taps)} taps, {len(row_lines)} rows, "
          f"{len(pin_lines)} pins, {len(bumps)} bumps")
    print(f"make_case: wrote placed.def, floorplan.def, scan_chains.csv, bumps.csv and sources.toml in {HERE}")


if __name__ == "__main__":
    main()
