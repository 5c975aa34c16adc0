#!/usr/bin/env python3
# ============================================================================
# layout_digest.py : order-free digest of a layout, by DEF section
# ============================================================================
"""Digest a DEF so that two databases of one layout give one digest.

The database keeps objects in the order in which they were created, which
can follow the order of files in a folder. Every section is therefore taken
as a set: its statements are sorted, and so are the routed segments inside
each net. Coordinates, names, masters, orientations and wiring are compared
exactly.

    layout_digest.py DEF                 print the digest
    layout_digest.py DEF --against REF   compare with a saved digest
"""

import argparse
import hashlib
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "PROPERTYDEFINITIONS")
HEADER_KINDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS",
                "DIEAREA", "ROW", "TRACKS", "GCELLGRID")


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


def canonical(item, wired):
    """Sort the routed segments of a net, which follow the wire's own order."""
    if not wired:
        return item
    parts = re.split(r"\s+NEW\s+", item)
    head = parts[0]
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+", head)
    if not match:
        return item
    opening = head[:match.end()]
    segments = [head[match.end():]] + parts[1:]
    return opening + " NEW ".join(sorted(segments))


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
            wired = word in ("NETS", "SPECIALNETS")
            items = sorted(canonical(item, wired) for item in statements(body))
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
