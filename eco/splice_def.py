#!/usr/bin/env python3
# Patched DEF from the base and the routed changed nets

import argparse
import re
import sys

NAME = "splice_def"
USAGE = """
Writes the patched layout's DEF: the base DEF with the entries of the changed
nets (connections and wires) taken from the routing session's DEF, and the
new nets added. Every other line of the base is kept as it is. It fails if a
section can't be read, if the routing session changed a component, a pin or
the connections of a held net, or if a changed net is missing.
"""


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    print(f"{NAME}: FAIL, {text}", flush=True)
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match


def entries(body, path, name):
    items = {}
    order = []
    for chunk in re.split(r"\n(?=\s*- )", body.strip("\n")):
        if not chunk.strip():
            continue
        match = re.match(r"\s*- (\S+)", chunk)
        if not match:
            fail(f"can't read an entry of {name} in {path}: {chunk[:80]}")
        key = match.group(1).replace("\\", "")
        items[key] = chunk
        order.append(key)
    return items, order


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="DEF of the rebuilt base")
    parser.add_argument("--routed", required=True, help="DEF of the routing session, held nets as special")
    parser.add_argument("--changed", required=True, help="file of the changed net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    if not changed:
        fail(f"{args.changed} lists no net")
    say(f"{len(changed)} changed nets")

    # Components and pins must be the base's
    for name in ("COMPONENTS", "PINS"):
        a = section(base, name, args.base)
        b = section(routed, name, args.routed)
        if a.group(0) != b.group(0):
            items_a, _ = entries(a.group(2), args.base, name)
            items_b, _ = entries(b.group(2), args.routed, name)
            first = next((k for k in items_a if items_a.get(k) != items_b.get(k)), None)
            fail(f"the routing session changed {name}, first at {first}")
    say("components and pins are the base's")

    base_nets = section(base, "NETS", args.base)
    routed_nets = section(routed, "NETS", args.routed)
    routed_special = section(routed, "SPECIALNETS", args.routed)
    base_items, base_order = entries(base_nets.group(2), args.base, "NETS")
    routed_items, routed_order = entries(routed_nets.group(2), args.routed, "NETS")
    special_items, _ = entries(routed_special.group(2), args.routed, "SPECIALNETS")

    # Held nets are all there; a special net's entry lists no connections, so those of
    # a held net that stayed regular (one without wires) are compared
    for name, entry in base_items.items():
        if name in changed:
            continue
        if name in routed_items:
            if connections(routed_items[name]) != connections(entry):
                fail(f"held net {name} has other connections in the routing session")
        elif name not in special_items:
            fail(f"held net {name} is missing from the routing session")

    # Take the changed nets from the routing session
    for name in changed:
        if name not in routed_items:
            fail(f"changed net {name} is not a routed net of the routing session")
        if "+ ROUTED" not in routed_items[name] and len(connections(routed_items[name])) > 1:
            fail(f"changed net {name} has no wires")
    # The DEF lists nets sorted by their written names, so the new nets go in by that order.
    raw = {}
    for items in (base_items, routed_items):
        for name, entry in items.items():
            raw[name] = re.match(r"\s*- (\S+)", entry).group(1)
    if [raw[name] for name in base_order] != sorted(raw[name] for name in base_order):
        fail(f"the nets of {args.base} are not sorted by name")
    added = [name for name in routed_order if name in changed and name not in base_items]
    kept = 0
    lines = []
    for name in sorted(base_order + added, key=lambda n: raw[n]):
        if name in changed:
            lines.append(routed_items[name])
        else:
            lines.append(base_items[name])
            kept += 1
    body = "".join(f"{entry}\n" if entry.startswith("    ") else f"    {entry.lstrip()}\n" for entry in lines)
    count = len(base_order) + len(added)
    new_section = f"NETS {count} ;\n{body}END NETS\n"
    patched = base[:base_nets.start()] + new_section + base[base_nets.end():]
    with open(args.out, "w") as handle:
        handle.write(patched)
    say(f"kept {kept} nets as they are, replaced {len(changed) - len(added)}, added {len(added)}: {args.out}")
    say("PASS")


if __name__ == "__main__":
    main()
