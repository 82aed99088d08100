#!/usr/bin/env python3
# Static drop at 1.25 times peak draw

import argparse
import csv
import gzip
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

NAME = "ir_full_duty"
LANE = re.compile(r"^g_lane\[\d+\]\.u_lane\.")
BANK = re.compile(r"^u_bank\d+\.")
USAGE = """
Reads the sign-off run's static drop maps (ir/NET.voltage.csv), its instance
power (power/instances.tsv) and the peak run on the final netlist that both
come from (activity/run.log, which prints FIGURE peak_lane_duty_pct and
peak_bank_duty_pct). The peak run keeps every lane and bank as busy as the
design can, but not every cycle, so the power of the distance lane cells and
of the bank wrappers' cells is scaled by what still idles (100 / duty). The
SRAM macros keep the figure of the limits' power.macro_mw, which is already
the power at one access per cycle, and every other cell keeps its power from
the peak run. The drop is then taken at 1.25 times that power and held to the
limit on each rail.

Static drop is linear in current, so the drop map is scaled and not solved
again. The drop at each node is split into a lane and bank part and the rest
in the ratio of the power that those cells and all others draw within a square
of one bump pitch around the node, since the nearest bumps feed it. Only the
first part is scaled. The figures are estimates, because the SRAM power is the
requirements' figure and the SRAM views are typical only.

It writes one map per rail (NET_peak.png: the rail's name and factor in the
title, blue at no drop to red at the limit and white over it, the worst node
ringed, and a scale in mV) and summary.txt in the output folder. It fails when
a rail is over the limit, when the log is not the peak run's, and when a
sign-off output or figure is missing or unreadable.
'make ir-full-duty-bad-input' runs it on tests/cases/ir_full_duty_bad, a small
hand-made sign-off output whose drop at 1.25 times peak is over the limit,
where it must fail.
"""


class CheckFailed(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckFailed(f"{what} {path} is missing or empty")
    return path


def bench_figures(path):
    """The run's FIGURE lines; a name printed twice keeps its last value."""
    figures = {}
    for line in need(path, "peak run log").read_text(errors="replace").splitlines():
        found = re.match(r"^FIGURE\s+(\w+)\s+([-+]?[\d.]+(?:[eE][-+]?\d+)?)\s*$", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    return figures


def duty_factor(figures, name):
    if name not in figures:
        raise CheckFailed(f"the peak run printed no FIGURE {name}")
    duty = figures[name]
    if not 0 < duty <= 100:
        raise CheckFailed(f"FIGURE {name} is {duty:g}, outside 0 to 100")
    return 100.0 / duty


def macro_power(limits):
    """{macro: watts} from the limits' power.macro_mw."""
    try:
        config = tomllib.loads(need(limits, "limits file").read_text())
    except tomllib.TOMLDecodeError as error:
        raise CheckFailed(f"{limits} cannot be read ({error})")
    table = config.get("power", {}).get("macro_mw")
    if not table:
        raise CheckFailed(f"{limits} has no power.macro_mw")
    return {name: milliwatts / 1e3 for name, milliwatts in table.items()}


def instance_power(path, macros):
    """{instance: (watts, group)} with each macro at its power.macro_mw on top of its Liberty power."""
    rows = list(csv.reader(need(path, "instance power").read_text().splitlines(), delimiter="\t"))
    if not rows or rows[0][:2] != ["instance", "cell"] or "total_w" not in rows[0]:
        raise CheckFailed(f"{path} has no columns instance, cell and total_w")
    column = rows[0].index("total_w")
    power = {}
    try:
        for row in rows[1:]:
            name, cell, watts = row[0].replace("\\", ""), row[1], float(row[column])
            if cell in macros:
                watts += macros[cell]
                group = "macro"
            elif LANE.match(name):
                group = "lane"
            elif BANK.match(name):
                group = "bank"
            else:
                group = "rest"
            power[name] = (watts, group)
    except (IndexError, ValueError) as error:
        raise CheckFailed(f"{path} has a row that cannot be read ({error})")
    return power


def nominal_voltage(liberty):
    opener = gzip.open if str(liberty).endswith(".gz") else open
    with opener(need(liberty, "Liberty file"), "rt") as stream:
        for line in stream:
            found = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
            if found:
                return float(found.group(1))
    raise CheckFailed(f"{liberty} states no nom_voltage")


def read_nodes(path):
    """Instance, x, y and voltage of every node of one rail."""
    with open(need(path, "drop map")) as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise CheckFailed(f"{path} has no columns {', '.join(sorted(wanted))}")
        try:
            rows = [(row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                    for row in reader]
        except (TypeError, ValueError) as error:
            raise CheckFailed(f"{path} has a row that cannot be read ({error})")
    if not rows:
        raise CheckFailed(f"{path} holds no node")
    names = [row[0] for row in rows]
    x, y, volts = (numpy.array([row[index] for row in rows]) for index in (1, 2, 3))
    return names, x, y, volts


def window_sums(x, y, weights, side):
    """For each node, the sum of the weights of all nodes in a square of this side centred on it."""
    step = max(side / 50.0, 0.5)
    columns = ((x - x.min()) / step).astype(int)
    rows = ((y - y.min()) / step).astype(int)
    grid = numpy.zeros((rows.max() + 2, columns.max() + 2))
    numpy.add.at(grid, (rows + 1, columns + 1), weights)
    table = grid.cumsum(axis=0).cumsum(axis=1)
    reach = int(round(side / 2 / step))

    def corner(row_index, column_index):
        return table[numpy.clip(row_index, 0, table.shape[0] - 1), numpy.clip(column_index, 0, table.shape[1] - 1)]

    low_row, high_row = rows - reach, rows + reach + 1
    low_column, high_column = columns - reach, columns + reach + 1
    return (corner(high_row, high_column) - corner(low_row, high_column)
            - corner(high_row, low_column) + corner(low_row, low_column))


def colour(share):
    """Blue at none, through cyan, green and yellow, to red at the limit; white over it."""
    stops = numpy.array([[0, 0, 255], [0, 255, 255], [0, 255, 0], [255, 255, 0], [255, 0, 0]], dtype=float)
    position = numpy.clip(share, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    blend = (position - low)[..., None]
    rgb = stops[low] * (1 - blend) + stops[low + 1] * blend
    rgb[share > 1] = 255
    return rgb.astype(numpy.uint8)


# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    " ": ["00000"] * 7,
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
}


def text_strip(lines, width, size):
    """Dark strip holding lines of white text, each glyph drawn size pixels to a dot."""
    advance = 6 * size
    strip = numpy.full((len(lines) * 9 * size + 2 * size, width, 3), 40, numpy.uint8)
    for row, line in enumerate(lines):
        for index, char in enumerate(line.upper()):
            if char not in GLYPHS:
                raise CheckFailed(f"no glyph for {char!r} in the picture's text")
            left = size + index * advance
            top = size + row * 9 * size
            if left + 5 * size > width:
                raise CheckFailed(f"the picture's text '{line}' is wider than the map")
            dots = numpy.array([[bit == "1" for bit in rows] for rows in GLYPHS[char]])
            block = dots.repeat(size, axis=0).repeat(size, axis=1)
            strip[top:top + 7 * size, left:left + 5 * size][block] = 255
    return strip


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_picture(path, x, y, millivolts, limit_mv, worst, title):
    """Worst drop in each square micron, north up, with the worst node ringed and a scale in mV."""
    scale = 3
    columns = (x - x.min()).astype(int)
    rows = (y.max() - y).astype(int)
    image = numpy.full((rows.max() + 1, columns.max() + 1), -1.0)
    numpy.maximum.at(image, (rows, columns), millivolts)
    for _ in range(3):
        empty = image < 0
        if not empty.any():
            break
        padded = numpy.pad(image, 1, constant_values=-1)
        neighbours = numpy.max([padded[1 + dy:padded.shape[0] - 1 + dy, 1 + dx:padded.shape[1] - 1 + dx]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        image[empty] = neighbours[empty]
    pixels = colour(image / limit_mv)
    pixels[image < 0] = 40
    pixels = pixels.repeat(scale, axis=0).repeat(scale, axis=1)
    height, width, _ = pixels.shape

    # ring the worst node in black and white
    centre_row, centre_column = (rows[worst] + 0.5) * scale, (columns[worst] + 0.5) * scale
    grid_row, grid_column = numpy.mgrid[0:height, 0:width]
    distance = numpy.hypot(grid_row - centre_row, grid_column - centre_column)
    pixels[(distance >= 7) & (distance < 9)] = 0
    pixels[(distance >= 9) & (distance < 11)] = 255

    # scale bar from 0 to the limit, with its labels
    bar = colour(numpy.tile(numpy.linspace(0, 1, width), (10, 1)))
    labels = text_strip([""], width, 2)
    for fraction in (0.0, 0.5, 1.0):
        label = f"{fraction * limit_mv:.1f}"
        strip = text_strip([label], 12 * len(label) + 4, 2)
        left = int(round(fraction * (width - strip.shape[1])))
        labels[:, left:left + strip.shape[1]] = strip[:labels.shape[0]]
        bar[:, min(int(fraction * (width - 1)), width - 2):min(int(fraction * (width - 1)), width - 2) + 2] = 0
    footer_text = f"MV, RED AT THE LIMIT {limit_mv:.1f} MV"
    size = 2 if width >= 12 * max(len(line) for line in title + [footer_text]) + 4 else 1
    heading = text_strip(title, width, size)
    footer = text_strip([footer_text], width, size)
    gap = numpy.full((4, width, 3), 40, numpy.uint8)
    write_png(path, numpy.concatenate([heading, pixels, gap, bar, labels, footer]))


def main():
    parser = argparse.ArgumentParser(description="Static drop at a multiple of peak draw, from the sign-off outputs.",
                                     epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff-out", required=True, help="the sign-off run's output folder")
    parser.add_argument("--bench-log", help="peak run log with the duty figures; default activity/run.log there")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the power corner, for its nominal voltage")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit, percent of the supply")
    parser.add_argument("--peak-factor", type=float, required=True, help="multiple of the peak power to judge")
    parser.add_argument("--window-um", type=float, required=True, help="side of the square that splits each node's drop")
    parser.add_argument("--out", required=True, help="folder for the pictures and summary.txt")
    options = parser.parse_args()

    try:
        signoff = Path(options.signoff_out)
        out = Path(options.out)
        out.mkdir(parents=True, exist_ok=True)

        # duty of the peak run
        figures = bench_figures(options.bench_log or signoff / "activity" / "run.log")
        if "workload_cycles" in figures or "peak_start_ns" not in figures:
            raise CheckFailed("the activity log is not the peak run's (it must print FIGURE peak_start_ns and no workload_cycles)")
        factors = {"lane": duty_factor(figures, "peak_lane_duty_pct"), "bank": duty_factor(figures, "peak_bank_duty_pct"),
                   "macro": 1.0, "rest": 1.0}
        say(f"peak run: lane duty {figures['peak_lane_duty_pct']:g}%, bank duty {figures['peak_bank_duty_pct']:g}%, "
            f"so lane cells scale by {factors['lane']:.3f} and bank cells by {factors['bank']:.3f}")

        # supply and power
        supply = nominal_voltage(options.liberty)
        power = instance_power(signoff / "power" / "instances.tsv", macro_power(options.limits))
        totals = {group: sum(watts for watts, kind in power.values() if kind == group) for group in factors}
        if totals["lane"] <= 0:
            raise CheckFailed("no instance power belongs to a distance lane (g_lane[N].u_lane)")
        if not any(BANK.match(name) for name in power):
            raise CheckFailed("no instance belongs to a coordinate bank (u_bankN)")
        measured = sum(totals.values())
        full = sum(totals[group] * factors[group] for group in factors)
        say(f"peak run power {measured * 1e3:.2f} mW: lanes {totals['lane'] * 1e3:.2f}, bank cells {totals['bank'] * 1e3:.3f}, "
            f"macros {totals['macro'] * 1e3:.2f}, the rest {totals['rest'] * 1e3:.2f}")
        say(f"with idle lane and bank cycles filled {full * 1e3:.2f} mW, {full / measured:.3f} times the run's; "
            f"judged at {options.peak_factor:g} times that, {options.peak_factor * full * 1e3:.2f} mW")

        # drop of each rail
        maps = sorted(signoff.glob("ir/*.voltage.csv"))
        if not maps:
            raise CheckFailed(f"{signoff / 'ir'} holds no drop map (NET.voltage.csv)")
        limit_mv = 10 * supply * options.limit_pct
        results = []
        for path in maps:
            rail = path.name.split(".")[0]
            names, x, y, volts = read_nodes(path)
            ground = volts.mean() < supply / 2
            drop = volts if ground else supply - volts

            # share each instance's power among its nodes on this rail
            pins = {}
            for name in names:
                pins[name] = pins.get(name, 0) + 1
            matched = sum(1 for name in names if name in power)
            if matched < 0.9 * len(names):
                raise CheckFailed(f"only {matched} of the {len(names)} nodes of {rail} are instances of power/instances.tsv")
            before = numpy.array([power[name][0] / pins[name] if name in power else 0.0 for name in names])
            after = numpy.array([power[name][0] * factors[power[name][1]] / pins[name] if name in power else 0.0 for name in names])

            # scale the drop at each node by the power around it
            near_before = window_sums(x, y, before, options.window_um)
            near_after = window_sums(x, y, after, options.window_um)
            local = numpy.where(near_before > 0, near_after / numpy.where(near_before > 0, near_before, 1), 1.0)
            millivolts = 1e3 * drop * local * options.peak_factor
            worst = int(numpy.argmax(millivolts))
            worst_pct = millivolts[worst] / (10 * supply)
            run_pct = 100 * drop.max() / supply
            passed = worst_pct <= options.limit_pct
            results.append((rail, 1e3 * drop.max(), run_pct, millivolts[worst], worst_pct, names[worst], x[worst], y[worst], passed))
            say(f"{rail}: {len(names)} nodes, worst drop in the peak run {1e3 * drop.max():.2f} mV ({run_pct:.2f}%)")
            say(f"{rail}: at {names[worst]} ({x[worst]:g}, {y[worst]:g}) the nearby power scales by {local[worst]:.3f}, "
                f"so {options.peak_factor:g} times peak drops {millivolts[worst]:.2f} mV "
                f"({worst_pct:.2f}% of {supply:g} V, limit {options.limit_pct:g}%): {'within' if passed else 'OVER'}")

            picture = out / f"{rail}_peak.png"
            title = [f"{rail} STATIC DROP AT {options.peak_factor:g} X PEAK",
                     f"WORST {millivolts[worst]:.2f} MV ({worst_pct:.2f}%), RINGED"]
            drop_picture(picture, x, y, millivolts, limit_mv, worst, title)
            say(f"{rail}: map in {picture}")

        # summary
        lines = [f"Static drop at {options.peak_factor:g} times peak draw, an estimate that rests on the SRAM power figures",
                 f"peak run lane duty {figures['peak_lane_duty_pct']:g}%, bank duty {figures['peak_bank_duty_pct']:g}%, "
                 f"supply {supply:g} V, limit {options.limit_pct:g}% ({limit_mv:.2f} mV)",
                 f"power {measured * 1e3:.2f} mW in the peak run, {full * 1e3:.2f} mW with idle lane and bank cycles filled, "
                 f"judged at {options.peak_factor * full * 1e3:.2f} mW",
                 "rail  run mV  run %  judged mV  judged %  worst node  verdict"]
        for rail, run_mv, run_pct, judged_mv, judged_pct, node, node_x, node_y, passed in results:
            lines.append(f"{rail:5s} {run_mv:6.2f} {run_pct:6.2f} {judged_mv:10.2f} {judged_pct:9.2f}  "
                         f"{node} ({node_x:g}, {node_y:g})  {'PASS' if passed else 'FAIL'}")
        (out / "summary.txt").write_text("\n".join(lines) + "\n")
        for line in lines[3:]:
            say(line)
        failed = [result[0] for result in results if not result[-1]]
        if failed:
            raise CheckFailed(f"{', '.join(failed)} over {options.limit_pct:g}% at {options.peak_factor:g} times peak (estimate)")
    except CheckFailed as error:
        say(f"FAIL, {error}")
        return 1
    say(f"PASS, every rail within {options.limit_pct:g}% at {options.peak_factor:g} times peak draw (estimate)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
