#!/usr/bin/env bash
# Macro clock gating check in Verilator: "gating.sh" checks the RTL, "gating.sh selftest" must see it fail on a free-running gate
set -euo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-check}
out=build/gating
tests=(workload reset_core)
mkdir -p "$out"
for tool in verilator make python3 sha256sum timeout; do
  command -v "$tool" >/dev/null || { echo "GATING FAIL: $tool is not installed"; exit 1; }
done

# zero-delay clock gate model from the scan check's cell models
cells=tests/scan/asap7_cells.v
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$cells" > "$out/icg_cell.v" 2>/dev/null || true
grep -q '^endmodule' "$out/icg_cell.v" || { echo "GATING FAIL: no ICGx1_ASAP7_75t_R model in $cells"; exit 1; }

# The bench's initial block becomes one C++ function of some 60 MB, which takes half an
# hour to compile with -O1 and three minutes without, so the model is built unoptimised.
options=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY
  --x-initial unique --x-assign unique --output-split-cfuncs 1000
  --cc --exe --main --build -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE="
  -o gating --top-module cic_gating_tb)

# Build the monitor on one copy of the RTL and run every test; the reason for a failure goes to $verdict
check() {
  local name=$1 rtl=$2
  local dir=$out/$name
  local design bench sources stamp test log
  verdict=pass
  mkdir -p "$dir"

  design=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' "$rtl") &&
  bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || {
    verdict="file lists not read from design.json"
    return
  }
  sources=("$out/icg_cell.v" "$rtl"/macros/*.sv $design $bench tests/gating/cic_gating_tb.sv)

  # An unchanged build is reused, because the compile takes minutes and the runs seconds
  stamp=$( { printf '%s\n' "${options[@]}" "${sources[@]}"; cat "${sources[@]}"; } | sha256sum | cut -d' ' -f1) || {
    verdict="a source file of $name is missing"
    return
  }
  if [ -x "$dir/obj/gating" ] && [ "$(cat "$dir/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "$name: build unchanged, reused"
  else
    rm -rf "$dir/obj" "$dir/stamp"
    if ! verilator "${options[@]}" --Mdir "$dir/obj" "${sources[@]}" > "$dir/build.log" 2>&1; then
      verdict="build failed on $rtl, log in $dir/build.log"
      return
    fi
    echo "$stamp" > "$dir/stamp"
  fi

  for test in "${tests[@]}"; do
    log=$dir/$test.log
    rm -f "$log"
    timeout 600 "$dir/obj/gating" +verilator+seed+1 +test="$test" +period_ns=0.941 > "$log" 2>&1 || true
    grep -E '^(GATING ERROR|gating run|gating longest|gating shift)' "$log" | awk -v name="$name" '/^GATING ERROR/ && ++errors > 3 {next} {print name ": " $0}' || true
    if ! grep -Eq "^gating run $test: (pass|fail)" "$log"; then
      verdict="no result line from test $test on $rtl, log in $log"
    elif ! grep -q "^gating run $test: pass" "$log" && [ "$verdict" = pass ]; then
      verdict="test $test failed on $rtl, log in $log"
    fi
  done
}

if [ "$mode" = selftest ]; then
  python3 tests/cases/gating_free_read_gate.py --out "$out/free_read_gate_rtl"
  check free_read_gate "$out/free_read_gate_rtl"
  expected="gradient store read: 1 clock edges in a cycle with enable 0 and scan_en 0"
  if [ "$verdict" = pass ]; then
    echo "GATING SELFTEST FAIL: the check passed with the gradient store read gate free-running"
    exit 1
  fi
  if ! grep -qF "$expected" "$out/free_read_gate/workload.log"; then
    echo "GATING SELFTEST FAIL: the check failed without \"$expected\" ($verdict)"
    exit 1
  fi
  check design rtl
  if [ "$verdict" != pass ]; then
    echo "GATING SELFTEST FAIL: the unmodified design fails ($verdict)"
    exit 1
  fi
  echo "GATING SELFTEST PASS: the check fails with the gradient store read gate free-running and passes the design"
else
  check design rtl
  if [ "$verdict" != pass ]; then
    echo "GATING FAIL: $verdict"
    exit 1
  fi
  shift_note=""
  grep -q "^gating shift mode not covered" "$out"/design/*.log && shift_note=", shift mode not covered"
  echo "GATING PASS: ${#tests[@]} tests (${tests[*]}), 24 macro clock pins checked every core cycle$shift_note"
fi
