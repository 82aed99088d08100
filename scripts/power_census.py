#!/usr/bin/env python3
"""Power census of the routed block"""

import argparse
import csv
import gzip
import json
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import closure_classes  # noqa: E402
import sim_check  # noqa: E402

NAME = "power_census"
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_COLUMNS = POWER_COLUMNS[:2] + ["clock_rate", "data_rate", "output_rate"] + POWER_COLUMNS[2:]
PIN_COLUMNS = ["instance", "cell", "kind", "pin", "direction", "clock", "net"]
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR_NAMES = {"R": "RVT (_R)", "L": "LVT (_L)", "SL": "SLVT (_SL)"}
SAIF_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\].]*$")

# Names that the flow gives its clock cells, held against the traced network
CLOCK_CELL_NAMES = re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_|sram_trunk_buffer_|sram_repeater|sram_pad_buffer|"
                              r"apb_clock_delay)|\.u_icg$")

CLOCK_ROWS = [
    ("root", "root buffers"),
    ("port chain", "apb_pclk delay chain"),
    ("register tree", "register tree buffers"),
    ("trunk", "SRAM trunks"),
    ("branch", "SRAM branch buffers, pads and repeaters"),
    ("register gate", "clock gates of registers"),
    ("sram gate", "clock gates of SRAMs"),
    ("register pins", "register clock pins"),
]
HOLD_ROWS = ["functional only", "scan shift only", "both", "functional pins, hold timed in shift mode only"]


class CensusFailed(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def mw(watts):
    return watts * 1e3


def show(watts, digits=3):
    return f"{round(watts * 1e3, digits) + 0.0:.{digits}f}"


def read_tsv(path, columns):
    path = Path(path)
    if not path.is_file():
        raise CensusFailed(f"{path} is missing")
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = set(columns) - set(reader.fieldnames or [])
        if missing:
            raise CensusFailed(f"{path} lacks the columns {sorted(missing)}")
        rows = list(reader)
    if not rows:
        raise CensusFailed(f"{path} holds no rows")
    for row in rows:
        if None in row.values() or None in row:
            raise CensusFailed(f"{path} has an unreadable row near {row.get('instance')}")
    return rows


def power_table(path):
    """{instance: (cell, internal, switching, leakage)} in W, from a table by instance."""
    table = {}
    for row in read_tsv(path, POWER_COLUMNS):
        try:
            values = [float(row[column]) for column in POWER_COLUMNS[2:]]
        except ValueError:
            raise CensusFailed(f"{path}: {row['instance']} has a power that is not a number")
        if any(math.isnan(value) or value < 0 for value in values):
            raise CensusFailed(f"{path}: {row['instance']} has a negative or unknown power")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-5 * values[3] + 1e-18:
            raise CensusFailed(f"{path}: the total of {row['instance']} is not the sum of its parts")
        if row["instance"] in table:
            raise CensusFailed(f"{path} lists {row['instance']} twice")
        table[row["instance"]] = (row["cell"], values[0], values[1], values[2])
    return table


def total(table, names=None):
    return sum(sum(table[name][1:4]) for name in (table if names is None else names))


# Inputs from sign-off and the limits

def read_limits(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CensusFailed(f"the limits {path} cannot be read ({error})")
    power = limits.get("power", {})
    if not power.get("macro_mw"):
        raise CensusFailed(f"{path} has no [power] macro_mw")
    ports = [entry for entry in limits.get("timing", {}).get("port", []) if "driver" in entry and "load_ff" in entry]
    if not ports:
        raise CensusFailed(f"{path} gives no port driver and load")
    return power, ports[-1]["driver"], float(ports[-1]["load_ff"])


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CensusFailed(f"sign-off's report {path} cannot be read ({error})")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict) or check.get("status") != "pass":
        raise CensusFailed(f"{path} holds no passed power check")
    figures = {}
    for name in ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "leakage_power_mw"]:
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise CensusFailed(f"{path} has no figure {name}")
        figures[name] = float(value)

    # Take the window of the power run from the check's note
    for note in check.get("notes", []):
        found = re.match(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns", note)
        if found:
            figures["window_ns"] = (float(found.group(1)), float(found.group(2)))
    if "window_ns" not in figures:
        raise CensusFailed(f"{path} does not say over which window the power check counted the activity")
    return figures


# Netlist from the timer's pin table

class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.kinds = {}
        self.pins = defaultdict(list)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.ports = {}
        for row in read_tsv(path, PIN_COLUMNS):
            net = row["net"]
            if row["kind"] == "port":
                self.ports[row["pin"]] = row["direction"]
                if net:
                    (self.drivers if row["direction"] == "input" else self.loads)[net].append(("", row["pin"]))
                continue
            name = row["instance"]
            self.cells[name] = row["cell"]
            self.kinds[name] = row["kind"]
            self.pins[name].append((row["pin"], row["direction"], row["clock"] == "1", net))
            if net:
                (self.drivers if row["direction"] == "output" else self.loads)[net].append((name, row["pin"]))

    def output_nets(self, name):
        return [net for _pin, direction, _clock, net in self.pins[name] if direction == "output" and net]

    def input_nets(self, name):
        return [net for _pin, direction, clock, net in self.pins[name] if direction == "input" and net and not clock]


def unit_of(name):
    """The top-level unit of a register, lanes and SRAM wrappers folded."""
    if name.startswith("spare_"):
        return "spare cells"
    if "." not in name:
        return name
    return closure_classes.fold(name.split(".", 1)[0])


# Clock network

def trace_clocks(netlist, clock_ports):
    """Every cell, register clock pin and SRAM clock pin that the clock ports reach through buffers,
    inverters and clock gates."""
    cells = {}
    sinks = {}
    for port in clock_ports:
        if netlist.ports.get(port) != "input":
            raise CensusFailed(f"the netlist has no clock input {port}")
        queue = deque([(port, 0, None)])
        while queue:
            net, level, parent = queue.popleft()
            for name, pin in netlist.loads.get(net, []):
                if not name:
                    raise CensusFailed(f"the {port} clock net {net} reaches the output port {pin}")
                kind = netlist.kinds[name]
                clock_pin = any(p == pin and clock for p, _d, clock, _n in netlist.pins[name])
                if kind in ("register", "sram") and clock_pin:
                    if name in sinks:
                        raise CensusFailed(f"{name} is clocked by two clock nets")
                    sinks[name] = (port, parent, kind)
                elif kind in ("buffer", "inverter") or (kind == "clock gate" and clock_pin):
                    if name in cells:
                        raise CensusFailed(f"the clock network reaches {name} twice")
                    cells[name] = {"clock": port, "level": level + 1, "parent": parent, "kind": kind,
                                   "fanout": sum(len(netlist.loads.get(out, [])) for out in netlist.output_nets(name))}
                    for out in netlist.output_nets(name):
                        queue.append((out, level + 1, name))
                else:
                    raise CensusFailed(f"the {port} clock net {net} reaches {name}/{pin}, a {kind} pin that is no clock "
                                       f"input of a register, clock gate or SRAM")
    return cells, sinks


def clock_roles(cells, sinks):
    """Role of each traced clock cell, from the structure: the port chain, the root (the first cell that
    branches), SRAM trunks and branches (cells whose sinks are all SRAMs), gates and register tree."""
    children = defaultdict(list)
    for name, cell in cells.items():
        children[cell["parent"]].append(name)

    # Count the sinks below each cell from the leaves up
    below = {name: defaultdict(int) for name in cells}
    for _port, parent, kind in sinks.values():
        node = parent
        while node is not None:
            below[node][kind] += 1
            node = cells[node]["parent"]
    roles = {}
    for name, cell in cells.items():
        if cell["kind"] == "clock gate":
            roles[name] = "sram gate" if not below[name]["register"] else "register gate"
        elif not below[name]["register"] and below[name]["sram"]:
            roles[name] = "trunk" if below[name]["sram"] > 1 else "branch"
        else:
            roles[name] = "register tree"
    for port in {cell["clock"] for cell in cells.values()}:
        chain = [name for name in children[None] if cells[name]["clock"] == port]
        while len(chain) == 1 and roles[chain[0]] == "register tree":
            node = chain[0]
            if cells[node]["fanout"] > 1:
                roles[node] = "root"
                break
            roles[node] = "port chain"
            chain = children.get(node, [])
    return roles


# Combinational cones

def cone_units(netlist, logic, register_unit):
    """Units of the registers in each logic cell's fan-out cone through logic, else in its fan-in cone."""
    order = []
    pending = {name: 0 for name in logic}
    for name in logic:
        for net in netlist.input_nets(name):
            for driver, _pin in netlist.drivers.get(net, []):
                if driver in pending:
                    pending[name] += 1
    ready = deque(name for name, count in pending.items() if count == 0)
    while ready:
        name = ready.popleft()
        order.append(name)
        for net in netlist.output_nets(name):
            for load, _pin in netlist.loads.get(net, []):
                if load in pending:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    if len(order) != len(logic):
        loop = sorted(name for name, count in pending.items() if count > 0)[:3]
        raise CensusFailed(f"the logic holds a combinational loop, through {', '.join(loop)}")

    forward = {}
    for name in reversed(order):
        units = set()
        for net in netlist.output_nets(name):
            for load, _pin in netlist.loads.get(net, []):
                if load in register_unit:
                    units.add(register_unit[load])
                elif load in forward:
                    units |= forward[load]
        forward[name] = frozenset(units)
    backward = {}
    for name in order:
        units = set()
        for net in netlist.input_nets(name):
            for driver, _pin in netlist.drivers.get(net, []):
                if driver in register_unit:
                    units.add(register_unit[driver])
                elif driver in backward:
                    units |= backward[driver]
        backward[name] = frozenset(units)
    return {name: (forward[name], "fan-out") if forward[name] else (backward[name], "fan-in") for name in logic}


# Leakage of each cell in another flavour, from the Liberty

def leakage_means(paths):
    """{cell: mean of its state leakage values} from the Liberty files."""
    means = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            values = []
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    if cell and values:
                        means[cell] = sum(values) / len(values)
                    cell, values = found.group(1), []
                    continue
                found = re.match(r"\s*value\s*:\s*\"?([-0-9.eE+]+)\"?\s*;", line)
                if found and cell:
                    values.append(float(found.group(1)))
            if cell and values:
                means[cell] = sum(values) / len(values)
    return means


def vt_swap_bound(power, groups, means, swapped_groups):
    """Leakage that RVT would save if every LVT and SLVT cell of the given groups moved, by group."""
    saving = defaultdict(float)
    moved = defaultdict(int)
    for instance, group in groups.items():
        cell, _internal, _switching, leak = power[instance]
        found = FLAVOUR.search(cell)
        if group not in swapped_groups or not found or found.group(1) == "R":
            continue
        rvt = cell[: found.start()] + "_ASAP7_75t_R"
        if rvt not in means or not means.get(cell):
            raise CensusFailed(f"the Liberty gives no leakage of {rvt} or {cell}")
        saving[group] += leak * (1.0 - means[rvt] / means[cell])
        moved[group] += 1
    return saving, moved


# Gate-level simulation of a bench run

def simulate(args, netlist_path, test, out, figures_wanted):
    template = os.environ.get("CENSUS_SIMULATE_GATES", "")
    window = os.environ.get("CENSUS_SIMULATE_WINDOW", "")
    if not template or not window:
        raise CensusFailed("no simulator command was given (CENSUS_SIMULATE_GATES and CENSUS_SIMULATE_WINDOW)")
    folder = out / f"sim_{test}"
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "cells.v"
    try:
        sim_check.kit_cell_models([netlist_path], cells, args.kit_models)
        macros = sim_check.macro_models(args.signoff_config)
    except sim_check.CheckFailed as error:
        raise CensusFailed(str(error))
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    files = [cells, *macros, *args.packages, netlist_path, *[Path(name) for name in bench["files"]]]
    for path in files:
        if not Path(path).is_file():
            raise CensusFailed(f"{path} is missing")
    listing = folder / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    plusargs = f"+test={test} +period_ns={period_ns}"

    def run(command, log):
        say(f"running {command}")
        with open(log, "w") as stream:
            code = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode
        return code, Path(log).read_text(errors="replace").splitlines()

    # Run the whole test for its window and verdict
    command = template.format(files=shlex.quote(str(listing)), top=bench["top"], plusargs=plusargs)
    code, lines = run(command, folder / "run.log")
    figures = {}
    for line in lines:
        found = re.match(r"FIGURE (\S+) (\S+)$", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    if code != 0 or "BENCH PASS" not in lines:
        raise CensusFailed(f"the gate-level run of +test={test} ended with exit code {code} and no BENCH PASS "
                           f"({folder / 'run.log'})")
    missing = [name for name in figures_wanted if name not in figures]
    if missing:
        raise CensusFailed(f"the gate-level run of +test={test} printed no {', '.join(missing)}")
    start, end = (figures[name] for name in figures_wanted)
    say(f"+test={test} on the netlist: BENCH PASS, window {start:.3f} to {end:.3f} ns")

    # Run it again up to the window's end, counting toggles from its start
    saif = folder / "nets.saif"
    saif.unlink(missing_ok=True)
    command += " " + window.format(saif=shlex.quote(str(saif)), scope=f"{bench['top']}.{args.dut}",
                                   from_ps=round(start * 1000), to_ps=round(end * 1000))
    run(command, folder / "window.log")
    if not saif.is_file():
        raise CensusFailed(f"the window run of +test={test} wrote no activity ({folder / 'window.log'})")
    return figures, saif, start, end, period_ns


def pin_saif(net_saif, netlist, out, start, end):
    """A SAIF of every cell pin from the simulator's SAIF of the nets, which the timer can read."""
    text = net_saif.read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not duration or not scale:
        raise CensusFailed(f"{net_saif} has no DURATION or TIMESCALE")
    units = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
    seconds = int(duration.group(1)) * int(scale.group(1)) * units.get(scale.group(2), math.nan)
    if not abs(seconds - (end - start) * 1e-9) <= 2e-12:
        raise CensusFailed(f"{net_saif} lasts {seconds * 1e9:.3f} ns, the window {end - start:.3f} ns")
    # Count unknown time as half low and half high, as a random start state would give on average;
    # a register that the window never writes stays unknown in the simulator.
    records = {}
    unknown = 0
    for found in re.finditer(r"\(((?:\\.|[^\s()\\])+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX (\d+)\)\s*\(TC (\d+)\)\)", text):
        name = re.sub(r"\\(.)", r"\1", found.group(1))
        low, high, unknown_time, toggles = (int(found.group(index)) for index in range(2, 6))
        records[name] = (f" (T0 {low + unknown_time // 2}) (T1 {high + unknown_time - unknown_time // 2}) (TX 0) "
                         f"(TC {toggles}))")
        unknown += unknown_time > 0
    if not records:
        raise CensusFailed(f"{net_saif} holds no net")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )', "(DIVIDER / )",
             f"(TIMESCALE {scale.group(1)} {scale.group(2)})", f"(DURATION {duration.group(1)})",
             "(INSTANCE bench", "(INSTANCE dut", "(NET"]
    lines += [f"({port} {records[port]}" for port in netlist.ports if port in records and SAIF_NAME.match(port)]
    lines.append(")")
    missing = set()
    for name, pins in netlist.pins.items():
        if not SAIF_NAME.match(name):
            raise CensusFailed(f"the instance name {name} cannot be written to a SAIF")
        entries = []
        for pin, _direction, _clock, net in pins:
            if not net:
                continue
            if net not in records:
                missing.add(net)
                continue
            entries.append(f"({pin} {records[net]}")
        if entries:
            lines += [f"(INSTANCE {name}", "(NET", *entries, ")", ")"]
    lines += [")", ")", ")"]
    path = out / "pins.saif"
    path.write_text("\n".join(lines) + "\n")
    say(f"{len(records)} nets in the simulator's SAIF, {unknown} of them unknown for part of the window, "
        f"{len(missing)} connected nets not in it")
    return path


# The census of one activity

def census(name, power, clock_parts, netlist, clock_cells, roles, hold_classes, cone, specified):
    """Dynamic power by class and leakage by flavour, in W, with the figures that the levers need."""
    classes = defaultdict(float)
    counts = defaultdict(int)
    by_unit = defaultdict(lambda: defaultdict(float))
    leakage = defaultdict(float)
    leakage_by_group = defaultdict(lambda: defaultdict(float))
    hold_leakage = defaultdict(float)
    split_power = 0.0
    unclassified = []
    groups = {}

    def dynamic(instance):
        _cell, internal, switching, _leakage = power[instance]
        return internal + switching

    for instance, (cell, internal, switching, leak) in power.items():
        flavour = FLAVOUR.search(cell)
        group = "other"
        if PHYSICAL_CELLS.match(cell):
            if instance in netlist.cells:
                unclassified.append(instance)
                continue
            key = ("physical", "fill, decaps and taps")
            group = "physical"
        elif instance not in netlist.cells:
            unclassified.append(instance)
            continue
        elif netlist.kinds[instance] == "sram":
            key = ("sram", "SRAM read data and outputs")
            group = "sram"
        elif instance in clock_cells:
            key = ("clock", roles[instance])
            group = "clock network"
        elif instance in clock_parts:
            unit = unit_of(instance)
            clock_part = clock_parts[instance]
            key = None
            classes[("clock", "register pins")] += clock_part
            classes[("registers", "data")] += dynamic(instance) - clock_part
            by_unit[unit]["register clock pins"] += clock_part
            by_unit[unit]["register data"] += dynamic(instance) - clock_part
            by_unit[unit]["registers"] += 1
            counts[("clock", "register pins")] += 1
            counts[("registers", "data")] += 1
            group = "registers"
        elif re.match(r"^hold[0-9]+$", instance):
            if instance not in hold_classes:
                unclassified.append(instance)
                continue
            key = ("hold", hold_classes[instance])
            hold_leakage[hold_classes[instance]] += leak
            group = "hold buffers"
        elif instance.startswith("spare_") or cell.startswith("TIE"):
            key = ("spares", "tie cells and unused spare cells")
            group = "ties and spares"
        elif instance in cone:
            units, _rule = cone[instance]
            key = None
            if units:
                for unit in units:
                    by_unit[unit]["logic"] += dynamic(instance) / len(units)
                    classes[("logic", unit)] += dynamic(instance) / len(units)
                    counts[("logic", unit)] += 1.0 / len(units)
                if len(units) > 1:
                    split_power += dynamic(instance)
            else:
                classes[("logic", "none")] += dynamic(instance)
                counts[("logic", "none")] += 1
            group = "data path logic"
        else:
            unclassified.append(instance)
            continue
        if key:
            classes[key] += dynamic(instance)
            counts[key] += 1
        groups[instance] = group
        if flavour:
            leakage[flavour.group(1)] += leak
            leakage_by_group[group][flavour.group(1)] += leak
        elif leak > 0:
            leakage["other"] += leak
            leakage_by_group[group]["other"] += leak
    if unclassified:
        raise CensusFailed(f"{len(unclassified)} instances of the {name} census stay unclassified, "
                           f"such as {', '.join(sorted(unclassified)[:3])}")
    classes[("sram", "specified")] = specified
    counts[("sram", "specified")] = sum(1 for instance in power if instance in netlist.kinds
                                        and netlist.kinds[instance] == "sram")
    for flavour, value in leakage.items():
        classes[("leakage", flavour)] = value
    total_power = sum(classes.values())
    given = total(power) + specified
    if abs(total_power - given) > 1e-9 * given:
        raise CensusFailed(f"the {name} classes sum to {mw(total_power):.6f} mW, the total is {mw(given):.6f} mW")
    return {"classes": classes, "counts": counts, "by_unit": by_unit, "leakage_by_group": leakage_by_group,
            "hold_leakage": hold_leakage, "split_power": split_power, "total": total_power, "groups": groups}


def idle_registers(power, register_rows, clock_parts, clock_cells, clock_sinks):
    """Registers whose outputs never toggle in the window, with their clock pins' power and their share of the
    leaf clock buffers that drive them."""
    idle = {instance for instance, row in register_rows.items() if float(row["output_rate"]) == 0.0}
    leaves = defaultdict(list)
    for sink, (_port, parent, kind) in clock_sinks.items():
        if kind == "register" and parent in clock_cells and clock_cells[parent]["kind"] in ("buffer", "inverter"):
            leaves[parent].append(sink)
    share = defaultdict(float)
    for leaf, loads in leaves.items():
        fanout = clock_cells[leaf]["fanout"]
        leaf_power = power[leaf][1] + power[leaf][2]
        for load in loads:
            if load in idle:
                share[load] = leaf_power / fanout
    groups = defaultdict(lambda: defaultdict(float))
    for instance in idle:
        unit = unit_of(instance)
        stem = re.sub(r"(\[[0-9]+\])?\$.*$", "", instance)
        stem = re.sub(r"\[[0-9]+\]$", "", stem)
        for key in (("unit", unit), ("register", closure_classes.fold(stem.split(".", 1)[0]) +
                                     ("." + stem.split(".", 1)[1] if "." in stem else ""))):
            groups[key]["registers"] += 1
            groups[key]["clock pins"] += clock_parts[instance]
            groups[key]["leaf share"] += share[instance]
            groups[key]["data"] += power[instance][1] + power[instance][2] - clock_parts[instance]
    return idle, groups


# Tables

def row_mw(value, whole):
    return [f"{mw(value):.3f}", f"{100.0 * value / whole:.1f}"]


def census_tables(result, title):
    classes, counts = result["classes"], result["counts"]
    whole = result["total"]
    lines = [title, "^" * len(title), ""]
    table = []
    table.append(["SRAMs at their specified power", str(counts[("sram", "specified")]),
                  *row_mw(classes[("sram", "specified")], whole)])
    table.append(["SRAM read data and outputs", str(counts[("sram", "SRAM read data and outputs")]),
                  *row_mw(classes[("sram", "SRAM read data and outputs")], whole)])
    clock_total = 0.0
    for role, label in CLOCK_ROWS:
        value = classes.get(("clock", role), 0.0)
        clock_total += value
        table.append([f"clock network: {label}", str(counts.get(("clock", role), 0)), *row_mw(value, whole)])
    table.append(["register data", str(counts[("registers", "data")]), *row_mw(classes[("registers", "data")], whole)])
    units = sorted((key[1] for key in classes if key[0] == "logic"), key=lambda unit: -classes[("logic", unit)])
    for unit in units:
        label = "no register in either cone" if unit == "none" else unit
        table.append([f"logic: {label}", f"{counts[('logic', unit)]:.0f}", *row_mw(classes[("logic", unit)], whole)])
    for hold in HOLD_ROWS:
        if ("hold", hold) in classes:
            table.append([f"hold buffers: {hold}", str(counts[("hold", hold)]), *row_mw(classes[("hold", hold)], whole)])
    table.append(["tie cells and unused spare cells", str(counts[("spares", "tie cells and unused spare cells")]),
                  *row_mw(classes[("spares", "tie cells and unused spare cells")], whole)])
    table.append(["fill, decaps and taps", str(counts[("physical", "fill, decaps and taps")]),
                  *row_mw(classes[("physical", "fill, decaps and taps")], whole)])
    for flavour in ("R", "L", "SL", "other"):
        if ("leakage", flavour) in classes:
            table.append([f"leakage: {FLAVOUR_NAMES.get(flavour, 'other cells')}", "",
                          *row_mw(classes[("leakage", flavour)], whole)])
    table.append(["total", "", f"{mw(whole):.3f}", "100.0"])
    lines += closure_classes.list_table(["class", "instances", "power (mW)", "share (%)"], table, [56, 12, 16, 16])
    lines += [f"The clock network draws {mw(clock_total):.3f} mW with the register clock pins, "
              f"{mw(clock_total - classes.get(('clock', 'register pins'), 0.0)):.3f} mW in its own cells. "
              f"Logic cells whose cone holds registers of several units are split evenly among them "
              f"({mw(result['split_power']):.3f} mW).", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Peak and workload power of the routed block by class.")
    parser.add_argument("--signoff-out", type=Path, required=True, help="sign-off's output folder of the layout")
    parser.add_argument("--limits", type=Path, required=True, help="locked limits, for macro_mw and the port limits")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist of the signed-off layout")
    parser.add_argument("--top", default="captiva_bq")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty of the power corner")
    parser.add_argument("--sram-liberty", nargs="+", required=True, help="SRAM Liberty without power")
    parser.add_argument("--hold-census", type=Path, required=True, help="folder with hold_func/ and hold_shift/")
    parser.add_argument("--hold-modes", nargs=2, default=["func", "shift"])
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "apb_pclk"])
    parser.add_argument("--tests", nargs="*", default=["peak", "workload"], help="bench runs to simulate")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--signoff-config", default="signoff/captiva_bq.toml")
    parser.add_argument("--packages", nargs="*", default=["rtl/bq_pkg.sv"], help="packages that the bench imports")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--dut", default="dut", help="instance of the block in the bench")
    parser.add_argument("--timer", default="sta -threads 4 -no_splash -exit")
    parser.add_argument("--tolerance-pct", type=float, default=0.1, help="largest difference to sign-off's total")
    parser.add_argument("--path-tolerance-pct", type=float, default=0.5,
                        help="largest difference of the simulated peak to sign-off's")
    parser.add_argument("--idle-rows", type=int, default=15, help="register groups listed among those that never toggle")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        run(args)
    except CensusFailed as error:
        say(f"FAIL, {error}")
        return 1
    return 0


def run(args):
    args.out.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).resolve().parent / "power_census.tcl"

    # Read sign-off's figures and table, and the limits
    power_limits, driver, load_ff = read_limits(args.limits)
    figures = read_report(args.signoff_out / "report.json")
    signoff_table = power_table(args.signoff_out / "power" / "instances.tsv")
    for name in ["activity/activity.tcl", "parasitics/SS.spef"]:
        if not (args.signoff_out / name).is_file():
            raise CensusFailed(f"sign-off's {args.signoff_out / name} is missing")
    if power_limits.get("corner", "SS") != "SS":
        raise CensusFailed(f"the limits take power at {power_limits.get('corner')}, the census reads SS parasitics")
    say(f"sign-off: {figures['power_mw']:.3f} mW at peak, {figures['macro_power_mw']:.3f} mW of it in the SRAMs, "
        f"{len(signoff_table)} instances in its table")

    # Time the layout with sign-off's activity
    libs = " ".join(str(path) for path in [*args.liberty, *args.sram_liberty])
    srams = " ".join(Path(path).stem for path in args.sram_liberty)

    def timer(label, activity, scope="", pins=False):
        folder = args.out / label
        environment = dict(os.environ, CENSUS_TOP=args.top, CENSUS_LIBS=libs, CENSUS_SRAMS=srams,
                           CENSUS_NETLIST=str(args.netlist), CENSUS_SPEF=str(args.signoff_out / "parasitics" / "SS.spef"),
                           CENSUS_DRIVER=driver, CENSUS_LOAD_FF=str(load_ff), CENSUS_ACTIVITY=str(activity),
                           CENSUS_SCOPE=scope, CENSUS_OUT=str(folder), CENSUS_PINS="1" if pins else "0")
        command = f"{args.timer} {script}"
        say(f"timer on the {label} activity: {command}")
        log = folder.parent / f"{label}.log"
        folder.mkdir(parents=True, exist_ok=True)
        with open(log, "w") as stream:
            process = subprocess.Popen(shlex.split(command), env=environment, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            annotated = None
            for line in process.stdout:
                stream.write(line)
                if line.startswith(f"{NAME}:"):
                    print(line, end="", flush=True)
                found = re.match(rf"{NAME}: activity of (\d+) of (\d+) connected pins", line)
                if found:
                    annotated = int(found.group(1)) / int(found.group(2))
            code = process.wait()
        if code != 0 or not (folder / "registers.tsv").is_file():
            raise CensusFailed(f"the timer failed on the {label} activity ({log})")
        if annotated is None or annotated < 0.95:
            raise CensusFailed(f"the {label} activity reaches too few pins ({log})")
        table = power_table(folder / "instances.tsv")
        rows = {row["instance"]: row for row in read_tsv(folder / "registers.tsv", REGISTER_COLUMNS)}
        clock_parts = {name: float(row["internal_w"]) + float(row["switching_w"]) for name, row in rows.items()}
        return table, rows, clock_parts

    own_table, signoff_rows, signoff_clock = timer("signoff", args.signoff_out / "activity" / "activity.tcl", pins=True)

    # Hold the timer's total to sign-off's table
    own_total = total(own_table)
    table_total = total(signoff_table)

    def agree(label, own, reference):
        difference = 100.0 * (own - reference) / reference
        say(f"agreement: timer {mw(own):.6f} mW against {label} {mw(reference):.6f} mW, "
            f"{difference:+.4f}% (limit {args.tolerance_pct}%)")
        if abs(difference) > args.tolerance_pct:
            raise CensusFailed(f"agreement: the timer's {mw(own):.6f} mW differs from {label} "
                               f"({mw(reference):.6f} mW) by {difference:+.3f}%, more than {args.tolerance_pct}%")

    agree("the sum of sign-off's instance table", own_total, table_total)

    # Split the SRAM figure into the specified power and the macros' own lines
    macro_mw = power_limits["macro_mw"]
    macros = {name: row for name, row in signoff_table.items() if row[0] in macro_mw}
    if not macros:
        raise CensusFailed("sign-off's table holds no SRAM instance")
    macro_lines = total(signoff_table, macros)
    specified_limits = sum(macro_mw[row[0]] for row in macros.values()) * 1e-3
    specified = figures["macro_power_mw"] * 1e-3 - macro_lines
    scale = specified / specified_limits
    say(f"SRAMs: {mw(specified):.3f} mW specified (limits {mw(specified_limits):.3f} mW for {len(macros)} macros, "
        f"scale {scale:.4f}), {mw(macro_lines):.3f} mW in the macros' own lines")
    if abs(scale - 1.0) > 1e-4:
        say(f"note: sign-off scaled the specified SRAM power by {scale:.4f}")

    # Hold it to sign-off's report, with and without the SRAMs' own lines
    report_total = figures["power_mw"] * 1e-3 - specified
    agree("sign-off's power_mw less the specified SRAM power", own_total, report_total)
    agree("sign-off's power_mw less macro_power_mw", own_total - total(own_table, macros),
          (figures["power_mw"] - figures["macro_power_mw"]) * 1e-3)

    # Hold the netlist to sign-off's table, instance by instance
    netlist = Netlist(args.out / "signoff" / "pins.tsv")
    listed = {name for name, row in signoff_table.items() if not PHYSICAL_CELLS.match(row[0])}
    if listed != set(netlist.cells):
        only_table = sorted(listed - set(netlist.cells))[:3]
        only_netlist = sorted(set(netlist.cells) - listed)[:3]
        raise CensusFailed(f"sign-off's table and the netlist hold other instances, such as {only_table} in the table "
                           f"alone and {only_netlist} in the netlist alone")
    worst = max(abs(sum(own_table[name][1:4]) - sum(signoff_table[name][1:4])) for name in listed)
    say(f"the netlist holds the {len(listed)} logic instances of sign-off's table; the largest difference of one "
        f"instance is {worst * 1e9:.3f} nW")

    # Trace the clock network
    clock_cells, clock_sinks = trace_clocks(netlist, args.clock_ports)
    roles = clock_roles(clock_cells, clock_sinks)
    registers = {name for name, kind in netlist.kinds.items() if kind == "register"}
    unclocked = sorted(registers - set(clock_sinks))
    if unclocked:
        raise CensusFailed(f"{len(unclocked)} registers are clocked by no clock port, such as {unclocked[:3]}")
    named = {name for name in netlist.cells if CLOCK_CELL_NAMES.search(name)}
    missed = sorted(named - set(clock_cells))
    if missed:
        raise CensusFailed(f"{len(missed)} cells named as clock cells are off the traced network, such as {missed[:3]}")
    unnamed = sorted(set(clock_cells) - named)
    role_counts = defaultdict(int)
    for role in roles.values():
        role_counts[role] += 1
    say(f"clock network: {len(clock_cells)} cells ({', '.join(f'{count} {role}' for role, count in sorted(role_counts.items()))}), "
        f"{sum(kind == 'register' for _p, _q, kind in clock_sinks.values())} register and "
        f"{sum(kind == 'sram' for _p, _q, kind in clock_sinks.values())} SRAM clock pins; "
        f"{len(unnamed)} traced cells without a clock cell name{': ' + ', '.join(unnamed[:5]) if unnamed else ''}")
    traced_power = total(signoff_table, clock_cells)
    say(f"clock network cells draw {mw(traced_power):.4f} mW in sign-off's table; sign-off's clock_power_mw is "
        f"{figures['clock_power_mw']:.4f} mW")

    # Sort the hold buffers by the paths they serve
    hold_rows = {}
    for mode in args.hold_modes:
        table = args.hold_census / f"hold_{mode}" / "buffers.tsv"
        hold_rows[mode] = {row["buffer"]: row for row in read_tsv(table, closure_classes.CENSUS_COLUMNS)}
    functional, shift = (hold_rows[mode] for mode in args.hold_modes)
    if set(functional) != set(shift):
        raise CensusFailed("the hold census of the two modes lists other buffers")
    hold_cells = {name for name in netlist.cells if re.match(r"^hold[0-9]+$", name)}
    if hold_cells != set(functional):
        raise CensusFailed(f"the hold census lists {len(functional)} buffers, the netlist holds {len(hold_cells)} "
                           f"cells named hold*; run it on this netlist")
    hold_classes = {name: closure_classes.census_class(row, shift[name]) for name, row in functional.items()}
    say(f"hold buffers: " + ", ".join(f"{sum(value == row for value in hold_classes.values())} {row}"
                                      for row in HOLD_ROWS))

    # Give each logic cell the units of its cones
    register_unit = {name: unit_of(name) for name in registers}
    logic = [name for name, kind in netlist.kinds.items()
             if kind in ("buffer", "inverter", "logic", "clock gate") and name not in clock_cells]
    cone = cone_units(netlist, logic, register_unit)
    rules = defaultdict(int)
    for units, rule in cone.values():
        rules[rule if units else "none"] += 1
    say(f"logic cells by their cone: {rules['fan-out']} by fan-out, {rules['fan-in']} by fan-in, "
        f"{rules['none']} with no register in either")

    # Take the census of each activity
    results = {}
    results["peak"] = census("peak", signoff_table, signoff_clock, netlist, clock_cells, roles, hold_classes, cone,
                             specified)
    idle = {"peak": idle_registers(signoff_table, signoff_rows, signoff_clock, clock_cells, clock_sinks)}
    simulated = {}
    windows = {"peak": ("peak_start_ns", "peak_end_ns"), "workload": ("grouping_start_ns", "grouping_end_ns")}
    for test in args.tests:
        if test not in windows:
            raise CensusFailed(f"no window is known for +test={test}")
        bench_figures, net_saif, start, end, period_ns = simulate(args, args.netlist, test, args.out, windows[test])
        saif = pin_saif(net_saif, netlist, args.out / f"sim_{test}", start, end)
        table, rows, clock_parts = timer(f"sim_{test}", saif, scope=f"bench/{args.dut}")
        label = f"{test}, simulated"
        results[label] = census(label, table, clock_parts, netlist, clock_cells, roles, hold_classes, cone, specified)
        idle[label] = idle_registers(table, rows, clock_parts, clock_cells, clock_sinks)
        simulated[test] = {"figures": bench_figures, "window_ns": [start, end], "power_w": total(table),
                           "cycles": round((end - start) / period_ns)}
        say(f"{label}: {mw(results[label]['total']):.3f} mW with the SRAMs, {mw(total(table)):.3f} mW in the cells")
        if test == "peak" and max(abs(start - figures["window_ns"][0]), abs(end - figures["window_ns"][1])) > 0.01:
            raise CensusFailed(f"the peak window on the netlist, {start:.3f} to {end:.3f} ns, is not sign-off's "
                               f"{figures['window_ns'][0]:.2f} to {figures['window_ns'][1]:.2f} ns")
    if "peak" in simulated:
        difference = 100.0 * (simulated["peak"]["power_w"] - table_total) / table_total
        say(f"activity path: the simulated peak gives {mw(simulated['peak']['power_w']):.4f} mW in the cells, "
            f"sign-off {mw(table_total):.4f} mW, {difference:+.3f}% (limit {args.path_tolerance_pct}%)")
        if abs(difference) > args.path_tolerance_pct:
            raise CensusFailed(f"the simulated peak differs from sign-off's by {difference:+.3f}%")

    # Bound the leakage that RVT would save on the data paths
    means = leakage_means(args.liberty)
    swap = vt_swap_bound(signoff_table, results["peak"]["groups"], means, {"registers", "data path logic", "hold buffers"})
    say(f"leakage: {mw(sum(swap[0].values())):.4f} mW saved if all {sum(swap[1].values())} LVT and SLVT cells on the "
        f"data paths moved to RVT")

    # Write the tables and figures
    agreement = {"timer_w": own_total, "signoff_table_w": table_total, "signoff_report_w": report_total,
                 "specified_sram_w": specified, "sram_scale": scale}
    write_outputs(args, results, idle, simulated, figures, agreement, swap)
    return 0


def title_of(label):
    return "peak, sign-off's activity" if label == "peak" else label


def write_outputs(args, results, idle, simulated, figures, agreement, swap):
    lines = [".. Generated by scripts/power_census.py.", ""]
    labels = list(results)

    # Classes of each activity
    for label, result in results.items():
        lines += census_tables(result, f"Census, {title_of(label)}")

    # Sign-off's own groups against the census
    peak = results["peak"]
    classes = peak["classes"]
    clock_cells = sum(value for key, value in classes.items() if key[0] == "clock" and key[1] != "register pins")
    registers = classes[("clock", "register pins")] + classes[("registers", "data")]
    registers += sum(peak["leakage_by_group"]["registers"].values())
    clock_cells += sum(peak["leakage_by_group"]["clock network"].values())
    title = "Sign-off's groups against the census, peak"
    lines += [title, "^" * len(title), ""]
    table = [["clock (cells whose outputs carry a clock)", f"{figures['clock_power_mw']:.4f}", f"{mw(clock_cells):.4f}"],
             ["sequential (registers)", f"{figures['sequential_power_mw']:.4f}", f"{mw(registers):.4f}"],
             ["macro (SRAMs)", f"{figures['macro_power_mw']:.4f}",
              f"{mw(classes[('sram', 'specified')] + classes[('sram', 'SRAM read data and outputs')]):.4f}"],
             ["total", f"{figures['power_mw']:.4f}", f"{mw(peak['total']):.4f}"]]
    lines += closure_classes.list_table(["sign-off group", "sign-off (mW)", "census (mW)"], table)
    lines += ["The census figures of the first two rows include the cells' leakage, as sign-off's groups do.", ""]

    # Units
    title = "Power by unit, dynamic"
    lines += [title, "^" * len(title), ""]
    units = sorted({unit for result in results.values() for unit in result["by_unit"]},
                   key=lambda unit: -sum(peak["by_unit"].get(unit, {}).get(part, 0.0)
                                         for part in ("register clock pins", "register data", "logic")))
    header = ["unit", "registers"]
    for label in labels:
        header += [f"clock pins, {title_of(label)} (mW)", f"register data, {title_of(label)} (mW)",
                   f"logic, {title_of(label)} (mW)"]
    table = []
    for unit in units:
        row = [unit, f"{peak['by_unit'].get(unit, {}).get('registers', 0):.0f}"]
        for label in labels:
            values = results[label]["by_unit"].get(unit, {})
            row += [f"{mw(values.get(part, 0.0)):.3f}" for part in ("register clock pins", "register data", "logic")]
        table.append(row)
    lines += closure_classes.list_table(header, table)

    # Registers whose outputs never toggle
    for label in labels:
        registers_idle, groups = idle[label]
        title = f"Registers that never toggle, {title_of(label)}"
        lines += [title, "^" * len(title), ""]
        rows = sorted(((key[1], values) for key, values in groups.items() if key[0] == "unit"),
                      key=lambda item: -(item[1]["clock pins"] + item[1]["leaf share"]))
        table = [[unit, f"{values['registers']:.0f}", show(values["clock pins"]), show(values["leaf share"]),
                  show(values["clock pins"] + values["leaf share"]), show(values["data"])]
                 for unit, values in rows]
        sums = [sum(values[part] for _unit, values in rows) for part in ("registers", "clock pins", "leaf share", "data")]
        table.append(["all", f"{sums[0]:.0f}", show(sums[1]), show(sums[2]), show(sums[1] + sums[2]), show(sums[3])])
        lines += closure_classes.list_table(["unit", "registers", "clock pins (mW)", "leaf buffer share (mW)",
                                             "clock (mW)", "data (mW)"], table)
        rows = sorted(((key[1], values) for key, values in groups.items() if key[0] == "register"),
                      key=lambda item: -(item[1]["clock pins"] + item[1]["leaf share"]))[:args.idle_rows]
        table = [[closure_classes.literal(name), f"{values['registers']:.0f}",
                  f"{mw(values['clock pins'] + values['leaf share']):.3f}"] for name, values in rows]
        lines += [f"The {len(rows)} largest register groups by clock power:", ""]
        lines += closure_classes.list_table(["registers", "bits", "clock (mW)"], table)

    # Leakage by group and flavour
    title = "Leakage by class and flavour, peak"
    lines += [title, "^" * len(title), ""]
    saving, moved = swap
    flavours = ["R", "L", "SL"]
    table = []
    for group, values in sorted(peak["leakage_by_group"].items(), key=lambda item: -sum(item[1].values())):
        table.append([group, *(f"{mw(values.get(flavour, 0.0)):.4f}" for flavour in flavours),
                      f"{mw(sum(values.values())):.4f}", f"{moved.get(group, 0)}", f"{mw(saving.get(group, 0.0)):.4f}"])
    all_values = [sum(values.get(flavour, 0.0) for values in peak["leakage_by_group"].values()) for flavour in flavours]
    table.append(["all", *(f"{mw(value):.4f}" for value in all_values), f"{mw(sum(all_values)):.4f}",
                  f"{sum(moved.values())}", f"{mw(sum(saving.values())):.4f}"])
    lines += closure_classes.list_table(["class", *(f"{FLAVOUR_NAMES[flavour]} (mW)" for flavour in flavours), "all (mW)",
                                         "LVT and SLVT cells on data paths", "saved by all of them in RVT (mW)"], table)

    # Hold buffers
    title = "Hold buffers"
    lines += [title, "^" * len(title), ""]
    header = ["class", "buffers"]
    for label in labels:
        header += [f"dynamic, {title_of(label)} (mW)"]
    header += ["leakage (mW)"]
    table = []
    for hold in HOLD_ROWS:
        if ("hold", hold) not in peak["classes"]:
            continue
        row = [hold, str(peak["counts"][("hold", hold)])]
        row += [f"{mw(results[label]['classes'][('hold', hold)]):.4f}" for label in labels]
        row.append(f"{mw(peak['hold_leakage'][hold]):.4f}")
        table.append(row)
    lines += closure_classes.list_table(header, table)

    # Levers, each sized as the most that it can return
    title = "Levers"
    lines += [title, "^" * len(title), ""]

    def idle_clock(label, units):
        groups = idle[label][1]
        return sum(values["clock pins"] + values["leaf share"] for key, values in groups.items()
                   if key[0] == "unit" and (units is None or key[1] in units))

    def shift_hold(label):
        return results[label]["classes"][("hold", "scan shift only")] + peak["hold_leakage"]["scan shift only"]

    rows = [("clock gates on the binning registers that never toggle", lambda label: idle_clock(label, {"u_binning"})),
            ("clock gates on the configuration and status registers that never toggle",
             lambda label: idle_clock(label, {"u_config", "u_apb"})),
            ("clock gates on every register that never toggles", lambda label: idle_clock(label, None)),
            ("every LVT and SLVT cell on the data paths in RVT", lambda label: sum(saving.values())),
            ("no scan shift hold buffer (chains ordered by clock arrival)", shift_hold)]
    table = [[lever, *(show(bound(label)) for label in labels)] for lever, bound in rows]
    lines += closure_classes.list_table(["lever", *(f"at most, {title_of(label)} (mW)" for label in labels)], table)
    lines += ["A clock gate returns the clock pin power of its registers and their share of the leaf buffers that "
              "drive them, by count of loads, less its own power, which is not counted here. A register counts as "
              "never toggling when its outputs hold still through the window.", ""]

    if simulated:
        title = "Simulated runs"
        lines += [title, "^" * len(title), ""]
        table = []
        for test, values in simulated.items():
            bench_figures = values["figures"]
            start, end = values["window_ns"]
            cycles = bench_figures.get("workload_cycles", values["cycles"])
            duty = [bench_figures.get(name, bench_figures.get(f"peak_{name}", math.nan))
                    for name in ("lane_duty_pct", "bank_duty_pct")]
            table.append([f"``+test={test}``", f"{start:.3f} to {end:.3f}", f"{cycles:.0f}", f"{duty[0]:.1f}", f"{duty[1]:.1f}",
                          show(values["power_w"])])
        lines += closure_classes.list_table(["run", "window (ns)", "cycles", "lane duty (%)", "bank duty (%)",
                                             "power of the cells (mW)"], table)

    # Agreement
    title = "Agreement with sign-off"
    lines += [title, "^" * len(title), ""]
    table = [["the timer on sign-off's activity", f"{mw(agreement['timer_w']):.6f}", ""],
             ["sum of sign-off's table of power by instance", f"{mw(agreement['signoff_table_w']):.6f}",
              f"{100.0 * (agreement['timer_w'] - agreement['signoff_table_w']) / agreement['signoff_table_w']:+.4f}"],
             ["sign-off's power_mw less the specified SRAM power", f"{mw(agreement['signoff_report_w']):.6f}",
              f"{100.0 * (agreement['timer_w'] - agreement['signoff_report_w']) / agreement['signoff_report_w']:+.4f}"]]
    for test, values in simulated.items():
        table.append([f"the timer on the simulated +test={test}", f"{mw(values['power_w']):.6f}",
                      f"{100.0 * (values['power_w'] - agreement['signoff_table_w']) / agreement['signoff_table_w']:+.4f}"
                      if test == "peak" else ""])
    lines += closure_classes.list_table(["power of the cells", "mW", "difference (%)"], table)
    (args.out / "census.rst").write_text("\n".join(lines) + "\n")

    data = {label: {"classes": {" / ".join(key): value for key, value in result["classes"].items()},
                    "counts": {" / ".join(key): value for key, value in result["counts"].items()},
                    "by_unit": {unit: dict(values) for unit, values in result["by_unit"].items()},
                    "leakage_by_group": {group: dict(values) for group, values in result["leakage_by_group"].items()},
                    "hold_leakage": dict(result["hold_leakage"]), "split_power": result["split_power"],
                    "total": result["total"]} for label, result in results.items()}
    for label, (registers_idle, groups) in idle.items():
        data[label]["idle"] = {" / ".join(key): dict(values) for key, values in groups.items()}
        data[label]["idle_registers"] = len(registers_idle)
    data["agreement"] = agreement
    data["simulated"] = simulated
    data["vt_swap"] = {"saving_w": dict(saving), "cells": dict(moved)}
    (args.out / "census.json").write_text(json.dumps(data, indent=1) + "\n")
    say(f"tables in {args.out / 'census.rst'}, figures in {args.out / 'census.json'}")


if __name__ == "__main__":
    sys.exit(main())
