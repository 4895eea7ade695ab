#!/usr/bin/env python3
"""Mutants of the line peak logic, run against the bench.

Usage: peak_mutants.py [--long] DESIGN_JSON OUT_DIR

The sign-off command's mutant check draws its mutants over the whole design,
so a draw may hold none of the few lines of the line peak. This script
mutates only those lines of result_packer, in the sign-off command's terms
(one bit of an operator, condition or register, inverted or stuck, or a lost
reset or clear), and runs the bench runs of the design description on each
mutant, one after another, until one fails.

The mutants are selected in one build: the mutated result_packer reads
+peak_mutant=N, and N = 0 is the design as it stands, which must pass every
run. A mutant is caught when a run ends without BENCH PASS as its last line
(the simulator's own report lines after it aside), exits non-zero or runs
out of time. The check fails on any survivor, on a run of N = 0 that fails,
and on a file, tool or pattern that is missing.

Two changes are left out, by reading and not by proof: the reset and the
clear of peak_score. The line's first score word always loads peak_score
(score_index is 0 there), so its value before that word reaches no output.

peak_index bits 11 to 15 stuck at 0 show only on a line whose peak lies at
pixel 2048 or later; the longest line of the bench's cases has 2033 pixels.
With --long, every mutant also runs the scene peak_high
(tests/peak_cases, written by model/gen_cases.py), a line of 63,489 pixels
whose peak is at pixel 63,488 (0xF800), after the bench's runs; every
mutant must then be caught. Without --long those five mutants are not run,
and the summary names them and the reason.

The simulator's command comes from PEAK_MUTANT_SIMULATOR (a Verilator-style
compiler that takes --binary). Runs go PEAK_MUTANT_JOBS at a time. The
summary line is also written to OUT_DIR/summary.txt.
"""

import csv
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

RUN_TIMEOUT_S = 180
# The long scene's run takes about a million cycles, under a minute here.
LONG_RUN_TIMEOUT_S = 1800
LONG_RUN = "+test=bands_min +scene=peak_high +cases=tests/peak_cases"


SUMMARY_PATH = None


def summary(line):
    print(line)
    if SUMMARY_PATH:
        with open(SUMMARY_PATH, "a") as handle:
            handle.write(line + "\n")


def fail(message):
    summary(f"FAIL peak mutants: {message}")
    sys.exit(1)


def mutants():
    """(number, description) of every mutant; 0 is the design as patched."""
    table = [(0, "none: the design as patched")]
    table += [
        (1, "first-word term (score_index == 0) stuck at 0"),
        (2, "first-word term (score_index == 0) stuck at 1"),
        (3, "signed greater-than stuck at 0"),
        (4, "signed greater-than stuck at 1"),
        (5, "signed greater-than inverted"),
        (6, "greater-than made greater-or-equal"),
        (7, "greater-than made unsigned"),
        (8, "peak_load stuck at 0"),
        (9, "peak_load inverted"),
        (10, "peak_load's OR made AND"),
        (11, "peak_index loses its reset"),
        (12, "peak_index loses its clear when the line word is sent"),
        (13, "load enable without send_score"),
        (14, "load enable stuck at 1"),
    ]
    for bit in range(32):
        table.append((100 + bit, f"peak_score[{bit}] stuck at 0"))
        table.append((200 + bit, f"peak_score[{bit}] stuck at 1"))
    for bit in range(16):
        table.append((300 + bit, f"peak_index[{bit}] stuck at 0"))
        table.append((400 + bit, f"peak_index[{bit}] stuck at 1"))
    return table


# Mutants that only the long scene reaches, with the reason.
LONG_ONLY = {300 + bit: f"needs a peak at pixel {2 ** bit} or later; the longest line of the bench's cases has "
             f"2033 pixels, and the long scene (--long, from make signoff) runs it"
             for bit in range(11, 16)}

# Each pattern must match the patched source exactly once.
EDITS = [
    ("  assign peak_load = (score_index == 16'd0) | ($signed(score_entry[score_head]) > $signed(peak_score));\n",
     """  int peak_mutant = 0;
  initial if (!$value$plusargs("peak_mutant=%d", peak_mutant)) peak_mutant = 0;
  logic [31:0] peak_score_seen;
  logic [15:0] peak_index_seen;
  logic        peak_first, peak_greater, peak_load_plain;
  always_comb begin
    peak_score_seen = peak_score;
    peak_index_seen = peak_index;
    for (int b = 0; b < 32; b++) begin
      if (peak_mutant == 100 + b) peak_score_seen[b] = 1'b0;
      if (peak_mutant == 200 + b) peak_score_seen[b] = 1'b1;
    end
    for (int b = 0; b < 16; b++) begin
      if (peak_mutant == 300 + b) peak_index_seen[b] = 1'b0;
      if (peak_mutant == 400 + b) peak_index_seen[b] = 1'b1;
    end
    peak_first = (score_index == 16'd0);
    if (peak_mutant == 1) peak_first = 1'b0;
    if (peak_mutant == 2) peak_first = 1'b1;
    peak_greater = $signed(score_entry[score_head]) > $signed(peak_score_seen);
    if (peak_mutant == 3) peak_greater = 1'b0;
    if (peak_mutant == 4) peak_greater = 1'b1;
    if (peak_mutant == 5) peak_greater = !peak_greater;
    if (peak_mutant == 6) peak_greater = $signed(score_entry[score_head]) >= $signed(peak_score_seen);
    if (peak_mutant == 7) peak_greater = score_entry[score_head] > peak_score_seen;
    peak_load_plain = (peak_mutant == 10) ? (peak_first & peak_greater) : (peak_first | peak_greater);
    if (peak_mutant == 8) peak_load_plain = 1'b0;
    if (peak_mutant == 9) peak_load_plain = !peak_load_plain;
  end
  assign peak_load = peak_load_plain;
"""),
    ("record_pixels[record_head], peak_index, flagged_count};",
     "record_pixels[record_head], peak_index_seen, flagged_count};"),
    ("      peak_score <= '0;\n      peak_index <= '0;\n    end else begin\n",
     "      peak_score <= '0;\n      if (peak_mutant != 11) peak_index <= '0;\n    end else begin\n"),
    ("        peak_score <= '0;\n        peak_index <= '0;\n      end\n",
     "        peak_score <= '0;\n        if (peak_mutant != 12) peak_index <= '0;\n      end\n"),
    ("      if (send_score & peak_load) begin\n",
     "      if (peak_mutant == 13 ? peak_load : peak_mutant == 14 ? 1'b1 : (send_score & peak_load)) begin\n"),
]

# The clock gate cell, as a latch on the low phase.
CLOCK_GATE_MODEL = """module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def main():
    global SUMMARY_PATH
    arguments = sys.argv[1:]
    long_mode = bool(arguments) and arguments[0] == "--long"
    if long_mode:
        arguments = arguments[1:]
    if len(arguments) != 2:
        fail("usage: peak_mutants.py [--long] DESIGN_JSON OUT_DIR")
    design_path, out_dir = arguments[0], os.path.abspath(arguments[1])
    os.makedirs(out_dir, exist_ok=True)
    SUMMARY_PATH = os.path.join(out_dir, "summary.txt")
    open(SUMMARY_PATH, "w").close()
    simulator = os.environ.get("PEAK_MUTANT_SIMULATOR", "")
    if not simulator:
        fail("PEAK_MUTANT_SIMULATOR is not set")
    jobs = int(os.environ.get("PEAK_MUTANT_JOBS", "4"))
    flow_home = os.environ.get("FLOW_HOME", "")
    if not flow_home:
        fail("FLOW_HOME is not set")
    design = json.load(open(design_path))
    os.makedirs(out_dir, exist_ok=True)

    # the mutated packer
    packer = [f for f in design["files"] if f.endswith("/result_packer.sv")]
    if len(packer) != 1:
        fail("the design description names no single result_packer.sv")
    text = open(packer[0]).read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"pattern found {count} times in {packer[0]}: {old.strip()[:60]}")
        text = text.replace(old, new)
    mutated = os.path.join(out_dir, "result_packer.sv")
    open(mutated, "w").write(text)
    models = os.path.join(out_dir, "cell_models.sv")
    open(models, "w").write(CLOCK_GATE_MODEL)

    # build
    macros = [os.path.join(flow_home, "platforms/ihp-sg13g2/verilog", f"{m}.v") for m in design["macros"]]
    pdk_root = os.environ.get("PDK_ROOT", "")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    macros.append(os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for path in macros:
        if not os.path.exists(path):
            fail(f"missing macro model {path}")
    rtl = [mutated if f == packer[0] else os.path.abspath(f) for f in design["files"]]
    bench = [os.path.abspath(f) for f in design["bench"]["files"]]
    include = sorted({os.path.dirname(f) for f in rtl + bench})
    obj = os.path.join(out_dir, "obj")
    command = shlex.split(simulator) + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
        "--x-initial", "unique", "--x-assign", "unique", "--Mdir", obj, "-o", "bench",
        "--top-module", design["bench"]["top"], "-j", str(jobs)]
    command += [f"-I{d}" for d in include] + [models] + macros + rtl + bench
    with open(os.path.join(out_dir, "build.log"), "w") as log:
        log.write(" ".join(shlex.quote(c) for c in command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(obj, "bench")
    if status != 0 or not os.path.exists(binary):
        fail(f"bench build failed (see {out_dir}/build.log)")

    period = design["clocks"][0]["period_ns"]
    runs = list(design["bench"]["plusargs"])
    if not runs:
        fail("the design description names no bench runs")
    if long_mode:
        for name in ("expected.hex", "lines.hex", "script.hex", "segment.hex", "sizes.hex"):
            if not os.path.exists(os.path.join("tests/peak_cases/peak_high", name)):
                fail(f"missing tests/peak_cases/peak_high/{name}")
        runs.append(LONG_RUN)
    run_dir = os.path.join(out_dir, "runs")
    os.makedirs(run_dir, exist_ok=True)

    def run_one(number, plusargs):
        name = re.sub(r"[^A-Za-z0-9=_.-]+", "_", plusargs.replace("+", "").strip())
        log_path = os.path.join(run_dir, f"{number}_{name}.log")
        args = [binary, "+verilator+seed+1"] + shlex.split(plusargs) + \
            [f"+period_ns={period}", f"+peak_mutant={number}"]
        try:
            timeout = LONG_RUN_TIMEOUT_S if plusargs == LONG_RUN else RUN_TIMEOUT_S
            result = subprocess.run(args, capture_output=True, text=True, timeout=timeout)
            output, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            output += "\ntime-out\n"
            code = -1
        open(log_path, "w").write(output)
        # the simulator's own report lines start with "- "
        lines = [l for l in result.stdout.splitlines() if l.strip() and not l.startswith("- ")] if code != -1 else []
        passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        return passed, log_path

    def judge(entry):
        number, description = entry
        if number == 0:
            results = [run_one(0, p) for p in runs]
            failed = [log for ok, log in results if not ok]
            return number, description, ("pass" if not failed else "fails"), (failed[0] if failed else "all runs")
        for plusargs in runs:
            ok, log = run_one(number, plusargs)
            if not ok:
                return number, description, "caught", log
        return number, description, "survived", "all runs pass"

    table = mutants()
    not_run = [] if long_mode else [(n, d) for n, d in table if n in LONG_ONLY]
    table = [(n, d) for n, d in table if (n, d) not in not_run]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = sorted(pool.map(judge, table))

    with open(os.path.join(out_dir, "mutants.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["number", "change", "verdict", "run"])
        for number, description, verdict, where in results:
            writer.writerow([number, description, verdict, os.path.relpath(where, out_dir) if os.path.isabs(where) else where])
        for number, description in not_run:
            writer.writerow([number, description, "not run", LONG_ONLY[number]])

    baseline = results[0]
    if baseline[2] != "pass":
        fail(f"the design fails a run ({baseline[3]})")
    survivors = [r for r in results[1:] if r[2] != "caught"]
    caught = len(results) - 1 - len(survivors)
    for number, description, verdict, _ in survivors:
        print(f"survivor {number}: {description}")
    for number, description in not_run:
        print(f"not run {number}: {description} ({LONG_ONLY[number]})")
    total = len(results) - 1 + len(not_run)
    if survivors:
        fail(f"{caught} of {total} mutants caught, {len(survivors)} survived, {len(not_run)} not run (mutants.csv)")
    note = f", {len(not_run)} not run here since only the long scene reaches them" if not_run else ""
    summary(f"PASS peak mutants: {caught} of {total} mutants of the line peak logic caught{note}")

if __name__ == "__main__":
    main()
