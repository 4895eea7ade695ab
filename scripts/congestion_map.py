#!/usr/bin/env python3
"""Draw the global router's overflowing cells over the floorplan, as SVG.

usage: congestion_map.py DEF CONGESTION_REPORT MACRO_LEF... -o OUT.svg
"""
import argparse
import re
import sys


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def floorplan(def_path, sizes):
    die = None
    units = 1000.0
    macros = []
    in_components = False
    with open(def_path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = float(match.group(3)) / units
                    y = float(match.group(4)) / units
                    macros.append((match.group(1), x, y, width, height))
    if die is None:
        sys.exit("congestion map: no DIEAREA in " + def_path)
    return die, macros


def overflows(report_path):
    found = []
    pattern = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    with open(report_path) as report:
        text = report.read()
    for match in pattern.finditer(text):
        kind, capacity, usage, over = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        box = [float(match.group(index)) for index in range(5, 9)]
        found.append((kind, capacity, usage, over, box))
    if text.strip() and not found:
        sys.exit("congestion map: no entry of " + report_path + " could be read")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("report")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("-o", dest="output", required=True)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    die, macros = floorplan(arguments.def_path, macro_sizes(arguments.lefs))
    cells = overflows(arguments.report)
    scale = 1000.0 / (die[2] - die[0])
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale

    def box(x, y, w, h, style):
        return '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" %s/>' % (
            (x - die[0]) * scale, height - (y - die[1] + h) * scale, w * scale, h * scale, style)

    total = sum(cell[3] for cell in cells)
    lines = ['<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">' % (width, height + 20),
             box(die[0], die[1], die[2] - die[0], die[3] - die[1], 'fill="white" stroke="black"')]
    for name, x, y, w, h in macros:
        lines.append(box(x, y, w, h, 'fill="#c8c8c8" stroke="#808080"'))
    for kind, capacity, usage, over, (x0, y0, x1, y1) in cells:
        shade = min(1.0, 0.25 + over / 10.0)
        lines.append(box(x0, y0, max(x1 - x0, 2 / scale), max(y1 - y0, 2 / scale),
                         'fill="red" fill-opacity="%.2f"' % shade))
    lines.append('<text x="4" y="%.0f" font-size="13" font-family="sans-serif">%s: %d overflowing tracks in %d cells</text>'
                 % (height + 15, arguments.title, total, len(cells)))
    lines.append("</svg>")
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("congestion map: %d overflowing tracks in %d cells, %d macros" % (total, len(cells), len(macros)))


if __name__ == "__main__":
    main()
