#!/usr/bin/env python3
# Bad copies of the routed layout for the spare check

import argparse
import csv
import re
import sys
from pathlib import Path

NAME = "spares_bad"
TIE_PIN = re.compile(r"\(\s*spare_[a-z]+\d*_\d+_tie(?:hi|lo)\s+\w+\s*\)")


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


def read_patch(path):
    if not path.is_file():
        fail(f"{path} not found")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.lstrip().startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or not {"instance", "pin", "old_net", "new_net"} <= set(rows[0]):
        fail(f"{path} has no patch rows")
    return [{key: (value or "").strip() for key, value in row.items() if key} for row in rows]


# Find each net statement of the NETS section as its name without escapes and its span.
def net_statements(text):
    start, end = section_span(text, "NETS")
    found = {}
    for match in re.finditer(r"^\s*-\s+(\S+)[^;]*;", text[start:end], re.M):
        found[match.group(1).replace("\\", "")] = (start + match.start(), start + match.end())
    return found


def spare_components(text):
    start, end = section_span(text, "COMPONENTS")
    pattern = r"^\s*-\s+(spare_\S+)\s+(\S+)\s+.*?\+\s*FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    found = list(re.finditer(pattern, text[start:end], re.M))
    if not found:
        fail("the DEF holds no FIXED spare cells")
    return start, found


# Shift the first spare, or the first that the patch uses, one site east.
def moved(text, used):
    step = re.search(r"^ROW\s+.*?\bSTEP\s+(\d+)\s+\d+", text, re.M)
    if not step:
        fail("the DEF has no ROW with a STEP")
    start, found = spare_components(text)
    match = ([match for match in found if match.group(1) in used] or found)[0]
    x = int(match.group(3))
    position = start + match.start(3)
    say(f"moving {match.group(1)} from x {x} to {x + int(step.group(1))} DEF units")
    return text[:position] + str(x + int(step.group(1))) + text[position + len(match.group(3)):]


# Give the first spare, or the first that the patch uses, the same cell in another flavour.
def flavour(text, used):
    start, found = spare_components(text)
    match = ([match for match in found if match.group(1) in used] or found)[0]
    master = match.group(2)
    swapped = re.sub(r"_ASAP7_75t_L$", "_ASAP7_75t_R", master)
    if swapped == master:
        swapped = re.sub(r"_ASAP7_75t_(SL|R)$", "_ASAP7_75t_L", master)
    if swapped == master:
        fail(f"{match.group(1)} is {master}, which has no flavour to swap")
    position = start + match.start(2)
    say(f"swapping {match.group(1)} from {master} to {swapped}")
    return text[:position] + swapped + text[position + len(master):]


# Take the first input of a spare gate that sits on a tie net and put it on VSS. With a patch,
# take an input that the patch leaves tied on a spare that it uses, where there is one.
def rail(text, used, listed):
    gate = re.compile(r"\(\s*(spare_[a-z]+\d*_\d+_(?!tielo|tiehi)([a-z]+)\d*_\d+)\s+(\w+)\s*\)")
    candidates = []
    for begin, end in net_statements(text).values():
        statement = text[begin:end]
        if not TIE_PIN.search(statement):
            continue
        for match in gate.finditer(statement.split("+", 1)[0]):
            instance, kind, pin = match.groups()
            if (instance, pin) not in listed and (kind != "flop" or instance in used):
                candidates.append((begin + match.start(), begin + match.end(), instance, pin))
    if not candidates:
        fail("no spare gate input is on a tie net")
    begin, end, instance, pin = ([item for item in candidates if item[2] in used] or candidates)[0]
    text = text[:begin] + text[end:]

    special_start, special_end = section_span(text, "SPECIALNETS")
    ground = re.search(r"^\s*-\s+VSS\b[^+;]*", text[special_start:special_end], re.M)
    if not ground:
        fail("the DEF has no VSS special net")
    position = special_start + ground.end()
    say(f"moving {instance} {pin} from its tie net to VSS")
    return text[:position].rstrip() + f" ( {instance} {pin} ) " + text[position:]


# Append the first spare flop, or the first that the patch uses, to chain 0.
def chain(text, rows, used):
    _, found = spare_components(text)
    flops = [match for match in found if re.search(r"_flop_\d+$", match.group(1))]
    if not flops:
        fail("the DEF holds no spare flops")
    flops = [match for match in flops if match.group(1) in used] or flops
    first = [row for row in rows if row["chain"] == "0"]
    if not first:
        fail("the chain order has no chain 0")
    position = max(int(row["position"]) for row in first) + 1
    extra = {key: "" for key in rows[0]}
    extra.update(chain="0", position=str(position), instance=flops[0].group(1), cell=flops[0].group(2), clock="clk")
    say(f"appending {flops[0].group(1)} to chain 0 at position {position}")
    return rows + [extra]


# Put the first spare input that the patch takes off a tie net back on that net.
def patch_tied(text, patch):
    nets = net_statements(text)
    rows = [row for row in patch if row["instance"].startswith("spare_") and row["new_net"]
            and row["old_net"] in nets and TIE_PIN.search(text[slice(*nets[row["old_net"]])])]
    if not rows:
        fail("the patch takes no spare input off a tie net of the DEF")
    row = rows[0]
    instance, pin = row["instance"], row["pin"]
    if row["new_net"] not in nets:
        fail(f"the DEF has no net {row['new_net']}, so it does not carry the patch")

    # cut the pin from its new net
    begin, end = nets[row["new_net"]]
    statement = text[begin:end]
    head = statement.split("+", 1)[0]
    match = re.search(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)", head)
    if not match:
        fail(f"{instance} {pin} is not on {row['new_net']}, so the DEF does not carry the patch")
    text = text[:begin + match.start()] + text[begin + match.end():]

    # add it to the tie net, after the net name
    begin, _ = net_statements(text)[row["old_net"]]
    name = re.match(r"\s*-\s+\S+", text[begin:])
    position = begin + name.end()
    say(f"moving {instance} {pin} from {row['new_net']} back to its tie net {row['old_net']}")
    return text[:position] + f" ( {instance} {pin} )" + text[position:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the routed DEF and chain order with one spare fault")
    parser.add_argument("--kind", choices=("moved", "flavour", "rail", "chain", "patch_tied"), required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--chains", type=Path, required=True, help="chain order")
    parser.add_argument("--out", type=Path, required=True, help="folder for the bad copies")
    parser.add_argument("--patch", type=Path, help="patch list that the DEF carries")
    args = parser.parse_args()
    if args.kind == "patch_tied" and not args.patch:
        fail("the patch_tied input needs --patch")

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

    # aim at the spares that the patch uses, where it names some
    patch = read_patch(args.patch) if args.patch else []
    used = {row["instance"] for row in patch if row["instance"].startswith("spare_")}
    listed = {(row["instance"], row["pin"]) for row in patch}
    if patch:
        say(f"{len(patch)} rows from {args.patch}, {len(used)} spares used")

    if args.kind == "moved":
        text = moved(text, used)
    elif args.kind == "flavour":
        text = flavour(text, used)
    elif args.kind == "rail":
        text = rail(text, used, listed)
    elif args.kind == "chain":
        rows = chain(text, rows, used)
    else:
        text = patch_tied(text, patch)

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
