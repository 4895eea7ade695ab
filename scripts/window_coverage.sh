#!/bin/bash
# Usage: scripts/window_coverage.sh [OUT_DIR]
# WINDOW_SIMULATOR holds a Verilator-style compiler that takes --binary, and
# FLOW_HOME and PDK_ROOT give the SRAM models.

set -u

out_dir=$(mkdir -p "${1:-build/window_coverage}" && cd "${1:-build/window_coverage}" && pwd)
sweep_runs="reconfig k1"
sweeps_per_run=3
descriptions="design.json design_160.json design_two_lane.json"

fail() {
  echo "FAIL window coverage: $1"
  exit 1
}

[ -n "${WINDOW_SIMULATOR:-}" ] || fail "WINDOW_SIMULATOR is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f design.json ] || fail "run from the repository root"

json_value() {
  python3 -c "import json, sys
design = json.load(open(sys.argv[1]))
print(eval(sys.argv[2]))" "$1" "$2"
}

# MODELS
cat > "$out_dir/cell_models.sv" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
macros=""
for macro in $(json_value design.json "' '.join(design['macros'])"); do
  macros="$macros $FLOW_HOME/platforms/ihp-sg13g2/verilog/$macro.v"
done
macros="$macros $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for path in $macros; do
  [ -f "$path" ] || fail "missing SRAM model $path"
done

# BUILDS
rtl=$(json_value design.json "' '.join(design['files'])")
bench=$(json_value design.json "' '.join(design['bench']['files'])")
for lanes in 4 2; do
  defines=""
  if [ $lanes = 2 ]; then
    defines=$(json_value design_two_lane.json "' '.join('-D%s=%s' % item for item in design['bench']['defines'].items())")
  fi
  build_dir="$out_dir/lanes_$lanes"
  mkdir -p "$build_dir"
  $WINDOW_SIMULATOR --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP -DFUNCTIONAL $defines \
    --x-initial unique --x-assign unique --Mdir "$build_dir/obj" -o bench -j 4 -Irtl -Itb \
    "$out_dir/cell_models.sv" $macros $rtl $bench tb/window_probes.sv > "$build_dir/build.log" 2>&1 \
    || { tail -20 "$build_dir/build.log"; fail "build at $lanes lanes failed ($build_dir/build.log)"; }
  [ -x "$build_dir/obj/bench" ] || fail "no bench binary at $lanes lanes"
done

# RUNS
failures=0
for description in $descriptions; do
  [ -f "$description" ] || fail "no $description"
  period=$(json_value "$description" "[clock['period_ns'] for clock in design['clocks'] if clock['port'] == 'clk'][0]")
  lanes=$(json_value "$description" "design.get('defines', {}).get('SAGUENAY_LANES', '4')")
  for run in $sweep_runs; do
    plusargs=$(json_value "$description" "[entry for entry in design['bench']['plusargs'] if entry.split()[0] == '+test=$run'][0]")
    name="${description%.json}_$run"
    log="$out_dir/$name.log"
    "$out_dir/lanes_$lanes/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    summaries=$(grep -c '^window summary:' "$log")
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      result=PASS
    else
      result=FAIL
    fi
    echo "$result $run under $description ($lanes lanes, $period ns): $(grep -h '^BENCH' "$log" | tail -1)"
    grep '^window summary:\|^BENCH FAIL window' "$log" | sed 's/^/  /'
    if [ $result = FAIL ]; then
      failures=$((failures + 1))
    elif [ "$summaries" -ne $sweeps_per_run ]; then
      echo "  $summaries sweep summaries, expected $sweeps_per_run"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -ne 0 ]; then
  fail "$failures of $(( $(echo $descriptions | wc -w) * $(echo $sweep_runs | wc -w) )) runs failed or missed a window offset (logs in $out_dir)"
fi
echo "PASS window coverage: every sweep hit every offset from -2 to +2 in the runs $sweep_runs under $descriptions"
