#!/usr/bin/env python3
# Small metal-only patch on the routed layout

import argparse
import re
import sys
from pathlib import Path

NAME = "spares_patch"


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


# Find each net statement of the NETS section as its name without escapes and its span.
def net_statements(text):
    start, end = section_span(text, "NETS")
    found = {}
    for match in re.finditer(r"^\s*-\s+(\S+)[^;]*;", text[start:end], re.M):
        found[match.group(1).replace("\\", "")] = (start + match.start(), start + match.end())
    return found


def main():
    parser = argparse.ArgumentParser(description="Rewire one spare input of the routed DEF and write its patch list")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--out", type=Path, required=True, help="folder for the patched DEF and its patch list")
    args = parser.parse_args()
    if not args.def_file.is_file():
        fail(f"{args.def_file} not found")
    say(f"reading {args.def_file}")
    text = args.def_file.read_text()

    # pick the first two-input spare gate and the nearest flop
    start, end = section_span(text, "COMPONENTS")
    components = {match.group(1): (match.group(2), int(match.group(3)), int(match.group(4)))
                  for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                           text[start:end], re.M)}
    spares = sorted(name for name in components if re.fullmatch(r"spare_[a-z]+\d*_\d+_nand2_\d+", name))
    if not spares:
        fail("the DEF holds no spare NAND2")
    spare = spares[0]
    master, x, y = components[spare]
    flops = [(abs(fx - x) + abs(fy - y), name) for name, (cell, fx, fy) in components.items()
             if cell.startswith("SDFH") and not name.startswith("spare_")]
    if not flops:
        fail("the DEF holds no scan flop")
    _, flop = min(flops)

    # find the tie net of the spare's input A and the flop's output net
    nets = net_statements(text)
    pin_pattern = lambda instance, pin: re.compile(rf"\(\s*{re.escape(instance)}\s+{pin}\s*\)")
    tie = [name for name, (begin, finish) in nets.items()
           if pin_pattern(spare, "A").search(text[begin:finish].split("+", 1)[0])]
    output = [name for name, (begin, finish) in nets.items()
              if pin_pattern(flop, "QN").search(text[begin:finish].split("+", 1)[0])]
    if len(tie) != 1 or not re.search(r"_(lo|hi)$", tie[0]):
        fail(f"{spare} A is on {tie or 'no net'}, not on one tie net")
    if len(output) != 1:
        fail(f"{flop} QN is on {output or 'no net'}, not on one net")

    # move the pin from the tie net onto the flop's output net
    begin, finish = nets[tie[0]]
    head = text[begin:finish].split("+", 1)[0]
    match = pin_pattern(spare, "A").search(head)
    text = text[:begin + match.start()] + text[begin + match.end():]
    begin, _ = net_statements(text)[output[0]]
    name = re.match(r"\s*-\s+\S+", text[begin:])
    position = begin + name.end()
    text = text[:position] + f" ( {spare} A )" + text[position:]
    say(f"moved {spare} A from {tie[0]} to {output[0]}, the output of {flop}")

    # write the patched DEF and the list
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / args.def_file.name).write_text(text)
    (args.out / "patch.csv").write_text(
        "# Written by tests/cases/spares_patch/make_patch.py; one spare input rewired\n"
        "instance,master,pin,old_net,new_net,reason\n"
        f"{spare},{master},A,{tie[0]},{output[0]},check of a patch list on this layout\n")
    say(f"wrote {args.out / args.def_file.name} and {args.out / 'patch.csv'}")


if __name__ == "__main__":
    main()
