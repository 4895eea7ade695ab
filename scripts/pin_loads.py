#!/usr/bin/env python3
"""Print the input capacitance of named pins from the block's Liberty views.

Usage: pin_loads.py VIEWS_DIR PIN...

Reads saguenay_slow.lib and saguenay_fast.lib in VIEWS_DIR and prints one
line per pin and corner with the capacitance, rise and fall capacitance in
fF. A view or a pin that cannot be found, or a capacitance that cannot be
read, ends the run with status 1.
"""
import re
import sys


def pin_groups(text):
    """Yield (name, body) for every pin group of the Liberty text."""
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        depth, pos = 1, match.end()
        while depth and pos < len(text):
            if text[pos] == "{":
                depth += 1
            elif text[pos] == "}":
                depth -= 1
            pos += 1
        yield match.group(1), text[match.end():pos]


def attribute(body, name):
    found = re.search(r"(?m)^\s*%s\s*:\s*([0-9.eE+-]+)\s*;" % name, body)
    return float(found.group(1)) if found else None


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: pin_loads.py VIEWS_DIR PIN...")
    views, pins = sys.argv[1], sys.argv[2:]
    failed = False
    for corner in ("slow", "fast"):
        path = "%s/saguenay_%s.lib" % (views, corner)
        try:
            text = open(path).read()
        except OSError as error:
            print("FAIL %s: %s" % (path, error))
            failed = True
            continue
        units = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?(\w+)"?\s*\)', text)
        if not units or units.group(2).lower() not in ("pf", "ff"):
            print("FAIL %s: no capacitive_load_unit in pF or fF" % path)
            failed = True
            continue
        scale = float(units.group(1)) * (1000.0 if units.group(2).lower() == "pf" else 1.0)
        groups = {}
        for name, body in pin_groups(text):
            groups.setdefault(name, body)
        for pin in pins:
            body = groups.get(pin)
            values = [attribute(body, key) if body else None
                      for key in ("capacitance", "rise_capacitance", "fall_capacitance")]
            if None in values:
                print("FAIL %s %s: pin or capacitance not found in %s" % (pin, corner, path))
                failed = True
                continue
            print("%-12s %-5s %7.2f fF  (rise %.2f, fall %.2f)"
                  % (pin, corner, *(value * scale for value in values)))
    sys.exit(1 if failed else 0)


main()
