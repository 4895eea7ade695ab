#!/usr/bin/env python3
"""Compare the signal pins of two abstracts of the block, pin by pin.

Usage: compare_pins.py REFERENCE.lef OTHER.lef [TABLE]

For each signal pin, prints its layer and the centre of its first port
shape in both abstracts and its shift along its edge. The summary gives,
for each edge, the pin count, whether the pins keep their order along the
edge, the range of shifts and the span that they cover. TABLE, if given,
receives the pin lines. A pin in one abstract only or on another edge or
layer, a changed order, or an abstract that cannot be read ends the run
with status 1.
"""
import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text)
    if not size:
        raise ValueError("%s: no SIZE" % path)
    pins = {}
    for match in re.finditer(r"(?ms)^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text):
        name, body = match.groups()
        if re.search(r"\bUSE\s+(POWER|GROUND)\b", body):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", body)
        if not shape:
            raise ValueError("%s: pin %s has no port shape" % (path, name))
        x0, y0, x1, y1 = map(float, shape.groups()[1:])
        pins[name] = (shape.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        raise ValueError("%s: no signal pins" % path)
    return float(size.group(1)), float(size.group(2)), pins


def edge(width, height, x, y):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: compare_pins.py REFERENCE.lef OTHER.lef [TABLE]")
    try:
        wa, ha, a = read_lef(sys.argv[1])
        wb, hb, b = read_lef(sys.argv[2])
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
    failed = False
    for name in sorted(set(a) ^ set(b)):
        print("FAIL pin %s is in one abstract only" % name)
        failed = True
    edges = {}
    lines = []
    for name in sorted(set(a) & set(b)):
        la, xa, ya = a[name]
        lb, xb, yb = b[name]
        ea, eb = edge(wa, ha, xa, ya), edge(wb, hb, xb, yb)
        if la != lb or ea != eb:
            print("FAIL pin %s: %s %s against %s %s" % (name, ea, la, eb, lb))
            failed = True
            continue
        along_a, along_b = (xa, xb) if ea in ("north", "south") else (ya, yb)
        edges.setdefault(ea, []).append((name, along_a, along_b))
        lines.append("%-22s %-7s %-6s %9.2f %8.2f  %9.2f %8.2f  %+8.2f" % (name, la, ea, xa, ya, xb, yb, along_b - along_a))
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as table:
            table.write("# pin, layer, edge, x and y in %s, x and y in %s, shift along the edge (um)\n" % (sys.argv[1], sys.argv[2]))
            table.write("\n".join(lines) + "\n")
    print("outline %.2f x %.2f um against %.2f x %.2f um" % (wa, ha, wb, hb))
    for name in ("north", "south", "west", "east"):
        pins = edges.get(name, [])
        if not pins:
            print("%-5s no signal pins in either" % name)
            continue
        order_a = [p[0] for p in sorted(pins, key=lambda p: p[1])]
        order_b = [p[0] for p in sorted(pins, key=lambda p: p[2])]
        shifts = [p[2] - p[1] for p in pins]
        axis = "x" if name in ("north", "south") else "y"
        print("%-5s %3d pins, same layer each, order along the edge %s, %s shift %+.2f to %+.2f um, span %.2f-%.2f um against %.2f-%.2f um"
              % (name, len(pins), "the same" if order_a == order_b else "DIFFERENT", axis, min(shifts), max(shifts),
                 min(p[1] for p in pins), max(p[1] for p in pins), min(p[2] for p in pins), max(p[2] for p in pins)))
        if order_a != order_b:
            failed = True
    sys.exit(1 if failed else 0)


main()
