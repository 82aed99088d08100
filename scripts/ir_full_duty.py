#!/usr/bin/env python3
# Static drop at full lane and bank duty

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
power (power/instances.tsv) and the workload run on the final netlist
(activity/run.log, which prints FIGURE lane_duty_pct and bank_duty_pct).
The power of every distance lane cell, and of the bank wrappers' cells, is
scaled to full duty (100 / duty). The SRAM macros keep the figure of the
limits' power.macro_mw, which is already the power at one access per cycle.
The drop is then taken at the peak factor times that power and held to the
limit on each rail.

Static drop is linear in current, so the drop map is scaled and not solved
again. The drop at each node is split into a lane and bank part and the rest
in the ratio of the power that those cells and all others draw within a square
of one bump pitch around the node, since the nearest bumps feed it. Only the
first part is scaled. The figures are estimates, because the SRAM power is the
requirements' figure and the SRAM views are typical only. The script also
prints the scale of the whole block's power and the bound in which every
current takes the larger duty factor.

It writes a picture of each rail's drop at the peak factor (NET_full_duty.png,
blue at none to red at the limit, white over it, with a scale bar along the
bottom) and summary.txt in the output folder. It fails when a rail is over the
limit, and when a sign-off output or figure is missing or unreadable.
'make ir-full-duty-bad-input' runs it on tests/cases/ir_full_duty_bad, a small
hand-made sign-off output whose drop at full duty is over the limit, where it
must fail.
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
    for line in need(path, "workload log").read_text(errors="replace").splitlines():
        found = re.match(r"^FIGURE\s+(\w+)\s+([-+]?[\d.]+(?:[eE][-+]?\d+)?)\s*$", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    return figures


def duty_factor(figures, name):
    if name not in figures:
        raise CheckFailed(f"the workload printed no FIGURE {name}")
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


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_picture(path, x, y, percent, limit):
    """Worst drop in each square micron, north up, with empty squares filled from their neighbours."""
    scale = 2
    columns = (x - x.min()).astype(int)
    rows = (y.max() - y).astype(int)
    image = numpy.full((rows.max() + 1, columns.max() + 1), -1.0)
    numpy.maximum.at(image, (rows, columns), percent)
    for _ in range(3):
        empty = image < 0
        if not empty.any():
            break
        padded = numpy.pad(image, 1, constant_values=-1)
        neighbours = numpy.max([padded[1 + dy:padded.shape[0] - 1 + dy, 1 + dx:padded.shape[1] - 1 + dx]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        image[empty] = neighbours[empty]
    pixels = colour(image / limit)
    pixels[image < 0] = 40
    bar = colour(numpy.tile(numpy.linspace(0, 1, image.shape[1]), (6, 1)))
    pixels = numpy.concatenate([pixels, numpy.full((2, image.shape[1], 3), 40, numpy.uint8), bar])
    write_png(path, pixels.repeat(scale, axis=0).repeat(scale, axis=1))


def main():
    parser = argparse.ArgumentParser(description="Static drop at full lane and bank duty, from the sign-off outputs.",
                                     epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff-out", required=True, help="the sign-off run's output folder")
    parser.add_argument("--bench-log", help="workload log with the duty figures; default activity/run.log there")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the power corner, for its nominal voltage")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit, percent of the supply")
    parser.add_argument("--peak-factor", type=float, required=True, help="multiple of the full-duty power to judge")
    parser.add_argument("--window-um", type=float, required=True, help="side of the square that splits each node's drop")
    parser.add_argument("--out", required=True, help="folder for the pictures and summary.txt")
    options = parser.parse_args()

    try:
        signoff = Path(options.signoff_out)
        out = Path(options.out)
        out.mkdir(parents=True, exist_ok=True)

        # duty, supply and power
        figures = bench_figures(options.bench_log or signoff / "activity" / "run.log")
        factors = {"lane": duty_factor(figures, "lane_duty_pct"), "bank": duty_factor(figures, "bank_duty_pct"), "macro": 1.0, "rest": 1.0}
        say(f"lane duty {figures['lane_duty_pct']:g}%, bank duty {figures['bank_duty_pct']:g}%, "
            f"so lane cells scale by {factors['lane']:.3f} and bank cells by {factors['bank']:.3f}")
        supply = nominal_voltage(options.liberty)
        power = instance_power(signoff / "power" / "instances.tsv", macro_power(options.limits))
        totals = {group: sum(watts for watts, kind in power.values() if kind == group) for group in factors}
        if totals["lane"] <= 0:
            raise CheckFailed("no instance power belongs to a distance lane (g_lane[N].u_lane)")
        if not any(BANK.match(name) for name in power):
            raise CheckFailed("no instance belongs to a coordinate bank (u_bankN)")
        workload = sum(totals.values())
        full = sum(totals[group] * factors[group] for group in factors)
        say(f"workload power {workload * 1e3:.2f} mW: lanes {totals['lane'] * 1e3:.2f}, bank cells {totals['bank'] * 1e3:.3f}, "
            f"macros {totals['macro'] * 1e3:.2f}, the rest {totals['rest'] * 1e3:.2f}")
        say(f"full-duty power {full * 1e3:.2f} mW, {full / workload:.3f} times the workload's; "
            f"judged at {options.peak_factor:g} times that, {options.peak_factor * full * 1e3:.2f} mW")

        # drop of each rail
        maps = sorted(signoff.glob("ir/*.voltage.csv"))
        if not maps:
            raise CheckFailed(f"{signoff / 'ir'} holds no drop map (NET.voltage.csv)")
        bound = max(factors.values())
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
            percent = 100 * drop * local * options.peak_factor / supply
            worst = int(numpy.argmax(percent))
            workload_worst = 100 * drop.max() / supply
            passed = percent[worst] <= options.limit_pct
            results.append((rail, workload_worst, 100 * drop.max() * full / workload * options.peak_factor / supply,
                            percent[worst], 100 * drop.max() * bound * options.peak_factor / supply, passed))
            say(f"{rail}: {len(names)} nodes, worst drop at the workload {1e3 * drop.max():.2f} mV ({workload_worst:.2f}%)")
            say(f"{rail}: at {names[worst]} ({x[worst]:g}, {y[worst]:g}) the nearby power scales by {local[worst]:.3f}, "
                f"so {options.peak_factor:g} times full duty drops {10 * supply * percent[worst]:.2f} mV "
                f"({percent[worst]:.2f}% of {supply:g} V, limit {options.limit_pct:g}%): {'within' if passed else 'OVER'}")

            picture = out / f"{rail}_full_duty.png"
            drop_picture(picture, x, y, percent, options.limit_pct)
            say(f"{rail}: map in {picture}")

        # summary
        lines = [f"Static drop at {options.peak_factor:g} times full-duty power, an estimate that rests on the SRAM power figures",
                 f"lane duty {figures['lane_duty_pct']:g}%, bank duty {figures['bank_duty_pct']:g}%, supply {supply:g} V, limit {options.limit_pct:g}%",
                 "rail  workload %  block scale %  local split %  bound %  verdict"]
        for rail, at_workload, block_scale, local_split, bounded, passed in results:
            lines.append(f"{rail:5s} {at_workload:10.2f} {block_scale:14.2f} {local_split:14.2f} {bounded:8.2f}  {'PASS' if passed else 'FAIL'}")
        (out / "summary.txt").write_text("\n".join(lines) + "\n")
        for line in lines[2:]:
            say(line)
        failed = [result[0] for result in results if not result[5]]
        if failed:
            raise CheckFailed(f"{', '.join(failed)} over {options.limit_pct:g}% at {options.peak_factor:g} times full-duty power (estimate)")
    except CheckFailed as error:
        say(f"FAIL, {error}")
        return 1
    say(f"PASS, every rail within {options.limit_pct:g}% at {options.peak_factor:g} times full-duty power (estimate)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
