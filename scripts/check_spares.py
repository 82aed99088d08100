#!/usr/bin/env python3
# Spare cell check of the routed Captiva-BQ

import argparse
import csv
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "check_spares"
USAGE = """
Reads the routed DEF, the placed DEF, the chain order and the flow's spare
settings (spare_group, spare_flavour, spare_max_distance, spare_min_percent),
and checks the spare groups that placement fixed: their names and mix, that
the routed layout keeps each spare where placement fixed it, that every spare
and tie keeps the master that placement gave it, in the flavour that
spare_flavour sets, the tie-offs of every input to a tie cell of its own
group, unloaded outputs, clocked flops that no chain holds, the share of the
standard cells, the groups of each unit against its cell area, and the
distance from every cell to a whole group.
Any input that is missing or can't be read fails the check.

With --patch, the DEF is a layout patched in metal alone, and the patch list
(instance,master,pin,old_net,new_net,reason) names every pin that the patch
changes. Each listed pin must be on its new net, and the spares that the list
names are reported apart. Their other pins, and every pin of the other spares,
stay tied to their own group or unloaded. With --base-def, the released routed
DEF, those pins must keep exactly their released nets, and each old net of the
list is checked against it. The distance from every cell to a whole unused
group is reported for the next change, but not held to spare_max_distance,
which placement met.
"""

UNITS = ("apb", "config", "binning", "admission", "sequencer", "collector", "result", "output")
UNIT_PATH = re.compile(rf"^(?:u_({'|'.join(UNITS)})|g_lane\[(\d+)\]\.u_lane)\.")
SPARE_NAME = re.compile(r"^spare_([a-z]+\d*)_(\d+)_([a-z]+\d*(?:_\d+)?)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
TIES = {"tielo": "TIELOx1", "tiehi": "TIEHIx1"}
RAILS = ("VDD", "VSS")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SCAN_PINS = ("SE", "SI")
MAX_FANOUT_PINS = 64
SHOWN = 4


class InputError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


class Checker:
    def __init__(self):
        self.failures = []

    def result(self, name, passed, detail):
        say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures.append(name)


def counted(items, noun):
    number = items if isinstance(items, int) else len(items)
    return f"{number} {noun}{'' if number == 1 else 's'}"


def some(items, count=SHOWN):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


# Settings

def read_settings(path):
    if not path.is_file():
        raise InputError(f"settings {path} not found")
    text = re.sub(r"#[^\n]*", "", path.read_text())
    missing = []

    def value(name, pattern):
        match = re.search(rf"^\s*set\s+{name}\s+{pattern}\s*$", text, re.M | re.S)
        if not match:
            missing.append(name)
        return match.group(1) if match else None

    group = value("spare_group", r"\{([^}]*)\}")
    flavour = value("spare_flavour", r"(\w+)")
    distance = value("spare_max_distance", r"([\d.]+)")
    percent = value("spare_min_percent", r"([\d.]+)")
    if missing:
        raise InputError(f"{path} sets no {' or '.join(missing)}")

    words = group.split()
    if not words or len(words) % 3:
        raise InputError(f"spare_group is not a list of kind, master and count: {group.split()}")
    mix = {}
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if not re.fullmatch(r"[a-z]+\d*", kind) or not count.isdigit() or int(count) < 1 or kind in TIES:
            raise InputError(f"spare_group entry '{kind} {master} {count}' can't be read")
        for index in range(int(count)):
            mix[f"{kind}_{index}"] = master
    mix.update(TIES)
    return {"mix": mix, "flavour": flavour, "max_distance": float(distance), "min_percent": float(percent)}


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"LEF {path} not found")
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise InputError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"USE\s+(\w+)", pin_body)
                use = use.group(1) if use else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INOUT", use)
            block = bool(re.search(r"CLASS\s+BLOCK", body))
            masters[name] = (float(size.group(1)), float(size.group(2)), pins, block)
    if not masters:
        raise InputError("the LEFs define no macros")
    return masters


# DEF

def section(text, name, path):
    head = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    if not head:
        raise InputError(f"{path} has no {name} section")
    end = text.find(f"\nEND {name}", head.end())
    if end < 0:
        raise InputError(f"{path}: {name} section has no END")
    return int(head.group(1)), text[head.end():end]


def connections(statement):
    head = statement.split("+", 1)[0]
    return [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


class Layout:
    def __init__(self, path):
        self.path = path
        if not path.is_file():
            raise InputError(f"DEF {path} not found")
        text = path.read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
        self.units = float(units.group(1))

        # read the components
        declared, body = section(text, "COMPONENTS", path)
        self.components = {}
        for statement in body.split(";")[:-1]:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise InputError(f"{path}: unreadable component '{statement.strip()[:80]}'")
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if place:
                self.components[name.replace("\\", "")] = (master, place.group(1), int(place.group(2)),
                                                           int(place.group(3)), place.group(4))
            else:
                self.components[name.replace("\\", "")] = (master, "UNPLACED", None, None, None)
        if len(self.components) != declared:
            raise InputError(f"{path}: {len(self.components)} components read, {declared} declared")

        # read the ports
        declared, body = section(text, "PINS", path)
        self.ports = {}
        for statement in body.split(";")[:-1]:
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise InputError(f"{path}: unreadable pin '{statement.strip()[:80]}'")
            direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
            self.ports[match.group(1)] = direction.group(1) if direction else "INOUT"

        # read the special nets, with the instance pins that they name
        declared, body = section(text, "SPECIALNETS", path)
        self.special = {}
        for statement in body.split(";")[:-1]:
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise InputError(f"{path}: unreadable special net '{statement.strip()[:80]}'")
            self.special[match.group(1).replace("\\", "")] = connections(match.group(2))
        if len(self.special) != declared:
            raise InputError(f"{path}: {len(self.special)} special nets read, {declared} declared")

        # read the nets
        declared, body = section(text, "NETS", path)
        self.nets = {}
        self.net_use = {}
        for statement in body.split(";")[:-1]:
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise InputError(f"{path}: unreadable net '{statement.strip()[:80]}'")
            name, rest = match.groups()
            name = name.replace("\\", "")
            if name in self.nets:
                raise InputError(f"{path}: net {name} is declared twice once escapes are dropped")
            self.nets[name] = connections(rest)
            use = re.search(r"\+\s*USE\s+(\w+)", rest)
            self.net_use[name] = use.group(1) if use else "SIGNAL"
        if len(self.nets) != declared:
            raise InputError(f"{path}: {len(self.nets)} nets read, {declared} declared")

        self.pin_net = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net
        self.pin_rail = {}
        for net, pins in self.special.items():
            for instance, pin in pins:
                if instance not in ("*", "PIN"):
                    self.pin_rail[(instance, pin)] = net


def spares_of(layout):
    return {name: component for name, component in layout.components.items() if name.startswith("spare_")}


def is_standard(master, masters):
    if master.startswith(PHYSICAL) or master.startswith("fakeram"):
        return False
    return not masters.get(master, (0, 0, {}, False))[3]


def centre(component, masters, units):
    master, _, x, y, orient = component
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# Spare groups and their mix

def check_groups(checker, settings, layout, masters, design_units):
    spares = spares_of(layout)
    allowed = set(UNITS) | {unit for unit in design_units if unit.startswith("lane")}
    groups = defaultdict(dict)
    faults = []
    for name in sorted(spares):
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in allowed:
            faults.append(f"{name} is no spare name of a unit")
            continue
        unit, group, cell = match.groups()
        groups[(unit, int(group))][cell] = name
    if not spares:
        checker.result("spare groups", False, f"no spare cells (spare_*) in {layout.path}")
        return groups

    mix = settings["mix"]
    suffix = f"_ASAP7_75t_{settings['flavour']}"
    for (unit, group), members in sorted(groups.items()):
        label = f"spare_{unit}_{group}"
        lacking = sorted(set(mix) - set(members))
        extra = sorted(set(members) - set(mix))
        if lacking:
            faults.append(f"{label} lacks {some(lacking, 3)}")
        if extra:
            faults.append(f"{label} has unknown cells {some(extra, 3)}")
        for cell, name in members.items():
            master = spares[name][0]
            if cell in mix and master != mix[cell] + suffix:
                faults.append(f"{name} is {master}, not {mix[cell]}{suffix}")
            if master not in masters:
                faults.append(f"{name} has master {master}, which no LEF defines")
    indices = defaultdict(list)
    for unit, group in groups:
        indices[unit].append(group)
    for unit, found in sorted(indices.items()):
        if sorted(found) != list(range(len(found))):
            faults.append(f"groups of {unit} are numbered {sorted(found)}, not from 0 on")
    checker.result("spare groups", not faults,
                   some(faults) if faults else
                   f"{len(groups)} groups of {len(mix)} cells ({len(mix) - len(TIES)} spares and 2 ties), "
                   f"{suffix[1:]} masters, as spare_group sets")
    return groups


# Placement

def check_placement(checker, placed, routed):
    placed_spares = spares_of(placed)
    routed_spares = spares_of(routed)
    loose = sorted(name for name, component in placed_spares.items() if component[1] != "FIXED")
    checker.result("placed spares fixed", placed_spares and not loose,
                   f"no spare cells in {placed.path}" if not placed_spares else
                   f"{counted(loose, 'spare')} not FIXED in the placed DEF: {some(loose)}" if loose else
                   f"{len(placed_spares)} spares FIXED in the placed DEF")

    faults = []
    scale = routed.units / placed.units
    for name, (master, status, x, y, orient) in sorted(placed_spares.items()):
        if name not in routed_spares:
            faults.append(f"{name} missing from the routed DEF")
            continue
        new_master, new_status, new_x, new_y, new_orient = routed_spares[name]
        if new_master != master:
            faults.append(f"{name} resized from {master} to {new_master}")
        if x is None or new_x is None:
            faults.append(f"{name} unplaced in the {'placed' if x is None else 'routed'} DEF")
        elif (new_x, new_y) != (round(x * scale), round(y * scale)):
            faults.append(f"{name} moved from ({x / placed.units:.3f}, {y / placed.units:.3f}) "
                          f"to ({new_x / routed.units:.3f}, {new_y / routed.units:.3f}) um")
        elif new_orient != orient:
            faults.append(f"{name} turned from {orient} to {new_orient}")
        if new_status != "FIXED":
            faults.append(f"{name} is {new_status} in the routed DEF")
    added = sorted(set(routed_spares) - set(placed_spares))
    faults += [f"{name} is in the routed DEF only" for name in added]
    checker.result("placement kept", placed_spares and not faults,
                   "no spares to compare" if not placed_spares else
                   f"{counted(faults, 'fault')}: {some(faults)}" if faults else
                   f"every one of {len(placed_spares)} spares keeps its master, place and orientation, FIXED")


# Flavour

def check_flavour(checker, settings, placed, routed):
    wanted = settings["flavour"]
    routed_spares = spares_of(routed)
    placed_spares = spares_of(placed)
    found = defaultdict(int)
    faults = []
    for name, (master, *_) in sorted(routed_spares.items()):
        flavour = FLAVOUR.search(master)
        flavour = flavour.group(1) if flavour else "none"
        found[FLAVOUR_NAMES.get(flavour, flavour)] += 1
        wrong = [] if flavour == wanted else [FLAVOUR_NAMES.get(flavour, "no flavour")]
        if name in placed_spares and placed_spares[name][0] != master:
            wrong.append(f"placed as {placed_spares[name][0]}")
        if wrong:
            faults.append(f"{name} is {master}, {' and '.join(wrong)}")
    missing = sorted(set(placed_spares) - set(routed_spares))
    faults += [f"{name} placed as {placed_spares[name][0]}, missing from the routed DEF" for name in missing]
    mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(found.items()))
    checker.result("spare flavour", routed_spares and placed_spares and not faults,
                   "no spares to compare" if not routed_spares or not placed_spares else
                   f"{counted(faults, 'fault')} against {FLAVOUR_NAMES.get(wanted, wanted)}: {some(faults)}" if faults else
                   f"{len(routed_spares)} spares and ties ({mix}), the flavour that spare_flavour {wanted} sets, "
                   f"each on the master that placement gave it")


# Connections

def drivers(layout, masters, net):
    found = []
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            if layout.ports.get(pin) == "INPUT":
                found.append((instance, pin))
        elif instance in layout.components:
            pins = masters.get(layout.components[instance][0], (0, 0, {}, False))[2]
            if pins.get(pin, ("INPUT",))[0] == "OUTPUT":
                found.append((instance, pin))
    return found


def rail_of(layout, instance, pin):
    if (instance, pin) in layout.pin_rail:
        return layout.pin_rail[(instance, pin)]
    net = layout.pin_net.get((instance, pin))
    if net is not None and (net.upper() in RAILS or net in layout.special):
        return net
    return None


def check_connections(checker, layout, masters, groups, patch=None):
    listed = patch.pins if patch else {}
    if not groups:
        for name in ("tie-offs", "outputs unloaded", "flop clocks"):
            checker.result(name, False, "no spare groups to check")
        return set()

    tie_faults, output_faults, clock_faults = [], [], []
    shared = {}
    flops = set()
    tied = 0
    leaves = set()
    for (unit, group), members in sorted(groups.items()):
        own_ties = {members.get(cell) for cell in TIES} - {None}
        own = set(members.values())
        for cell, name in sorted(members.items()):
            master = layout.components[name][0]
            if master not in masters:
                continue
            pins = masters[master][2]
            if cell in TIES:
                continue
            for pin, (direction, use) in sorted(pins.items()):
                if (name, pin) in listed and use != "CLOCK":
                    continue
                rail = rail_of(layout, name, pin)
                net = layout.pin_net.get((name, pin))
                if direction == "OUTPUT":
                    others = [p for p in layout.nets.get(net, []) if p != (name, pin)] if net else []
                    if rail:
                        output_faults.append(f"{name} {pin} on rail {rail}")
                    elif others:
                        output_faults.append(f"{name} {pin} shares {net} with {some([' '.join(p) for p in others], 2)}")
                    continue
                if use == "CLOCK":
                    flops.add(name)
                    if rail:
                        clock_faults.append(f"{name} {pin} on rail {rail}")
                    elif net is None:
                        clock_faults.append(f"{name} {pin} floating")
                    else:
                        fault = clock_fault(layout, masters, net)
                        if fault:
                            clock_faults.append(f"{name} {pin} on {net}, {fault}")
                        else:
                            leaves.add(net)
                    continue
                if rail:
                    tie_faults.append(f"{name} {pin} on rail {rail}")
                    continue
                if net is None:
                    tie_faults.append(f"{name} {pin} floating")
                    continue
                sources = drivers(layout, masters, net)
                if len(sources) != 1 or sources[0][0] not in own_ties:
                    named = some([" ".join(source) for source in sources], 2) or "nothing"
                    tie_faults.append(f"{name} {pin} on {net}, driven by {named}, not by a tie cell of its group")
                    continue
                strangers = sorted({instance for instance, pin in layout.nets[net] if instance not in own
                                    and listed.get((instance, pin), {}).get("new_net") != net})
                if strangers:
                    shared[net] = strangers
                    continue
                tied += 1
    tie_faults += [f"tie net {net} also reaches {some(strangers, 2)}" for net, strangers in sorted(shared.items())]
    apart = " besides the listed pins" if listed else ""
    checker.result("tie-offs", not tie_faults,
                   f"{counted(tie_faults, 'fault')}: {some(tie_faults)}" if tie_faults else
                   f"{tied} spare inputs{apart}, each on a net driven by a tie cell of its own group, none on a rail")
    checker.result("outputs unloaded", not output_faults,
                   f"{counted(output_faults, 'spare output')} loaded: {some(output_faults)}" if output_faults else
                   f"no spare output{apart} has a load")
    checker.result("flop clocks", flops and not clock_faults,
                   "no spare flops found" if not flops else
                   f"{counted(clock_faults, 'spare flop')} not clocked from clk: {some(clock_faults)}"
                   if clock_faults else
                   f"{len(flops)} spare flops on {len(leaves)} clock nets from clk, such as {some(sorted(leaves), 3)}")
    return flops


def clock_fault(layout, masters, net):
    if net.upper() in RAILS or net in layout.special:
        return "a rail"
    sources = drivers(layout, masters, net)
    if len(sources) != 1:
        return f"{len(sources)} drivers"
    instance, pin = sources[0]
    if instance == "PIN":
        return None if pin == "clk" else f"driven by port {pin}, not clk"
    master = layout.components[instance][0]
    if master.startswith("TIE"):
        return f"tied by {instance}"
    if not re.match(r"(BUF|INV|HB)", master):
        return f"driven by {instance} ({master}), not a buffer or inverter"

    # follow buffers, inverters and clock gates back to the port
    seen = set()
    while net not in seen:
        seen.add(net)
        sources = drivers(layout, masters, net)
        if len(sources) != 1:
            return f"{net} upstream has {len(sources)} drivers"
        instance, pin = sources[0]
        if instance == "PIN":
            return None if pin == "clk" else f"reaches port {pin}, not clk"
        master = layout.components[instance][0]
        if re.match(r"(BUF|INV|HB)", master):
            net = layout.pin_net.get((instance, "A"))
        elif master.startswith("ICG"):
            net = layout.pin_net.get((instance, "CLK"))
        else:
            return f"traced back to {instance} ({master}), not to clk"
        if net is None:
            return f"{instance} has an open input"
    return "a loop"


def check_chains(checker, path, spares, flops, layout=None, masters=None, groups=None, patch=None):
    if not path.is_file():
        checker.result("off the chains", False, f"chain order {path} not found")
        return
    with path.open() as handle:
        reader = csv.DictReader(handle)
        rows = list(reader)
        fields = reader.fieldnames or []
    if not {"chain", "position", "instance"} <= set(fields) or not rows:
        checker.result("off the chains", False, f"{path} has no chain, position and instance rows")
        return
    found = [f"{row['instance']} (chain {row['chain']} position {row['position']})" for row in rows
             if row["instance"] in spares or row["instance"].startswith("spare_")]
    chains = len({row["chain"] for row in rows})

    # keep a used flop's scan pins tied and its output off every scan input
    used = sorted(name for name in flops if patch and name in patch.spares)
    stitched = {row["instance"] for row in rows}
    wired = []
    for name in used:
        unit, group, _ = group_of(name)
        ties = tie_nets(layout, masters, groups[(unit, group)])
        for pin in SCAN_PINS:
            net = net_of(layout, name, pin)
            if net and net not in ties and not rail_of(layout, name, pin):
                wired.append(f"{name} {pin} on {net}, not on its tie net")
        for pin, (direction, _) in masters[layout.components[name][0]][2].items():
            net = layout.pin_net.get((name, pin))
            if direction == "OUTPUT" and net:
                wired += [f"{name} {pin} drives {instance} {load}" for instance, load in layout.nets[net]
                          if instance in stitched and load in SCAN_PINS]
    detail = f"none of {len(flops)} spare flops in {chains} chains of {len(rows)} cells"
    if patch:
        detail += f", and {counted(used, 'used flop')} with tied scan pins and no scan load"
    faults = [f"{counted(found, 'spare')} in the chains: {some(found)}"] if found else []
    faults += [f"{counted(wired, 'used flop pin')} wired for scan: {some(wired)}"] if wired else []
    checker.result("off the chains", not faults, ", ".join(faults) if faults else detail)


# Patch list

PATCH_FIELDS = ["instance", "master", "pin", "old_net", "new_net", "reason"]


class Patch:
    def __init__(self, path):
        self.path = path
        if not path.is_file():
            raise InputError(f"patch list {path} not found")
        lines = [(number, line) for number, line in enumerate(path.read_text().splitlines(), 1)
                 if line.strip() and not line.lstrip().startswith("#")]
        records = []
        for number, line in lines:
            try:
                records.append((number, [field.strip() for field in next(csv.reader([line], strict=True))]))
            except csv.Error as error:
                raise InputError(f"{path} line {number} can't be read: {error}")
        if not records or records[0][1] != PATCH_FIELDS:
            found = ",".join(records[0][1]) if records else "nothing"
            raise InputError(f"{path} starts with {found}, not the header {','.join(PATCH_FIELDS)}")

        # keep one row a pin, with unquoted commas allowed in the reason, which comes last
        self.rows = []
        self.pins = {}
        self.faults = []
        for number, fields in records[1:]:
            if len(fields) < len(PATCH_FIELDS):
                raise InputError(f"{path} line {number} has {len(fields)} fields, not {len(PATCH_FIELDS)}")
            row = dict(zip(PATCH_FIELDS, fields[:5]), reason=",".join(fields[5:]).strip(), line=number)
            label = f"line {number}"
            if not row["instance"] or not row["master"] or not row["pin"]:
                self.faults.append(f"{label} lacks an instance, master or pin")
                continue
            if not row["reason"]:
                self.faults.append(f"{label} ({row['instance']} {row['pin']}) gives no reason")
            key = (row["instance"], row["pin"])
            if key in self.pins:
                self.faults.append(f"{label} lists {' '.join(key)} again, first on line {self.pins[key]['line']}")
                continue
            self.pins[key] = row
            self.rows.append(row)
        if not self.rows and not self.faults:
            raise InputError(f"{path} lists no pins")
        self.spares = defaultdict(list)
        for row in self.rows:
            if row["instance"].startswith("spare_"):
                self.spares[row["instance"]].append(row)


def group_of(name):
    match = SPARE_NAME.match(name)
    return (match.group(1), int(match.group(2)), match.group(3)) if match else None


def tie_nets(layout, masters, members):
    nets = set()
    for cell in TIES:
        name = members.get(cell)
        if name not in layout.components:
            continue
        pins = masters.get(layout.components[name][0], (0, 0, {}, False))[2]
        for pin, (direction, _) in pins.items():
            if direction == "OUTPUT" and (name, pin) in layout.pin_net:
                nets.add(layout.pin_net[(name, pin)])
    return nets


def net_of(layout, instance, pin):
    return rail_of(layout, instance, pin) or layout.pin_net.get((instance, pin), "")


def check_patch_list(checker, patch, layout, base, masters, groups):
    faults = list(patch.faults)
    touched = set()
    for row in patch.rows:
        instance, master, pin = row["instance"], row["master"], row["pin"]
        old, new = row["old_net"], row["new_net"]
        label = f"line {row['line']} ({instance} {pin})"
        touched.update(net for net in (old, new) if net)

        # compare the instance and pin with the layouts
        component = layout.components.get(instance)
        if component is None:
            faults.append(f"{label}: no such instance in {layout.path.name}")
            continue
        if component[0] != master:
            faults.append(f"{label}: master {master}, but the layout has {component[0]}")
            continue
        if master not in masters:
            faults.append(f"{label}: no LEF defines {master}")
            continue
        if pin not in masters[master][2]:
            faults.append(f"{label}: {master} has no signal pin {pin}")
            continue
        direction, use = masters[master][2][pin]
        if base is not None:
            if base.components.get(instance, (None,))[0] != master:
                faults.append(f"{label}: {instance} is no {master} in the released layout")
                continue
            if net_of(base, instance, pin) != old:
                faults.append(f"{label}: old net {old or 'none'}, but the released layout has "
                              f"{net_of(base, instance, pin) or 'none'}")

        # hold the nets to what a spare and a metal-only change allow
        if not new and direction != "OUTPUT":
            faults.append(f"{label}: input left open")
        if new and (new.upper() in RAILS or new in layout.special):
            faults.append(f"{label}: new net {new} is a rail")
        if new == old:
            faults.append(f"{label}: old and new net are both {old or 'none'}")
        if instance.startswith("spare_"):
            unit, group, cell = group_of(instance) or (None, None, None)
            if (unit, group) not in groups:
                faults.append(f"{label}: {instance} belongs to no spare group")
            elif cell in TIES:
                faults.append(f"{label}: tie cells keep their nets")
            elif direction == "OUTPUT" and old:
                faults.append(f"{label}: a spare output has no old net, not {old}")
            elif direction != "OUTPUT" and use != "CLOCK" and \
                    old not in tie_nets(base or layout, masters, groups[(unit, group)]):
                faults.append(f"{label}: old net {old or 'none'} is no tie net of spare_{unit}_{group}")

    cells = {row["instance"] for row in patch.rows}
    ties = set().union(*(tie_nets(base or layout, masters, members) for members in groups.values()))
    figures = (f"{counted(patch.rows, 'pin')} of {counted(len(patch.spares), 'spare')} and "
               f"{counted(len(cells) - len(patch.spares), 'other cell')}, {counted(touched, 'net')} touched "
               f"({counted(touched & ties, 'tie net')}")
    if base is not None:
        figures += f", {len([net for net in touched if net not in base.nets])} new)"
        figures += ", old nets as in the released layout"
    else:
        figures += "), old nets of the spares against their tie nets only"
    checker.result("patch list", patch.rows and not faults,
                   f"{counted(faults, 'fault')}: {some(faults)}" if faults else figures)


# Report each used spare and hold every listed pin to its new net.
def check_patch_applied(checker, patch, layout, masters):
    faults = []
    for row in patch.rows:
        instance, pin, new = row["instance"], row["pin"], row["new_net"]
        if instance not in layout.components:
            faults.append(f"{instance} missing")
            continue
        found = net_of(layout, instance, pin)
        if found != new:
            faults.append(f"{instance} {pin} on {found or 'nothing'}, not {new or 'nothing'}")
    for net in sorted({row["new_net"] for row in patch.rows if row["new_net"]}):
        count = len(drivers(layout, masters, net))
        if count != 1 and net in layout.nets:
            faults.append(f"{net} has {count} drivers")

    used_groups = {group_of(name)[:2] for name in patch.spares if group_of(name)}
    say(f"used spares: {counted(len(patch.spares), 'spare')} of {counted(len(used_groups), 'group')}")
    for name, rows in sorted(patch.spares.items()):
        master = layout.components.get(name, ("missing",))[0]
        listed = []
        for row in rows:
            found = net_of(layout, name, row["pin"])
            was = f"was {row['old_net']}" if row["old_net"] else "was unloaded"
            where = found or "nothing"
            if found != row["new_net"]:
                where += f", listed {row['new_net'] or 'nothing'}"
            listed.append(f"{row['pin']} on {where} ({was})")
        kept = sorted(set(masters.get(master, (0, 0, {}, False))[2]) - {row["pin"] for row in rows})
        say(f"  {name} {master}: {'; '.join(listed)}" + (f"; {', '.join(kept)} kept" if kept else ""))
    others = [row for row in patch.rows if row["instance"] not in patch.spares]
    if others:
        say(f"other cells in the patch: {counted(len({row['instance'] for row in others}), 'cell')}")
    for row in others:
        say(f"  {row['instance']} {row['master']}: {row['pin']} on "
            f"{net_of(layout, row['instance'], row['pin']) or 'nothing'} (was {row['old_net'] or 'open'})")

    checker.result("patch applied", patch.rows and not faults,
                   f"{counted(faults, 'fault')}: {some(faults)}" if faults else
                   f"every one of {counted(patch.rows, 'listed pin')} on its new net, each net with one driver")


# Hold every spare pin that the list leaves alone to its net in the released layout.
def check_unlisted(checker, patch, layout, base, masters):
    faults = []
    checked = 0
    for name, (master, *_) in sorted(spares_of(base).items()):
        for pin in sorted(masters.get(master, (0, 0, {}, False))[2]):
            if (name, pin) in patch.pins:
                continue
            checked += 1
            before, after = net_of(base, name, pin), net_of(layout, name, pin)
            if before != after:
                faults.append(f"{name} {pin} on {after or 'nothing'}, released on {before or 'nothing'}")
    checker.result("unlisted pins kept", checked and not faults,
                   f"{counted(faults, 'spare pin')} changed but not listed: {some(faults)}" if faults else
                   f"{checked} spare pins that the list leaves alone, each on its net of the released layout")


# Units of the standard cells

def unit_of_name(name):
    match = UNIT_PATH.match(name)
    if not match:
        return None
    return match.group(1) or f"lane{match.group(2)}"


# The unit of every cell: by its name, else through the nets, else by distance
def cell_units(layout, masters, cells, centres):
    units = {}
    for name in cells:
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
    named = dict(units)

    # collect the nets to follow
    nets_of = defaultdict(list)
    members_of = {}
    for net, pins in layout.nets.items():
        if net in layout.special or layout.net_use[net] != "SIGNAL":
            continue
        members = [instance for instance, _ in pins if instance in cells]
        if len(members) < 2 or sum(1 for instance, _ in pins if instance != "PIN") > MAX_FANOUT_PINS:
            continue
        members_of[net] = members
        for instance in set(members):
            nets_of[instance].append(net)

    # spread the units level by level, the lower unit name first on a tie
    frontier = list(units)
    while frontier:
        reached = {}
        for name in frontier:
            unit = units[name]
            for net in nets_of.get(name, ()):
                for other in members_of[net]:
                    if other not in units and (other not in reached or unit < reached[other]):
                        reached[other] = unit
        units.update(reached)
        frontier = list(reached)
    by_graph = len(units) - len(named)

    # give a cell that no net leads to the unit of the nearest named cell
    left = [name for name in cells if name not in units]
    if left and named:
        size = 10.0
        bins = defaultdict(list)
        for name, unit in named.items():
            x, y = centres[name]
            bins[(int(x // size), int(y // size))].append((x, y, unit))
        reach = int(max(max(point) for point in centres.values()) // size) + 2
        for name in left:
            x, y = centres[name]
            column, row = int(x // size), int(y // size)
            best = None
            for ring in range(reach + 1):
                if best and (ring - 1) * size > best[0]:
                    break
                for i in range(-ring, ring + 1):
                    for j in range(-ring, ring + 1):
                        if max(abs(i), abs(j)) != ring:
                            continue
                        for cx, cy, unit in bins.get((column + i, row + j), ()):
                            candidate = (abs(cx - x) + abs(cy - y), unit)
                            if best is None or candidate < best:
                                best = candidate
            units[name] = best[1]
    return units, len(named), by_graph, len(left)


# Count, proportion, region and distance

# Worst and mean distance from the cells to the nearest group
def farthest(cells, centres, reach, limit):
    worst = (-1.0, None)
    total = 0.0
    beyond = 0
    for name in cells:
        x, y = centres[name]
        u, v = x + y, x - y
        nearest = min(max(u - low_u, high_u - u, v - low_v, high_v - v) for low_u, high_u, low_v, high_v in reach)
        total += nearest
        beyond += nearest > limit
        if nearest > worst[0]:
            worst = (nearest, name)
    return worst[0], worst[1], total / len(cells), beyond


def check_layout_share(checker, settings, layout, masters, groups, used=(), share_layout=None):
    units_dbu = layout.units
    standard = {name: c for name, c in layout.components.items() if is_standard(c[0], masters)}
    unknown = sorted({c[0] for c in standard.values() if c[0] not in masters})
    if unknown:
        checker.result("cell masters", False, f"no LEF defines {some(unknown)}")
    standard = {name: c for name, c in standard.items() if c[0] in masters and c[2] is not None}
    spares = {name for name in standard if name.startswith("spare_")}
    cells = {name for name in standard if name not in spares}
    centres = {name: centre(c, masters, units_dbu) for name, c in standard.items()}
    areas = {name: masters[c[0]][0] * masters[c[0]][1] for name, c in standard.items()}

    # count the spares by kind
    gates = [name for name in spares if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(3) not in TIES]
    percent = 100.0 * len(gates) / max(1, len(standard))
    by_kind = defaultdict(int)
    for name in spares:
        match = SPARE_NAME.match(name)
        if match:
            by_kind[re.sub(r"_\d+$", "", match.group(3))] += 1
    if by_kind:
        say("spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
    checker.result("spare count", percent >= settings["min_percent"] and gates,
                   f"{len(gates)} spare cells besides ties, {percent:.2f}% of {len(standard)} standard cells, "
                   f"at least {settings['min_percent']:g}%")

    say(f"attributing {len(cells)} standard cells to units")
    units, named, by_graph, by_distance = cell_units(layout, masters, cells, centres)
    say(f"{named} cells by name, {by_graph} through the nets, {by_distance} by distance")
    if not named:
        for name in ("groups by unit", "group regions", "spare distance"):
            checker.result(name, False, "no cell carries a unit's name")
        return

    unit_area = defaultdict(float)
    for name in cells:
        unit_area[units[name]] += areas[name]
    routed_area = dict(unit_area)

    # The flow gives groups to units by their share of the placed cells, since the spares are
    # fixed at placement; the tree, repair and hold buffers later grow the units unevenly.
    if share_layout is not None:
        placed_cells = {name: c for name, c in share_layout.components.items()
                        if is_standard(c[0], masters) and c[0] in masters and c[2] is not None
                        and not name.startswith("spare_")}
        placed_centres = {name: centre(c, masters, share_layout.units) for name, c in placed_cells.items()}
        placed_units, *_ = cell_units(share_layout, masters, set(placed_cells), placed_centres)
        unit_area = defaultdict(float)
        for name, c in placed_cells.items():
            unit_area[placed_units[name]] += masters[c[0]][0] * masters[c[0]][1]
        say(f"shares from the {len(placed_cells)} placed standard cells of {share_layout.path.name}; "
            f"routed area in the last column")
    total = sum(unit_area.values())
    count = len(groups)
    actual = defaultdict(int)
    for unit, _ in groups:
        actual[unit] += 1

    # compare the groups of each unit with its area
    say(f"{'unit':<10} {'area um2':>10} {'share':>7} {'expected':>9} {'groups':>7} {'spares':>7} {'routed um2':>11}")
    faults = []
    spare_cells = defaultdict(int)
    for name in spares:
        match = SPARE_NAME.match(name)
        if match:
            spare_cells[match.group(1)] += 1
    for unit in sorted(set(unit_area) | set(actual)):
        expected = count * unit_area[unit] / total
        say(f"{unit:<10} {unit_area[unit]:>10.1f} {100 * unit_area[unit] / total:>6.1f}% {expected:>9.2f} "
            f"{actual[unit]:>7} {spare_cells[unit]:>7} {routed_area.get(unit, 0.0):>11.1f}")
        if abs(actual[unit] - expected) > 1.0:
            faults.append(f"{unit} {actual[unit]} against {expected:.2f}")
    checker.result("groups by unit", count and not faults,
                   "no spare groups" if not count else
                   f"off by more than one group: {some(faults)}" if faults else
                   f"{count} groups, each unit within one group of its share of {total:.0f} um2"
                   + (" placed" if share_layout is not None else ""))

    # Check that each group lies in its unit's region: within the distance limit of a cell of the unit.
    members = defaultdict(list)
    for name in spares:
        match = SPARE_NAME.match(name)
        if match:
            members[(match.group(1), int(match.group(2)))].append(centres[name])
    unit_points = defaultdict(list)
    for name in cells:
        unit_points[units[name]].append(centres[name])
    limit = settings["max_distance"]
    outside = []
    for (unit, group), points in sorted(members.items()):
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        nearest = min((abs(x - px) + abs(y - py) for px, py in unit_points.get(unit, [])), default=None)
        if nearest is None or nearest > limit:
            where = f"{nearest:.1f} um from" if nearest is not None else "with no cell of"
            outside.append(f"spare_{unit}_{group} at ({x:.1f}, {y:.1f}) {where} {unit}")
    checker.result("group regions", members and not outside,
                   "no spare groups" if not members else
                   f"{counted(outside, 'group')} outside their unit: {some(outside)}" if outside else
                   f"every group centre within {limit:g} um of a cell of its unit")

    # Keep each group as the extents of x + y and x - y of its members, because the Manhattan
    # distance to the farthest member is the largest of the four differences to those extents.
    if not members:
        checker.result("spare distance", False, "no spare groups")
        return
    reach = {}
    for key, points in members.items():
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        reach[key] = (min(sums), max(sums), min(differences), max(differences))
    limit = settings["max_distance"]
    worst_distance, worst_name, mean, beyond = farthest(cells, centres, reach.values(), limit)
    x, y = centres[worst_name]
    figures = (f"worst {worst_distance:.1f} um from {worst_name} ({units[worst_name]}, at {x:.1f}, {y:.1f}), "
               f"mean {mean:.1f} um, at most {limit:g} um")
    if beyond:
        figures = f"{counted(beyond, 'cell')} farther than {limit:g} um from a whole group, {figures}"
    checker.result("spare distance", not beyond, figures)
    if used:
        report_pool(settings, gates, used, reach, cells, centres, units)


# Spares left for the next change. The distance to a whole unused group is a record only,
# because a patch that uses the one group near some cells would otherwise fail, though the
# rest of that group is still there.
def report_pool(settings, gates, used, reach, cells, centres, units):
    left = defaultdict(int)
    size = defaultdict(int)
    taken = defaultdict(int)
    for name in gates:
        unit, group, cell = group_of(name)
        size[(unit, group)] += 1
        if name in used:
            taken[(unit, group)] += 1
        else:
            left[re.sub(r"_\d+$", "", cell)] += 1
    say(f"pool left: {sum(left.values())} of {len(gates)} spares unused, by kind "
        + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())))
    partial = [f"spare_{unit}_{group} {size[(unit, group)] - count} of {size[(unit, group)]}"
               for (unit, group), count in sorted(taken.items())]
    whole = {key: extent for key, extent in reach.items() if not taken[key]}
    say(f"pool left: unused by group {', '.join(partial)}, and {len(whole)} of {len(reach)} groups whole")
    if not whole:
        say("pool left: no whole group remains")
        return
    limit = settings["max_distance"]
    worst_distance, worst_name, mean, beyond = farthest(cells, centres, whole.values(), limit)
    x, y = centres[worst_name]
    say(f"pool left: worst {worst_distance:.1f} um from {worst_name} ({units[worst_name]}, at {x:.1f}, {y:.1f}) "
        f"to a whole unused group, mean {mean:.1f} um, {counted(beyond, 'cell')} beyond {limit:g} um; "
        f"recorded, not held to the limit")


def main():
    parser = argparse.ArgumentParser(description="Spare cell check of the routed layout", epilog=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--placed-def", type=Path, required=True, help="DEF of placement, where the spares were fixed")
    parser.add_argument("--chains", type=Path, required=True, help="final chain order from the clock step")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--settings", type=Path, default=ROOT / "flow/settings.tcl")
    parser.add_argument("--patch", type=Path, help="pins that a metal-only patch rewires, with --def the patched DEF")
    parser.add_argument("--base-def", type=Path, help="released routed DEF that the patch starts from")
    args = parser.parse_args()
    if args.base_def and not args.patch:
        parser.error("--base-def needs --patch")
    start = time.monotonic()
    checker = Checker()

    def finish():
        elapsed = time.monotonic() - start
        if checker.failures:
            say(f"FAIL, {len(checker.failures)} checks failed ({', '.join(checker.failures)}), {elapsed:.1f} s")
            sys.exit(1)
        say(f"PASS, all checks passed, {elapsed:.1f} s")

    # read the inputs
    settings = masters = routed = placed = None
    try:
        settings = read_settings(args.settings)
        checker.result("settings", True, f"{len(settings['mix'])} cells a group, {settings['flavour']} flavour, "
                       f"within {settings['max_distance']:g} um, at least {settings['min_percent']:g}%")
    except InputError as error:
        checker.result("settings", False, str(error))
    try:
        say(f"reading {len(args.lef)} LEFs")
        masters = read_lef(args.lef)
        say(f"reading {args.def_file}")
        routed = Layout(args.def_file)
    except (InputError, OSError, UnicodeDecodeError) as error:
        checker.result("inputs", False, str(error))
        finish()
    try:
        say(f"reading {args.placed_def}")
        placed = Layout(args.placed_def)
    except (InputError, OSError, UnicodeDecodeError) as error:
        checker.result("placed DEF", False, str(error))
    patch = base = None
    if args.patch:
        try:
            say(f"reading {args.patch}")
            patch = Patch(args.patch)
        except (InputError, OSError, UnicodeDecodeError) as error:
            checker.result("patch list", False, str(error))
    if args.base_def:
        try:
            say(f"reading {args.base_def}")
            base = Layout(args.base_def)
        except (InputError, OSError, UnicodeDecodeError) as error:
            checker.result("released DEF", False, str(error))
    say(f"{len(routed.components)} components, {len(routed.nets)} nets, {len(spares_of(routed))} spares")
    if settings is None:
        checker.result("spare groups", False, "not checked without the spare settings")
        finish()

    design_units = {unit_of_name(name) for name in routed.components} - {None}
    groups = check_groups(checker, settings, routed, masters, design_units)
    if placed is not None:
        check_placement(checker, placed, routed)
        check_flavour(checker, settings, placed, routed)
    else:
        checker.result("placement kept", False, "not checked without the placed DEF")
        checker.result("spare flavour", False, "not checked without the placed DEF")
    if patch is not None:
        check_patch_list(checker, patch, routed, base, masters, groups)
        check_patch_applied(checker, patch, routed, masters)
        if base is not None:
            check_unlisted(checker, patch, routed, base, masters)
    elif args.patch:
        checker.result("patch applied", False, "not checked without a readable patch list")
    flops = check_connections(checker, routed, masters, groups, patch)
    check_chains(checker, args.chains, set(spares_of(routed)), flops, routed, masters, groups, patch)
    check_layout_share(checker, settings, routed, masters, groups, set(patch.spares) if patch else (),
                       share_layout=placed)
    finish()


if __name__ == "__main__":
    main()
