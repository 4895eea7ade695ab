#!/usr/bin/env python3
"""Compare the signal pins of two abstracts of the block, pin by pin.

Usage: compare_pins.py REFERENCE.lef OTHER.lef SHIFTS [TABLE]

SHIFTS gives the expected shift of each interface along its edge, in um,
as a list such as "pixel=0 result=0 ring=0 clock=0 test=0". A pin's
interface follows from its name. For each signal pin, the table gives its
layer, the centre of its first port shape in both abstracts and its shift
along its edge. The summary gives, for each interface, its edge, pin
count, order along the edge and range of shifts. A pin in one abstract
only, on another edge or layer, with another shape, out of order, or
shifted by other than its interface's expected shift, an interface
without an expected shift, or an abstract that cannot be read ends the
run with status 1.
"""
import re
import sys

TOLERANCE = 0.005


def interface(name):
    if name.startswith(("pixel_", "replay_")):
        return "pixel"
    if name.startswith("result_"):
        return "result"
    if name.startswith("ring_"):
        return "ring"
    if name in ("clk", "rst_n"):
        return "clock"
    if name.startswith("scan_") or name == "test_mode":
        return "test"
    return None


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
        pins[name] = (shape.group(1), (x0 + x1) / 2, (y0 + y1) / 2, round(x1 - x0, 3), round(y1 - y0, 3))
    if not pins:
        raise ValueError("%s: no signal pins" % path)
    return float(size.group(1)), float(size.group(2)), pins


def read_shifts(text):
    shifts = {}
    for item in text.split():
        match = re.fullmatch(r"(\w+)=([-+]?[0-9.]+)", item)
        if not match:
            raise ValueError("expected shift '%s' is not NAME=UM" % item)
        shifts[match.group(1)] = float(match.group(2))
    return shifts


def edge(width, height, x, y):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: compare_pins.py REFERENCE.lef OTHER.lef SHIFTS [TABLE]")
    try:
        wa, ha, a = read_lef(sys.argv[1])
        wb, hb, b = read_lef(sys.argv[2])
        expected = read_shifts(sys.argv[3])
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
    failed = False
    for name in sorted(set(a) ^ set(b)):
        print("FAIL pin %s is in one abstract only" % name)
        failed = True
    groups = {}
    lines = []
    for name in sorted(set(a) & set(b)):
        la, xa, ya, *shape_a = a[name]
        lb, xb, yb, *shape_b = b[name]
        ea, eb = edge(wa, ha, xa, ya), edge(wb, hb, xb, yb)
        group = interface(name)
        if group is None or group not in expected:
            print("FAIL pin %s: no expected shift for its interface (%s)" % (name, group))
            failed = True
            continue
        if la != lb or ea != eb or shape_a != shape_b:
            print("FAIL pin %s: %s %s %gx%g against %s %s %gx%g" % (name, ea, la, *shape_a, eb, lb, *shape_b))
            failed = True
            continue
        along_a, along_b = (xa, xb) if ea in ("north", "south") else (ya, yb)
        shift = along_b - along_a
        if abs(shift - expected[group]) > TOLERANCE:
            print("FAIL pin %s: shifted %+.3f um along the %s edge, expected %+.3f for %s" % (name, shift, ea, expected[group], group))
            failed = True
        groups.setdefault(group, []).append((name, ea, along_a, along_b))
        lines.append("%-22s %-7s %-6s %-6s %9.2f %8.2f  %9.2f %8.2f  %+8.2f" % (name, group, la, ea, xa, ya, xb, yb, shift))
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as table:
            table.write("# pin, interface, layer, edge, x and y in %s, x and y in %s, shift along the edge (um)\n" % (sys.argv[1], sys.argv[2]))
            table.write("\n".join(lines) + "\n")
    print("outline %.2f x %.2f um against %.2f x %.2f um" % (wa, ha, wb, hb))
    for group in sorted(expected):
        pins = groups.get(group, [])
        if not pins:
            print("FAIL %-6s no signal pins in either abstract" % group)
            failed = True
            continue
        edges = sorted(set(p[1] for p in pins))
        order_a = [p[0] for p in sorted(pins, key=lambda p: p[2])]
        order_b = [p[0] for p in sorted(pins, key=lambda p: p[3])]
        shifts = [p[3] - p[2] for p in pins]
        print("%-6s %-5s %3d pins, same layer and shape each, order along the edge %s, shift %+.3f to %+.3f um, expected %+.3f"
              % (group, "/".join(edges), len(pins), "the same" if order_a == order_b else "DIFFERENT",
                 min(shifts), max(shifts), expected[group]))
        if order_a != order_b:
            failed = True
    print("FAIL pins" if failed else "PASS pins")
    sys.exit(1 if failed else 0)


main()
