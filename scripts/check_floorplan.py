#!/usr/bin/env python3
"""Floorplan and scan check of the placed or routed Captiva-BQ."""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Pins of each macro face the logic that reads them.
MACRO_FACING = {
    "u_bank0.u_macro": "east", "u_bank2.u_macro": "east",
    "u_bank1.u_macro": "west", "u_bank3.u_macro": "west",
    "u_table0.u_macro": "west", "u_table2.u_macro": "west",
    "u_table1.u_macro": "east", "u_table3.u_macro": "east",
    "u_result0.u_macro": "west", "u_result1.u_macro": "west",
}
SOUTH_MACROS = ("u_bank0", "u_bank1", "u_table0", "u_table1", "u_result0")
PORT_EDGES = [
    ("pt_*", "west"), ("qry_*", "west"), ("grp_*", "east"),
    ("clk", "north"), ("rst_n", "north"), ("apb_*", "north"), ("scan_*", "north"),
]
# Every outline is 1.3 times taller than wide, within one row of the floorplan's 2.16 um grid.
ASPECT_RATIO = 1.3
ROW_GRID = 2.16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"check_floorplan: NOTE {name}: {detail}")


def read_settings(path):
    values = {}
    for line in path.read_text().splitlines():
        listed = re.match(r"\s*set\s+(\w+)\s+\{(.*)\}\s*$", line)
        if listed:
            values[listed.group(1)] = listed.group(2).split()
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            text = match.group(2)
            try:
                values[match.group(1)] = float(text)
            except ValueError:
                values[match.group(1)] = text
    return values


def read_lef_sizes(paths):
    sizes, pins, sites = {}, {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", body):
                pins[name] = [float(x) for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S)
                              if "USE SIGNAL" in pin_body for x in re.findall(r"RECT\s+([\d.]+)", pin_body)]
    return sizes, pins, sites


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    parts = sections(text)

    rows = [(site, int(across or 1), int(up or 1)) for site, across, up in
            re.findall(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", text, re.M)]

    components = {}
    for statement in parts["COMPONENTS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        name = name.translate(str.maketrans({"\\": None}))
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            components[name] = (master, place.group(1), float(place.group(2)) / units,
                                float(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, "UNPLACED", None, None, None)

    pins = {}
    for statement in parts["PINS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        layers = re.findall(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"USE\s+(\S+)", rest)
        pins[name] = (layers, float(place.group(2)) / units if place else None,
                      float(place.group(3)) / units if place else None, use.group(1) if use else "SIGNAL")

    stripes = []
    for statement in parts["SPECIALNETS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        net, rest = match.groups()
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", rest):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes.append((net, layer, float(width) / units, float(x1) / units, float(y1) / units,
                            float(x2) / units, float(y2) / units))

    nets = {}
    routed_layers = {}
    plain = str.maketrans({"\\": None})
    for statement in parts["NETS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        net, rest = match.groups()
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]):
            nets[(instance.translate(plain), pin)] = net
        routed_layers[net] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))
    return die, components, pins, stripes, nets, routed_layers, rows


def cell_box(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_facing(master, orient, lef_pins, sizes):
    width = sizes[master][0]
    xs = lef_pins.get(master, [])
    lef_side = "west" if xs and max(xs) < width / 2 else "east"
    if orient in ("FN", "S"):
        return "east" if lef_side == "west" else "west"
    return lef_side


def check_outline(checker, settings, die):
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height
    margin = settings["core_margin"]
    planned = (settings["core_width"] + 2 * margin, settings["core_height"] + 2 * margin)
    offset = height - ASPECT_RATIO * width
    faults = []
    if abs(width - planned[0]) > 0.0005 or abs(height - planned[1]) > 0.0005:
        faults.append(f"not the outline's die of {planned[0]:.3f} x {planned[1]:.3f} um")
    if abs(offset) > ROW_GRID + 1e-6:
        faults.append(f"height {offset:+.3f} um off {ASPECT_RATIO:g} times the width")
    if area > settings["die_area_max"]:
        faults.append(f"over {settings['die_area_max']:,.0f} um2")
    checker.result("outline", not faults,
                   f"die {width:.3f} x {height:.3f} um, {area:,.0f} um2, height {offset:+.3f} um off "
                   f"{ASPECT_RATIO:g} times the width" + (", " + ", ".join(faults) if faults else "")
                   + f"; the {settings['outline_name']} outline's rule: its own die, within {ROW_GRID:g} um of "
                   f"{ASPECT_RATIO:g} times as tall as wide, at most {settings['die_area_max']:,.0f} um2")


def check_utilisation(checker, settings, core, floorplan_components, components, sizes):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    outline = settings["outline_name"]
    if floorplan_components is not None:
        area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in floorplan_components.values()
                   if c[0] in sizes and not c[0].startswith("TAPCELL"))
        start = 100 * area / core_area
        low, high = settings["start_utilisation_min"], settings["start_utilisation_max"]
        checker.result("utilisation at synthesis", low <= start <= high,
                       f"{start:.1f}% of the core, cells and macros without taps; the {outline} outline's rule: "
                       f"{low:g}% to {high:g}% (sized for {settings['target_utilisation']:g}%)")
    # Decaps and fillers of a routed layout only fill what is left free.
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
               if c[0] in sizes and not c[0].startswith(("DECAP", "FILLER")))
    placed = 100 * area / core_area
    ceiling = settings["placed_utilisation_max"]
    checker.result("utilisation placed", placed <= ceiling,
                   f"{placed:.1f}% of the core with taps and scan; the {outline} outline's rule: at most {ceiling:g}%")


def report_rows(checker, core, rows, sites, components, sizes, lef_pins):
    if not rows:
        checker.result("rows", False, "the layout holds no ROW")
        return
    unknown = sorted({site for site, _, _ in rows if site not in sites})
    if unknown:
        checker.result("rows", False, f"no LEF gives the size of site {', '.join(unknown)}")
        return
    row_area = sum(sites[site][0] * sites[site][1] * across * up for site, across, up in rows)
    cells = taps = spare_area = 0.0
    for master, *_ in components.values():
        if master not in sizes or master in lef_pins:
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("TAPCELL"):
            taps += area
        elif master.startswith(("DECAP", "FILLER")):
            spare_area += area
        else:
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    checker.note("row fill", f"rows {row_area:,.0f} um2 ({100 * row_area / core_area:.1f}% of the core), "
                 f"cells {cells:,.0f} um2 fill {100 * cells / row_area:.1f}% of them "
                 f"({100 * (cells + taps) / row_area:.1f}% with {taps:,.0f} um2 of taps), "
                 f"decaps and fillers {spare_area:,.0f} um2 apart")


def check_macros(checker, settings, core, components, sizes, lef_pins):
    macros = {name: c for name, c in components.items() if name in MACRO_FACING}
    missing = sorted(set(MACRO_FACING) - set(macros))
    checker.result("macros present", not missing, f"{len(macros)} of 10" + (f", missing {missing}" if missing else ""))
    boxes = {name: cell_box(c, sizes) for name, c in macros.items()}

    illegal = []
    for name, (_, status, x, y, _) in macros.items():
        box = boxes[name]
        if status not in ("FIXED", "PLACED"):
            illegal.append(f"{name} unplaced")
        elif box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            illegal.append(f"{name} outside the core")
        elif abs(x * 1000 - round(x * 1000)) > 1e-6 or abs(y * 1000 - round(y * 1000)) > 1e-6:
            illegal.append(f"{name} off the manufacturing grid")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                illegal.append(f"{first} overlaps {second}")
    checker.result("macros legal", not illegal, "; ".join(illegal) or "inside the core, on grid, no overlap")

    wrong = [f"{name} faces {pin_facing(c[0], c[4], lef_pins, sizes)}" for name, c in macros.items()
             if pin_facing(c[0], c[4], lef_pins, sizes) != MACRO_FACING[name]]
    checker.result("macro orientation", not wrong, "; ".join(wrong) or "pins face their logic")

    misplaced = []
    middle = (core[1] + core[3]) / 2
    for name, box in boxes.items():
        south = (box[1] + box[3]) / 2 < middle
        if south != name.startswith(SOUTH_MACROS):
            misplaced.append(f"{name} in the {'south' if south else 'north'} half")
    if len(boxes) == 10:
        column = {name: (box[0] + box[2]) / 2 for name, box in boxes.items()}
        rows = (["u_bank0", "u_table0", "u_table1", "u_bank1", "u_result0"],
                ["u_bank2", "u_table2", "u_table3", "u_bank3", "u_result1"])
        for half in rows:
            centres = [column[f"{n}.u_macro"] for n in half]
            if centres != sorted(centres):
                misplaced.append(f"{' '.join(half)} out of west-to-east order")
        for name in ("u_result0.u_macro", "u_result1.u_macro"):
            if abs(boxes[name][2] - core[2]) > 1.0:
                misplaced.append(f"{name} off the east edge")
    checker.result("macro columns", not misplaced, "; ".join(misplaced) or "banks, tables and result buffers in their columns")
    return boxes


def check_keepouts(checker, settings, components, sizes, boxes, lef_pins):
    halo = settings["macro_halo"]
    strip = settings["pin_edge_keepout"]
    zones = []
    for name, box in boxes.items():
        zones.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        if pin_facing(components[name][0], components[name][4], lef_pins, sizes) == "east":
            zones.append((name, (box[2], box[1] - halo, box[2] + halo + strip, box[3] + halo)))
        else:
            zones.append((name, (box[0] - halo - strip, box[1] - halo, box[0], box[3] + halo)))
    intruders = []
    for name, component in components.items():
        if name in boxes or component[2] is None or component[0] not in sizes:
            continue
        box = cell_box(component, sizes)
        for macro, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{name} by {macro}")
                break
    checker.result("keep-outs", not intruders,
                   f"{len(intruders)} cells inside a macro halo or pin strip, such as {intruders[:3]}" if intruders
                   else f"no cell within {halo:g} um of a macro or {halo + strip:g} um of its pin edge")


def check_pins(checker, die, pins, boxes):
    wrong = []
    unplaced = []
    for name, (layers, x, y, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if x is None:
            unplaced.append(name)
            continue
        edge = {abs(x - die[0]) < 1.0: "west", abs(x - die[2]) < 1.0: "east",
                abs(y - die[1]) < 1.0: "south", abs(y - die[3]) < 1.0: "north"}.get(True, "inside")
        want = next((side for pattern, side in PORT_EDGES if fnmatch.fnmatchcase(name, pattern)), None)
        if want is None or edge != want:
            wrong.append(f"{name} on the {edge} edge")
    if {"clk", "u_table2.u_macro", "u_table3.u_macro"} <= set(pins) | set(boxes):
        clock_x = pins["clk"][1]
        if not boxes["u_table2.u_macro"][2] <= clock_x <= boxes["u_table3.u_macro"][0]:
            wrong.append("clk not between the north tables")
    checker.result("pin sides", not wrong and not unplaced,
                   f"{len(wrong)} on the wrong side {wrong[:4]}, {len(unplaced)} unplaced" if wrong or unplaced
                   else "streams west, group output east, clock, APB and scan north")


def check_layers(checker, settings, pins, stripes, routed_layers):
    wrong = []
    for key in ("signal_layers", "clock_layers"):
        low, high = str(settings.get(key, "")).split("-") if "-" in str(settings.get(key, "")) else ("", "")
        if high not in SIGNAL_LAYERS or low not in SIGNAL_LAYERS:
            wrong.append(f"{key} is {settings.get(key)}")
    wrong += [f"pin {name} on {layer}" for name, (layers, _, _, use) in pins.items()
              if use not in ("POWER", "GROUND") for layer in layers if layer not in SIGNAL_LAYERS]
    wrong += [f"net {net} routed on {layer}" for net, layers in routed_layers.items()
              for layer in layers if layer in SUPPLY_ONLY_LAYERS]
    wrong += [f"special net {net} on {layer}" for net, layer, *_ in stripes
              if layer in SUPPLY_ONLY_LAYERS and net not in ("VDD", "VSS")]
    checker.result("routing layers", not wrong, "; ".join(wrong[:5]) or "signals on M1 to M7, M8 and M9 for power only")


def check_grid(checker, settings, stripes, bumps_path, sources_path):
    bumps = []
    with bumps_path.open() as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            bumps.append((row["bump"], row["rail"], float(row["x"]), float(row["y"])))
    pitch = settings["bump_pitch"]
    wanted = int(settings["bumps_per_rail"])
    faults = []
    for rail in ("VDD", "VSS"):
        count = sum(1 for bump in bumps if bump[1] == rail)
        if count != wanted:
            faults.append(f"{count} {rail} bumps, {wanted} wanted")
    for index, first in enumerate(bumps):
        for second in bumps[index + 1:]:
            distance = ((first[2] - second[2]) ** 2 + (first[3] - second[3]) ** 2) ** 0.5
            if distance < pitch * 1.01 and first[1] == second[1]:
                faults.append(f"{first[0]} and {second[0]} both {first[1]}")
    checker.result("bump map", bumps and not faults,
                   "; ".join(faults[:4]) or f"{len(bumps)} bumps, {wanted} a rail, VDD and VSS alternating at {pitch:g} um")

    m9 = [s for s in stripes if s[1] == "M9" and s[2] > 0]
    too_wide = [s for s in m9 if s[2] > 2.0 + 1e-6]
    checker.result("M9 width", m9 and not too_wide,
                   f"{len(too_wide)} M9 straps over 2 um" if too_wide else f"{len(m9)} M9 straps, at most 2 um wide")

    text = sources_path.read_text()
    lost = []
    count = 0
    for rail, body in re.findall(r"sources\.(\w+)\s*=\s*\[(.*?)\n\]", text, re.S):
        for layer, x, y in re.findall(r'\["(\w+)",\s*([\d.]+),\s*([\d.]+)\]', body):
            count += 1
            x, y = float(x), float(y)
            on = [s for s in stripes if s[0] == rail and s[1] == layer and s[2] > 0
                  and min(s[3], s[5]) - s[2] / 2 <= x <= max(s[3], s[5]) + s[2] / 2
                  and min(s[4], s[6]) - s[2] / 2 <= y <= max(s[4], s[6]) + s[2] / 2]
            if not on:
                lost.append(f"{rail} {layer} ({x}, {y})")
    per_bump = count / max(1, len(bumps))
    checker.result("power sources", count and not lost and per_bump >= 2,
                   f"{len(lost)} of {count} sources on no strap of their rail, such as {lost[:3]}" if lost
                   else f"{count} sources, {per_bump:.0f} a bump, each on an M9 strap of its rail")


def named(names, shown=4):
    return ", ".join(names[:shown]) + (f" and {len(names) - shown} more" if len(names) > shown else "")


def check_scan(checker, settings, components, nets, chains_path):
    drivers = {net: instance for (instance, pin), net in nets.items()
               if pin == "Y" and re.match(r"(BUF|INV|HB)", components.get(instance, ("",))[0])}

    # nets that feed this one through buffers and inverters that repair added
    def upstream(net):
        found = []
        while net is not None and net not in found:
            found.append(net)
            net = nets.get((drivers[net], "A")) if net in drivers else None
        return found

    # inverters between a net and one that feeds it
    def inverters(net, source):
        count = 0
        while net != source and net in drivers:
            count += components[drivers[net]][0].startswith("INV")
            net = nets.get((drivers[net], "A"))
        return count

    with chains_path.open() as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    chains = {}
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append(row)
    for chain in chains.values():
        chain.sort(key=lambda row: int(row["position"]))
    wanted = int(settings["scan_chains"])
    checker.result("chain count", len(chains) == wanted, f"{len(chains)} chains, {wanted} wanted")

    lengths = {index: sum(1 for row in chain if row["cell"].startswith("SDFH")) for index, chain in chains.items()}
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        checker.result("chain balance", spread <= 1,
                       f"{min(lengths.values())} to {max(lengths.values())} flops a chain")

    scan_flops = {name for name, c in components.items() if c[0].startswith("SDFH")}
    plain_flops = sorted(name for name, c in components.items() if re.match(r"DFF|DHL|DLL", c[0])
                         and name != "scan_lockup_latch")
    in_chains = [row["instance"] for row in rows if row["cell"].startswith("SDFH")]
    twice = len(in_chains) - len(set(in_chains))

    # Spare flops have their data and scan inputs tied and stay off the chains by design.
    spares = sorted(name for name in scan_flops - set(in_chains) if name.startswith("spare_"))
    missing = sorted(scan_flops - set(in_chains) - set(spares))
    unscanned = []
    if plain_flops:
        unscanned.append(f"{len(plain_flops)} flops without scan ({named(plain_flops)})")
    if missing:
        unscanned.append(f"{len(missing)} scan flops off the chains ({named(missing)})")
    if twice:
        unscanned.append(f"{twice} scan flops twice on the chains")
    checker.result("every flop scanned", not unscanned, ", ".join(unscanned) or
                   f"{len(scan_flops) - len(spares)} scan flops, each on one chain"
                   + (f", besides {len(spares)} spare flops" if spares else ""))
    if spares:
        checker.note("spare flops", f"{len(spares)} spare scan flops off the chains, not counted as faults: "
                     + ", ".join(spares))

    faults = []
    for index, chain in chains.items():
        last = chain[-1]["instance"].lower()
        if any(fnmatch.fnmatchcase(last, pattern.lower()) for pattern in settings["synchroniser_flops"]):
            faults.append(f"chain {index} ends on {chain[-1]['instance']}")
        clocks = [row["clock"] for row in chain]
        if "apb_pclk" in clocks:
            heads = clocks.index("clk") if "clk" in clocks else len(clocks)
            if any(clock != "apb_pclk" for clock in clocks[:heads]) or "apb_pclk" in clocks[heads:]:
                faults.append(f"chain {index} mixes its apb_pclk flops into the core flops")
            if heads < len(clocks) and not chain[heads - 1]["cell"].startswith("DLL"):
                faults.append(f"chain {index} has no lockup latch after its apb_pclk flops")
        previous = nets.get(("PIN", f"scan_in[{index}]"))
        inverted = 0
        for row in chain:
            inputs = nets.get((row["instance"], "D" if row["cell"].startswith("DLL") else "SI"))
            if previous is None or previous not in upstream(inputs):
                faults.append(f"chain {index} broken at {row['instance']}")
                break
            inverted += inverters(inputs, previous)
            previous = nets.get((row["instance"], "Q" if row["cell"].startswith("DLL") else "QN"))
        else:
            port = nets.get(("PIN", f"scan_out[{index}]"))
            if previous not in upstream(port):
                faults.append(f"chain {index} does not reach scan_out[{index}]")
            elif (inverted + inverters(port, previous)) % 2:
                faults.append(f"chain {index} has an odd number of inverters besides its flops")
    checker.result("chain order", not faults, "; ".join(faults[:4]) or
                   "stitched end to end, apb_pclk flops first behind a lockup latch, no synchroniser stage last, "
                   "inverting only through the flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan-def", type=Path, help="DEF of the floorplan, with the synthesized cells")
    parser.add_argument("--chains", type=Path, required=True, help="chain order that the layout keeps")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--settings", type=Path, default=ROOT / "flow/settings.tcl")
    parser.add_argument("--outline", type=Path, required=True, help="the outline's settings, read after --settings")
    parser.add_argument("--bumps", type=Path, help="bump map; the outline's own by default")
    parser.add_argument("--sources", type=Path, help="power sources; the outline's own by default")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    settings = read_settings(args.settings)
    settings.update(read_settings(args.outline))
    print(f"check_floorplan: {settings['outline_name']} outline, from {args.outline}")
    bumps = args.bumps or ROOT / "flow" / settings["bump_file"]
    sources = args.sources or ROOT / "signoff" / f"{settings['layout_name']}.sources.toml"
    sizes, lef_pins, sites = read_lef_sizes(args.lef)
    die, components, pins, stripes, nets, routed_layers, rows = read_def(args.def_file)
    floorplan_components = read_def(args.floorplan_def)[1] if args.floorplan_def else None
    margin = settings["core_margin"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

    checker = Checker()
    check_outline(checker, settings, die)
    check_utilisation(checker, settings, core, floorplan_components, components, sizes)
    report_rows(checker, core, rows, sites, components, sizes, lef_pins)
    boxes = check_macros(checker, settings, core, components, sizes, lef_pins)
    check_keepouts(checker, settings, components, sizes, boxes, lef_pins)
    check_pins(checker, die, pins, boxes)
    check_layers(checker, settings, pins, stripes, routed_layers)
    check_grid(checker, settings, stripes, bumps, sources)
    check_scan(checker, settings, components, nets, args.chains)

    if checker.failures:
        print(f"check_floorplan: {checker.failures} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
