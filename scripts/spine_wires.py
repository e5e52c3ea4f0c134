#!/usr/bin/env python3
"""Compares the clock spine's wires in two DEF files of the segment.

Usage: spine_wires.py NETS BEFORE_DEF AFTER_DEF [--layer M7] [--min-um 5]

NETS lists the spine's net names, one a line, as the spine route wrote them.
Every vertical wire segment of those nets on the layer, at least --min-um
long, is listed from each DEF with its layer, x, y range and length, and
the two lists must be equal: the spine's wires are routed ahead of the full
route and held through it, so the detailed router and the ECOs must leave
them as they were. Exits 1 with a FAIL line for every difference, for a
net missing from either DEF, and where the spine has no such wire at all
(the clk port's net into the feed runs in the strip and has none).
"""

import argparse
import re
import sys


def read_nets(def_path, names):
    """Vertical segments of the named nets: {net: [(layer, x, y_low, y_high)]}."""
    wanted = set(names)
    found = {}
    units = None
    in_nets = False
    current = None
    with open(def_path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise SystemExit(f"FAIL: {def_path}: no UNITS line")
    units = int(match.group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise SystemExit(f"FAIL: {def_path}: no NETS section")
    body = text[start.end():end.start()]
    # Each net statement runs from "- name" to the ";" that ends it
    for statement in re.split(r"\n\s*-\s+", "\n" + body):
        statement = statement.strip()
        if not statement:
            continue
        name = statement.split()[0]
        if name not in wanted:
            continue
        segments = []
        for routed in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)[1:]:
            tokens = routed.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = values[0]
                    y = values[1]
                    if x == "*":
                        x = points[-1][0]
                    if y == "*":
                        y = points[-1][1]
                    points.append((int(x), int(y)))
                    index = close + 1
                else:
                    # A via, a patch, a mask or the statement's end: the
                    # path's wire on this layer ends here
                    break
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 == x1 and y0 != y1:
                    segments.append((layer, x0, min(y0, y1), max(y0, y1)))
        found[name] = segments
    return units, found


def table(units, nets, layer, min_length):
    rows = []
    for name in sorted(nets):
        for seg_layer, x, low, high in sorted(nets[name], key=lambda s: (s[1], s[2])):
            if seg_layer == layer and high - low >= min_length * units:
                rows.append((name, seg_layer, x, low, high))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("nets")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--min-um", type=float, default=5.0)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        print(f"FAIL: {args.nets} lists no nets")
        return 1

    failures = []
    tables = []
    for path in (args.before, args.after):
        units, nets = read_nets(path, names)
        for name in names:
            if name not in nets:
                failures.append(f"{path}: net {name} not found")
        rows = table(units, nets, args.layer, args.min_um)
        tables.append((units, rows))

    (units, before), (_, after) = tables
    if not before:
        failures.append(f"{args.before}: the spine has no {args.layer} run of {args.min_um} um or more")

    print(f"{'net':34} {'layer':5} {'x um':>9} {'y from':>9} {'y to':>9} {'length um':>10}  after")
    after_set = set(after)
    for row in before:
        name, layer, x, low, high = row
        state = "same" if row in after_set else "CHANGED"
        print(f"{name:34} {layer:5} {x / units:9.3f} {low / units:9.3f} {high / units:9.3f} "
              f"{(high - low) / units:10.3f}  {state}")
        if row not in after_set:
            failures.append(f"{name}: {layer} wire at x {x / units:.3f} um, y {low / units:.3f} to "
                            f"{high / units:.3f} um is not in {args.after}")
    for row in after:
        if row not in set(before):
            name, layer, x, low, high = row
            failures.append(f"{name}: {args.after} has an {layer} wire at x {x / units:.3f} um, "
                            f"y {low / units:.3f} to {high / units:.3f} um that the spine route did not draw")
    print(f"\n{len(before)} wires before, {len(after)} after")
    for line in failures:
        print(f"FAIL: {line}")
    if failures:
        return 1
    print("spine_wires: unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
