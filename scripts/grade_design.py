#!/usr/bin/env python3
"""Writes the design description of a speed grade or lane count from design.json.

The description is design.json with the core clock's period and target set
to the period of clk in the limits, and the goal's claim set to the limits'
figure for it, so that all describe the same RTL, bench and flow. With
--lanes 2 it also sets the lane macro in the defines of the design and of the
bench, lists the macros of the two-lane build, gives a run its own two-lane
scene where the bench needs one, sets the cycle limits of the two-lane runs,
and points every run whose scene has its own two-lane files
(tests/cases_two_lane) at that folder. With
--check it writes nothing and fails when the committed file differs, or when
the sign-off configuration names another description or gives its modes
another CORE_PERIOD.

    python3 scripts/grade_design.py signoff/saguenay_160.limits.toml design_160.json [--check signoff/saguenay_160.toml]
    python3 scripts/grade_design.py signoff/saguenay_two_lane.limits.toml design_two_lane.json --lanes 2 [--check signoff/saguenay_two_lane.toml]
"""
import json
import os
import shlex
import sys
import tomllib

LANE_MACRO = "SAGUENAY_LANES"
TWO_LANE_CASES = "tests/cases_two_lane"

# Macro types of each lane count. Two lanes have fewer residual macros, of the same type.
MACROS = {
    4: ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
    2: ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
}

# The bench runs the scene named by +scene=, else the test's own, but for these.
SCENE_OF_TEST = {"stalls": "workload", "resets": "k1"}

# At two lanes the resets run lands its core reset before any score of the
# k1 line has left, so it takes a scene with a longer line.
TWO_LANE_SCENE_OF_TEST = {"resets": "resets"}

# Cycle limits of two-lane runs, about 5% over the run's own length. A
# reflector generator that runs past the vector's last word changes no
# result, only the length of each round, so the limit of a run with 32-band
# rounds is what shows it.
TWO_LANE_CYCLE_LIMITS = {"pivot_zero": 8300}


def fail(message):
    sys.exit(f"FAIL grade design: {message}")


def run_values(plusargs):
    values = {}
    for word in shlex.split(plusargs):
        if word.startswith("+") and "=" in word:
            key, value = word[1:].split("=", 1)
            values[key] = value
    return values


def two_lane_scenes():
    if not os.path.isdir(TWO_LANE_CASES):
        fail(f"no {TWO_LANE_CASES}; run python3 model/gen_cases.py --lanes 2")
    return sorted(entry for entry in os.listdir(TWO_LANE_CASES)
                  if os.path.isdir(os.path.join(TWO_LANE_CASES, entry)))


def set_lanes(design, lanes):
    if lanes == 4:
        return
    design["defines"] = {LANE_MACRO: str(lanes)}
    bench = design["bench"]
    bench["defines"] = {LANE_MACRO: str(lanes)}
    design["macros"] = list(MACROS[lanes])
    scenes = two_lane_scenes()
    if scenes:
        bench["data"] = bench["data"] + [TWO_LANE_CASES]
    plusargs = []
    for entry in bench["plusargs"]:
        values = run_values(entry)
        test = values.get("test", "workload")
        if "scene" not in values and test in TWO_LANE_SCENE_OF_TEST:
            values["scene"] = TWO_LANE_SCENE_OF_TEST[test]
            if values["scene"] not in scenes:
                fail(f"no scene {values['scene']} in {TWO_LANE_CASES} for the {test} run")
            entry = f"{entry} +scene={values['scene']}"
        scene = values.get("scene", SCENE_OF_TEST.get(test, test))
        if scene in scenes and "cases" not in values:
            entry = f"{entry} +cases={TWO_LANE_CASES}"
        if test in TWO_LANE_CYCLE_LIMITS and "max_cycles" not in values:
            entry = f"{entry} +max_cycles={TWO_LANE_CYCLE_LIMITS[test]}"
        plusargs.append(entry)
    bench["plusargs"] = plusargs


def main():
    args = sys.argv[1:]
    check = "--check" in args
    config = None
    if check:
        at = args.index("--check")
        config = args[at + 1] if at + 1 < len(args) else None
        args = args[:at] + args[at + 2:]
    lanes = 4
    if "--lanes" in args:
        at = args.index("--lanes")
        if at + 1 >= len(args) or args[at + 1] not in ("2", "4"):
            sys.exit("usage: grade_design.py LIMITS OUTPUT [--lanes 4|2] [--check CONFIG]")
        lanes = int(args[at + 1])
        args = args[:at] + args[at + 2:]
    if len(args) != 2 or (check and config is None):
        sys.exit("usage: grade_design.py LIMITS OUTPUT [--lanes 4|2] [--check CONFIG]")
    with open(args[0], "rb") as handle:
        limits = tomllib.load(handle)
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "clk" and "period_ns" in clock]
    if len(periods) != 1:
        fail(f"{args[0]} gives no single period for clk")
    period = periods[0]
    output = args[1]
    with open("design.json") as handle:
        design = json.load(handle)
    if "defines" in design or "defines" in design["bench"]:
        fail("design.json sets defines; the four-lane description leaves the lane macro unset")
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        fail("design.json has no single clock on clk")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    figure = design["goal"]["figure"]
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == figure]
    if len(goals) != 1 or goals[0].get("min") is None or goals[0].get("min") != goals[0].get("max"):
        fail(f"{args[0]} gives no single value for the goal {figure}")
    design["goal"]["claimed"] = goals[0]["min"]
    set_lanes(design, lanes)
    text = json.dumps(design, indent=2)
    what = f"design.json with clk at {period} ns, {figure} {goals[0]['min']} and {lanes} lanes"
    if check:
        try:
            with open(output) as handle:
                committed = handle.read()
        except OSError:
            fail(f"no {output}")
        if committed != text:
            lane_option = f" --lanes {lanes}" if lanes != 4 else ""
            fail(f"{output} differs from {what}; run python3 scripts/grade_design.py {args[0]} {output}{lane_option}")
        with open(config, "rb") as handle:
            configuration = tomllib.load(handle)
        if configuration.get("design", "design.json") != output:
            fail(f"{config} names the description {configuration.get('design')}, not {output}")
        modes = configuration.get("mode", [])
        if not modes:
            fail(f"{config} has no modes")
        for mode in modes:
            given = mode.get("vars", {}).get("CORE_PERIOD")
            if given is None or float(given) != period:
                fail(f"mode {mode.get('name')} of {config} gives CORE_PERIOD {given}, the limits {period} ns")
        print(f"PASS grade design: {output} is {what}, and {config} gives its {len(modes)} modes the same period")
        return
    with open(output, "w") as handle:
        handle.write(text)
    print(f"wrote {output}: {what}")


if __name__ == "__main__":
    main()
