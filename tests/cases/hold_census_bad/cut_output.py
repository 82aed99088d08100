#!/usr/bin/env python3
# Routed netlist with one hold buffer cut from its loads

import argparse
import re
import sys
from pathlib import Path


def say(text):
    print(f"cut_output: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="routed netlist")
    parser.add_argument("out", type=Path, help="copy to write")
    parser.add_argument("--buffer", help="hold buffer to cut, the first by name unless given")
    parser.add_argument("--net", default="hold_census_cut", help="new net on the buffer's output")
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"{args.netlist} not found")
    text = args.netlist.read_text()

    # Find the instance statements of the hold buffers
    statements = {match.group(2): match for match in re.finditer(r"^ (\S+) (hold[0-9]+) \((.*?)\);", text, re.M | re.S)}
    if not statements:
        fail(f"{args.netlist} has no instance named hold*")
    buffer = args.buffer or sorted(statements, key=lambda name: int(name[4:]))[0]
    if buffer not in statements:
        fail(f"{args.netlist} has no instance {buffer}")
    statement = statements[buffer]

    # Put the output on a net of its own, so that the old net keeps its loads and loses its driver
    outputs = re.findall(r"\.Y\(([^()]*)\)", statement.group(3))
    if len(outputs) != 1:
        fail(f"{buffer} has {len(outputs)} Y connections, not one")
    if re.search(rf"\b{re.escape(args.net)}\b", text):
        fail(f"{args.netlist} already has a net {args.net}")
    body = statement.group(3).replace(f".Y({outputs[0]})", f".Y({args.net})")
    text = text[: statement.start(3)] + body + text[statement.end(3) :]
    first_wire = re.search(r"^ wire ", text, re.M)
    if not first_wire:
        fail(f"{args.netlist} declares no wire")
    text = text[: first_wire.start()] + f" wire {args.net};\n" + text[first_wire.start() :]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    say(f"cut {buffer} from {outputs[0].strip()} onto {args.net}, in {args.out}")


if __name__ == "__main__":
    main()
