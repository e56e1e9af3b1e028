#!/usr/bin/env bash
# Power check: the testbench with activity monitors, in the team's simulator
#
# Usage: tools/power_check.sh OUT_DIR DESIGN_FILE...
# Runs every testbench run of design.json on the given design files with the
# clock gate and SRAM monitors bound, and passes when each run ends with
# BENCH PASS and judged the power rules.
set -uo pipefail

out_dir=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
jobs=${POWER_JOBS:-6}
threads=${POWER_THREADS:-2}

for model in "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$@"; do
  [ -f "$model" ] || { echo "power-check: missing $model"; exit 1; }
done

rm -rf "$out_dir" && mkdir -p "$out_dir"
{
  echo -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" --seed 1
  echo --top bearing_prach_tb
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  printf '%s\n' "$@"
  echo "$root/tb/bearing_prach_power.sv" "$root/tests/power/monitors.sv" "$root/tb/bearing_prach_tb.sv"
} > "$out_dir/sources.f"

# List the runs as design.json gives them
python3 - "$root/design.json" > "$out_dir/runs.txt" <<'PY' || exit 1
import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for plusargs in design["bench"]["plusargs"]:
    words = [word.lstrip("+").split("=", 1) for word in plusargs.split()]
    name = ",".join(f"{w[0]}={w[1].rsplit('/', 1)[-1]}" if len(w) == 2 else w[0] for w in words)
    print(name + "\t" + plusargs + f" +period_ns={period}")
PY

run_one() {
  local name=$1 plusargs=$2
  local log="$out_dir/$name.log"
  (cd "$root" && poppy sim -f "$out_dir/sources.f" $plusargs ${POWER_PLUSARGS:-}) > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^\s*$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && grep -q '^power: 75 activity monitors' "$log" \
     && ! grep -q '^ERROR' "$log"; then
    echo "power-check: $name passed ($(grep -c '^power: search at beat' "$log") searches judged)"
  else
    echo "power-check: $name FAILED (exit $status, last line: $last)"
    grep -m 5 '^ERROR' "$log"
    return 1
  fi
}
export -f run_one
export out_dir root

echo "power-check: $(wc -l < "$out_dir/runs.txt") runs on $* in $out_dir"
failed=0
while IFS=$'\t' read -r name plusargs; do
  printf '%s\0%s\0' "$name" "$plusargs"
done < "$out_dir/runs.txt" | xargs -0 -n 2 -P "$jobs" bash -c 'run_one "$0" "$1"' || failed=1

if [ $failed -ne 0 ]; then
  echo "power-check: FAIL"
  exit 1
fi
echo "power-check: PASS"
