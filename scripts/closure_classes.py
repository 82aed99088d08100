#!/usr/bin/env python3
"""Closure tables from the worst-path runs"""

import argparse
import csv
import fnmatch
import hashlib
import json
import re
import statistics
import sys
from pathlib import Path


SRAM_SLACKS = ["read_setup_ps", "write_setup_ps", "read_hold_ps", "write_hold_ps"]
ENDPOINT_COLUMNS = ["check", "slack_ps", "startpoint", "endpoint", "start_unit", "end_unit"]
REPAIR_PREFIXES = ["hold", "rebuffer", "split", "wire", "load_slew"]
CENSUS_COLUMNS = ["buffer", "cell", "endpoints", "endpoint_kinds", "timed_kinds", "start_units", "end_units",
                  "first_endpoint"]
CENSUS_SHARED = ["cell", "endpoints", "endpoint_kinds", "start_units", "end_units", "first_endpoint"]
FUNCTIONAL_KINDS = {"D", "latch D", "clock gate enable", "SRAM input", "output port"}
SHIFT_KINDS = {"SI", "scan port"}
CENSUS_CLASSES = [
    "functional only",
    "scan shift only",
    "both",
    "functional pins, hold timed in shift mode only",
    "other timed paths only",
    "no timed hold path",
]


def say(text):
    print(f"closure_classes: {text}")


def fail(text):
    print(f"closure_classes: FAIL, {text}")
    sys.exit(1)


def read_table(path, columns, empty=False):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        rows = list(reader)
        if set(columns) - set(reader.fieldnames or []):
            fail(f"{path} lacks the columns {sorted(set(columns) - set(reader.fieldnames or []))}")
    if not rows and not empty:
        fail(f"{path} holds no rows")
    for row in rows:
        if set(columns) - set(row) or None in row.values():
            fail(f"{path} has an unreadable row: {row}")
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        fail(f"{path}: {column} is not a number in {row}")


def fold(unit):
    """Fold the index of a repeated unit, so that the lanes or banks form one class."""
    suffix = " (SRAM)" if unit.endswith(" (SRAM)") else ""
    name = unit[: len(unit) - len(suffix)]
    if name.startswith("port "):
        return unit
    name = re.sub(r"\[[0-9]+\]$", "[*]", name)
    name = re.sub(r"(?<=[a-z])[0-9]+$", "*", name)
    return name + suffix


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def read_leads(path, instances):
    """Target lead of each SRAM instance, from a CSV with the header instance,lead_ps and # comments."""
    if not path.is_file():
        fail(f"{path} is missing")
    targets = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if header is None:
            header = line
            if header != "instance,lead_ps":
                fail(f"{path}:{number}: the header is '{line}', not 'instance,lead_ps'")
            continue
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != 2 or not fields[0] or not re.fullmatch(r"[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)", fields[1]):
            fail(f"{path}:{number}: '{line}' is not an instance and a lead in ps")
        if fields[0] in targets:
            fail(f"{path}:{number}: {fields[0]} has a second target")
        targets[fields[0]] = float(fields[1])
    if not targets:
        fail(f"{path} holds no targets")
    for instance in sorted(set(targets) - set(instances)):
        fail(f"{path} names {instance}, which is no SRAM of the runs")
    for instance in sorted(set(instances) - set(targets)):
        fail(f"{path} gives the SRAM {instance} no target")
    return targets


def class_table(rows):
    """Rows grouped by the folded units at both ends, worst class first."""
    classes = {}
    for row in sorted(rows, key=lambda row: row["slack"]):
        classes.setdefault(f"{fold(row['start_unit'])} to {fold(row['end_unit'])}", []).append(row)
    return classes


def kinds(text):
    return {kind for kind in text.split(", ") if kind}


def census_class(func_row, shift_row):
    """Which paths a hold buffer serves: functional ones timed in the functional mode, shift ones in the shift mode."""
    functional = bool(kinds(func_row["timed_kinds"]) & FUNCTIONAL_KINDS)
    shift = bool(kinds(shift_row["timed_kinds"]) & SHIFT_KINDS)
    if functional and shift:
        return "both"
    if functional:
        return "functional only"
    if shift:
        return "scan shift only"
    if kinds(shift_row["timed_kinds"]) & FUNCTIONAL_KINDS:
        return "functional pins, hold timed in shift mode only"
    if kinds(func_row["timed_kinds"]) | kinds(shift_row["timed_kinds"]):
        return "other timed paths only"
    return "no timed hold path"


def layout_components(path, pattern):
    """{name: master} of the DEF components whose names match the pattern."""
    found = {}
    inside = False
    with path.open() as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return found
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                name = fields[1].replace("\\", "")
                if fnmatch.fnmatchcase(name, pattern):
                    found[name] = fields[2]
    fail(f"{path} has no complete COMPONENTS section")


def census_table(members, labels, classes):
    """Rows of buffer counts by label and class, largest first, and a row of all buffers. A buffer counts
    once in the row of each of its labels."""
    counts = {}
    for name, member_class in classes.items():
        for label in labels(members[name]):
            row = counts.setdefault(label, {})
            row[member_class] = row.get(member_class, 0) + 1
    present = [name for name in CENSUS_CLASSES if name in classes.values()]
    rows = sorted(counts.items(), key=lambda item: (-sum(item[1].values()), item[0]))
    table = [[label, *(str(row.get(name, 0)) for name in present), str(sum(row.values()))] for label, row in rows]
    table.append(["all buffers", *(str(list(classes.values()).count(name)) for name in present), str(len(classes))])
    return present, table


def literal(name):
    return f"``{name}``"


def ps(value):
    return f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=Path, required=True, help="folder with one MODE_CORNER folder a run")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--endpoint-hold-corners", nargs="+", default=["FF", "SS"],
                        help="corners whose hold endpoints under the threshold are tabled")
    parser.add_argument("--clock-mode", default="func", help="mode whose SRAM clock arrivals are tabled")
    parser.add_argument("--leads", type=Path, help="target lead of each SRAM, a CSV of instance,lead_ps")
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of the sign-off run")
    parser.add_argument("--def", dest="layout", type=Path, help="routed DEF, to see that sign-off judged the same layout")
    parser.add_argument("--hold-census", nargs=2, metavar=("FUNCTIONAL", "SHIFT"),
                        help="functional and shift modes of the hold buffer census, in the runs' hold_MODE folders")
    parser.add_argument("--hold-cells", default="hold*", help="name pattern of the hold buffers")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText tables")
    args = parser.parse_args()

    for corner in (args.setup_corner, args.hold_corner, *args.endpoint_hold_corners):
        if corner not in args.corners:
            fail(f"corner {corner} is not among {args.corners}")

    # Read the runs
    paths, summaries, clocks, sram_slacks, endpoints, repairs, gates = {}, {}, {}, {}, {}, {}, {}
    for mode in args.modes:
        for corner in args.corners:
            folder = args.runs / f"{mode}_{corner}"
            table = folder / "paths.tsv"
            rows = read_table(table, ["check", "rank", "slack_ps", "startpoint", "endpoint", "start_unit", "end_unit"])
            for row in rows:
                row["slack"] = number(row, "slack_ps", table)
                paths.setdefault((mode, corner, row["check"]), []).append(row)
            table = folder / "summary.tsv"
            summary = read_table(table, ["setup_ps", "hold_ps", "setup_below_ps", "setup_endpoints_below",
                                         "hold_below_ps", "hold_endpoints_below"])[0]
            summaries[mode, corner] = {check: number(summary, f"{check}_ps", table) for check in ("setup", "hold")}
            for check in ("setup", "hold"):
                threshold = number(summary, f"{check}_below_ps", table)
                count = number(summary, f"{check}_endpoints_below", table)
                endpoint_table = folder / f"endpoints_{check}.tsv"
                rows = read_table(endpoint_table, ENDPOINT_COLUMNS, empty=True)
                if len(rows) != count:
                    fail(f"{endpoint_table} holds {len(rows)} endpoints, where the run counted {count:.0f}")
                for row in rows:
                    row["slack"] = number(row, "slack_ps", endpoint_table)
                    if row["check"] != check or row["slack"] >= threshold:
                        fail(f"{endpoint_table} has a row outside {check} slack under {threshold} ps: {row}")
                endpoints[mode, corner, check] = (threshold, rows)
            table = folder / "repair_cells.tsv"
            rows = read_table(table, ["prefix", "instances", "buffers", "inverters"])
            repairs[mode, corner] = {row["prefix"]: [int(number(row, name, table)) for name in ("instances", "buffers", "inverters")]
                                     for row in rows}
            if sorted(repairs[mode, corner]) != sorted(REPAIR_PREFIXES):
                fail(f"{table} counts {sorted(repairs[mode, corner])}, not {sorted(REPAIR_PREFIXES)}")
            table = folder / "sram_clock.tsv"
            rows = read_table(table, ["clock_pin", "late_ps", "register_late_ps"] + SRAM_SLACKS)
            clocks[mode, corner] = {
                row["clock_pin"]: (number(row, "late_ps", table), number(row, "register_late_ps", table)) for row in rows
            }
            sram_slacks[mode, corner] = {row["clock_pin"]: {name: row[name] for name in SRAM_SLACKS} for row in rows}
            table = folder / "gate_enables.tsv"
            rows = read_table(table, ["gate", "setup_ps", "hold_ps", "startpoint", "gate_clock_late_ps", "register_late_ps"])
            gates[mode, corner] = {row["gate"]: row for row in rows}
    say(f"read {len(args.modes) * len(args.corners)} runs from {args.runs}")

    lines = [".. Generated by scripts/closure_classes.py from the runs of scripts/closure_report.tcl.", ""]

    # Group the worst paths by class
    for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
        for mode in args.modes:
            rows = paths.get((mode, corner, check))
            if not rows:
                fail(f"no {check} paths in mode {mode} at {corner}")
            classes = class_table(rows)
            table = []
            for name, members in classes.items():
                worst = members[0]
                table.append([
                    name,
                    str(len(members)),
                    ", ".join(f"{row['slack']:.1f}" for row in members),
                    f"{literal(worst['startpoint'])} to {literal(worst['endpoint'])}",
                ])
            lines += [f"{check.capitalize()}, {mode} mode, {corner}", "^" * len(f"{check}, {mode} mode, {corner}"), ""]
            lines += list_table(["class", "paths", "slack (ps)", "worst path"], table, [22, 6, 22, 50])
            say(f"{check} {mode} {corner}: {len(rows)} paths in {len(classes)} classes, worst {rows[0]['slack']:.1f} ps")

    # Group every endpoint under the threshold by class
    for check, corners in (("setup", [args.setup_corner]), ("hold", args.endpoint_hold_corners)):
        for corner in corners:
            for mode in args.modes:
                threshold, rows = endpoints[mode, corner, check]
                title = f"{check.capitalize()} endpoints under {threshold:+.1f} ps, {mode} mode, {corner}"
                lines += [title, "^" * len(title), ""]
                if not rows:
                    lines += [f"No endpoint has {check} slack under {threshold:+.1f} ps.", ""]
                    say(f"{check} endpoints {mode} {corner}: none under {threshold:+.1f} ps")
                    continue
                classes = class_table(rows)
                table = [[name, str(len(members)), f"{members[0]['slack']:.1f}",
                          f"{statistics.median(row['slack'] for row in members):.1f}"]
                         for name, members in classes.items()]
                lines += list_table(["class", "endpoints", "worst slack (ps)", "median slack (ps)"], table, [50, 10, 15, 15])
                say(f"{check} endpoints {mode} {corner}: {len(rows)} under {threshold:+.1f} ps in {len(classes)} classes")

    # Count the buffers that repair added
    first = repairs[args.modes[0], args.corners[0]]
    for key, counts in repairs.items():
        if counts != first:
            fail(f"the buffer counts of run {key[0]} {key[1]} differ from those of {args.modes[0]} {args.corners[0]}")
    table = [[f"``{prefix}*``", *(str(count) for count in first[prefix])] for prefix in REPAIR_PREFIXES]
    repair_total = [sum(first[prefix][index] for prefix in REPAIR_PREFIXES if prefix != "hold") for index in range(3)]
    table.append(["repair other than hold", *(str(count) for count in repair_total)])
    lines += ["Buffers added by repair", "^" * len("Buffers added by repair"), ""]
    lines += list_table(["instance names", "instances", "buffers", "inverters"], table)
    say(f"{first['hold'][0]} hold buffers, {repair_total[0]} other repair instances "
        f"({repair_total[1]} buffers, {repair_total[2]} inverters)")

    # Take the census of the hold buffers
    if args.hold_census:
        census = {}
        samples = {}
        for mode in args.hold_census:
            table = args.runs / f"hold_{mode}" / "buffers.tsv"
            rows = read_table(table, CENSUS_COLUMNS)
            census[mode] = {row["buffer"]: row for row in rows}
            if len(census[mode]) != len(rows):
                fail(f"{table} lists a buffer twice")
            for row in rows:
                if not kinds(row["endpoint_kinds"]) or int(number(row, "endpoints", table)) < 1:
                    fail(f"{table}: {row['buffer']} reaches no endpoint")
                if not kinds(row["timed_kinds"]) <= kinds(row["endpoint_kinds"]):
                    fail(f"{table}: {row['buffer']} is timed to kinds outside its fan-out")
            samples[mode] = read_table(args.runs / f"hold_{mode}" / "sample.tsv",
                                       ["buffer", "timed_endpoints", "timed_kinds"])
        functional, shift = (census[mode] for mode in args.hold_census)
        if sorted(functional) != sorted(shift):
            fail(f"the census of mode {args.hold_census[0]} and of mode {args.hold_census[1]} list other buffers")
        for name, row in functional.items():
            for column in CENSUS_SHARED:
                if row[column] != shift[name][column]:
                    fail(f"{name}: {column} is '{row[column]}' in mode {args.hold_census[0]}, "
                         f"'{shift[name][column]}' in mode {args.hold_census[1]}")
        if args.hold_cells == "hold*" and len(functional) != first["hold"][0]:
            fail(f"the census lists {len(functional)} hold buffers, the runs count {first['hold'][0]}")
        holder = "netlist"
        if args.layout:
            if not args.layout.is_file():
                fail(f"{args.layout} is missing")
            placed = layout_components(args.layout, args.hold_cells)
            if placed != {name: row["cell"] for name, row in functional.items()}:
                missing = sorted(set(functional) - set(placed))[:3]
                extra = sorted(set(placed) - set(functional))[:3]
                fail(f"the layout holds {len(placed)} cells named {args.hold_cells}, the netlist {len(functional)}; "
                     f"such as {missing} only in the netlist and {extra} only in the layout, or another cell")
            say(f"the layout places the same {len(placed)} hold buffers as the netlist")
            holder = "layout"
        classes = {name: census_class(row, shift[name]) for name, row in functional.items()}

        title = "Hold buffers by the paths they serve"
        lines += [title, "^" * len(title), ""]
        lines += [f"The {holder} holds {len(classes)} hold buffers (cells named ``{args.hold_cells}``). "
                  f"A buffer serves a path that runs through it to a timing endpoint: functional paths end at D pins, SRAM inputs, "
                  f"clock gate enables and output ports and count where mode {args.hold_census[0]} times their hold, "
                  f"shift paths end at SI pins and scan ports and count where mode {args.hold_census[1]} times it.", ""]
        table = [[name, str(list(classes.values()).count(name)),
                  f"{100.0 * list(classes.values()).count(name) / len(classes):.1f}"]
                 for name in CENSUS_CLASSES if name in classes.values()]
        table.append(["all", str(len(classes)), "100.0"])
        lines += list_table(["class", "buffers", "share (%)"], table, [50, 15, 15])

        title = "Hold buffers by endpoint kind and mode"
        lines += [title, "^" * len(title), ""]
        lines += ["Each row counts the buffers through which the mode times hold paths to endpoints of the kind. "
                  "A buffer with endpoints of several kinds counts in each of their rows.", ""]
        table = []
        for kind in sorted(set().union(*(kinds(row["endpoint_kinds"]) for row in functional.values()))):
            reached = sum(kind in kinds(row["endpoint_kinds"]) for row in functional.values())
            timed = [sum(kind in kinds(census[mode][name]["timed_kinds"]) for name in functional)
                     for mode in args.hold_census]
            table.append([kind, str(reached), *(str(count) for count in timed)])
        header = ["endpoint kind", "buffers reaching it", *(f"timed in {mode}" for mode in args.hold_census)]
        lines += list_table(header, table)

        present, table = census_table(functional, lambda row: [row["endpoint_kinds"]], classes)
        title = "Hold buffers by endpoint kind and class"
        lines += [title, "^" * len(title), ""]
        lines += list_table(["endpoint kinds", *present, "buffers"], table)

        for end, column in (("end", "end_units"), ("start", "start_units")):
            def units(row):
                return sorted({fold(unit) for unit in row[column].split(", ") if unit}) or ["none"]

            present, table = census_table(functional, units, classes)
            title = f"Hold buffers by the unit at the {end} of their paths"
            lines += [title, "^" * len(title), ""]
            if end == "start":
                lines += ["A buffer whose paths start in several units counts in the row of each.", ""]
            lines += list_table([f"{end} unit", *present, "buffers"], table)

        checked = ", ".join(f"{len(samples[mode])} in mode {mode}" for mode in args.hold_census)
        lines += [f"The timer listed the timed paths through a sample of the buffers ({checked}) and agreed with "
                  f"the census on each.", ""]
        for name in CENSUS_CLASSES:
            say(f"hold buffers, {name}: {list(classes.values()).count(name)}")

    # Table the SRAM clock arrivals
    mode = args.clock_mode
    pins = sorted(clocks[mode, args.corners[0]])
    for corner in args.corners:
        if sorted(clocks[mode, corner]) != pins:
            fail(f"the SRAM clock pins at {corner} differ from those at {args.corners[0]}")
    targets = read_leads(args.leads, [pin.rsplit("/", 1)[0] for pin in pins]) if args.leads else None
    header = ["clock pin"] + [f"{corner} arrival, lead (ps)" for corner in args.corners]
    if targets:
        header += ["target lead (ps)", f"lead less target, {args.setup_corner} (ps)"]
    table = [["clk registers, mean"] + [f"{clocks[mode, corner][pins[0]][1]:.1f}" for corner in args.corners]]
    if targets:
        table[0] += ["", ""]
    for pin in pins:
        cells = []
        for corner in args.corners:
            arrival, mean = clocks[mode, corner][pin]
            cells.append(f"{arrival:.1f}, {mean - arrival:.1f}")
        if targets:
            target = targets[pin.rsplit("/", 1)[0]]
            arrival, mean = clocks[mode, args.setup_corner][pin]
            cells += [f"{target:.1f}", ps(mean - arrival - target)]
        table.append([literal(pin)] + cells)
    lines += [f"SRAM clock arrival, {mode} mode", "^" * len(f"SRAM clock arrival, {mode} mode"), ""]
    lines += list_table(header, table)
    # Table the worst slack of the paths that each SRAM launches and captures
    def slack(pin, corner, name):
        value = sram_slacks[mode, corner][pin][name]
        return value if value == "none" else f"{float(value):.1f}"

    # A later SRAM clock moves setup slack from its read paths to its write paths, one for one.
    def balanced_lead(pin):
        read = sram_slacks[mode, args.setup_corner][pin]["read_setup_ps"]
        write = sram_slacks[mode, args.setup_corner][pin]["write_setup_ps"]
        if "none" in (read, write):
            return "none"
        arrival, mean = clocks[mode, args.setup_corner][pin]
        return f"{mean - arrival - (float(read) - float(write)) / 2:.1f}"

    header = [
        "clock pin",
        f"read setup, {args.setup_corner}",
        f"write setup, {args.setup_corner}",
        f"read hold, {args.hold_corner}",
        f"write hold, {args.hold_corner}",
        f"lead for equal setup, {args.setup_corner}",
    ]
    table = [[literal(pin),
              slack(pin, args.setup_corner, "read_setup_ps"),
              slack(pin, args.setup_corner, "write_setup_ps"),
              slack(pin, args.hold_corner, "read_hold_ps"),
              slack(pin, args.hold_corner, "write_hold_ps"),
              balanced_lead(pin)] for pin in pins]
    title = f"SRAM paths, worst slack (ps), {mode} mode"
    lines += [title, "^" * len(title), ""]
    lines += list_table(header, table)

    leads = {corner: [mean - arrival for arrival, mean in clocks[mode, corner].values()] for corner in args.corners}
    for corner in args.corners:
        say(f"SRAM clock lead at {corner}: {min(leads[corner]):.1f} to {max(leads[corner]):.1f} ps")

    # Table the clock gates' enables, worst first
    def gate_slack(mode, corner, gate, column):
        value = gates[mode, corner].get(gate, {}).get(column, "none")
        return None if value == "none" else float(value)

    names = sorted(set().union(*(set(rows) for rows in gates.values())))
    if not names:
        fail("no clock gate enables in the runs")
    table = []
    for gate in names:
        setups = [gate_slack(mode, args.setup_corner, gate, "setup_ps") for mode in args.modes]
        holds = [gate_slack(mode, corner, gate, "hold_ps") for mode in args.modes for corner in args.endpoint_hold_corners]
        setups = [value for value in setups if value is not None]
        holds = [value for value in holds if value is not None]
        row = gates[args.clock_mode, args.setup_corner].get(gate, {})
        early = ""
        if row and "none" not in (row["gate_clock_late_ps"], row["register_late_ps"]):
            early = f"{float(row['register_late_ps']) - float(row['gate_clock_late_ps']):.1f}"
        table.append([literal(gate), f"{min(setups):.1f}" if setups else "none", f"{min(holds):.1f}" if holds else "none",
                      early, literal(row.get("startpoint", "none")) if row else "none"])
    table.sort(key=lambda entry: float(entry[1]) if entry[1] != "none" else float("inf"))
    title = "Clock gate enables"
    lines += [title, "^" * len(title), ""]
    lines += [f"Worst setup at {args.setup_corner} and hold at {', '.join(args.endpoint_hold_corners)} over the modes "
              f"{', '.join(args.modes)}; the gate's clock arrives earlier than the mean of the clk registers by the "
              f"given time at {args.setup_corner} ({args.clock_mode} mode), which the enable path loses.", ""]
    lines += list_table(["gate", "setup (ps)", "hold (ps)", "gate clock early (ps)", f"worst setup start, {args.setup_corner}"],
                        table)
    say(f"{len(names)} clock gates, worst enable setup {table[0][1]} ps")

    # Compare with sign-off
    if not args.signoff.is_file():
        fail(f"{args.signoff} is missing, so there is nothing to compare with")
    try:
        report = json.loads(args.signoff.read_text())
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{args.signoff} cannot be read: {error}")
    same_layout = "not checked"
    if args.layout:
        if not args.layout.is_file():
            fail(f"{args.layout} is missing")
        digest = hashlib.sha256(args.layout.read_bytes()).hexdigest()
        judged = [value for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
        same_layout = "yes" if digest in judged else "no"
        if same_layout == "no":
            say(f"sign-off judged another layout than {args.layout}")
    table = []
    for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
        for mode in args.modes:
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"{args.signoff} has no figure {key}")
            ours = summaries[mode, corner][check]
            theirs = figures[key] * 1000
            table.append([f"{check}, {mode}, {corner}", ps(ours), ps(theirs), ps(ours - theirs)])
            say(f"{check} {mode} {corner}: {ours:+.1f} ps here, {theirs:+.1f} ps at sign-off, difference {ours - theirs:+.1f} ps")
    lines += ["Against sign-off", "^^^^^^^^^^^^^^^^", ""]
    lines += [f"Sign-off verdict {report.get('verdict', 'unknown')}, same layout: {same_layout}.", ""]
    lines += list_table(["worst slack", "this report (ps)", "sign-off (ps)", "difference (ps)"], table)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    say(f"tables in {args.out}")


if __name__ == "__main__":
    main()
