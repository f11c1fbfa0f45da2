#!/bin/sh
# Usage: scripts/clock_gate_check.sh OUT
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/clock_gate_check}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "CLOCK GATE CHECK FAIL: $*"
  exit 1
}

# FILE LISTS
# The design, its cell and macro models and the shadow check, then each bench.
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/${DESIGN:-qam_top}.json" \
  | sed "s|^|$root/|" > "$out/design.f"
ls "$root"/rtl/models/*.sv "$root"/tb/cells/*.sv >> "$out/design.f"
echo "$root/tests/clock_gates/vector_gate_check.sv" >> "$out/design.f"
{ cat "$out/design.f"; echo "$root/tb/qam_model.sv"; echo "$root/tb/qam_tb.sv"; } > "$out/qam_tb.f"
{ cat "$out/design.f"; echo "$root/tb/qam_model.sv"; echo "$root/tb/qam_sequences_tb.sv"; } > "$out/qam_sequences_tb.f"
while read -r file; do
  [ -f "$file" ] || fail "$file is missing"
done < "$out/qam_sequences_tb.f"

# RUNS
# Every test of both benches, four at a time.
tests=$(python3 -c 'import json, sys; print(" ".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$root/designs/${DESIGN:-qam_top}.json")
runs=""
for test in $tests; do
  runs="$runs qam_tb:$test"
done
for test in abort_search reset_search radius_extremes handoff_table; do
  runs="$runs qam_sequences_tb:$test"
done
echo $runs | tr ' ' '\n' | xargs -P 4 -I RUN sh -c '
  bench=${1%%:*}; test=${1#*:}
  "$2/tools/sim_four_state.sh" "$3/$bench.f" "$bench" "$3/$bench.$test.log" +test=$test || true
' run RUN "$root" "$out"

# VERDICT
# A run passes when its bench passes and the gated unit never differs from the shadow.
status=0
for run in $runs; do
  bench=${run%%:*}
  test=${run#*:}
  log="$out/$bench.$test.log"
  line=$(grep -h "^VECTOR GATE CHECK" "$log" 2>/dev/null || true)
  if [ -z "$line" ] || ! grep -q "^BENCH PASS" "$log" || ! echo "$line" | grep -q PASS; then
    echo "$bench +test=$test: ${line:-no verdict}, see $log"
    status=1
  else
    echo "$bench +test=$test: $line"
  fi
done
[ $status -eq 0 ] || fail "see $out"
echo "CLOCK GATE CHECK PASS"
