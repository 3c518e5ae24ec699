#!/usr/bin/env bash
# Runs one Murphi model: run_model.sh MODEL RUN EXPECT [CONSTANT=VALUE ...]
#   MODEL   model file name without .m, under model/murphi
#   RUN     name of this run, for the files under build/murphi
#   EXPECT  "pass", or part of the text of the property or assertion that must fail
set -euo pipefail
cd "$(dirname "$0")/../.."

model=$1
run=$2
expect=$3
shift 3

out=build/murphi
threads=2
limit=300
mkdir -p "$out"
for tool in rumur gcc timeout; do
  command -v "$tool" >/dev/null || { echo "model: $tool is not installed (rumur is Debian package rumur)"; exit 1; }
done

# constants are overridden in place, so every run is one self-contained file
source=model/murphi/$model.m
[ -f "$source" ] || { echo "model: no $source"; exit 1; }
cp "$source" "$out/$run.m"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $name: " "$out/$run.m" || { echo "model: $model has no constant $name"; exit 1; }
  sed -i "s/^  $name: .*;/  $name: $value;/" "$out/$run.m"
done

# Symmetry reduction renames the flows along a trace. MODEL_PLAIN=1 numbers them plainly, for
# a readable counterexample at the cost of about twice the states.
[ -z "${MODEL_PLAIN:-}" ] || sed -i 's/scalarset(FLOWS)/0..FLOWS-1/' "$out/$run.m"

rumur --threads "$threads" --deadlock-detection stuck --colour off \
  --output "$out/$run.c" "$out/$run.m" > "$out/$run.rumur.log" 2>&1 || {
  cat "$out/$run.rumur.log"; echo "model: rumur failed on $run"; exit 1; }
gcc -O2 -mcx16 -pthread -o "$out/$run" "$out/$run.c" 2> "$out/$run.gcc.log" || {
  cat "$out/$run.gcc.log"; echo "model: gcc failed on $run"; exit 1; }

status=0
timeout "$limit" "$out/$run" > "$out/$run.log" 2>&1 || status=$?
[ "$status" = 124 ] && { echo "model: $run ran past $limit s"; exit 1; }

explored=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s" "$out/$run.log" | tail -1 | xargs || true)
[ -n "$explored" ] || { tail -20 "$out/$run.log"; echo "model: $run printed no state count"; exit 1; }

# the counterexample without unset fields, for the test cases
sed -n '/error trace for the error/,$p' "$out/$run.log" | grep -v -e ':Undefined$' -e '^-*$' -e '^$' \
  > "$out/$run.trace" || true

if grep -q "No error found" "$out/$run.log"; then
  [ "$status" = 0 ] || { echo "model: $run exited with $status"; exit 1; }
  result=pass
else
  result=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$out/$run.log")
  [ -n "$result" ] || { tail -20 "$out/$run.log"; echo "model: $run failed without a trace"; exit 1; }
fi

if [ "$result" = pass ]; then
  printf '%-30s %-15s %s\n' "$run" pass "$explored"
else
  printf '%-30s %-15s %s\n    %s\n' "$run" counterexample "$explored" "$result"
fi
if [ "$expect" = pass ]; then
  [ "$result" = pass ] || { echo "model: $run must pass (trace in $out/$run.trace)"; exit 1; }
else
  [[ "$result" == *"$expect"* ]] || { echo "model: $run must fail on \"$expect\""; exit 1; }
fi
