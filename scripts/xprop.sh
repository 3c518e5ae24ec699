#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus: "xprop.sh" checks, "xprop.sh selftest" must see it fail
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-check}
out=build/xprop
mkdir -p "$out"
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "xprop: $tool is not installed"; exit 1; }
done

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || { echo "xprop: kit cell models not found at $cells"; exit 1; }

# The self-test keeps the core reset inactive, so the control outputs never leave X
defines=()
[ "$mode" = selftest ] && defines=(-DXPROP_NO_CORE_RESET)

# -gspecify makes the clock gate's delayed timing-check nets copies of its pins
iverilog -g2012 -gspecify "${defines[@]}" -s cic_xprop_tb -o "$out/$mode.vvp" \
  $files rtl/macros/*.sv "$cells" tests/xprop/cic_xprop_tb.sv 2> "$out/$mode.build.log" || {
  cat "$out/$mode.build.log"; echo "xprop: build failed"; exit 1; }
vvp -n "$out/$mode.vvp" > "$out/$mode.log" 2>&1 || true
grep "^XPROP" "$out/$mode.log" || true

passed=0
grep -q "^XPROP PASS" "$out/$mode.log" && ! grep -q "^XPROP FAIL" "$out/$mode.log" && passed=1
failed=0
grep -q "^XPROP FAIL" "$out/$mode.log" && failed=1

if [ "$mode" = selftest ]; then
  [ "$failed" = 1 ] || { echo "xprop selftest: the check did not fail with the core reset held inactive"; exit 1; }
  echo "xprop selftest: the check fails as it must"
else
  [ "$passed" = 1 ] || { echo "xprop: FAILED (log in $out/$mode.log)"; exit 1; }
fi
