#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
design_root=$(cd "${1:-$root}" && pwd)
out=${2:-$root/build/framing_check}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "FRAMING CHECK FAIL: $*"
  exit 1
}

# FILE LIST
# The design's own files and the models of its macros and cells, then the reference model and the bench.
description="$design_root/designs/qam_top.json"
[ -f "$description" ] || fail "$description is missing"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$description" \
  | sed "s|^|$design_root/|" > "$out/files.f"
ls "$design_root"/rtl/models/*.sv "$design_root"/tb/cells/*.sv >> "$out/files.f"
echo "$root/tb/qam_model.sv" >> "$out/files.f"
echo "$root/tests/framing/framing_tb.sv" >> "$out/files.f"
while read -r file; do
  [ -f "$file" ] || fail "$file is missing"
done < "$out/files.f"

# RUNS
tests="idle in_align in_merge"
echo $tests | tr ' ' '\n' | xargs -P 3 -I TEST \
  timeout 600 "$root/tools/sim_four_state.sh" "$out/files.f" framing_tb "$out/TEST.log" +test=TEST || true

# VERDICT
# A run passes only when its last line is the bench's pass.
status=0
for test in $tests; do
  log="$out/$test.log"
  result=$(tail -1 "$log" 2>/dev/null || true)
  if [ "$result" = "BENCH PASS" ]; then
    echo "framing_tb +test=$test: BENCH PASS"
  else
    echo "framing_tb +test=$test: ${result:-no verdict}, see $log"
    grep -E "^(ERROR|at )" "$log" | head -8 | sed 's/^/  /'
    status=1
  fi
done
[ $status -eq 0 ] || fail "see $out"
echo "FRAMING CHECK PASS: logs in $out"
