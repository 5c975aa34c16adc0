#!/usr/bin/env python3
# ============================================================================
# layout_digest.py : order-free digest of a layout, by DEF section
# ============================================================================
"""Digest a DEF so that two databases of one layout give one digest.

The database keeps objects in the order in which they were created, which
can follow the order of files in a folder. Every section is therefore taken
as a set of statements. Inside a net, the pins follow the order in which
they were connected and the wiring follows the router's order, so the pins
are sorted, each wire is reduced to its elementary shapes with its points
written out in full, and those shapes are sorted. Coordinates, names,
masters, orientations and wiring are compared exactly.

    layout_digest.py DEF                 print the digest
    layout_digest.py DEF --against REF   compare with a saved digest
"""

import argparse
import hashlib
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "PROPERTYDEFINITIONS")
HEADER_KINDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS",
                "DIEAREA", "ROW", "TRACKS", "GCELLGRID")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
# Options that belong to one wire of a special net, not to the net
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")


class Unread(Exception):
    pass


def statements(lines):
    """Split a section's body into statements that begin with '-'."""
    items = []
    current = []
    for line in lines:
        text = line.strip()
        if text.startswith("- ") and current:
            items.append(" ".join(current))
            current = []
        if text:
            current.append(text)
    if current:
        items.append(" ".join(current))
    return items


def groups(tokens, start):
    """Read one parenthesised group from tokens[start]; return it and the next index."""
    if tokens[start] != "(":
        raise Unread(f"expected '(' at '{' '.join(tokens[start:start + 4])}'")
    end = tokens.index(")", start)
    return tokens[start + 1:end], end + 1


def wire_shapes(tokens):
    """Elementary shapes of one wire: each straight piece, via and patch.

    Points given as '*' take the previous point's value. A piece between two
    points is written with its lower end first, so the direction in which the
    router stored the wire does not count.
    """
    index = 0
    prefix = []
    while index < len(tokens) and tokens[index] != "(":
        prefix.append(tokens[index])
        index += 1
    if not prefix:
        raise Unread("wire without a layer")
    head = " ".join(prefix)
    shapes = []
    last = None
    previous = None
    while index < len(tokens):
        if tokens[index] == "(":
            values, index = groups(tokens, index)
            if len(values) not in (2, 3):
                raise Unread(f"point ( {' '.join(values)} )")
            if last is None and "*" in values[:2]:
                raise Unread("first point of a wire given as '*'")
            x = last[0] if values[0] == "*" else values[0]
            y = last[1] if values[1] == "*" else values[1]
            point = (int(x), int(y), values[2] if len(values) == 3 else "")
            if previous is not None:
                ends = sorted([previous, point])
                shapes.append(f"{head} " + " ".join(f"( {p[0]} {p[1]} {p[2]} )" for p in ends))
            last = point
            previous = point
        elif tokens[index] == "RECT":
            if last is None:
                raise Unread("RECT before any point")
            offsets, index = groups(tokens, index + 1)
            if len(offsets) != 4:
                raise Unread(f"RECT ( {' '.join(offsets)} )")
            shapes.append(f"{head} ( {last[0]} {last[1]} ) RECT ( {' '.join(offsets)} )")
            previous = None
        elif tokens[index] == "MASK":
            head = f"{head} MASK {tokens[index + 1]}"
            index += 2
        else:
            # A via: its layers come from its definition, so the path does
            # not continue on a known layer after it.
            if last is None:
                raise Unread(f"via {tokens[index]} before any point")
            shapes.append(f"{head} ( {last[0]} {last[1]} ) VIA {tokens[index]}")
            index += 1
            if index < len(tokens) and tokens[index] == "(":
                raise Unread(f"wire goes on after via {tokens[index - 1]}")
            previous = None
    if len(shapes) == 0 and last is not None:
        shapes.append(f"{head} ( {last[0]} {last[1]} {last[2]} )")
    return shapes


def canonical_net(item):
    """A net statement with its pins and its wiring sorted."""
    tokens = item.split()
    if tokens[-1] == ";":
        tokens = tokens[:-1]
    elif tokens[-1].endswith(";"):
        tokens[-1] = tokens[-1][:-1]
    if tokens[0] != "-" or len(tokens) < 2:
        raise Unread(item[:80])
    name = tokens[1]
    index = 2
    pins = []
    while index < len(tokens) and tokens[index] == "(":
        values, index = groups(tokens, index)
        pins.append(" ".join(values))
    properties = []
    wiring = []
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unread(f"net {name}: '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1]
        if keyword in WIRING:
            kind = keyword
            index += 2
            if keyword == "SHIELD":
                kind = f"SHIELD {tokens[index]}"
                index += 1
            wire = []
            shapes = []
            while index <= len(tokens):
                at_end = index == len(tokens)
                # A '+' ends the wire unless it carries one of the wire's options.
                ends = at_end or tokens[index] == "NEW" or (
                    tokens[index] == "+" and tokens[index + 1] not in WIRE_OPTIONS)
                if ends:
                    shapes.extend(wire_shapes(wire))
                    wire = []
                    if at_end or tokens[index] == "+":
                        break
                    index += 1
                    continue
                wire.append(tokens[index])
                index += 1
            wiring.extend(f"{kind} {shape}" for shape in shapes)
        else:
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            properties.append(" ".join(tokens[index:end]))
            index = end
    return " ".join(["-", name, "PINS"] + sorted(pins) + ["PROPERTIES"] + properties
                    + ["WIRING"] + sorted(wiring))


def canonical_pin(item):
    """A pin statement with its ports sorted."""
    parts = item.rstrip(" ;").split(" + PORT ")
    return " + PORT ".join([parts[0]] + sorted(parts[1:]))


def digest(path):
    sections = {}
    header = {kind: [] for kind in HEADER_KINDS}
    with open(path) as stream:
        lines = stream.read().splitlines()
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        word = text.split(" ", 1)[0] if text else ""
        if word in SECTIONS:
            end = "END " + word
            body = []
            index += 1
            while index < len(lines) and lines[index].strip() != end:
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise SystemExit(f"layout_digest: FAIL  {word} has no '{end}'")
            items = statements(body)
            try:
                if word in ("NETS", "SPECIALNETS"):
                    items = [canonical_net(item) for item in items]
                elif word == "PINS":
                    items = [canonical_pin(item) for item in items]
            except (Unread, IndexError, ValueError) as error:
                raise SystemExit(f"layout_digest: FAIL  unread {word} statement: {error}")
            items = sorted(items)
            declared = int(text.split()[1]) if len(text.split()) > 1 and text.split()[1].isdigit() else None
            if declared is not None and declared != len(items):
                raise SystemExit(f"layout_digest: FAIL  {word} declares {declared} statements, {len(items)} read")
            sections[word] = items
        elif word in HEADER_KINDS:
            header[word].append(text)
        elif word == "END" and text == "END DESIGN":
            break
        elif text and not text.startswith("#"):
            raise SystemExit(f"layout_digest: FAIL  unread line {index + 1}: {text[:80]}")
        index += 1
    result = {}
    for kind in HEADER_KINDS:
        result[kind] = sorted(header[kind])
    result.update(sections)
    rows = []
    whole = hashlib.sha256()
    for name in sorted(result):
        section = hashlib.sha256("\n".join(result[name]).encode()).hexdigest()
        whole.update(f"{name} {section}\n".encode())
        rows.append((name, len(result[name]), section))
    rows.append(("LAYOUT", sum(row[1] for row in rows), whole.hexdigest()))
    return rows


def read_reference(path):
    rows = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"layout_digest: FAIL  unread reference line: {line.strip()}")
            rows[fields[0]] = (int(fields[1]), fields[2])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--against")
    args = parser.parse_args()
    rows = digest(args.def_file)
    if not args.against:
        for name, count, value in rows:
            print(f"{name:20s} {count:9d} {value}")
        return 0
    reference = read_reference(args.against)
    failed = 0
    for name, count, value in rows:
        if name not in reference:
            print(f"FAIL  {name}: not in the reference")
            failed += 1
        elif reference[name] != (count, value):
            print(f"FAIL  {name}: {count} statements, {value[:16]}, against {reference[name][0]}, {reference[name][1][:16]}")
            failed += 1
        else:
            print(f"PASS  {name}: {count} statements")
    for name in sorted(set(reference) - {row[0] for row in rows}):
        print(f"FAIL  {name}: in the reference, not in the layout")
        failed += 1
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"layout_digest: {verdict}, {failed} section(s) differ from {args.against}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
