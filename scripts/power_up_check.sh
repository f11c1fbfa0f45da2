#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
design_root=$(cd "${1:-$root}" && pwd)
out=${2:-$root/build/power_up_check}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "POWER-UP CHECK FAIL: $*"
  exit 1
}

# FILE LIST
# The design's own files and the models of its macros and cells, then the reference model, the bench and the
# module that sets the power-up state and watches the crossing, and the bench of the ring reset's edges.
description="$design_root/designs/qam_top.json"
[ -f "$description" ] || fail "$description is missing"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$description" \
  | sed "s|^|$design_root/|" > "$out/files.f"
ls "$design_root"/rtl/models/*.sv "$design_root"/tb/cells/*.sv >> "$out/files.f"
echo "$root/tb/qam_model.sv" >> "$out/files.f"
echo "$root/tests/power_up/power_up_tb.sv" >> "$out/files.f"
echo "$root/tests/power_up/power_up_start.sv" >> "$out/files.f"
echo "$root/tests/power_up/ring_reset_edge_tb.sv" >> "$out/files.f"
while read -r file; do
  [ -f "$file" ] || fail "$file is missing"
done < "$out/files.f"

# RUNS
# Four-state runs start from the request of one crossing at 1 and its acknowledge at 0. Two-state runs start
# every flop of the design from a random value, one draw per seed. rst_n is released after 4 to 8 clk cycles
# and a stopped ring_clk starts 0.2 to 3 us later. The last run places ring_rst_n against the reload after
# rst_n.
{
  echo "stopped_commit four 0 power_up_tb +kind=stopped +start=commit +reset_cycles=4 +ring_delay_ns=200"
  echo "stopped_commit_late four 0 power_up_tb +kind=stopped +start=commit +reset_cycles=8 +ring_delay_ns=3000"
  echo "running_commit four 0 power_up_tb +kind=running +start=commit +reset_cycles=4 +ring_delay_ns=1000"
  echo "stopped_status four 0 power_up_tb +kind=stopped +start=status +reset_cycles=6 +ring_delay_ns=1000"
  echo "running_status four 0 power_up_tb +kind=running +start=status +reset_cycles=8 +ring_delay_ns=200"
  for seed in 1 2 3 4 5 6 7 8 9 10 11 12; do
    for kind in stopped running; do
      echo "${kind}_seed$seed two $seed power_up_tb +kind=$kind +reset_cycles=$((4 + seed % 5)) +ring_delay_ns=$((200 + 230 * seed))"
    done
  done
  echo "ring_reset_edges four 0 ring_reset_edge_tb +period_ns=1.0"
} > "$out/runs.txt"

export root out
xargs -P 3 -L 1 sh -c '
  name=$1; states=$2; seed=$3; top=$4; shift 4
  if [ "$states" = four ]; then
    timeout 600 "$root/tools/sim_four_state.sh" "$out/files.f" "$top" "$out/$name.log" "$@"
  else
    timeout 600 "$root/tools/sim_two_state.sh" "$out/files.f" "$top" "$out/$name.log" "$seed" qam_top "$@"
  fi || true
' run < "$out/runs.txt" || true

# VERDICT
# A run passes only when its last line is the bench's pass.
status=0
failed=0
while read -r name states seed top arguments; do
  log="$out/$name.log"
  result=$(tail -1 "$log" 2>/dev/null || true)
  if [ "$result" = "BENCH PASS" ]; then
    echo "$name ($states-state): BENCH PASS"
  else
    echo "$name ($states-state, $top $arguments): ${result:-no verdict}, see $log"
    grep -E "^(ERROR|at )" "$log" | head -8 | sed 's/^/  /'
    failed=$((failed + 1))
    status=1
  fi
done < "$out/runs.txt"
[ $status -eq 0 ] || fail "$failed of $(wc -l < "$out/runs.txt") runs, see $out"
echo "POWER-UP CHECK PASS: $(wc -l < "$out/runs.txt") runs, logs in $out"
