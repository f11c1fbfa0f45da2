#!/usr/bin/env bash
# Runs the top testbench with the tile built at CANDIDATES 2, 4 and 8.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/bench/param}
jobs=${JOBS:-2}
status=0

for candidates in ${CANDIDATES_LIST:-2 4 8}; do
  work=$out/c$candidates
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/rtl"

  # Only the copy's default changes, so the testbench still overrides nothing.
  sed -i -E "s/(parameter[[:space:]]+int[[:space:]]+CANDIDATES[[:space:]]*=[[:space:]]*)[0-9]+/\1$candidates/" "$work/rtl/qam_tile.sv"
  grep -q "CANDIDATES *= *$candidates" "$work/rtl/qam_tile.sv"

  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/qam_top.json" | sed "s#^rtl/#$work/rtl/#" > "$work/files.f"
  ls "$work"/rtl/models/*.sv "$root"/tb/cells/*.sv >> "$work/files.f" 2>/dev/null || true
  printf '%s\n' "$root/tb/qam_model.sv" "$root/tb/qam_tb.sv" >> "$work/files.f"

  verilator --binary --timing --build-jobs "$jobs" --top-module qam_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Mdir "$work/obj" -f "$work/files.f" -o qam_tb > "$work/build.log" 2>&1

  for test in workload edge; do
    (cd "$root" && "$work/obj/qam_tb" +test=$test +seed=1 +period_ns=1.0) > "$work/$test.log" 2>&1 || true
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/$test.log" | tail -1)
    figures=$(grep -E '^FIGURE (input_stall_cycles|align_cycles_max|handoff_cycles_max|vector_max)' "$work/$test.log" \
      | awk '{printf "%s=%s ", $2, $3}')
    echo "CANDIDATES $candidates $test: ${verdict:-no verdict} $figures"
    [ "$verdict" = "BENCH PASS" ] || status=1
  done
done

exit $status
