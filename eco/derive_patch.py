#!/usr/bin/env python3
# Metal-only patch of the drop counters

import argparse
import gzip
import math
import random
import re
import sys
from pathlib import Path

NAME = "derive_patch"
USAGE = """
Reads the routed netlist and DEF of the released layout and the Liberty of its
cells, finds the two drop counters, their event nets, the clear that the core
reset drives into them and the configuration take, all by query, and writes
the patch list that makes the counters stop at all ones and clear when a
configuration takes effect, built from spare gates of the nearest groups.
It stops on anything that it can't find exactly once, and checks the patched
next-state functions against the new behaviour on random states before it
writes the list.
"""

COUNTERS = {"points": "u_config.points_dropped", "parity": "u_config.parity_drops"}
WIDTH = 16
RESET_FLOP = r"^u_core_reset_sync\.stage2_q"
FLAG_FLOP = r"^u_config\.parity_error"
OUTPUTS = ("Y", "QN", "Q", "H", "L", "CON", "SN")
PATTERNS = 4096
SUBSTITUTE_PENALTY_UM = 4.0
POOL_RADIUS_UM = 40.0


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    print(f"{NAME}: FAIL, {text}", flush=True)
    sys.exit(1)


# Read the netlist
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        cells[name] = (master, {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)})
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


# Read placements in um
def read_places(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


# Read output functions from Liberty
def read_functions(paths, masters):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            if cell not in masters or cell in functions:
                continue
            end = text.find("\n  cell", match.end())
            block = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", block, re.S):
                pins[pin] = function
            functions[cell] = pins
    return functions


def evaluator(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
    return compile(expression, "<liberty>", "eval")


class Netlist:
    def __init__(self, cells, drivers, loads, functions):
        self.cells = cells
        self.drivers = drivers
        self.loads = loads
        self.functions = functions
        self.compiled = {}

    def master(self, name):
        return self.cells[name][0]

    def evaluate(self, net, leaves, mask, memo=None):
        """Value of net as a bit vector, from the values given to leaf nets."""
        memo = {} if memo is None else memo
        if net in leaves:
            return leaves[net]
        if net in memo:
            return memo[net]
        if net not in self.drivers:
            fail(f"net {net} has no driver inside the cone")
        cell, pin = self.drivers[net]
        master, pins = self.cells[cell]
        function = self.functions.get(master, {}).get(pin)
        if function is None or master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG")):
            fail(f"net {net} leaves the cone at {cell} ({master}) without being a leaf")
        if function.strip() in ("0", "1"):
            return mask if function.strip() == "1" else 0
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = evaluator(function)
        values = {p: self.evaluate(n, leaves, mask, memo) for p, n in pins.items() if p not in OUTPUTS}
        memo[net] = eval(self.compiled[key], {}, {"v": values}) & mask
        return memo[net]

    def cone(self, net, stops):
        """Cells between net and the stop nets, with the leaf nets reached."""
        cells = []
        reached = set()
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in stops:
                reached.add(current)
                continue
            if current not in self.drivers:
                fail(f"net {current} has no driver")
            cell, _ = self.drivers[current]
            master, pins = self.cells[cell]
            if master.startswith(("SDF", "DFF")):
                fail(f"cone of {net} reaches register {cell} that is not a leaf")
            cells.append(cell)
            todo.extend(n for p, n in pins.items() if p not in OUTPUTS)
        return cells, reached


def one(names, what):
    if len(names) != 1:
        fail(f"expected exactly one {what}, found {len(names)}: {sorted(names)[:4]}")
    return names[0]


def flop_output(netlist, cell):
    pins = netlist.cells[cell][1]
    if "QN" not in pins:
        fail(f"register {cell} has no QN pin")
    return pins["QN"]


def support(netlist, net, flops, limit=400):
    """Registers that drive net through gates, up to a number of cells."""
    found = set()
    todo = [net]
    seen = set()
    while todo and len(seen) < limit:
        current = todo.pop()
        if current in seen or current not in netlist.drivers:
            continue
        seen.add(current)
        cell, _ = netlist.drivers[current]
        master, pins = netlist.cells[cell]
        if master.startswith(("SDF", "DFF")):
            found.add(cell)
            continue
        todo.extend(n for p, n in pins.items() if p not in OUTPUTS)
    return found


# Spare pool
SPARE = re.compile(r"^spare_([a-z]+\d*)_(\d+)_([a-z]+\d*)(?:_(\d+))?$")
KINDS = {
    "NOR2": [("nor2", {"A": 0, "B": 1}, {}), ("aoi22", {"A1": 0, "A2": 0, "B1": 1, "B2": 1}, {}),
             ("oai22", {"A1": 0, "A2": 1}, {"B1": "hi", "B2": "hi"})],
    "NAND2": [("nand2", {"A": 0, "B": 1}, {}), ("oai22", {"A1": 0, "A2": 0, "B1": 1, "B2": 1}, {}),
              ("aoi22", {"A1": 0, "A2": 1}, {"B1": "lo", "B2": "lo"})],
    "AOI22": [("aoi22", {"A1": 0, "A2": 1, "B1": 2, "B2": 3}, {})],
    "OAI22": [("oai22", {"A1": 0, "A2": 1, "B1": 2, "B2": 3}, {})],
    "INV": [("inv1", {"A": 0}, {}), ("xor2", {"A": 0}, {"B": "hi"}), ("xnor2", {"A": 0}, {"B": "lo"})],
    "INV3": [("inv3", {"A": 0}, {})],
}


def spare_pool(netlist, places):
    pool = {}
    for name, (master, pins) in netlist.cells.items():
        match = SPARE.match(name)
        if not match or match.group(3) in ("tiehi", "tielo"):
            continue
        group = f"spare_{match.group(1)}_{match.group(2)}"
        if any(pin in OUTPUTS for pin in pins):
            fail(f"spare {name} already drives a net")
        pool[name] = {"group": group, "kind": match.group(3), "master": master, "pins": pins,
                      "place": places[name]}
    return pool


UNUSABLE = 1.0e9


def assign(costs):
    """Least-cost assignment of rows to distinct columns (Hungarian method), rows <= columns."""
    rows = len(costs)
    columns = len(costs[0])
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [float("inf")] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = float("inf")
            column1 = 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = costs[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    choice = [0] * rows
    for column in range(1, columns + 1):
        if match[column]:
            choice[match[column] - 1] = column - 1
    return choice


def tie_net(netlist, group, level):
    cell = f"{group}_tie{level}"
    if cell not in netlist.cells:
        fail(f"tie cell {cell} not found")
    pins = netlist.cells[cell][1]
    return pins["H" if level == "hi" else "L"]


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    say(f"reading {args.netlist}")
    cells, drivers, loads = read_netlist(args.netlist)
    say(f"{len(cells)} cells")
    places = read_places(args.def_file)
    missing = [name for name in cells if name not in places]
    if missing:
        fail(f"{len(missing)} netlist cells have no place in {args.def_file}, e.g. {missing[:3]}")
    masters = {master for master, _ in cells.values()}
    netlist = Netlist(cells, drivers, loads, read_functions(args.liberty, masters))
    rows = []
    used = set()
    pool = spare_pool(netlist, places)
    say(f"{len(pool)} spare gates and buffers in the pool")

    # Find the core reset and the configuration take
    reset_flop = one([c for c in cells if re.search(RESET_FLOP, c)], "core reset synchronizer output register")
    reset_q = flop_output(netlist, reset_flop)
    flag_flop = one([c for c in cells if re.search(FLAG_FLOP, c)], "parity error flag register")
    flag_d = cells[flag_flop][1]["D"]
    flag_q = flop_output(netlist, flag_flop)
    say(f"core reset register {reset_flop}, parity error register {flag_flop}")

    flops = {c for c, (m, _) in cells.items() if m.startswith(("SDF", "DFF"))}

    # The take is the one input of the flag's logic driven by neither the flag, its event nor the reset
    driver_cell = drivers[flag_d][0]
    flag_support = support(netlist, flag_d, flops)
    event_flops = [f for f in flag_support if f not in (flag_flop, reset_flop)]
    say(f"the parity flag's registers: {sorted(flag_support)[:8]}{' ...' if len(flag_support) > 8 else ''}")
    todo = [drivers[flag_d][0]]
    take_candidates = set()
    seen = set()
    while todo:
        cell = todo.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for pin, net in cells[cell][1].items():
            if pin in OUTPUTS:
                continue
            regs = support(netlist, net, flops)
            if regs & {flag_flop, reset_flop} or any("ev_parity" in r for r in regs):
                if net in drivers and not cells[drivers[net][0]][0].startswith(("SDF", "DFF")):
                    todo.append(drivers[net][0])
            else:
                take_candidates.add(net)
    take_net = one(sorted(take_candidates), "configuration take input of the parity flag")
    event_parity = one([f for f in flag_support if "ev_parity" in f], "parity drop event register")
    event_parity_q = flop_output(netlist, event_parity)

    # Polarity of the take and the reset at the flag
    mask = (1 << PATTERNS) - 1
    rng = random.Random(1)
    def noise():
        return rng.getrandbits(PATTERNS)
    _, flag_leaves = netlist.cone(flag_d, {take_net, reset_q, flag_q, event_parity_q})
    base = {flag_q: noise(), event_parity_q: noise()}
    take_active = None
    reset_active = None
    # The reset level clears whatever the take does; the take level clears out of reset
    for reset_level in (0, 1):
        cleared = all(netlist.evaluate(flag_d, {**base, take_net: t, reset_q: mask if reset_level else 0}, mask) == 0
                      for t in (0, mask))
        if cleared:
            reset_active = reset_level
    if reset_active is None:
        fail("no level of the core reset register clears the parity flag")
    for take_level in (0, 1):
        leaves = {**base, take_net: mask if take_level else 0, reset_q: 0 if reset_active else mask}
        if netlist.evaluate(flag_d, leaves, mask) == 0:
            take_active = take_level
    if take_active is None:
        fail(f"no level of {take_net} clears the parity flag")
    say(f"configuration take: net {take_net}, active {'high' if take_active else 'low'}; "
        f"core reset asserted when {reset_q} is {reset_active}")

    # Each counter: bits, event, reset pins and event pins
    plan = {}
    for short, prefix in COUNTERS.items():
        bits = {}
        for cell in cells:
            match = re.match(re.escape(prefix) + r"\[(\d+)\]", cell)
            if match:
                bits[int(match.group(1))] = cell
        if sorted(bits) != list(range(WIDTH)):
            fail(f"{prefix}: found bits {sorted(bits)}")
        qn = {i: flop_output(netlist, bits[i]) for i in range(WIDTH)}
        ds = {i: cells[bits[i]][1]["D"] for i in range(WIDTH)}
        regs = set()
        for i in range(WIDTH):
            regs |= support(netlist, ds[i], flops)
        others = regs - set(bits.values()) - {reset_flop}
        event_flop = one(sorted(others), f"event register of {prefix}")
        event_q = flop_output(netlist, event_flop)
        stops = set(qn.values()) | {reset_q, event_q}
        cone = set()
        for i in range(WIDTH):
            found, reached = netlist.cone(ds[i], stops)
            cone |= set(found)
        # classify each input pin of the cone by what drives its net alone
        def only(net, register):
            return support(netlist, net, flops) == {register}

        def distributes(cell, register):
            outs = [n for p, n in cells[cell][1].items() if p in OUTPUTS]
            return len(outs) == 1 and only(outs[0], register)

        reset_pins = []
        event_pins = []
        for cell in sorted(cone):
            for pin, net in cells[cell][1].items():
                if pin in OUTPUTS:
                    continue
                if only(net, reset_flop) and not distributes(cell, reset_flop):
                    reset_pins.append((cell, pin, net))
                elif only(net, event_flop) and not distributes(cell, event_flop):
                    event_pins.append((cell, pin, net))
        moved_event = event_pins
        # the register's output is the event if it sets bit 0 of a zero count
        leaves = {q: mask for q in qn.values()}
        leaves[reset_q] = 0 if reset_active else mask
        one_count = netlist.evaluate(ds[0], {**leaves, event_q: mask}, mask)
        zero_count = netlist.evaluate(ds[0], {**leaves, event_q: 0}, mask)
        if (one_count, zero_count) not in ((mask, 0), (0, mask)):
            fail(f"{prefix}: bit 0 of a zero count is not a copy of the event")
        event_high = one_count == mask

        # the chain's carry into the middle bit, and the loads of it outside the low bits' logic
        # mostly zero negated outputs, so that long runs of ones reach the middle bit
        dense = {q: noise() & noise() & noise() for q in qn.values()}
        dense[reset_q] = 0 if reset_active else mask
        dense[event_q] = noise()
        happened = mask ^ dense[event_q] if not event_high else dense[event_q]
        carries = {}
        running = happened
        for k in range(WIDTH):
            carries[k] = running
            running &= dense[qn[k]] ^ mask
        found = []
        memo = {}
        for cell in sorted(cone):
            out = [n for p, n in cells[cell][1].items() if p in OUTPUTS][0]
            value = netlist.evaluate(out, dense, mask, memo)
            for k in range(2, WIDTH - 1):
                if value == carries[k]:
                    found.append((abs(k - WIDTH // 2), 0, k, out, True))
                elif value == mask ^ carries[k]:
                    found.append((abs(k - WIDTH // 2), 1, k, out, False))
        # the carry nearest the middle, the higher bit on a tie, which shortens the upper chain
        found = [f for f in found if 6 <= f[2] <= 10]
        found.sort(key=lambda f: (f[0], -f[2], f[1]))
        say(f"{prefix}: carry nets " + ", ".join(f"{k}{'+' if h else '-'}:{n}" for _, _, k, n, h in sorted(found, key=lambda f: f[2])))
        if not found:
            fail(f"{prefix}: no net of the carry chain carries the carry into a middle bit")
        split = found[0][2]
        low_cone = set()
        for i in range(split):
            low_cone |= set(netlist.cone(ds[i], stops)[0])
        # every net of the chain that carries this carry, in either polarity, hands its loads
        # above the low bits to the fast carry
        carry_loads = []
        for _, _, k, net, high in found:
            if k == split:
                carry_loads += [(c, p, net, high) for c, p in loads.get(net, []) if c not in low_cone]
        if not carry_loads:
            fail(f"{prefix}: the carry into bit {split} feeds nothing above the low bits")
        event_nets = sorted(n for n in {cells[c][1][p] for c in cone for p in cells[c][1] if p not in OUTPUTS}
                            if only(n, event_flop) and netlist.evaluate(n, {event_q: mask}, mask) == (0 if not event_high else mask))
        if not event_nets:
            fail(f"{prefix}: no net of the counter's logic carries the event itself")
        say(f"{prefix}: carry into bit {split}, {len(carry_loads)} loads above the low bits on "
            f"{', '.join(sorted({n for _, _, n, _ in carry_loads}))}; event on {event_nets[0]}")
        q_pos = {}
        for i in range(WIDTH):
            for cell, pin in loads.get(qn[i], []):
                if cells[cell][0].startswith("INV"):
                    q_pos[i] = [n for p, n in cells[cell][1].items() if p in OUTPUTS][0]
                    break
        plan[short] = {"q": q_pos, "split": split, "carry_loads": carry_loads, "event_net": event_nets[0],
                       "event_high": event_high, "bits": bits, "qn": qn, "d": ds, "event_flop": event_flop, "event_q": event_q,
                       "reset_pins": reset_pins, "event_pins": moved_event, "cone": cone}
        say(f"{prefix}: event register {event_flop}, {len(cone)} cells in the next-state logic, "
            f"{len(reset_pins)} reset pins, {len(moved_event)} event pins")

    # Polarity of each reset and event pin's net
    def polarity(net, leaf):
        ones = netlist.evaluate(net, {leaf: mask}, mask)
        zeros = netlist.evaluate(net, {leaf: 0}, mask)
        if ones == mask and zeros == 0:
            return True
        if ones == 0 and zeros == mask:
            return False
        fail(f"net {net} is not a copy of {leaf}")

    # Choose spares nearest to where each gate is needed
    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def place_of_net(net):
        points = []
        if net in drivers:
            points.append(places[drivers[net][0]])
        return points

    nodes = []

    def take_spare(kind, near, why, inputs, output):
        nodes.append((kind, near, why, inputs, output))
        return output

    # Clear when the reset or the take is asserted
    nrst_net = None
    rst_net = None
    for short in COUNTERS:
        for cell, pin, net in plan[short]["reset_pins"]:
            active_high = polarity(net, reset_q) == bool(reset_active)
            if active_high and rst_net is None:
                rst_net = net
            if not active_high and nrst_net is None:
                nrst_net = net
    counter_places = [places[c] for s in COUNTERS for c in plan[s]["bits"].values()]
    middle = centre(counter_places)
    take_is_low = not take_active
    if nrst_net is None or not take_is_low:
        fail("the clear is built from a negated reset and a negated take; this layout has neither")
    clear = "eco_drop_clear"
    take_spare("NAND2", middle, "clear: reset or take asserted, high", [nrst_net, take_net], clear)
    for short in COUNTERS:
        bits_centre = centre([places[c] for c in plan[short]["bits"].values()])
        clear_n = f"eco_{short}_clear_n"
        take_spare("INV3", bits_centre, f"{short}: clear, low, to the counter's reset pins", [clear], clear_n)
        plan[short]["clear_n"] = clear_n
        for cell, pin, net in plan[short]["reset_pins"]:
            active_high = polarity(net, reset_q) == bool(reset_active)
            new = clear if active_high else clear_n
            rows.append((cell, cells[cell][0], pin, net, new,
                         f"{short}: {'reset' if active_high else 'negated reset'} becomes the clear"))

    # All-ones detection, the gated event and a fast carry into the upper half
    def need(short, node, polarity):
        """The node's net of the given polarity, through an inverter if it has only the other."""
        if not node.get(polarity):
            other = "neg" if polarity == "pos" else "pos"
            net = f"{node[other]}_n" if node[other].startswith("eco_") else f"eco_{short}_{node[other]}_n"
            take_spare("INV", node["near"], f"{short}: the other polarity of {node[other]}", [node[other]], net)
            node[polarity] = net
        return node[polarity]

    def ones_tree(short, name, bits, step):
        """All ones of the given bits, joining the shallowest pair of one polarity first. A register's
        negated output is a negative leaf, and the inverter after it, where there is one, a positive
        one; NOR2 joins two negative nodes into a positive one, NAND2 two positive into a negative."""
        items = []
        for i in bits:
            items.append({"neg": step["qn"][i], "pos": step["q"].get(i), "depth": 0, "bits": [i],
                          "near": places[step["bits"][i]]})
        count = 0
        while len(items) > 1:
            items.sort(key=lambda item: (item["depth"], item["bits"][0]))
            first = items.pop(0)
            best = None
            for index, other in enumerate(items):
                for polarity in ("neg", "pos"):
                    if first.get(polarity) and other.get(polarity):
                        key = (other["depth"], math.dist(first["near"], other["near"]))
                        if best is None or key < best[0]:
                            best = (key, index, polarity)
            if best is None:
                # no partner of either polarity: turn the shallower of the next two
                other = items.pop(0)
                polarity = "pos" if other.get("pos") else "neg"
                need(short, first, polarity)
                first["depth"] += 1
                items.append(other)
                items.append(first)
                continue
            _, index, polarity = best
            other = items.pop(index)
            joined = sorted(first["bits"] + other["bits"])
            near = centre([first["near"], other["near"]])
            net = f"eco_{short}_{name}_{count}"
            count += 1
            span = f"bits {joined[0]} to {joined[-1]}" if len(joined) > 2 else f"bits {joined[0]} and {joined[1]}"
            depth = max(first["depth"], other["depth"]) + 1
            if polarity == "neg":
                take_spare("NOR2", near, f"{short}: {span} all one", [first["neg"], other["neg"]], net)
                items.append({"pos": net, "depth": depth, "bits": joined, "near": near})
            else:
                take_spare("NAND2", near, f"{short}: {span} not all one", [first["pos"], other["pos"]], net)
                items.append({"neg": net, "depth": depth, "bits": joined, "near": near})
        top = items[0]
        say(f"{short}: the {name} bits {bits[0]} to {bits[-1]} all one at depth {top['depth']}")
        return top

    for short in COUNTERS:
        step = plan[short]
        event_q = step["event_q"]
        event_net = step["event_net"]
        if step["event_high"]:
            fail(f"{event_q} is the event itself; the patch expects the register's negated output")
        split = step["split"]
        low = ones_tree(short, "low", list(range(split)), step)
        high_node = ones_tree(short, "high", list(range(split, WIDTH)), step)
        high = high_node

        # the event, stopped while every bit is one, into the start of the carry chain
        gated = f"eco_{short}_event"
        gated_n = f"eco_{short}_event_n"
        near = centre([places[step["event_flop"]], low["near"], high["near"]])
        loads_near = centre([places[cell] for cell, _, _ in step["event_pins"]])
        if low.get("neg") and high.get("neg") or not (low.get("pos") and high.get("pos")):
            take_spare("OAI22", near, f"{short}: no event, or every bit one",
                       [need(short, low, "neg"), need(short, high, "neg"), event_net, event_net], gated_n)
            take_spare("INV", loads_near, f"{short}: event while the counter is below all ones", [gated_n], gated)
        else:
            take_spare("AOI22", near, f"{short}: event while the counter is below all ones",
                       [event_q, event_q, low["pos"], high["pos"]], gated)
            take_spare("INV", loads_near, f"{short}: no event, or every bit one", [gated], gated_n)
        for cell, pin, net in step["event_pins"]:
            same = polarity(net, event_q)
            new = gated_n if same else gated
            rows.append((cell, cells[cell][0], pin, net, new, f"{short}: the carry chain starts from the gated event"))

        # The chain is too long to wait for the tree, so its upper half takes a carry of its own:
        # the event, the low bits all one and the high bits not all one.
        carry_loads = step["carry_loads"]
        for carry_high in (True, False):
            moved = [(cell, pin, net) for cell, pin, net, h in carry_loads if h is carry_high]
            if not moved:
                continue
            carry_near = centre([places[cell] for cell, _, _ in moved])
            halves = f"eco_{short}_halves" + ("" if carry_high else "_n")
            fast = f"eco_{short}_carry{split}" + ("" if carry_high else "_n")
            if carry_high:
                take_spare("NAND2", centre([low["near"], carry_near]),
                           f"{short}: not (low bits all one, high bits not)",
                           [need(short, low, "pos"), need(short, high_node, "neg")], halves)
                take_spare("NOR2", carry_near, f"{short}: carry into bit {split}, none while every bit is one",
                           [event_q, halves], fast)
            else:
                take_spare("NOR2", centre([low["near"], carry_near]), f"{short}: low bits all one, high bits not",
                           [need(short, low, "neg"), need(short, high_node, "pos")], halves)
                take_spare("NAND2", carry_near, f"{short}: no carry into bit {split}, or every bit one",
                           [event_net, halves], fast)
            for cell, pin, net in moved:
                rows.append((cell, cells[cell][0], pin, net, fast,
                             f"{short}: the upper half of the carry chain takes the fast carry into bit {split}"))

    # Count the gates against the pool near the counters before any is chosen
    two_input = {"NAND2", "NOR2", "AOI22", "OAI22"}
    needed = {"two-input": sum(1 for n in nodes if n[0] in two_input),
              "inverter": sum(1 for n in nodes if n[0] in ("INV", "INV3"))}
    groups_near = {}
    for name, spare in pool.items():
        distance = math.dist(middle, spare["place"])
        if distance <= POOL_RADIUS_UM:
            kind = "two-input" if spare["kind"] in ("nand2", "nor2", "aoi22", "oai22") else (
                "inverter" if spare["kind"] in ("inv1", "inv3", "xor2", "xnor2") else "other")
            groups_near.setdefault(spare["group"], {}).setdefault(kind, 0)
            groups_near[spare["group"]][kind] += 1
    near_total = {kind: sum(g.get(kind, 0) for g in groups_near.values()) for kind in needed}
    say(f"pool within {POOL_RADIUS_UM:.0f} um of the counters: {len(groups_near)} groups ("
        + ", ".join(sorted(groups_near)) + f"), {near_total['two-input']} two-input gates and "
        f"{near_total['inverter']} inverters (XOR2 and XNOR2 count as inverters)")
    say(f"the patch needs {needed['two-input']} two-input gates and {needed['inverter']} inverters")
    for kind in needed:
        if needed[kind] > near_total[kind]:
            fail(f"the pool near the counters has {near_total[kind]} {kind} cells, the patch needs {needed[kind]}")

    # Give each gate the spare that keeps the sum of distances least
    names = sorted(pool)
    costs = []
    for kind, near, why, inputs, output in nodes:
        row = []
        for name in names:
            spare = pool[name]
            cost = None
            for rank, (spare_kind, wiring, fixed) in enumerate(KINDS[kind]):
                if spare["kind"] == spare_kind:
                    cost = math.dist(near, spare["place"]) + rank * SUBSTITUTE_PENALTY_UM
                    break
            row.append(cost if cost is not None else UNUSABLE)
        costs.append(row)
    choice = assign(costs)
    for index, ((kind, near, why, inputs, output), column) in enumerate(zip(nodes, choice)):
        name = names[column]
        if costs[index][column] >= UNUSABLE:
            fail(f"no spare left for a {kind}")
        used.add(name)
        spare = pool[name]
        wiring, fixed = next((w, f) for k, w, f in KINDS[kind] if k == spare["kind"])
        for pin, index in wiring.items():
            rows.append((name, spare["master"], pin, spare["pins"][pin], inputs[index], why))
        for pin, level in fixed.items():
            tie = tie_net(netlist, spare["group"], level)
            if spare["pins"][pin] != tie:
                rows.append((name, spare["master"], pin, spare["pins"][pin], tie, f"{why}; held {level}"))
        rows.append((name, spare["master"], "Y", "", output, why))
    rows.sort(key=lambda r: (0 if r[0].startswith("spare_") else 1, r[4] if r[0].startswith("spare_") else r[0], r[2]))

    # Check the rows against the netlist and each other
    seen_pins = set()
    for cell, master, pin, old, new, why in rows:
        if (cell, pin) in seen_pins:
            fail(f"pin {cell}/{pin} is changed twice")
        seen_pins.add((cell, pin))
        if cells[cell][0] != master:
            fail(f"{cell} is a {cells[cell][0]}, not {master}")
        if cells[cell][1].get(pin, "") != old:
            fail(f"{cell}/{pin} is on {cells[cell][1].get(pin)}, not {old}")

    # Patched next state against the new behaviour
    patched = {name: (master, dict(pins)) for name, (master, pins) in cells.items()}
    for cell, master, pin, old, new, why in rows:
        patched[cell][1][pin] = new
    new_drivers = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                new_drivers[net] = (name, pin)
    check = Netlist(patched, new_drivers, None, netlist.functions)
    for short in COUNTERS:
        step = plan[short]
        values = {q: noise() for q in step["qn"].values()}
        # force some states to all ones and near it
        ones_mask = noise() & noise()
        for q in step["qn"].values():
            values[q] &= ~ones_mask & mask
        event = noise()
        reset = noise() & noise() & noise()
        take = noise() & noise()
        leaves = {**values, step["event_q"]: event, reset_q: reset if reset_active else mask ^ reset,
                  take_net: take if take_active else mask ^ take}
        memo = {}
        happened = event if step["event_high"] else mask ^ event
        counts = [0] * PATTERNS
        for i in range(WIDTH):
            q = mask ^ values[step["qn"][i]]
            for p in range(PATTERNS):
                counts[p] |= ((q >> p) & 1) << i
        got = [0] * PATTERNS
        for i in range(WIDTH):
            d = check.evaluate(step["d"][i], leaves, mask, memo)
            for p in range(PATTERNS):
                got[p] |= ((d >> p) & 1) << i
        for p in range(PATTERNS):
            if (reset >> p) & 1 or (take >> p) & 1:
                want = 0
            elif (happened >> p) & 1 and counts[p] != 0xFFFF:
                want = counts[p] + 1
            else:
                want = counts[p]
            if got[p] != want:
                fail(f"{short}: pattern {p}: count {counts[p]:#06x}, reset {(reset >> p) & 1}, "
                     f"take {(take >> p) & 1}, event {(happened >> p) & 1}: next {got[p]:#06x}, expected {want:#06x}")
        saturated = sum(1 for p in range(PATTERNS) if counts[p] == 0xFFFF)
        say(f"{short}: patched next state matches on {PATTERNS} random states ({saturated} at all ones)")

    # Write the list
    groups = {}
    for name in used:
        groups.setdefault(pool[name]["group"], []).append(pool[name]["kind"])
    with open(args.out, "w") as handle:
        handle.write("# Generated by eco/derive_patch.py from the released netlist and layout; do not edit.\n")
        handle.write("instance,master,pin,old_net,new_net,reason\n")
        for row in rows:
            handle.write(",".join(f'"{v}"' if "," in v else v for v in row) + "\n")
    say(f"{len(used)} spares from {len(groups)} groups: " +
        "; ".join(f"{g} {len(k)}" for g, k in sorted(groups.items())))
    say(f"{len(rows)} pin changes written to {args.out}")
    say("PASS")


if __name__ == "__main__":
    main()
