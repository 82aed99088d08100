#!/usr/bin/env python3
# Bad copies of the routed layout for the spare check

import argparse
import csv
import re
import sys
from pathlib import Path

NAME = "spares_bad"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    sys.exit(1)


def section_span(text, name):
    head = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = text.find(f"\nEND {name}", head.end()) if head else -1
    if end < 0:
        fail(f"the DEF has no {name} section")
    return head.end(), end


def spare_components(text):
    start, end = section_span(text, "COMPONENTS")
    pattern = r"^\s*-\s+(spare_\S+)\s+(\S+)\s+.*?\+\s*FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    found = list(re.finditer(pattern, text[start:end], re.M))
    if not found:
        fail("the DEF holds no FIXED spare cells")
    return start, found


# Shift the first spare one site east.
def moved(text):
    step = re.search(r"^ROW\s+.*?\bSTEP\s+(\d+)\s+\d+", text, re.M)
    if not step:
        fail("the DEF has no ROW with a STEP")
    start, found = spare_components(text)
    match = found[0]
    x = int(match.group(3))
    position = start + match.start(3)
    say(f"moving {match.group(1)} from x {x} to {x + int(step.group(1))} DEF units")
    return text[:position] + str(x + int(step.group(1))) + text[position + len(match.group(3)):]


# Take the first input of a spare gate off its tie net and put it on VSS.
def rail(text):
    start, end = section_span(text, "NETS")
    gate = r"spare_[a-z]+\d*_\d+_(?!flop|tielo|tiehi)[a-z]+\d*_\d+"
    match = re.search(rf"\(\s*({gate})\s+(?!Y\b)(\w+)\s*\)", text[start:end])
    if not match:
        fail("no spare gate input is on a net")
    instance, pin = match.groups()
    text = text[:start + match.start()] + text[start + match.end():]

    special_start, special_end = section_span(text, "SPECIALNETS")
    ground = re.search(r"^\s*-\s+VSS\b[^+;]*", text[special_start:special_end], re.M)
    if not ground:
        fail("the DEF has no VSS special net")
    position = special_start + ground.end()
    say(f"moving {instance} {pin} from its tie net to VSS")
    return text[:position].rstrip() + f" ( {instance} {pin} ) " + text[position:]


# Append the first spare flop to chain 0.
def chain(text, rows):
    _, found = spare_components(text)
    flops = [match for match in found if re.search(r"_flop_\d+$", match.group(1))]
    if not flops:
        fail("the DEF holds no spare flops")
    first = [row for row in rows if row["chain"] == "0"]
    if not first:
        fail("the chain order has no chain 0")
    position = max(int(row["position"]) for row in first) + 1
    extra = {key: "" for key in rows[0]}
    extra.update(chain="0", position=str(position), instance=flops[0].group(1), cell=flops[0].group(2), clock="clk")
    say(f"appending {flops[0].group(1)} to chain 0 at position {position}")
    return rows + [extra]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the routed DEF and chain order with one spare fault")
    parser.add_argument("--kind", choices=("moved", "rail", "chain"), required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--chains", type=Path, required=True, help="chain order")
    parser.add_argument("--out", type=Path, required=True, help="folder for the bad copies")
    args = parser.parse_args()

    for path in (args.def_file, args.chains):
        if not path.is_file():
            fail(f"{path} not found")
    say(f"reading {args.def_file}")
    text = args.def_file.read_text()
    with args.chains.open() as handle:
        reader = csv.DictReader(handle)
        rows = list(reader)
        fields = reader.fieldnames
    if not rows or not {"chain", "position", "instance", "cell"} <= set(fields):
        fail(f"{args.chains} has no chain rows")

    if args.kind == "moved":
        text = moved(text)
    elif args.kind == "rail":
        text = rail(text)
    else:
        rows = chain(text, rows)

    # write both, so that the check reads a matching pair
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / args.def_file.name).write_text(text)
    with (args.out / args.chains.name).open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    say(f"wrote the {args.kind} input to {args.out}")


if __name__ == "__main__":
    main()
