#!/usr/bin/env python3
# Grouping throughput model

import argparse
import random

GRID = (16, 16, 4)
CELL = 16
POINTS = 2048
QUERIES = 512
RADIUS = 16
GROUP_SIZE = 32
CONTEXTS = 4
BANKS = 4
SEED = 1
GOAL = {8: 5120, 4: 9216}
MARGIN = 0.05
SHORT_BEATS = 24
LONG_BEATS = 100

# walk order (dz, dy, dx): own cell, faces, edges, corners
OFFSETS = sorted(
    [(dz, dy, dx) for dz in (-1, 0, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)],
    key=lambda o: (sum(v != 0 for v in o), o))

# edges counted from a cell's table read (E0) or from its bank read (E2)
BANK_EDGE = 2       # table read to bank read
STOP_EDGE = 5       # bank read to the stop (E7)
WRITE_EDGE = 6      # last bank read to the group written to its slot
FIRST_START = 3     # first centroid accepted to its context start
START_TO_READ = 2   # context start to the own cell's table read
FREE_TO_START = 2   # context freed to the next start
REFILL = 3          # dispatch to the next centroid in the waiting register
RELEASE_AHEAD = 4   # a context may be freed up to this many edges before its last bank read
GROUP_BUFFER = 2    # finished groups the collector holds for the result buffer
CREDIT_RETURN = 8   # context freed to its group leaving the collector

# Youngest query first, up to two table requests per context and cycle, a
# newer cell may read two beats up to the older cell's last, and the table word
# read in the cycle before decides whether its second beat takes the bank.
CHOSEN = dict(priority='youngest', requests=2, hold=2, peek=True)
VARIANTS = {
    'oldest query first': dict(CHOSEN, priority='oldest'),
    'round robin': dict(CHOSEN, priority='round robin'),
    'one table request per context': dict(CHOSEN, requests=1),
    'newer cell starts at the older cell\'s last word': dict(CHOSEN, hold=1),
    'speculative table read, retried on clash': dict(CHOSEN, peek=False),
}


def make_tile(rng):
    points = []
    for index in range(POINTS):
        parity = index % 4
        cell = (2 * rng.randrange(8) + (parity & 1), 2 * rng.randrange(8) + (parity >> 1), rng.randrange(4))
        points.append(tuple(CELL * c + rng.randrange(CELL) for c in cell))
    rng.shuffle(points)
    return points


def make_centroids(rng):
    centroids = set()
    while len(centroids) < QUERIES:
        centroids.add(tuple(rng.randrange(CELL * size) for size in GRID))
    return sorted(centroids, key=lambda c: rng.random())


def bin_tile(points):
    members = {}
    for index, point in enumerate(points):
        members.setdefault(tuple(c // CELL for c in point), []).append(index)
    slots = {}
    for parity in range(4):
        start = 0
        for address in range(256):
            cell = (2 * (address & 7) + (parity & 1), 2 * ((address >> 3) & 7) + (parity >> 1), address >> 6)
            slots[cell] = (start, members.get(cell, []))
            start += len(slots[cell][1])
        assert start <= 512
    return slots


def walk(centroid, points, slots, lanes):
    """Cells a query reads, in walk order, as (bank, hits of each bank beat)."""
    home = tuple(c // CELL for c in centroid)
    cells = []
    for offset in OFFSETS:
        cell = tuple(h + d for h, d in zip(home, offset[::-1]))
        if not all(0 <= c < size for c, size in zip(cell, GRID)):
            continue
        box = 0
        for c, h, d in zip(centroid, home, offset[::-1]):
            if d:
                box += (c - (CELL * h - 1)) ** 2 if d < 0 else (CELL * (h + 1) - c) ** 2
        if box > RADIUS * RADIUS:
            continue
        start, members = slots[cell]
        beats = {}
        for k, index in enumerate(members):
            beat = (start + k) >> 1 if lanes == 8 else start + k
            hit = sum((p - c) ** 2 for p, c in zip(points[index], centroid)) <= RADIUS * RADIUS
            beats[beat] = beats.get(beat, 0) + hit
        cells.append(((cell[1] & 1) * 2 + (cell[0] & 1), [beats[b] for b in sorted(beats)]))
    return cells


class Cell:
    def __init__(self, context, rank, bank, beats, table_edge):
        self.context = context
        self.rank = rank
        self.bank = bank
        self.beats = beats
        self.table_edge = table_edge
        self.first = table_edge + BANK_EDGE
        self.last = self.first + len(beats) - 1 if beats else table_edge + 1
        self.issued = []


class Context:
    def __init__(self, number):
        self.number = number
        self.busy = False
        self.free_from = 0
        self.age = 0


def simulate(lanes, centroids, points, slots, scheme, walks=None):
    if walks is None:
        walks = [walk(c, points, slots, lanes) for c in centroids]
    queries = len(walks)
    contexts = [Context(n) for n in range(CONTEXTS)]
    reserved = [dict() for _ in range(BANKS)]
    inflight = []
    waiting = 0
    waiting_from = FIRST_START
    done = []
    returns = []
    stats = dict(reads=0, retries=0, stops=0, idle=0, two_open=0, bank_busy=0, starts=[])
    t = 0
    while len(done) < queries or inflight:

        # start the waiting centroid in a free context
        for ctx in contexts:
            if waiting < queries and t >= waiting_from and not ctx.busy and t >= ctx.free_from:
                ctx.busy = True
                ctx.cells = walks[waiting]
                ctx.position = 0
                ctx.open = []
                ctx.read_from = t + START_TO_READ
                ctx.age = waiting
                stats['starts'].append((t, ctx.number))
                waiting += 1
                waiting_from = t + REFILL

        # retry a cell that lost its bank slot or would overrun the hold register
        for cell in [c for c in inflight if c.table_edge == t - BANK_EDGE]:
            ctx = contexts[cell.context]
            if cell not in ctx.open:
                continue
            older = [c for c in ctx.open if c.rank < cell.rank]
            overrun = any(c.last - cell.first + 1 > scheme['hold'] for c in older)
            clash = reserved[cell.bank].get(cell.first) is not cell
            if overrun or clash:
                for victim in [c for c in ctx.open if c.rank >= cell.rank]:
                    ctx.open.remove(victim)
                    inflight.remove(victim)
                    if reserved[victim.bank].get(victim.first) is victim:
                        del reserved[victim.bank][victim.first]
                    stats['retries'] += 1
                ctx.position = cell.rank
                ctx.read_from = t + 2

        # reserve further words once the table word is registered
        for cell in inflight:
            if cell.table_edge == t - BANK_EDGE:
                for k in range(1, len(cell.beats)):
                    reserved[cell.bank][cell.first + k] = cell

        # read the banks
        for bank in range(BANKS):
            cell = reserved[bank].pop(t, None)
            if cell is not None and cell.beats:
                cell.issued.append((t, cell.beats[t - cell.first]))
                stats['reads'] += 1
        inflight = [c for c in inflight if c.last >= t or c.table_edge >= t - 1]

        # stop at the group size, counting finished cells and the oldest open cell
        for ctx in contexts:
            if not ctx.busy:
                continue
            count = 0
            for cell in ctx.open:
                count += sum(h for e, h in cell.issued if e <= t - STOP_EDGE)
                if cell.last > t - STOP_EDGE:
                    break
            if count >= GROUP_SIZE:
                stats['stops'] += 1
                for cell in ctx.open:
                    for edge in [e for e, c in reserved[cell.bank].items() if c is cell]:
                        del reserved[cell.bank][edge]
                ctx.position = len(ctx.cells)
                ctx.open = []

        # free a context whose remaining words end before its next query's first word
        for ctx in contexts:
            if not ctx.busy:
                continue
            ctx.open = [c for c in ctx.open if c.last >= t or c.table_edge >= t - 1]
            credits_out = sum(1 for edge in returns if edge > t)
            if ctx.position == len(ctx.cells) and credits_out < GROUP_BUFFER and all(
                    c.table_edge < t - 1 and c.last <= t + RELEASE_AHEAD for c in ctx.open):
                returns.append(t + CREDIT_RETURN)
                ctx.busy = False
                ctx.free_from = t + FREE_TO_START
                done.append(max([t - 1] + [c.last for c in ctx.open]) + WRITE_EDGE)
                ctx.open = []

        # grant table reads, one per table, up to two cells open per context
        keys = {'youngest': lambda c: -c.age, 'oldest': lambda c: c.age, 'round robin': lambda c: (c.number - t) % CONTEXTS}
        taken = set()
        for depth in range(scheme['requests']):
            for ctx in sorted(contexts, key=keys[scheme['priority']]):
                if not ctx.busy or t < ctx.read_from or ctx.position == len(ctx.cells):
                    stats['idle'] += not depth
                    continue
                if depth and not (ctx.open and ctx.open[-1].table_edge == t):
                    continue
                bank, beats = ctx.cells[ctx.position]
                still_open = [c for c in ctx.open if c.last > t + 1 or c.table_edge >= t - 1]
                late_busy = scheme['peek'] and any(
                    c.table_edge == t - 1 and c.bank == bank and len(c.beats) >= 2 for c in inflight)
                if len(still_open) >= 2 or (t + BANK_EDGE) in reserved[bank] or late_busy or bank in taken:
                    if not depth:
                        stats['two_open' if len(still_open) >= 2 else 'bank_busy'] += 1
                    continue
                taken.add(bank)
                cell = Cell(ctx.number, ctx.position, bank, beats, t)
                ctx.open.append(cell)
                inflight.append(cell)
                ctx.position += 1
                reserved[bank][cell.first] = cell
        t += 1

    return max(done), stats, walks


def report(lanes, name, scheme, points, slots, centroids):
    end, stats, walks = simulate(lanes, centroids, points, slots, scheme)
    goal = GOAL[lanes]
    beats = sum(len(b) for w in walks for _, b in w)
    hits = [sum(sum(b) for _, b in w) for w in walks]
    print(f"LANES = {lanes}, {name}")
    print(f"  cycles, first centroid accepted to last group written: {end}")
    print(f"  cycles per group: {end / QUERIES:.2f}, goal {goal}, margin {100 * (1 - end / goal):.1f}%")
    print(f"  bank reads {stats['reads']} of {beats} in the walks, bank duty {100 * stats['reads'] / (BANKS * end):.1f}%,"
          f" idle bank cycles {BANKS * end - stats['reads']}")
    print(f"  table reads retried {stats['retries']}, queries stopped early {stats['stops']},"
          f" hits per query {sum(hits) / QUERIES:.1f} (at most {max(hits)})")
    return end


# lone queries on an idle block, against one cell
def lone_queries():
    print("lone queries with 4 lanes, two points in each cell")
    cases = [
        ('one cell', [(0, [0, 0])]),
        ('two cells on two tables', [(0, [0, 0]), (1, [0, 0])]),
        ('two cells on one table', [(0, [0, 0]), (0, [0, 0])]),
    ]
    schemes = [('chosen rules', CHOSEN), ('one table request per context', VARIANTS['one table request per context'])]
    for scheme_name, scheme in schemes:
        reference = None
        for name, cells in cases:
            end = simulate(4, None, None, None, scheme, walks=[cells])[0]
            reference = end if reference is None else reference
            print(f"  {scheme_name}, {name}: group written {end} cycles after the centroid, {end - reference:+d} on one cell")


# A probe of one or two cells takes each context in turn: a short query holds that context
# and long queries hold the others, on the two banks that the probe does not read, so the
# probe starts when the short query ends and the next centroid starts when the probe ends.
def context_probes():
    print("probes of one cell, two cells on two tables and two on one table, in each context with 4 lanes")
    probe_bank = 0
    short = (probe_bank ^ 2, [0] * SHORT_BEATS)
    long = (probe_bank ^ 3, [0] * LONG_BEATS)
    cases = [
        [(probe_bank, [0, 0])],
        [(probe_bank, [0, 0]), (probe_bank ^ 1, [0, 0])],
        [(probe_bank, [0, 0]), (probe_bank, [0, 0])],
    ]
    schemes = [('chosen rules', CHOSEN), ('one table request per context', VARIANTS['one table request per context'])]
    for scheme_name, scheme in schemes:
        for context in range(CONTEXTS):
            held = []
            for cells in cases:
                walks = [[short] if number == context else [long] for number in range(CONTEXTS)] + [cells, []]
                starts = simulate(4, None, None, None, scheme, walks=walks)[1]['starts']
                assert starts[CONTEXTS][1] == context and starts[CONTEXTS + 1][1] == context
                held.append(starts[CONTEXTS + 1][0] - starts[CONTEXTS][0])
            print(f"  {scheme_name}, context {context}: next centroid started {held[0]}, {held[1]} and {held[2]} cycles"
                  f" after the probe, {held[1] - held[0]:+d} and {held[2] - held[0]:+d} on one cell")


# peak tile: two points in every cell, centroids near the centres of inner cells
def peak(rng, queries):
    points = []
    for cell in [(x, y, z) for z in range(GRID[2]) for y in range(GRID[1]) for x in range(GRID[0])]:
        points += [tuple(CELL * c + rng.randrange(CELL) for c in cell) for _ in range(2)]
    rng.shuffle(points)
    slots = bin_tile(points)
    centroids = []
    while len(centroids) < queries:
        parity = 3 * (len(centroids) // 2 % 2)
        cell = (rng.choice(range(2 - (parity & 1), GRID[0] - 1, 2)), rng.choice(range(2 - (parity >> 1), GRID[1] - 1, 2)),
                rng.choice(range(1, GRID[2] - 1)))
        centroid = tuple(CELL * c + rng.choice((CELL // 2 - 1, CELL // 2)) for c in cell)
        if centroid not in centroids:
            centroids.append(centroid)
    end, stats, walks = simulate(4, centroids, points, slots, CHOSEN)
    load = [sum(len(b) for w in walks for bank, b in w if bank == n) for n in range(BANKS)]
    cells = [len(w) for w in walks]
    print(f"peak tile with 4 lanes: {queries} centroids, {min(cells)} to {max(cells)} cells each, two points in each cell")
    print(f"  cycles, first centroid accepted to last group written: {end}")
    print(f"  lane slots {stats['reads']}, lane duty {100 * stats['reads'] / (4 * end):.1f}%, busiest bank {max(load)} slots,"
          f" table reads retried {stats['retries']}")
    share = {key: 100 * stats[key] / (CONTEXTS * end) for key in ('idle', 'two_open', 'bank_busy')}
    print(f"  context cycles without a table request {share['idle']:.1f}% (starting, ending or free),"
          f" held by two open cells {share['two_open']:.1f}%, waiting for a bank {share['bank_busy']:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--compare', action='store_true', help='also run the rejected arbitration schemes')
    parser.add_argument('--directed', action='store_true', help='run the lone queries and the peak tile instead')
    args = parser.parse_args()
    if args.directed:
        lone_queries()
        context_probes()
        peak(random.Random(SEED), 256)
        return 0
    rng = random.Random(SEED)
    points = make_tile(rng)
    centroids = make_centroids(rng)
    slots = bin_tile(points)

    print(f"tile of {POINTS} points, {QUERIES} centroids, radius {RADIUS}, group size {GROUP_SIZE}, seed {SEED}")
    passed = True
    for lanes in (8, 4):
        end = report(lanes, 'chosen scheme', CHOSEN, points, slots, centroids)
        limit = GOAL[lanes] * (1 - MARGIN) if lanes == 8 else GOAL[lanes]
        passed &= end <= limit
    if args.compare:
        for name, scheme in VARIANTS.items():
            report(8, name, scheme, points, slots, centroids)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == '__main__':
    raise SystemExit(main())
