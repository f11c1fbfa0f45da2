#!/bin/sh
set -eu

if [ $# -lt 3 ]; then
  echo "usage: scripts/scan_shift.sh TOP OUT NETLIST [SUBBLOCK_NETLIST ...]"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
top=$1
out=$2
shift 2
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

for netlist in "$@"; do
  [ -f "$netlist" ] || fail "$netlist is missing"
done
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out"
rm -f "$out"/scan_shift_* "$out"/*.log

# CHAINS, BENCH FILES AND CELL MODELS
python3 "$root/tests/scan_shift/scan_chains.py" --top "$top" --out "$out" \
  --high "scan_en test_mode rst_n ring_rst_n" --models "$platform/verilog/stdcell" \
  --own-models "$(ls "$root"/tb/cells/*.sv)" --macros "fakeram7_64x256 fakeregfile_128x64" "$@" \
  || fail "the chain trace of $top failed"

# SIMULATION
# The bench comes first, so that its time scale also holds for the netlists, which have none.
iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" "$root/tests/scan_shift/scan_shift_tb.sv" \
  "$@" "$out/scan_shift_cells.v" $(cat "$out/scan_shift_models.f") "$root"/rtl/models/*.sv \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile, see $out/compile.log"; }
status=0
vvp -n "$out/scan_shift.vvp" > "$out/scan_shift.log" 2>&1 || status=$?
grep -E "^Chain|SCAN_SHIFT" "$out/scan_shift.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^SCAN_SHIFT PASS" "$out/scan_shift.log"; then
  fail "see $out/scan_shift.log"
fi
