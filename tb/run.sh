#!/bin/bash
# Usage: tb/run.sh [verilator|simulator|both] [pattern] [out folder, build/bench by default]
# Builds the top-level testbench and the lane's own testbench, and runs every run of designs/ops_top.json
# and of the lane's own bench in designs/ops_lane.json whose plusargs match the pattern.
set -euo pipefail
cd "$(dirname "$0")/.."

which_tools=${1:-both}
pattern=${2:-}
out=${3:-build/bench}
mkdir -p "$out/logs"

# FILES AND RUNS
python3 - "$out" <<'EOF'
import glob, json, sys
design = json.load(open("designs/ops_top.json"))
files = design["files"] + sorted(glob.glob("tests/models/*.sv")) + design["bench"]["files"]
open(f"{sys.argv[1]}/ops_top.f", "w").write("\n".join(files) + "\n")
period = design["clocks"][0]["period_ns"]
open(f"{sys.argv[1]}/runs.txt", "w").write("".join(f"{args} +period_ns={period}\n" for args in design["bench"]["plusargs"]))

lane = json.load(open("designs/ops_lane.json"))
bench = lane["bench"]
files = lane["files"] + [f for f in sorted(glob.glob("tests/models/*.sv")) if "256x256" not in f] + bench["files"]
open(f"{sys.argv[1]}/ops_lane.f", "w").write("\n".join(files) + "\n")
open(f"{sys.argv[1]}/lane_runs.txt", "w").write("".join(f"{args} +period_ns={period}\n" for args in bench["plusargs"]))
EOF

failed=0

# Judge a log as the sign-off does: the last line before the simulator's own trailer is BENCH PASS.
judge() {
  local log=$1 name=$2 seconds=$3
  local verdict
  verdict=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -1 || true)
  if [[ "$verdict" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    printf "%-8s %-60s %6.1f s  %s\n" pass "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf "%-8s %-60s %6.1f s  %s\n" FAIL "$name" "$seconds" "$(grep -m1 -E 'ERROR|Error|BENCH FAIL' "$log" || echo "$verdict")"
    failed=1
  fi
}

run_all() {
  local label=$1
  local runs=$2
  shift 2
  while read -r args; do
    [[ -n "$pattern" && "$args" != *"$pattern"* ]] && continue
    local name log start
    name=$(echo "$args" | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g')
    log="$out/logs/$label.$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$@" $args >"$log" 2>&1 </dev/null || true
    judge "$log" "$label $name" "$(awk "BEGIN { print $(date +%s.%N) - $start }")"
  done <"$runs"
}

# VERILATOR
if [[ "$which_tools" == verilator || "$which_tools" == both ]]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -j 4 --top-module ops_tb --Mdir "$out/verilator" -o bench -f "$out/ops_top.f" >"$out/verilator.log" 2>&1 \
    || { grep -m5 '%Error' "$out/verilator.log"; exit 1; }
  run_all verilator "$out/runs.txt" "$out/verilator/bench"

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -j 4 --top-module lane_tb --Mdir "$out/verilator_lane" -o bench -f "$out/ops_lane.f" >"$out/verilator_lane.log" 2>&1 \
    || { grep -m5 '%Error' "$out/verilator_lane.log"; exit 1; }
  run_all verilator "$out/lane_runs.txt" "$out/verilator_lane/bench"
fi

# SIMULATOR
# The simulator's command line comes from the tools' make include.
simulate() {
  local files=$1 top=$2
  shift 2
  make -s --no-print-directory -f tools/tools.mk -f - run <<EOF
run:
	\$(call simulate,$files,$top,1) $*
EOF
}
if [[ "$which_tools" == simulator || "$which_tools" == both ]]; then
  run_all simulator "$out/runs.txt" simulate "$out/ops_top.f" ops_tb
  run_all simulator "$out/lane_runs.txt" simulate "$out/ops_lane.f" lane_tb
fi

exit $failed
