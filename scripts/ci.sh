#!/usr/bin/env bash
# Runs the CI steps in order, each to its own log, and prints a pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "   FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

for target in "$@"; do
  step "$target" make --no-print-directory "$target"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
