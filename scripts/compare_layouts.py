#!/usr/bin/env python3
# Comparison of two routed layouts

import argparse
import re
import sys
import time
from pathlib import Path

NAME = "compare_layouts"
USAGE = """
Reads two DEF files side by side, one statement at a time, and compares every
statement of each: the header (units, die area, rows, tracks, grids), the vias
and rules, every component's master, status, location and orientation, every
pin, and every net's and special net's connections and wiring, segment by
segment. Items must come in the same order, as two builds of one commit write
them. The first difference is printed with its section, its object and both
values, and the exit code is 1. A file that can't be read to its END DESIGN,
or that lacks a section, gives exit code 2.
"""

# Sections whose statements are items up to END name
ITEM_SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTS", "PINS",
    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
}
REQUIRED = ["VERSION", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "VIAS", "COMPONENTS", "PINS",
            "SPECIALNETS", "NETS"]
ITEM_WORDS = {
    "VIAS": "via", "NONDEFAULTRULES": "rule", "COMPONENTS": "component", "PINS": "pin",
    "SPECIALNETS": "special net", "NETS": "net", "BLOCKAGES": "blockage", "FILLS": "fill",
    "REGIONS": "region", "GROUPS": "group",
}
PLACEMENT = ("PLACED", "FIXED", "COVER", "UNPLACED")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
WIRE_OPTIONS = ("SHAPE", "MASK", "STYLE")
QUOTED = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s"]+')


class LayoutError(Exception):
    pass


class Difference(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def plural(count, word, words=None):
    if count == 1:
        return f"1 {word}"
    return f"{count if count is not None else 'some'} {words or word + 's'}"


def split_line(line):
    if '"' in line:
        tokens = QUOTED.findall(line)
    else:
        tokens = line.split()
    for index, token in enumerate(tokens):
        if token.startswith("#"):
            return tokens[:index]
    return tokens


def statements(path):
    """Yield (line, tokens) for each statement; END lines come as two tokens."""
    buffer = []
    start = 0
    pending_end = False
    extension = False
    with open(path, "r", errors="strict") as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split() if '"' not in line and "#" not in line else split_line(line)
            if not tokens:
                continue

            # Continue a statement that this line does not end
            if buffer and ";" not in line and not extension:
                buffer.extend(tokens)
                continue

            for token in tokens:
                if pending_end:
                    yield start, ["END", token]
                    pending_end = False
                    continue
                if extension:
                    buffer.append(token)
                    if token == "ENDEXT":
                        yield start, buffer
                        buffer, extension = [], False
                    continue
                if not buffer:
                    start = number
                    if token == "END":
                        pending_end = True
                        continue
                    if token == "PROPERTYDEFINITIONS":
                        yield start, [token]
                        continue
                    if token == "BEGINEXT":
                        extension = True
                        buffer.append(token)
                        continue
                if token == ";" or (token.endswith(";") and not token.startswith('"')):
                    if token != ";":
                        buffer.append(token[:-1])
                    buffer.append(";")
                    yield start, buffer
                    buffer = []
                else:
                    buffer.append(token)
    if buffer or pending_end or extension:
        raise LayoutError(f"{path}: the file ends inside the statement of line {start}")


def records(path):
    """Yield ("statement", tokens, line), ("section", name, count, line), ("item", name, tokens, line),
    ("end", name, held, declared, line) and ("design", line) in file order."""
    section = None
    declared = held = 0
    source = statements(path)
    for line, tokens in source:
        if tokens[0] == "END":
            name = tokens[1]
            if name == "DESIGN":
                if section:
                    raise LayoutError(f"{path}: line {line}: END DESIGN inside {section}")
                yield ("design", line)
                for extra_line, extra in source:
                    raise LayoutError(f"{path}: line {extra_line}: statement after END DESIGN: {' '.join(extra[:8])}")
                return
            if name != section:
                raise LayoutError(f"{path}: line {line}: END {name} without its section")
            yield ("end", section, held, declared, line)
            section = None
            continue

        if section is None:
            if tokens[0] in ITEM_SECTIONS or tokens[0] == "PROPERTYDEFINITIONS":
                section = tokens[0]
                held = 0
                declared = None
                if section != "PROPERTYDEFINITIONS":
                    if len(tokens) != 3 or not tokens[1].isdigit():
                        raise LayoutError(f"{path}: line {line}: unreadable section header {' '.join(tokens)}")
                    declared = int(tokens[1])
                yield ("section", section, declared, line)
            else:
                yield ("statement", tokens, line)
            continue

        if section != "PROPERTYDEFINITIONS" and (tokens[0] != "-" or len(tokens) < 3):
            raise LayoutError(f"{path}: line {line}: unreadable item in {section}: {' '.join(tokens[:8])}")
        held += 1
        yield ("item", section, tokens, line)
    raise LayoutError(f"{path}: the file ends without END DESIGN" + (f", inside {section}" if section else ""))


def text(tokens, limit=40):
    shown = " ".join(tokens[:limit])
    return shown + (" ..." if len(tokens) > limit else "")


def groups(tokens):
    """Split an item after its name into the part before the first '+' and its '+' groups.
    Options of a wire segment (SHAPE, MASK, STYLE) stay in that segment."""
    head, found = [], []
    current = head
    depth = 0
    wiring = False
    for index, token in enumerate(tokens):
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token == "+" and depth == 0:
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if wiring and following in WIRE_OPTIONS:
                current.append(token)
                continue
            wiring = following in WIRING
            current = [token]
            found.append(current)
            continue
        current.append(token)
    return head, found


def segments(group):
    """Wire segments of one wiring group, each beginning with ROUTED (or its like) or NEW."""
    found = [[group[1]]]
    for token in group[2:]:
        if token == "NEW":
            found.append([token])
        else:
            found[-1].append(token)
    return found


def segment_line(path, start, wanted):
    """Line of a file on which the wanted wire segment (1 for the first) of the item at start begins."""
    count = 0
    previous = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if number < start:
                continue
            for token in line.split():
                if token == "NEW" or (token in WIRING and previous == "+"):
                    count += 1
                    if count == wanted:
                        return number
                previous = token
            if number > start and line.lstrip().startswith("- "):
                break
    return None


def pins_of(head):
    pins, current = [], None
    for token in head:
        if token == "(":
            current = []
        elif token == ")" and current is not None:
            pins.append(" ".join(current))
            current = None
        elif current is not None:
            current.append(token)
        else:
            pins.append(token)
    return pins


def first_change(first, second):
    for index, (one, two) in enumerate(zip(first, second)):
        if one != two:
            return index
    return min(len(first), len(second))


def location(tokens, units):
    if len(tokens) >= 4 and tokens[0] == "(" and tokens[3] == ")":
        try:
            return f"( {tokens[1]} {tokens[2]} ), {int(tokens[1]) / units:.3f} {int(tokens[2]) / units:.3f} um"
        except ValueError:
            pass
    return text(tokens)


def describe_component(first, second, units):
    _, groups_a = groups(first[3:])
    _, groups_b = groups(second[3:])
    if first[2] != second[2]:
        return [("master", first[2], second[2])]
    place_a = next((g for g in groups_a if g[1] in PLACEMENT), ["+", "none"])
    place_b = next((g for g in groups_b if g[1] in PLACEMENT), ["+", "none"])
    if place_a[1] != place_b[1]:
        return [("placement status", place_a[1], place_b[1])]
    if place_a[2:6] != place_b[2:6]:
        return [("location", location(place_a[2:6], units), location(place_b[2:6], units))]
    if place_a[6:] != place_b[6:]:
        return [("orientation", text(place_a[6:]), text(place_b[6:]))]
    return describe_groups(groups_a, groups_b, units)


def describe_groups(groups_a, groups_b, units=1000.0):
    if groups_a == groups_b:
        return []
    index = first_change(groups_a, groups_b)
    one = text(groups_a[index]) if index < len(groups_a) else "nothing"
    two = text(groups_b[index]) if index < len(groups_b) else "nothing"
    label = (groups_a[index] if index < len(groups_a) else groups_b[index])[1]
    if index < len(groups_a) and index < len(groups_b) and label in PLACEMENT and groups_b[index][1] == label:
        one = f"{label} {location(groups_a[index][2:6], units)} {text(groups_a[index][6:])}"
        two = f"{label} {location(groups_b[index][2:6], units)} {text(groups_b[index][6:])}"
    return [(f"{label} (attribute {index + 1})", one, two)]


def describe_net(first, second):
    head_a, groups_a = groups(first[2:])
    head_b, groups_b = groups(second[2:])
    if head_a != head_b:
        pins_a, pins_b = pins_of(head_a), pins_of(head_b)
        index = first_change(pins_a, pins_b)
        lines = []
        if len(pins_a) != len(pins_b):
            lines.append(("pin count", str(len(pins_a)), str(len(pins_b))))
        lines.append((f"pin {index + 1}", pins_a[index] if index < len(pins_a) else "nothing",
                      pins_b[index] if index < len(pins_b) else "nothing"))
        return lines

    plain_a = [g for g in groups_a if g[1] not in WIRING]
    plain_b = [g for g in groups_b if g[1] not in WIRING]
    if plain_a != plain_b:
        return describe_groups(plain_a, plain_b)

    wires_a = [s for g in groups_a if g[1] in WIRING for s in segments(g)]
    wires_b = [s for g in groups_b if g[1] in WIRING for s in segments(g)]
    index = first_change(wires_a, wires_b)
    lines = []
    if len(wires_a) != len(wires_b):
        lines.append(("wire segment count", str(len(wires_a)), str(len(wires_b))))
    if index < len(wires_a) or index < len(wires_b):
        one = text(wires_a[index]) if index < len(wires_a) else "nothing"
        two = text(wires_b[index]) if index < len(wires_b) else "nothing"
        lines.append((f"wire segment {index + 1} of {len(wires_a)}", one, two, index + 1))
    return lines or [("wiring", text(first[2:]), text(second[2:]))]


def describe_item(section, first, second, units):
    first, second = first[:-1], second[:-1]
    if section == "COMPONENTS":
        lines = describe_component(first, second, units)
    elif section in ("NETS", "SPECIALNETS"):
        lines = describe_net(first, second)
    else:
        lines = describe_groups(groups(first[2:])[1] or [first[2:]], groups(second[2:])[1] or [second[2:]], units)
    index = first_change(first, second)
    if not lines:
        lines = [(f"token {index + 1}", text(first[index:index + 12]), text(second[index:index + 12]))]
    return lines


def statement_key(tokens, position):
    if tokens[0] == "ROW" and len(tokens) > 1:
        return f"ROW {tokens[1]}"
    if tokens[0] in ("TRACKS", "GCELLGRID"):
        return f"{tokens[0]} statement {position}"
    return tokens[0]


class Tally:
    def __init__(self):
        self.statements = {}
        self.items = {}
        self.segments = {"NETS": 0, "SPECIALNETS": 0}
        self.patches = 0
        self.virtual = 0

    def wires(self, section, tokens):
        count = tokens.count("NEW") + sum(tokens.count(word) for word in WIRING)
        self.segments[section] += count
        if section == "NETS":
            self.patches += tokens.count("RECT")
            self.virtual += tokens.count("VIRTUAL")


def report(section, subject, lines, line_a, line_b, paths=None):
    say(f"FIRST DIFFERENCE in {section}, {subject} (line {line_a} of A, line {line_b} of B)")
    for label, one, two, *segment in lines:
        if segment and paths:
            found_a = segment_line(paths[0], line_a, segment[0])
            found_b = segment_line(paths[1], line_b, segment[0])
            label += f" (line {found_a or '?'} of A, line {found_b or '?'} of B)"
        print(f"    {label}:")
        print(f"        A: {one}")
        print(f"        B: {two}")
    raise Difference()


def shown(record):
    if record[0] == "item":
        return f"{ITEM_WORDS.get(record[1], 'item')} {record[2][1]}"
    if record[0] == "statement":
        return f"statement {text(record[1], 12)}"
    if record[0] == "section":
        return f"section {record[1]}"
    if record[0] == "end":
        return f"END {record[1]}"
    return "END DESIGN"


def names_to_end(reader, section):
    """Item names from here to the end of the section."""
    names = []
    for record in reader:
        if record[0] != "item":
            break
        names.append(record[2][1])
    return names


def compare(path_a, path_b):
    reader_a, reader_b = records(path_a), records(path_b)
    tally = Tally()
    units = 1000.0
    seen = set()
    counts = {}
    section = None
    position = {}
    progress_at = []
    started = time.monotonic()

    while True:
        record_a = next(reader_a, None)
        record_b = next(reader_b, None)
        if record_a is None or record_b is None:
            raise LayoutError("a file ends before END DESIGN")
        kind_a, kind_b = record_a[0], record_b[0]

        # Header statements
        if kind_a == "statement" and kind_b == "statement":
            tokens_a, tokens_b = record_a[1], record_b[1]
            word = tokens_a[0]
            position[word] = position.get(word, 0) + 1
            if tokens_a != tokens_b:
                key = statement_key(tokens_a, position[word])
                if tokens_b[0] != word:
                    report("header", f"statement {key}", [("statement", text(tokens_a), text(tokens_b))],
                           record_a[2], record_b[2])
                report("header", key, [("statement", text(tokens_a), text(tokens_b))], record_a[2], record_b[2])
            seen.add(word)
            tally.statements[word] = tally.statements.get(word, 0) + 1
            if word == "UNITS" and len(tokens_a) >= 4:
                units = float(tokens_a[3])
            continue

        # Section starts
        if kind_a == "section" and kind_b == "section":
            if record_a[1] != record_b[1]:
                report("layout", "section order", [("next section", record_a[1], record_b[1])],
                       record_a[3], record_b[3])
            section = record_a[1]
            seen.add(section)
            counts = {"A": record_a[2], "B": record_b[2]}
            word = ITEM_WORDS.get(section, "item")
            if counts["A"] == counts["B"]:
                say(f"{section}: {plural(counts['A'], word)} in each")
            else:
                say(f"{section}: {plural(counts['A'], word)} in A, {counts['B']} in B")
            total = max(counts["A"] or 0, counts["B"] or 0)
            progress_at = [total * quarter // 4 for quarter in (1, 2, 3)] if total >= 20000 else []
            tally.items[section] = 0
            continue

        # Items of a section
        if kind_a == "item" and kind_b == "item":
            tokens_a, tokens_b = record_a[2], record_b[2]
            word = ITEM_WORDS.get(section, "item")
            if tokens_a != tokens_b:
                index = tally.items[section] + 1
                if section == "PROPERTYDEFINITIONS":
                    report(section, f"definition {index}", [("definition", text(tokens_a), text(tokens_b))],
                           record_a[3], record_b[3])
                name_a, name_b = tokens_a[1], tokens_b[1]
                if name_a != name_b:
                    rest_a = set(names_to_end(reader_a, section)) | {name_a}
                    rest_b = set(names_to_end(reader_b, section)) | {name_b}
                    if name_a not in rest_b:
                        subject = f"{word} {name_a} of A is missing from B"
                    elif name_b not in rest_a:
                        subject = f"{word} {name_b} of B is missing from A"
                    else:
                        subject = f"{word}s in a different order"
                    report(section, subject, [(f"{word} {index}", name_a, name_b)], record_a[3], record_b[3])
                lines = describe_item(section, tokens_a, tokens_b, units)
                if counts["A"] != counts["B"]:
                    lines.insert(0, ("items in the section", str(counts["A"]), str(counts["B"])))
                report(section, f"{word} {name_a}", lines, record_a[3], record_b[3], (path_a, path_b))
            tally.items[section] += 1
            if section in tally.segments:
                tally.wires(section, tokens_a)
            if progress_at and tally.items[section] == progress_at[0]:
                progress_at.pop(0)
                say(f"{section}: {tally.items[section]} of {max(counts['A'], counts['B'])} same, "
                    f"{time.monotonic() - started:.0f} s")
            continue

        # Section ends
        if kind_a == "end" and kind_b == "end":
            for label, path, record in (("A", path_a, record_a), ("B", path_b, record_b)):
                if record[3] is not None and record[2] != record[3]:
                    raise LayoutError(f"{label} ({path}): {section} declares {record[3]} items but holds {record[2]}")
            say(f"{section}: the same in A and B ({plural(tally.items[section], ITEM_WORDS.get(section, 'item'))})")
            section = None
            continue

        if kind_a == "design" and kind_b == "design":
            break

        # One file has more than the other
        where = section or "header"
        line_a = record_a[-1]
        line_b = record_b[-1]
        if kind_a == "item" and kind_b == "end":
            report(where, f"{shown(record_a)} of A is missing from B",
                   [("next", shown(record_a), shown(record_b))], line_a, line_b)
        if kind_b == "item" and kind_a == "end":
            report(where, f"{shown(record_b)} of B is missing from A",
                   [("next", shown(record_a), shown(record_b))], line_a, line_b)
        report(where, "layout structure", [("next", shown(record_a), shown(record_b))],
               line_a, line_b)

    missing = [word for word in REQUIRED if word not in seen]
    if missing:
        raise LayoutError(f"both files lack {', '.join(missing)}, so they can't be compared as routed layouts")
    return tally


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("first", type=Path, help="routed DEF of the first build (A)")
    parser.add_argument("second", type=Path, help="routed DEF of the second build (B)")
    args = parser.parse_args()

    for label, path in (("A", args.first), ("B", args.second)):
        if not path.is_file():
            say(f"FAIL: {label} is not a readable file: {path}")
            sys.exit(2)
        say(f"{label} is {path} ({path.stat().st_size / 1e6:.1f} MB)")

    started = time.monotonic()
    try:
        tally = compare(args.first, args.second)
    except Difference:
        say(f"FAIL: the layouts differ, {time.monotonic() - started:.0f} s")
        sys.exit(1)
    except (LayoutError, UnicodeDecodeError, OSError) as error:
        say(f"FAIL: can't compare: {error}")
        sys.exit(2)

    rows = tally.statements.get("ROW", 0)
    tracks = tally.statements.get("TRACKS", 0)
    items = tally.items
    others = sum(tally.statements.values()) - rows - tracks - 1
    say(f"compared the header: DIEAREA, {plural(rows, 'row')}, {plural(tracks, 'track pattern')} "
        f"and {plural(others, 'other statement')}")
    say(f"compared {plural(items.get('VIAS', 0), 'via')}, {plural(items.get('NONDEFAULTRULES', 0), 'non-default rule')}, "
        f"{plural(items.get('COMPONENTS', 0), 'component')} and {plural(items.get('PINS', 0), 'pin')}")
    say(f"compared {plural(items.get('SPECIALNETS', 0), 'special net')} "
        f"with {plural(tally.segments['SPECIALNETS'], 'wire segment')}")
    say(f"compared {plural(items.get('NETS', 0), 'net')} with {plural(tally.segments['NETS'], 'wire segment')} "
        f"({plural(tally.patches, 'patch', 'patches')}, {plural(tally.virtual, 'virtual point')})")
    extra = sorted(set(items) - {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"})
    if extra:
        say("compared also " + ", ".join(f"{plural(items[name], 'item')} of {name}" for name in extra))
    say(f"PASS: the layouts are the same, {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
