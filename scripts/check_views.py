#!/usr/bin/env python3
# Hand-off view check

import argparse
import bisect
import csv
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "check_views"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
PORT_EDGES = [
    ("pt_*", "west"), ("qry_*", "west"), ("grp_*", "east"),
    ("clk", "north"), ("rst_n", "north"), ("apb_*", "north"), ("scan_*", "north"),
]
SUPPLY_LAYER = "M9"
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
INPUT_ROLES = {"setup": "setup", "hold": "hold", "recovery": "setup", "removal": "hold"}
OUTPUT_ROLES = {"output_setup": "late", "output_hold": "early"}
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_driving_cell", "set_input_transition", "set_load", "set_timing_derate", "set_case_analysis",
    "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "group_path", "set_units",
}
SDC_FORBIDDEN = [
    (re.compile(r"^\s*source\b"), "sources a file"),
    (re.compile(r"/opt/|flow/|constraints/|scripts/|\.tcl\b"), "names a script of the flow or of an installed tool"),
    (re.compile(r"\$"), "reads a variable"),
    (re.compile(r"\[\s*(info|exec|file|expr|at_mean_arrival|mean_clock_arrival)\b"), "runs a script command"),
    (re.compile(r"^\s*(proc|set|if|foreach|namespace|read_sdc)\b"), "holds a script statement"),
]
SDC_QUOTED_OK = {"reads a variable", "runs a script command"}
PATH_LIMIT = 2000
SESSION_TIMEOUT_S = 1200


class Checker:
    def __init__(self):
        self.items = 0
        self.failures = 0

    def result(self, name, passed, detail):
        self.items += 1
        print(f"{NAME}: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


class ParseError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def port_regex(pattern):
    # Brackets in an SDC port pattern are bus indices, and only * and ? are wildcards.
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(f"^{text}$")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class LibertyGroup:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    lines = [0] + [index + 1 for index, char in enumerate(text) if char == "\n"]
    tokens = []
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ParseError(f"{path} line {bisect.bisect_right(lines, position)}: cannot read {text[position:position + 40]!r}")
            break
        value = match.group(1) or match.group(2) or match.group(3)
        start = match.start(match.lastindex)
        tokens.append((value, bisect.bisect_right(lines, start)))
        position = match.end()

    def plain(token):
        return token[1:-1] if token.startswith('"') else token

    def expect(index, value):
        if index >= len(tokens) or tokens[index][0] != value:
            where = tokens[index][1] if index < len(tokens) else "end"
            found = tokens[index][0] if index < len(tokens) else "end of file"
            raise ParseError(f"{path} line {where}: expected {value!r}, found {found!r}")
        return index + 1

    def statements(index, group):
        while index < len(tokens) and tokens[index][0] != "}":
            name, line = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index][0] == ":":
                index += 1
                words = []
                while index < len(tokens) and tokens[index][0] != ";":
                    if tokens[index][0] in "{}()":
                        raise ParseError(f"{path} line {tokens[index][1]}: unexpected {tokens[index][0]!r}")
                    words.append(plain(tokens[index][0]))
                    index += 1
                index = expect(index, ";")
                group.attrs[name] = " ".join(words)
            elif index < len(tokens) and tokens[index][0] == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        args.append(plain(tokens[index][0]))
                    index += 1
                index = expect(index, ")")
                if index < len(tokens) and tokens[index][0] == "{":
                    child = LibertyGroup(name, args, line)
                    index = statements(index + 1, child)
                    index = expect(index, "}")
                    group.groups.append(child)
                else:
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ParseError(f"{path} line {line}: cannot read the statement {name!r}")
        return index

    root = LibertyGroup("file", [], 1)
    end = statements(0, root)
    if end != len(tokens):
        raise ParseError(f"{path} line {tokens[end][1]}: unmatched '}}'")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ParseError(f"{path}: holds {len(libraries)} libraries, not one")
    return libraries[0]


class Table:
    def __init__(self, axes, values):
        self.axes = axes
        self.values = values

    def at(self, point):
        # Interpolate linearly on every axis, as a timer reads the table, and bound the error by the
        # difference from a quadratic through the next grid point of each axis off the grid.
        names = [name for name, _ in self.axes]
        for name in names:
            if name not in point:
                raise ParseError(f"no value for the table axis {name}")
        if len(self.axes) == 0:
            return self.values[0][0], 0.0
        if len(self.axes) == 1:
            (name, index), = self.axes
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(index, row, point[name])
        (first, rows), (second, columns) = self.axes
        by_row = [interpolate(columns, self.values[row], point[second]) for row in range(len(rows))]
        value, bound_rows = interpolate(rows, [value for value, _ in by_row], point[first])
        bound_columns = max(bound for _, bound in by_row)
        return value, bound_rows + bound_columns


def interpolate(index, values, x):
    if len(index) != len(values):
        raise ParseError("a table's values do not match its index")
    if len(index) == 1:
        return values[0], 0.0
    low = max(0, min(bisect.bisect_right(index, x) - 1, len(index) - 2))
    x0, x1 = index[low], index[low + 1]
    linear = values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)
    if any(abs(x - grid) < 1e-9 for grid in index) or len(index) < 3:
        return linear, 0.0
    third = low + 2 if low + 2 < len(index) else low - 1
    points = [(index[i], values[i]) for i in (low, low + 1, third)]
    quadratic = 0.0
    for i, (xi, yi) in enumerate(points):
        term = yi
        for j, (xj, _) in enumerate(points):
            if j != i:
                term *= (x - xj) / (xi - xj)
        quadratic += term
    return linear, abs(quadratic - linear)


def numbers(text, path, what):
    try:
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]
    except ValueError:
        raise ParseError(f"{path}: {what} holds a value that is not a number")


def read_table(group, templates, path):
    if not group.args:
        raise ParseError(f"{path} line {group.line}: table {group.kind} names no template")
    name = group.args[0]
    if name == "scalar":
        axes = []
    else:
        if name not in templates:
            raise ParseError(f"{path} line {group.line}: unknown template {name}")
        axes = [list(axis) for axis in templates[name]]
    for number in (1, 2):
        if f"index_{number}" in group.complex:
            axes[number - 1][1] = numbers(group.complex[f"index_{number}"][0][0], path, f"index_{number}")
    if "values" not in group.complex:
        raise ParseError(f"{path} line {group.line}: table {group.kind} has no values")
    values = [numbers(row, path, "values") for row in group.complex["values"][0]]
    if len(axes) == 2 and (len(values) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in values)):
        raise ParseError(f"{path} line {group.line}: table {group.kind} does not match its index")
    return Table([tuple(axis) for axis in axes], values)


def read_view_liberty(path, top):
    library = read_liberty(path)
    if library.attrs.get("time_unit") != "1ps":
        raise ParseError(f"{path}: time unit {library.attrs.get('time_unit')}, not 1ps")
    if library.complex.get("capacitive_load_unit", [[None]])[0][:2] != ["1", "fF"]:
        raise ParseError(f"{path}: capacitance unit is not 1 fF")
    templates = {}
    for template in library.children("lu_table_template"):
        axes = []
        for number in (1, 2, 3):
            variable = template.attrs.get(f"variable_{number}")
            if variable is None:
                continue
            if f"index_{number}" not in template.complex:
                raise ParseError(f"{path} line {template.line}: template without index_{number}")
            axes.append((variable, numbers(template.complex[f"index_{number}"][0][0], path, "index")))
        templates[template.args[0]] = axes
    cells = [cell for cell in library.children("cell") if cell.args == [top]]
    if len(cells) != 1 or len(library.children("cell")) != 1:
        raise ParseError(f"{path}: no single cell {top}")

    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.args[0]] = child
            elif child.kind == "bus":
                collect(child)
    collect(cells[0])

    view = {}
    for name, pin in pins.items():
        entry = {"direction": pin.attrs.get("direction"), "capacitance": float(pin.attrs.get("capacitance", "0")),
                 "clock": pin.attrs.get("clock") == "true", "arcs": [], "line": pin.line}
        for timing in pin.children("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin")
            tables = {}
            for table in timing.groups:
                tables[table.kind] = read_table(table, templates, path)
            entry["arcs"].append({"type": kind, "related": related, "early": "sdf_cond" in timing.attrs,
                                  "tables": tables, "line": timing.line})
        view[name] = entry
    return library.args[0] if library.args else None, view


# LEF, netlist, bump map

def read_lef(path, top):
    size = None
    pins = {}
    current = None
    layer = None
    in_port = False
    in_obstruction = False
    unparsed = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        head = words[0]
        if in_obstruction:
            if head == "END":
                in_obstruction = False
            elif head not in ("LAYER", "RECT"):
                unparsed.append(number)
            continue
        if current is None:
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS") or \
                    line in ("END UNITS", "END LIBRARY") or (head == "END" and words[1:] == [top]):
                continue
            if head == "MACRO":
                if words[1:] != [top]:
                    unparsed.append(number)
                continue
            if head == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                continue
            if head == "PIN" and len(words) == 2:
                current = {"name": words[1], "direction": None, "use": None, "shapes": []}
                continue
            if head == "OBS":
                in_obstruction = True
                continue
            unparsed.append(number)
            continue
        if head == "DIRECTION":
            current["direction"] = words[1]
        elif head == "USE":
            current["use"] = words[1]
        elif head in ("SHAPE",) or head.startswith("ANTENNA"):
            pass
        elif head == "PORT":
            in_port = True
        elif head == "LAYER" and in_port:
            layer = words[1]
        elif head == "RECT" and in_port and len(words) == 5:
            current["shapes"].append((layer, *[float(value) for value in words[1:]]))
        elif head == "END" and len(words) == 1 and in_port:
            in_port = False
        elif head == "END" and words[1:] == [current["name"]]:
            pins[current["name"]] = current
            current = None
        else:
            unparsed.append(number)
    return size, pins, unparsed


def read_netlist_ports(path, top):
    ports = {}
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ParseError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = set()
    for name in re.findall(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M):
        instances.add(name[1:] if name.startswith("\\") else name)
    return ports, instances


def read_bumps(path):
    bumps = []
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
    if not rows or rows[0] != ["bump", "rail", "x_um", "y_um", "width_um", "height_um"]:
        raise ParseError(f"{path}: header is not bump,rail,x_um,y_um,width_um,height_um")
    for row in rows[1:]:
        if len(row) != 6 or row[1] not in ("VDD", "VSS"):
            raise ParseError(f"{path}: cannot read the row {row}")
        bumps.append((row[0], row[1], *[float(value) for value in row[2:]]))
    return bumps


# Project constraints

def read_grade_values(path, grade):
    # Values of one speed grade from a table of the form "1067 { set grade_period 937 }"
    table = {}
    for raw in Path(path).read_text().splitlines():
        if match := re.fullmatch(r"\s*(\d+) \{ set (\w+) ([\d.]+) \}\s*", raw):
            table.setdefault(match.group(1), {})[match.group(2)] = float(match.group(3))
    if not table:
        return {}
    if grade is None:
        raise ParseError(f"{path} gives values by speed grade ({' '.join(sorted(table))}): name one with --grade")
    if grade not in table:
        raise ParseError(f"{path} has no speed grade {grade}, only {' '.join(sorted(table))}")
    return table[grade]


def read_project_sdc(common_path, mode_paths, grade):
    # Port groups, their clocks and budgets, from the plain statements of the common SDC
    text = Path(common_path).read_text()
    collections, clocks, expressions, groups, derates, unparsed = {}, {}, {}, {}, {}, []
    periods = {}
    load = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if match := re.fullmatch(r"create_clock -name (\w+) -period \$(\w+) \[get_ports \{?(\w+)\}?\]", line):
            periods[match.group(1)] = match.group(2)
        elif match := re.fullmatch(r"set (\w+) \[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]", line):
            collections[match.group(1)] = (match.group(2) or match.group(3)).split()
        elif match := re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line):
            clocks[match.group(1)] = match.group(2)
        elif match := re.fullmatch(r"set (\w+) \[expr \{([\d.]+) \* \$(\w+)\}\]", line):
            expressions[match.group(1)] = (float(match.group(2)), match.group(3))
        elif match := re.fullmatch(r"set_load ([\d.]+) \[all_outputs\]", line):
            load = float(match.group(1))
        elif match := re.fullmatch(r"set_timing_derate -(early|late) -(cell|net)_delay ([\d.]+)", line):
            derates[(match.group(1), match.group(2))] = float(match.group(3))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\$\w+|[\d.]+) "
                                 r"(\$\w+|\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\])", line)
            if not match or match.group(2) not in clocks:
                unparsed.append(f"{common_path} line {number}")
                continue
            direction, clock, side, value, target, braced, bare = match.groups()
            inline = braced or bare
            name = target[1:] if target.startswith("$") else inline
            patterns = collections.get(name) if target.startswith("$") else inline.split()
            if patterns is None:
                unparsed.append(f"{common_path} line {number}")
                continue
            group = groups.setdefault(name, {"direction": direction, "clock": clocks[clock], "patterns": patterns,
                                             "values": {}})
            if group["direction"] != direction or group["clock"] != clocks[clock]:
                unparsed.append(f"{common_path} line {number}")
            group["values"][side] = value
    # Each mode's values, with those that a sourced file gives by speed grade
    budgets = {}
    for mode, path in mode_paths.items():
        values = {}
        for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
            if match := re.fullmatch(r"\s*set (\w+) ([\d.]+)\s*", raw):
                values[match.group(1)] = float(match.group(2))
            elif match := re.fullmatch(r"\s*set (\w+) \$(\w+)\s*", raw):
                if match.group(2) in values:
                    values[match.group(1)] = values[match.group(2)]
                else:
                    unparsed.append(f"{path} line {number}")
            elif match := re.fullmatch(r"\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*", raw):
                sourced = (Path(path).parent / match.group(1)).resolve()
                if sourced != Path(common_path).resolve():
                    values.update(read_grade_values(sourced, grade))
        for name, (factor, source) in expressions.items():
            if source in values:
                values[name] = factor * values[source]
        budgets[mode] = values
    return groups, budgets, load, derates, unparsed, periods


def resolve_value(text, values):
    if text.startswith("$"):
        return values.get(text[1:])
    return float(text)


def read_written_sdc(path):
    # Port delays and the objects named, from a constraints file that write_sdc wrote
    delays, faults = {}, []
    names = {"ports": set(), "pins": set(), "clocks_used": set(), "clocks_made": set(), "periods": {}}
    statement = ""
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        if raw.lstrip().startswith("#") or not raw.strip():
            continue
        statement += raw.rstrip("\\") + " "
        if raw.rstrip().endswith("\\"):
            continue
        line, statement = statement.strip(), ""
        # Braces quote object names, which may hold $ and brackets.
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        for pattern, reason in SDC_FORBIDDEN:
            if pattern.search(bare if reason in SDC_QUOTED_OK else line):
                faults.append(f"line {number} {reason}")
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"line {number} runs {command}, which is no SDC command")
        names["ports"].update(name for group in re.findall(r"\[get_ports \{([^}]*)\}\]", line) for name in group.split())
        names["pins"].update(name for group in re.findall(r"\[get_pins \{([^}]*)\}\]", line) for name in group.split())
        names["clocks_used"].update(name for group in re.findall(r"\[get_clocks \{([^}]*)\}\]", line) for name in group.split())
        if command == "create_clock":
            made = re.search(r"-name (\S+)", line)
            if made:
                names["clocks_made"].add(made.group(1))
            period = re.search(r"-period (-?[\d.]+)", line)
            if made and period:
                names["periods"][made.group(1)] = float(period.group(1))
        if command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max)"
                                 r"(?: -add_delay)?(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]", line)
            if not match:
                faults.append(f"line {number} is a port delay that cannot be read")
                continue
            direction, value, clock, side, reference, port = match.groups()
            delays.setdefault(port, []).append((direction, side, clock, float(value), reference))
    return delays, names, faults


# Block timing sessions

def run_sessions(args, out, ports_file, references):
    base = {"VIEWS_NETLIST": str(args.netlist), "VIEWS_TOP": args.top, "VIEWS_PORTS": str(ports_file),
            "VIEWS_PATH_LIMIT": str(PATH_LIMIT)}
    if args.grade:
        base["SPEED_GRADE"] = args.grade
    sessions = {}
    for corner in CORNERS:
        sessions[f"arcs_{corner}"] = {
            "VIEWS_ROLE": "arcs", "VIEWS_SCENE": corner, "VIEWS_LIBS": " ".join(getattr(args, f"liberty_{corner}")),
            "VIEWS_SPEF": str(args.views / f"{args.layout}_{corner}.spef"), "VIEWS_SDC": str(args.func_sdc),
            "VIEWS_SLEWS": " ".join(f"{slew:g}" for slew in args.slews)}
    for mode in MODES:
        sessions[f"constraints_{mode}"] = {
            "VIEWS_ROLE": "constraints", "VIEWS_SCENE": f"{mode} at SS", "VIEWS_LIBS": " ".join(args.liberty_SS),
            "VIEWS_SPEF": str(args.views / f"{args.layout}_SS.spef"),
            "VIEWS_HANDOFF_SDC": str(args.views / f"{args.stem}_{mode}.sdc"),
            "VIEWS_REFERENCES": " ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(references[mode]))}
    running = {}
    for name, settings in sessions.items():
        environment = dict(os.environ, **base, **settings, VIEWS_RESULT=str(out / f"{name}.txt"))
        threads = args.threads if name.startswith("arcs") else 1
        log = open(out / f"{name}.log", "w")
        try:
            process = subprocess.Popen([args.sta, "-no_splash", "-exit", "-threads", str(threads),
                                        str(ROOT / "scripts/view_timing.tcl")],
                                       env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
        except OSError as error:
            log.close()
            running[name] = (None, error)
            continue
        running[name] = (process, log)
        print(f"{NAME}: started the {name} session, log {out / f'{name}.log'}", flush=True)
    started = time.time()
    status = {}
    for name, (process, log) in running.items():
        if process is None:
            status[name] = f"not started ({log})"
            continue
        try:
            status[name] = process.wait(timeout=max(1, SESSION_TIMEOUT_S - (time.time() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status[name] = "timed out"
        log.close()
        print(f"{NAME}: {name} session ended ({status[name]}) after {time.time() - started:.0f} s", flush=True)
    return status


def read_session(path):
    records = {"arcs": [], "none": [], "cross": [], "annotation": None, "unannotated": [], "messages": [],
               "read": None, "mean": {}, "reference": [], "fanout": {}}
    unparsed = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        head = words[0] if words else ""
        try:
            if head == "arc" and len(words) == 10:
                records["arcs"].append({"slew": float(words[1]), "port": words[2], "kind": words[3], "rf": words[4],
                                        "clock": words[5], "value": float(words[6]), "role": words[7],
                                        "paths": int(words[8]), "other": words[9]})
            elif head == "none" and len(words) == 4:
                records["none"].append((float(words[1]), words[2], words[3]))
            elif head == "cross" and len(words) >= 5:
                records["cross"].append((words[1], words[2], words[3], int(words[4]), " ".join(words[5:])))
            elif head == "annotation" and len(words) == 3:
                records["annotation"] = (int(words[1]), int(words[2]))
            elif head == "fanout" and len(words) == 3:
                records["fanout"][words[1]] = int(words[2])
            elif head == "unannotated" and len(words) == 3:
                records["unannotated"].append((words[1], words[2]))
            elif head == "message":
                records["messages"].append(line[len("message "):])
            elif head == "read_ok" and len(words) == 2:
                records["read"] = "ok"
            elif head == "read_error":
                records["read"] = line
            elif head == "mean" and len(words) == 3 and words[2] == "none":
                records["mean"][words[1]] = None
            elif head == "mean" and len(words) == 5:
                records["mean"][words[1]] = (float(words[2]), float(words[3]), int(words[4]))
            elif head == "reference" and len(words) == 4:
                records["reference"].append((words[1], words[2], None if words[3] == "missing" else float(words[3])))
            else:
                unparsed.append(number)
        except ValueError:
            unparsed.append(number)
    return records, unparsed


# Checks

def check_files(checker, args):
    names = [f"{args.layout}.gds", f"{args.layout}.lef", f"{args.layout}.v", f"{args.layout}_bumps.csv", "grid.rst"]
    names += [f"{args.layout}_{corner}.spef" for corner in CORNERS]
    names += [f"{args.stem}_{corner}.lib" for corner in CORNERS]
    names += [f"{args.stem}_{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not (args.views / name).is_file() or (args.views / name).stat().st_size == 0]
    checker.result("files", not missing, f"missing or empty: {' '.join(missing)}" if missing
                   else f"{len(names)} views in {args.views}")
    return not missing


def check_copies(checker, args):
    same = (args.views / f"{args.layout}.v").is_file() and sha256(args.views / f"{args.layout}.v") == sha256(args.netlist)
    checker.result("netlist", same, f"{'equals' if same else 'differs from'} the routed netlist {args.netlist}")
    same = (args.views / "grid.rst").is_file() and sha256(args.views / "grid.rst") == sha256(args.grid_note)
    checker.result("grid note", same, f"{'equals' if same else 'differs from'} {args.grid_note}")


def check_ports(checker, netlist_ports, lef_pins, liberties):
    faults = []
    lef = {name: {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"])
           for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    if lef != netlist_ports:
        faults.append(f"LEF differs from the netlist in {len(set(lef.items()) ^ set(netlist_ports.items()))} ports")
    for corner, view in liberties.items():
        directions = {name: pin["direction"] for name, pin in view.items()}
        if directions != netlist_ports:
            faults.append(f"{corner} Liberty differs from the netlist in "
                          f"{len(set(directions.items()) ^ set(netlist_ports.items()))} ports")
    checker.result("ports", not faults, "; ".join(faults) if faults else
                   f"{len(netlist_ports)} ports with the same directions in the netlist, the LEF and every Liberty")


def check_lef(checker, args, size, pins, unparsed, bumps):
    if unparsed:
        checker.result("LEF read", False, f"{len(unparsed)} lines not understood, the first at line {unparsed[0]}")
        return
    if size is None:
        checker.result("LEF read", False, "no SIZE")
        return
    width, height = size
    wrong = []
    for name, pin in sorted(pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        want = next((side for pattern, side in PORT_EDGES if fnmatch.fnmatchcase(name, pattern)), None)
        edges = set()
        for _, x1, y1, x2, y2 in pin["shapes"]:
            edges.update(side for side, touch in (("west", x1 <= 1e-6), ("east", x2 >= width - 1e-6),
                                                 ("south", y1 <= 1e-6), ("north", y2 >= height - 1e-6)) if touch)
        if want is None or edges != {want}:
            wrong.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'}")
    count = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
    checker.result("LEF pin sides", not wrong, f"{len(wrong)} of {count} pins off their side, such as {wrong[:4]}" if wrong
                   else f"{count} pins: streams west, group output east, clock, reset, APB and scan north")

    faults = []
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if sorted(supplies) != ["VDD", "VSS"] or supplies["VDD"]["use"] != "POWER" or supplies["VSS"]["use"] != "GROUND":
        faults.append(f"supply pins {sorted(supplies)}, not VDD as power and VSS as ground")
    for name, pin in supplies.items():
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            faults.append(f"{name} on {layers}")
    counts = []
    if not bumps:
        faults.append("the bump map holds no bump")
    for bump, rail, x, y, bump_width, bump_height in bumps:
        left, right = x - bump_width / 2, x + bump_width / 2
        low, high = y - bump_height / 2, y + bump_height / 2
        if left < 0 or low < 0 or right > width or high > height:
            faults.append(f"{bump} leaves the die")
        under = [shape for shape in supplies.get(rail, {"shapes": []})["shapes"]
                 if shape[0] == SUPPLY_LAYER and shape[1] >= left and shape[3] <= right and shape[2] <= low and shape[4] >= high]
        counts.append(len(under))
        if not under:
            faults.append(f"{bump} ({rail}) has no {SUPPLY_LAYER} pin of its rail across its footprint")
    checker.result("LEF supply pins", not faults, "; ".join(faults[:4]) if faults else
                   f"VDD and VSS on {SUPPLY_LAYER} only; each of {len(bumps)} bumps has {min(counts)} to {max(counts)} "
                   f"straps of its rail across its {bumps[0][4]:g} x {bumps[0][5]:g} um footprint")


def check_liberty_types(checker, corner, view):
    faults = []
    for name, pin in view.items():
        for arc in pin["arcs"]:
            known = arc["type"] in CHECK_TYPES or arc["type"] == "rising_edge" or \
                (arc["type"] in CLOCK_TYPES and pin["clock"])
            if not known:
                faults.append(f"{name} {arc['type']} (line {arc['line']})")
    checker.result(f"{corner} arc types", not faults, f"unexpected arcs {faults[:4]}" if faults else
                   "only setup and hold at inputs, clock to output at outputs, and the clocks' own arcs")


def view_value(pin, kind, rf, clock, slew, load, derates):
    # The view's arc at the block's conditions: check tables at the clock and data slew, and clock
    # to output at the clock slew and the whole output net, derated as the level above derates it.
    if kind in ("setup", "hold"):
        arcs = [arc for arc in pin["arcs"] if CHECK_TYPES.get(arc["type"]) == kind and arc["related"] == clock]
        table_name = f"{rf}_constraint"
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
        factor = 1.0
    else:
        edges = [arc for arc in pin["arcs"] if arc["type"] == "rising_edge" and arc["related"] == clock]
        arcs = [arc for arc in edges if arc["early"] == (kind == "early")] or [arc for arc in edges if not arc["early"]]
        table_name = f"cell_{rf}"
        point = {"input_net_transition": slew, "total_output_net_capacitance": load + pin["capacitance"]}
        factor = derates["late" if kind == "late" else "early"]
    if len(arcs) != 1 or table_name not in arcs[0]["tables"]:
        return None
    value, bound = arcs[0]["tables"][table_name].at(point)
    return value * factor, bound * factor


def compare_corner(checker, corner, args, view, records, port_info, groups, load, derates):
    # Crossings: every path and every view arc at a port must be on the port's own clock
    faults = []
    clocks = sorted({clock for _, clock, _ in port_info.values()})
    checked = {(clock, other) for _, clock, other, _, _ in records["cross"]}
    faults += [f"paths from {clock} ports to {other} not searched" for clock in clocks for other in clocks
               if clock != other and (clock, other) not in checked]
    for direction, clock, other, count, names in records["cross"]:
        if count:
            faults.append(f"{count} {direction} paths between {clock} and {other}, such as {names}")
    for name, (direction, clock, group) in port_info.items():
        for arc in view[name]["arcs"]:
            if arc["type"] in CHECK_TYPES or arc["type"] == "rising_edge":
                if arc["related"] != clock:
                    faults.append(f"view arc of {name} on {arc['related']}, its SDC delay on {clock}")
    for arc in records["arcs"]:
        if arc["port"] not in port_info:
            faults.append(f"{arc['port']} is no port of a group")
        elif arc["clock"] != port_info[arc["port"]][1]:
            faults.append(f"{arc['port']} {arc['kind']} path on {arc['clock']}")
    checker.result(f"{corner} crossings", not faults, "; ".join(faults[:4]) if faults else
                   f"no port path between {' and '.join(clocks)}, and every view arc on its port's own clock")

    # Arcs by group and kind
    known = [arc for arc in records["arcs"] if arc["port"] in port_info]
    block = {}
    faults_by_item = {}
    for arc in known:
        direction = port_info[arc["port"]][0]
        roles = INPUT_ROLES if direction == "input" else OUTPUT_ROLES
        key = (arc["slew"], arc["port"], arc["kind"], arc["rf"])
        item = (port_info[arc["port"]][2], arc["kind"])
        if roles.get(arc["role"]) != arc["kind"]:
            faults_by_item.setdefault(item, []).append(f"{arc['port']} ends in a {arc['role']} check")
            continue
        if arc["paths"] >= PATH_LIMIT:
            faults_by_item.setdefault(item, []).append(f"{arc['port']} has more than {PATH_LIMIT} paths")
        if arc["clock"] == port_info[arc["port"]][1]:
            block[key] = arc
    silent = {(slew, port, rf) for slew, port, rf in records["none"]}
    measured_at = {(arc["slew"], arc["port"], arc["rf"]) for arc in known}
    lost = [f"{port} {rf} at {slew:g} ps" for port in port_info for slew in args.slews for rf in ("rise", "fall")
            if (slew, port, rf) not in silent | measured_at]

    # Every endpoint in an input's fanout must be among the paths that the search found for it.
    reached = {}
    for arc in known:
        if port_info[arc["port"]][0] == "input":
            key = (arc["slew"], arc["port"], arc["kind"], arc["rf"])
            reached[key] = reached.get(key, 0) + arc["paths"]
    inputs = [name for name, (direction, _, _) in port_info.items() if direction == "input"]
    lost += [f"{name} has no fanout record" for name in inputs if name not in records["fanout"]]
    lost += [f"{port} {kind} {rf} at {slew:g} ps reached {count} of {records['fanout'].get(port)} endpoints"
             for (slew, port, kind, rf), count in reached.items() if count != records["fanout"].get(port)]
    lost += [f"{name} reaches {records['fanout'][name]} endpoints but has no path" for name in inputs
             if records["fanout"].get(name) and not any(key[1] == name for key in reached)]
    checker.result(f"{corner} results", not lost, f"{len(lost)} faults, such as {lost[:3]}" if lost
                   else f"{len(port_info)} ports at {len(args.slews)} slews, rising and falling, "
                        f"with every endpoint of each input's fanout")

    rows = []
    for group, info in groups.items():
        members = [name for name, (_, _, member) in port_info.items() if member == group]
        kinds = ("setup", "hold") if info["direction"] == "input" else ("late", "early")
        for kind in kinds:
            item = (group, kind)
            faults = faults_by_item.get(item, [])
            deltas = []
            worst = None
            bound_most = 0.0
            for name in members:
                for slew in args.slews:
                    for rf in ("rise", "fall"):
                        measured = block.get((slew, name, kind, rf))
                        viewed = view_value(view[name], kind, rf, info["clock"], slew, load, derates)
                        if measured is None and viewed is None:
                            continue
                        if measured is None:
                            faults.append(f"{name} {rf} at {slew:g} ps: the view has an arc that the block lacks")
                            continue
                        if viewed is None:
                            faults.append(f"{name} {rf} at {slew:g} ps: the block has an arc that the view lacks")
                            continue
                        value, bound = viewed
                        delta = value - measured["value"]
                        limit = args.tolerance + bound
                        bound_most = max(bound_most, bound)
                        deltas.append(delta)
                        if worst is None or abs(delta) - limit > worst[0]:
                            worst = (abs(delta) - limit, delta, f"{name} {rf} at {slew:g} ps", value, measured["value"])
                        if abs(delta) > limit:
                            faults.append(f"{name} {rf} at {slew:g} ps: view {value:.2f}, block {measured['value']:.2f} ps")
            if deltas:
                detail = (f"{len(deltas)} arcs, view less block from {min(deltas):+.2f} to {max(deltas):+.2f} ps "
                          f"(tolerance {args.tolerance:g} ps plus up to {bound_most:.2f} ps of interpolation)")
                rows.append((corner, group, kind, len(deltas), min(deltas), max(deltas), worst))
            else:
                detail = f"no arc in the view or the block ({len(members)} ports)"
            if faults:
                detail = f"{len(faults)} {'fault' if len(faults) == 1 else 'faults'}, such as {'; '.join(faults[:3])}; {detail}"
            checker.result(f"{corner} {group} {kind}", not faults, detail)
    return rows


def check_corner_order(checker, args, liberties, port_info, load):
    # The fast view must hold fast delays. Its clock to output is held below the typical and slow ones.
    for group in sorted({group for _, _, group in port_info.values()}):
        members = [name for name, (direction, _, member) in port_info.items() if member == group and direction == "output"]
        if not members:
            continue
        faults, ratios = [], []
        for name in members:
            clock = port_info[name][1]
            for rf in ("rise", "fall"):
                values = {}
                for corner in CORNERS:
                    found = view_value(liberties[corner][name], "late", rf, clock, args.slews[0], load,
                                       {"late": 1.0, "early": 1.0})
                    if found:
                        values[corner] = found[0]
                if not values:
                    continue
                if len(values) != 3 or not values["FF"] < values["TT"] < values["SS"]:
                    faults.append(f"{name} {rf} {values}")
                else:
                    ratios.append(values["FF"] / values["SS"])
        detail = (f"{len(faults)} arcs out of order, such as {faults[:2]}" if faults else
                  f"FF below TT below SS at every arc, FF from {min(ratios):.2f} to {max(ratios):.2f} of SS" if ratios
                  else "no clock to output arc")
        checker.result(f"corner order {group}", not faults, detail)


def check_constraints(checker, args, mode, delays, names, faults, netlist_ports, instances, port_info, groups,
                      budgets, records, unparsed):
    # Standalone: only SDC commands with literal values, naming objects that the netlist holds
    missing = sorted(name for name in names["ports"] if name not in netlist_ports)
    missing += sorted(name for name in names["pins"] if name.rsplit("/", 1)[0] not in instances)
    missing += sorted(names["clocks_used"] - names["clocks_made"])
    detail = "; ".join(faults[:4] + [f"names {name}, which does not exist" for name in missing[:4]])
    checker.result(f"{mode} SDC standalone", not faults and not missing, detail or
                   f"SDC commands only, with literal values, {len(names['ports'])} ports, {len(names['pins'])} pins "
                   f"and the clocks {' '.join(sorted(names['clocks_made']))}, all in the netlist")

    if records is None:
        checker.result(f"{mode} SDC read", False, "the session gave no result")
        checker.result(f"{mode} SDC reference pins", False, "the session gave no result")
    else:
        read_faults = [f"line {number} not understood" for number in unparsed]
        if records["read"] != "ok":
            read_faults.append(records["read"] or "no read result")
        read_faults += records["messages"]
        checker.result(f"{mode} SDC read", not read_faults, "; ".join(read_faults[:4]) if read_faults else
                       "the timer reads it alone, without a message")

    # Port delays: each grouped port on its clock, with this mode's budgets and a reference pin
    wrong = []
    values = budgets[mode]
    for name, (direction, clock, group) in sorted(port_info.items()):
        found = delays.get(name, [])
        for side in ("max", "min"):
            text = groups[group]["values"].get(side)
            want = resolve_value(text, values) if text else None
            match = [entry for entry in found if entry[1] == side]
            if want is None:
                wrong.append(f"{name} {side}: no budget in the project SDC")
            elif len(match) != 1:
                wrong.append(f"{name} {side}: {len(match)} delays")
            elif match[0][0] != direction or match[0][2] != clock or abs(match[0][3] - want) > 0.01 or not match[0][4]:
                wrong.append(f"{name} {side}: {match[0][3]:g} on {match[0][2]}, want {want:g} on {clock} with a reference pin")
    extra = sorted(set(delays) - set(port_info))
    wrong += [f"{name} has a delay but no group" for name in extra]
    checker.result(f"{mode} SDC port delays", not wrong, f"{len(wrong)} faults, such as {wrong[:3]}" if wrong else
                   f"{len(port_info)} ports, each with its budget on its own clock, counted from a reference pin")

    if records is not None:
        faults = []
        spread = []
        for clock, pin, arrival in records["reference"]:
            mean = records["mean"].get(clock)
            if arrival is None or mean is None:
                faults.append(f"{pin} of {clock} has no clock arrival")
                continue
            offset = arrival - mean[0]
            spread.append(f"{clock} {pin} {offset:+.2f} ps (nearest register {mean[1]:.2f} ps)")
            if abs(offset) > mean[1] + args.tolerance:
                faults.append(f"{pin} is {offset:+.2f} ps from the mean arrival of {clock}, the nearest register {mean[1]:.2f} ps")
        if not records["reference"]:
            faults.append("no reference pin")
        checker.result(f"{mode} SDC reference pins", not faults, "; ".join(faults[:3]) if faults else
                       f"each within {args.tolerance:g} ps of the nearest register to the mean clock arrival at SS: "
                       + "; ".join(spread))


def check_clock_periods(checker, args, mode, written, periods, values):
    # Each clock at the period that the project SDC gives it in this mode and grade
    faults, found = [], []
    for clock, variable in sorted(periods.items()):
        want = values.get(variable)
        have = written.get(clock)
        if want is None:
            faults.append(f"{clock}: no value of ${variable} in the project SDC")
        elif have is None:
            faults.append(f"{clock}: no create_clock")
        elif abs(have - want) > 0.001:
            faults.append(f"{clock} at {have:g} ps, the project SDC's {want:g} ps")
        else:
            found.append(f"{clock} {have:g} ps")
    faults += [f"{clock} is no clock of the project SDC" for clock in sorted(set(written) - set(periods))]
    if not periods:
        faults.append("no clock period in the project SDC")
    grade = f" at speed grade {args.grade}" if args.grade else ""
    checker.result(f"{mode} SDC clock periods", not faults, "; ".join(faults[:4]) if faults else
                   f"{', '.join(found)}, as the project SDC gives them{grade}")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the routed block.")
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--top", default="captiva_bq")
    parser.add_argument("--stem", help="name of the grade's Liberty and SDC files before _CORNER or _MODE, the top's "
                                       "name unless given")
    parser.add_argument("--layout", help="name of the layout's GDS, LEF, netlist, SPEF and bump map files, the top's "
                        "unless given")
    parser.add_argument("--grade", help="speed grade of the views, for the project SDC and the block timing")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist of the block")
    parser.add_argument("--common-sdc", type=Path, default=ROOT / "constraints/captiva_bq_common.sdc")
    parser.add_argument("--func-sdc", type=Path, default=ROOT / "constraints/captiva_bq_func.sdc")
    parser.add_argument("--shift-sdc", type=Path, default=ROOT / "constraints/captiva_bq_shift.sdc")
    parser.add_argument("--grid-note", type=Path, default=ROOT / "doc/grid.rst")
    for corner in CORNERS:
        parser.add_argument(f"--liberty-{corner}", nargs="+", default=[], help=f"cell and macro Liberty at {corner}")
    parser.add_argument("--slews", type=float, nargs="+", default=[0.0, 40.0], help="port and clock slews, in ps")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps, before interpolation")
    parser.add_argument("--threads", type=int, default=4, help="threads of each corner's timing session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--block-timing", type=Path, help="read the sessions' results from this folder")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.stem = args.stem or args.top
    args.layout = args.layout or args.top
    for name in ("views", "netlist", "common_sdc", "func_sdc", "shift_sdc", "grid_note", "out"):
        setattr(args, name, getattr(args, name).resolve())
    for corner in CORNERS:
        setattr(args, f"liberty_{corner}", [str(Path(path).resolve()) for path in getattr(args, f"liberty_{corner}")])
    args.out.mkdir(parents=True, exist_ok=True)
    checker = Checker()
    print(f"{NAME}: views {args.stem} of {args.top} in {args.views}"
          + (f", speed grade {args.grade}" if args.grade else ""), flush=True)

    if not check_files(checker, args):
        print(f"{NAME}: FAIL, views are missing")
        sys.exit(1)
    check_copies(checker, args)

    # Read the views and the project constraints
    try:
        netlist_ports, instances = read_netlist_ports(args.netlist, args.top)
        size, lef_pins, lef_unparsed = read_lef(args.views / f"{args.layout}.lef", args.top)
        bumps = read_bumps(args.views / f"{args.layout}_bumps.csv")
        libraries = {corner: read_view_liberty(args.views / f"{args.stem}_{corner}.lib", args.top) for corner in CORNERS}
        liberties = {corner: view for corner, (_, view) in libraries.items()}
        groups, budgets, load, derates, sdc_unparsed, periods = read_project_sdc(
            args.common_sdc, {"func": args.func_sdc, "shift": args.shift_sdc}, args.grade)
    except (ParseError, OSError, ValueError) as error:
        checker.result("read", False, str(error))
        print(f"{NAME}: FAIL, {checker.failures} of {checker.items} items")
        sys.exit(1)
    checker.result("read", not sdc_unparsed and load is not None,
                   f"project SDC lines not understood: {sdc_unparsed}" if sdc_unparsed else
                   "no output load in the project SDC" if load is None else
                   f"views, netlist and {len(groups)} port groups of {args.common_sdc.name}")
    cell_derates = {side: derates.get((side, "cell")) for side in ("early", "late")}
    same = all(derates.get((side, "cell")) == derates.get((side, "net")) is not None for side in ("early", "late"))
    checker.result("derates", same, f"cell and net derates {derates}" + ("" if same else " differ or are missing"))
    if not same:
        cell_derates = {"early": float("nan"), "late": float("nan")}

    check_ports(checker, netlist_ports, lef_pins, liberties)
    check_lef(checker, args, size, lef_pins, lef_unparsed, bumps)
    for corner in CORNERS:
        check_liberty_types(checker, corner, liberties[corner])
    wrong = [f"{corner} is {name}" for corner, (name, _) in libraries.items() if name != f"{args.stem}_{corner}"]
    checker.result("Liberty names", not wrong, f"libraries {'; '.join(wrong)}, not {args.stem}_CORNER" if wrong else
                   f"libraries {' '.join(f'{args.stem}_{corner}' for corner in CORNERS)}, each with the one cell {args.top}")

    # Ports of each group, with their clock
    port_info, unmatched = {}, []
    for group, info in groups.items():
        for pattern in info["patterns"]:
            matcher = port_regex(pattern)
            found = [name for name, direction in netlist_ports.items() if matcher.match(name) and direction == info["direction"]]
            if not found:
                unmatched.append(pattern)
            for name in found:
                port_info.setdefault(name, (info["direction"], info["clock"], group))
    checker.result("port groups", not unmatched, f"patterns that match no port: {unmatched}" if unmatched else
                   f"{len(port_info)} ports in {len(groups)} groups: " +
                   ", ".join(f"{group} on {info['clock']}" for group, info in groups.items()))
    ports_file = args.out / "ports.txt"
    ports_file.write_text("".join(f"{{{name}}} {direction} {clock}\n" for name, (direction, clock, _) in port_info.items()))

    # Run or read the block timing
    written = {mode: read_written_sdc(args.views / f"{args.stem}_{mode}.sdc") for mode in MODES}
    references = {mode: {(entry[2], entry[4]) for entries in written[mode][0].values() for entry in entries if entry[4]}
                  for mode in MODES}
    timing_dir = args.block_timing or args.out
    if args.block_timing is None:
        status = run_sessions(args, args.out, ports_file, references)
    else:
        status = {f"arcs_{corner}": 0 for corner in CORNERS} | {f"constraints_{mode}": 0 for mode in MODES}
        print(f"{NAME}: block timing read from {args.block_timing}")
    results = {}
    for name, code in status.items():
        path = timing_dir / f"{name}.txt"
        if code != 0 or not path.is_file():
            checker.result(f"{name} session", False, f"ended with {code}, see {timing_dir / (name + '.log')}")
            results[name] = None
            continue
        records, unparsed = read_session(path)
        ok = not unparsed and (records["annotation"] is not None or name.startswith("constraints"))
        checker.result(f"{name} session", ok, f"lines not understood: {unparsed[:5]}" if unparsed else
                       "no annotation record" if not ok else f"{len(records['arcs'])} arcs measured" if name.startswith("arcs")
                       else f"{len(records['reference'])} reference pins measured")
        results[name] = (records, unparsed) if ok or name.startswith("constraints") else None

    rows = []
    for corner in CORNERS:
        found = results.get(f"arcs_{corner}")
        if found is None:
            continue
        records = found[0]
        total, loaded = records["annotation"]
        checker.result(f"{corner} parasitics", loaded == 0,
                       f"{loaded} drivers with loads lack parasitics, such as {records['unannotated'][:3]}" if loaded else
                       f"every driver with loads is annotated ({total} without parasitics drive nothing)")
        rows += compare_corner(checker, corner, args, liberties[corner], records, port_info, groups, load, cell_derates)
    check_corner_order(checker, args, liberties, port_info, load)

    for mode in MODES:
        delays, names, faults = written[mode]
        check_clock_periods(checker, args, mode, names["periods"], periods, budgets[mode])
        found = results.get(f"constraints_{mode}")
        check_constraints(checker, args, mode, delays, names, faults, netlist_ports, instances, port_info, groups,
                          budgets, found[0] if found else None, found[1] if found else [])

    # Summary table by group and corner
    with open(args.out / "summary.txt", "w") as handle:
        handle.write("corner group kind arcs least_ps most_ps worst\n")
        for corner, group, kind, count, least, most, worst in rows:
            handle.write(f"{corner} {group} {kind} {count} {least:+.2f} {most:+.2f} {worst[2]}: view {worst[3]:.2f} "
                         f"block {worst[4]:.2f}\n")
    print(f"{NAME}: wrote {args.out / 'summary.txt'}")
    if rows:
        corner, group, kind, _, least, most, worst = max(rows, key=lambda row: max(abs(row[4]), abs(row[5])))
        print(f"{NAME}: largest difference {least if abs(least) > abs(most) else most:+.2f} ps, "
              f"{corner} {group} {kind} (worst against its limit: {worst[2]})")
    if checker.failures:
        print(f"{NAME}: FAIL, {checker.failures} of {checker.items} items")
        sys.exit(1)
    print(f"{NAME}: PASS, {checker.items} items")


if __name__ == "__main__":
    main()
