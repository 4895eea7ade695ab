#!/usr/bin/env python3
"""Writes the design description of a speed grade from design.json.

The grade's description is design.json with the core clock's period and
target set to the period of clk in the grade's limits, so that both describe
the same RTL, bench and flow. With --check it writes nothing and fails when
the committed file differs, or when the grade's sign-off configuration gives
its modes another CORE_PERIOD.

    python3 scripts/grade_design.py signoff/saguenay_160.limits.toml design_160.json [--check signoff/saguenay_160.toml]
"""
import json
import sys
import tomllib


def main():
    args = sys.argv[1:]
    check = "--check" in args
    config = None
    if check:
        at = args.index("--check")
        config = args[at + 1] if at + 1 < len(args) else None
        args = args[:at]
    if len(args) != 2 or (check and config is None):
        sys.exit("usage: grade_design.py LIMITS OUTPUT [--check CONFIG]")
    with open(args[0], "rb") as handle:
        limits = tomllib.load(handle)
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "clk" and "period_ns" in clock]
    if len(periods) != 1:
        sys.exit(f"FAIL grade design: {args[0]} gives no single period for clk")
    period = periods[0]
    output = args[1]
    with open("design.json") as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("FAIL grade design: design.json has no single clock on clk")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    text = json.dumps(design, indent=2)
    if check:
        try:
            with open(output) as handle:
                committed = handle.read()
        except OSError:
            sys.exit(f"FAIL grade design: no {output}")
        if committed != text:
            sys.exit(f"FAIL grade design: {output} differs from design.json with clk at {period} ns; "
                     f"run python3 scripts/grade_design.py {args[0]} {output}")
        with open(config, "rb") as handle:
            modes = tomllib.load(handle).get("mode", [])
        if not modes:
            sys.exit(f"FAIL grade design: {config} has no modes")
        for mode in modes:
            given = mode.get("vars", {}).get("CORE_PERIOD")
            if given is None or float(given) != period:
                sys.exit(f"FAIL grade design: mode {mode.get('name')} of {config} gives CORE_PERIOD {given}, "
                         f"the limits {period} ns")
        print(f"PASS grade design: {output} is design.json with clk at {period} ns, "
              f"and {config} gives its {len(modes)} modes the same period")
        return
    with open(output, "w") as handle:
        handle.write(text)
    print(f"wrote {output}: design.json with clk at {period} ns")


if __name__ == "__main__":
    main()
