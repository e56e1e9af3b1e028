#!/usr/bin/env bash
# Power check in the team's simulator
# Usage: POWER_SIM="poppy sim OPTIONS" POWER_MODELS="FILES" tools/power_check.sh OUT_DIR DESIGN_FILE...
# POWER_TB_DIR and POWER_DESIGN_JSON name another testbench and its runs (default: tb/ and design.json).
set -uo pipefail

out_dir=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
jobs=${POWER_JOBS:-6}
tb_dir=$(cd "${POWER_TB_DIR:-$root/tb}" && pwd)
design_json=${POWER_DESIGN_JSON:-$root/design.json}
: "${POWER_SIM:?POWER_SIM is not set}" "${POWER_MODELS:?POWER_MODELS is not set}"

# Check the inputs
for file in $POWER_MODELS "$@" "$design_json" "$tb_dir/bearing_prach_power.sv" "$tb_dir/bearing_prach_tb.sv"; do
  [ -f "$file" ] || { echo "power-check: missing $file"; exit 1; }
done

# Write the source list
rm -rf "$out_dir" && mkdir -p "$out_dir"
{
  echo --top bearing_prach_tb
  printf '%s\n' $POWER_MODELS "$@"
  echo "$tb_dir/bearing_prach_power.sv" "$root/tests/power/monitors.sv" "$tb_dir/bearing_prach_tb.sv"
} > "$out_dir/sources.f"

# List the runs as design.json gives them, each with the monitors that its cases' width gives: 8 SRAMs,
# 59 clock gates at either width and 16 / C bank gates in each of the two correlators
python3 - "$design_json" "$root" > "$out_dir/runs.txt" <<'PY' || exit 1
import json, sys
from pathlib import Path
design = json.load(open(sys.argv[1]))
root = Path(sys.argv[2])
period = design["clocks"][0]["period_ns"]
for plusargs in design["bench"]["plusargs"]:
    words = [word.lstrip("+").split("=", 1) for word in plusargs.split()]
    name = ",".join(f"{w[0]}={w[1].rsplit('/', 1)[-1]}" if len(w) == 2 else w[0] for w in words)
    cases = dict(w for w in words if len(w) == 2).get("cases", design["bench"]["data"][0])
    widths = {int(path.read_text().split()[5], 16) for path in (root / cases).glob("*.cfg")}
    if len(widths) != 1 or widths - {4, 8}:
        sys.exit(f"power-check: the cases of {name} in {cases} give widths {sorted(widths)}, expected one of 4 and 8")
    monitors = 8 + 59 + 2 * (16 // widths.pop())
    print(name + "\t" + plusargs + f" +period_ns={period}\t{monitors}")
PY

run_one() {
  local name=$1 plusargs=$2 monitors=$3
  local log="$out_dir/$name.log"
  (cd "$root" && $POWER_SIM -f "$out_dir/sources.f" $plusargs ${POWER_PLUSARGS:-}) > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^\s*$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && grep -q "^power: $monitors activity monitors" "$log" \
     && ! grep -q '^ERROR' "$log"; then
    echo "power-check: $name passed ($monitors monitors, $(grep -c '^power: search at beat' "$log") searches judged)"
  else
    echo "power-check: $name FAILED (exit $status, last line: $last)"
    grep -m 5 '^ERROR' "$log"
    return 1
  fi
}
export -f run_one
export out_dir root POWER_SIM

echo "power-check: $(wc -l < "$out_dir/runs.txt") runs on $* in $out_dir"
failed=0
while IFS=$'\t' read -r name plusargs monitors; do
  printf '%s\0%s\0%s\0' "$name" "$plusargs" "$monitors"
done < "$out_dir/runs.txt" | xargs -0 -n 3 -P "$jobs" bash -c 'run_one "$0" "$1" "$2"' || failed=1

if [ $failed -ne 0 ]; then
  echo "power-check: FAIL"
  exit 1
fi
echo "power-check: PASS"
