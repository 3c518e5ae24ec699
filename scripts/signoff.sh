#!/usr/bin/env bash
# Whole sign-off of every configuration: the signoff command on each, our own checks, then the views.
# An own check that fails is accepted only where signoff/pending lists its key.
set -uo pipefail
cd "$(dirname "$0")/.."

own=build/signoff/own
configurations=(cic cic_eco cic_tall)
cores=${SIGNOFF_CORES:-5}
declare -A pids
mkdir -p "$own"

# Sign-off of every configuration side by side, each into its own folder
for name in "${configurations[@]}"; do
  echo "== signoff run signoff/$name.toml"
  signoff run "signoff/$name.toml" -j "$cores" --out "build/signoff/$name" ${SIGNOFF_ARGS:-} > "$own/signoff_$name.log" 2>&1 &
  pids[$name]=$!
done
signoff_failed=0
for name in "${configurations[@]}"; do
  wait "${pids[$name]}"
  status=$?
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$own/signoff_$name.log" | tail -1)
  echo "   $name: ${verdict:-no verdict} (exit $status), log $own/signoff_$name.log"
  [ "$status" -eq 0 ] || signoff_failed=$((signoff_failed + 1))
done

# Own checks, each to its own log: the base's, then the production ECO's
# limits and the base's floorplan and scan shift checks on the ECO, then
# the derivative's
keys=(scan_shift four_state gating clock_tree floorplan_final eco_changes eco_hold eco_floorplan eco_scan_shift views
  tall_scan_shift tall_clock_tree tall_floorplan tall_views)
declare -A targets=(
  [scan_shift]=scan-shift-final
  [four_state]=xprop
  [gating]=gating
  [clock_tree]=clock-check
  [floorplan_final]=check-final
  [eco_changes]="prod-limits PROD_LIMITS=changes"
  [eco_hold]="prod-limits PROD_LIMITS=hold"
  [eco_floorplan]=prod-floorplan
  [eco_scan_shift]=prod-scan-shift
  [views]=views-check
  [tall_scan_shift]=tall-scan-shift-final
  [tall_clock_tree]=tall-clock-check
  [tall_floorplan]=tall-check-final
  [tall_views]=tall-views-check
)
# The clock checks read the extraction that sign-off has just made, never
# placement estimates
export CLOCK_CHECK_EXTRACTED=1
failed=0
for key in "${keys[@]}"; do
  start=$SECONDS
  pending=no
  grep -Eq "^$key[[:space:]]" signoff/pending 2>/dev/null && pending=yes
  if make --no-print-directory ${targets[$key]} > "$own/$key.log" 2>&1; then
    echo "== $key: pass in $((SECONDS - start)) s"
    # A pending row under which nothing fails must be removed
    if [ $pending = yes ]; then
      echo "   but signoff/pending still lists $key"
      failed=$((failed + 1))
    fi
  elif [ $pending = yes ]; then
    echo "== $key: FAIL, pending in signoff/pending, log $own/$key.log"
  else
    echo "== $key: FAIL in $((SECONDS - start)) s, log $own/$key.log"
    tail -n 15 "$own/$key.log" | sed 's/^/   | /'
    failed=$((failed + 1))
  fi
done

echo "signoff: $signoff_failed of ${#configurations[@]} runs failed; own checks: $failed failed outside signoff/pending"
[ "$signoff_failed" -eq 0 ] && [ "$failed" -eq 0 ]
