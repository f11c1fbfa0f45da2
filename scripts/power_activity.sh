#!/bin/sh
# Usage: scripts/power_activity.sh OUT
# Writes full.saif, merge.saif and idle.saif of the workload run into OUT.
set -eu
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

fail() {
  echo "POWER ACTIVITY FAIL: $*"
  exit 1
}

# BUILD
files=$(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
  "$root/designs/qam_top.json")
(cd "$root" && verilator --binary --timing -Wno-fatal --trace-saif --trace-underscore -Irtl -Itb \
  --top-module power_top -Mdir "$out/obj" -o power_sim $files rtl/models/*.sv tb/cells/*.sv tests/power/power_top.sv) \
  > "$out/build.log" 2>&1 || fail "build, see $out/build.log"

# WINDOWS
# The workload run prints its windows as figures, so they follow the bench.
"$out/obj/power_sim" +test=workload +seed=1 > "$out/figures.log" 2>&1 || fail "workload run, see $out/figures.log"
figure() {
  value=$(sed -n "s/^FIGURE $1 \([0-9]*\)$/\1/p" "$out/figures.log")
  [ -n "$value" ] || fail "no figure $1 in $out/figures.log"
  echo "$value"
}

# DUMPS
for window in full:full_load merge:merge_only idle:idle; do
  name=${window%%:*}
  stem=${window#*:}
  start=$(figure ${stem}_start_ns)
  end=$(figure ${stem}_end_ns)
  "$out/obj/power_sim" +test=workload +seed=1 +dump_file="$out/$name.saif" +dump_start_ns=$start \
    +dump_end_ns=$end > "$out/$name.log" 2>&1 || fail "$name window, see $out/$name.log"
  [ -s "$out/$name.saif" ] || fail "no activity in $out/$name.saif"
  echo "activity $name from $start to $end ns"
done
