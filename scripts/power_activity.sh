#!/bin/sh
# Usage: SIM_BUILD="..." scripts/power_activity.sh OUT TOP_NETLIST TILE_NETLIST
# Writes full.saif, merge.saif and idle.saif of the workload run on both levels' final netlists into OUT.
set -eu
[ $# -eq 3 ] || { echo "usage: scripts/power_activity.sh OUT TOP_NETLIST TILE_NETLIST"; exit 2; }
out=$1
top_netlist=$2
tile_netlist=$3
root=$(cd "$(dirname "$0")/.." && pwd)
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "POWER ACTIVITY FAIL: $*"
  exit 1
}

[ -n "${SIM_BUILD:-}" ] || fail "SIM_BUILD, the simulator's build command, is not set"
for netlist in "$top_netlist" "$tile_netlist"; do
  [ -s "$netlist" ] || fail "missing netlist $netlist"
done
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
# Zero-delay models of every cell that the netlists use, written from the typical Liberty.
python3 "$root/scripts/power_cells.py" --out "$out/cells.sv" "$top_netlist" "$tile_netlist" \
  --liberty $(ls "$library"/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib* | grep -v -e _250407 -e SRAM) \
  > "$out/cells.log" 2>&1 || fail "cell models, see $out/cells.log"

# BUILD
# The bench drives the final netlist of the top, which holds the eight tiles' final netlist and the SRAM models.
bench=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$root/designs/qam_top.json")
(cd "$root" && $SIM_BUILD --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --trace-saif \
  --trace-underscore --x-initial unique --x-assign unique -Itb --top-module power_top -Mdir "$out/obj" \
  -o power_sim $bench tests/power/power_top.sv rtl/models/*.sv "$out/cells.sv" "$top_netlist" "$tile_netlist") \
  > "$out/build.log" 2>&1 || fail "build, see $out/build.log"

# WINDOWS
# The workload run prints its windows as figures, so they follow the bench. The netlists must pass it too.
"$out/obj/power_sim" +test=workload +seed=1 > "$out/figures.log" 2>&1 || fail "workload run, see $out/figures.log"
grep -q "^BENCH PASS" "$out/figures.log" || fail "the workload run on the netlists did not pass, see $out/figures.log"
figure() {
  value=$(sed -n "s/^FIGURE $1 \([0-9]*\)$/\1/p" "$out/figures.log")
  [ -n "$value" ] || fail "no figure $1 in $out/figures.log"
  echo "$value"
}

# DUMPS
# The three windows run side by side. A dump opened during the run counts the time before it as low time, so
# each file is cut to its window.
pids=""
for window in full:full_load merge:merge_only idle:idle; do
  name=${window%%:*}
  stem=${window#*:}
  start=$(figure ${stem}_start_ns)
  end=$(figure ${stem}_end_ns)
  ( "$out/obj/power_sim" +test=workload +seed=1 +dump_file="$out/$name.run.saif" +dump_start_ns=$start \
      +dump_end_ns=$end > "$out/$name.log" 2>&1 \
    && python3 "$root/scripts/saif_window.py" --start-ns $start --end-ns $end "$out/$name.run.saif" \
      "$out/$name.saif" >> "$out/$name.log" 2>&1 \
    && rm "$out/$name.run.saif" ) &
  pids="$pids $!"
  echo "activity $name from $start to $end ns"
done
status=0
for pid in $pids; do
  wait $pid || status=1
done
[ $status -eq 0 ] || fail "a window run failed, see $out/*.log"
for name in full merge idle; do
  [ -s "$out/$name.saif" ] || fail "no activity in $out/$name.saif"
done
