#!/usr/bin/env bash
# Runs the tile testbench, which compares every vector on req_* with the model.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/tile_bench}
jobs=${JOBS:-2}
mkdir -p "$out"

files="rtl/clock_gate.sv rtl/best_select.sv rtl/patch_store.sv rtl/sad_array.sv rtl/tile_ctrl.sv"
files="$files rtl/window_shifter.sv rtl/window_store.sv rtl/qam_tile.sv"
printf '%s\n' $files tb/cells/*.sv tb/qam_model.sv tb/tile_tb.sv | sed "s#^#$root/#" > "$out/files.f"

verilator --binary --timing --build-jobs "$jobs" --top-module tile_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/obj" -f "$out/files.f" -o tile_tb > "$out/build.log" 2>&1

status=0
for test in random widest ties contention reset; do
  "$out/obj/tile_tb" +test=$test +seed=1 +period_ns=1.0 > "$out/$test.log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$test.log" | tail -1 || true)
  echo "tile_tb $test: ${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
