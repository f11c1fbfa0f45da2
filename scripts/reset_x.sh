#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
design_root=$(cd "${1:-$root}" && pwd)
out=${2:-$root/build/reset_x}
mkdir -p "$out"

# FILE LIST
# The design's own files, the simulation models of its macros and cells, then the bench.
description="$design_root/designs/${DESIGN:-qam_top}.json"
if [ ! -f "$description" ]; then
  echo "RESET_X FAIL: $description is missing"
  exit 1
fi
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$description" \
  | sed "s|^|$design_root/|" > "$out/files.f"
ls "$design_root"/rtl/models/*.sv "$design_root"/tb/cells/*.sv >> "$out/files.f"
echo "$root/tests/reset_x/tile_port_check.sv" >> "$out/files.f"
echo "$root/tests/reset_x/reset_x_tb.sv" >> "$out/files.f"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "RESET_X FAIL: $file is missing"
    exit 1
  fi
done < "$out/files.f"

# RUN
status=0
"$root/tools/sim_four_state.sh" "$out/files.f" reset_x_tb "$out/reset_x.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "RESET_X PASS" "$out/reset_x.log"; then
  grep -E "RESET_X|^X on|rror" "$out/reset_x.log" | head -40
  echo "RESET_X FAIL: see $out/reset_x.log"
  exit 1
fi
grep "RESET_X PASS" "$out/reset_x.log"
