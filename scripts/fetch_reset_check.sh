#!/bin/sh
# Usage: scripts/fetch_reset_check.sh OUT
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/fetch_reset_check}
current=$root/rtl
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "FETCH RESET CHECK FAIL: $*"
  exit 1
}

# RELEASE 1.1 RTL
# The window fetch of release 1.1, which served a tile's request while that tile was in reset, is rebuilt from
# the RTL by the reverse of its change.
release_1_1=$out/release_1_1/rtl
mkdir -p "$release_1_1"
cp "$root"/rtl/*.sv "$release_1_1"/
patch -s -d "$out/release_1_1" -p1 < "$root/tests/cases/fetch_reset/release_1_1.patch" \
  || fail "the release 1.1 patch does not apply to rtl/"

# FILE LISTS
# The design's files from one RTL folder, the macro and cell models, then the bench.
file_list() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/qam_top.json" \
    | sed "s|^rtl/|$1/|" > "$3"
  ls "$root"/rtl/models/*.sv "$root"/tb/cells/*.sv >> "$3"
  echo "$root/tb/qam_model.sv" >> "$3"
  echo "$root/tb/$2.sv" >> "$3"
  while read -r file; do
    [ -f "$file" ] || fail "$file is missing"
  done < "$3"
}

for bench in fetch_reset_tb fetch_reset_top_tb; do
  file_list "$current" $bench "$out/current.$bench.f"
  file_list "$release_1_1" $bench "$out/release_1_1.$bench.f"
done

# RUNS
runs="current:fetch_reset_tb: release_1_1:fetch_reset_tb:"
for test in abort reset; do
  runs="$runs current:fetch_reset_top_tb:$test release_1_1:fetch_reset_top_tb:$test"
done
echo $runs | tr ' ' '\n' | xargs -P 2 -I RUN sh -c '
  design=${1%%:*}; rest=${1#*:}; bench=${rest%%:*}; test=${rest#*:}
  "$2/tools/sim_four_state.sh" "$3/$design.$bench.f" "$bench" "$3/$design.$bench${test:+.$test}.log" ${test:++test=$test} || true
' run RUN "$root" "$out"

# VERDICT
# The unit bench must pass on the RTL and fail on release 1.1's by a refused request that was served, having
# run to its end. The top bench must pass on both.
status=0
for run in $runs; do
  design=${run%%:*}
  rest=${run#*:}
  bench=${rest%%:*}
  test=${rest#*:}
  log="$out/$design.$bench${test:+.$test}.log"
  result=$(tail -1 "$log" 2>/dev/null | grep -E "^BENCH (PASS|FAIL)$" || echo "no verdict")
  want="BENCH PASS"
  if [ "$design:$bench" = "release_1_1:fetch_reset_tb" ]; then
    want="BENCH FAIL by refused requests served"
    if [ "$result" = "BENCH FAIL" ]; then
      served=$(grep -c "REFUSED REQUEST SERVED" "$log" || true)
      others=$(grep "^ERROR" "$log" | grep -vc "REFUSED REQUEST SERVED" || true)
      result="BENCH FAIL, $served refused requests served, $others other errors"
      [ "$served" -gt 0 ] && [ "$others" -eq 0 ] || status=1
    else
      status=1
    fi
  elif [ "$result" != "$want" ]; then
    status=1
  fi
  echo "$bench${test:+ +test=$test} on the $([ "$design" = current ] && echo current || echo "release 1.1") RTL: $result (expected $want)"
done
[ $status -eq 0 ] || fail "see $out"
echo "FETCH RESET CHECK PASS: logs in $out"
