#!/usr/bin/env bash
# make signoff: every level from its sources to GDS, signed off, then the
# project's own checks, in three phases. Each lane is a list of make targets run in order by run_steps.sh,
# with its log in build/checks/signoff/lanes.
set -u
cd "$(dirname "$0")/.."

checks=${CHECKS:-build/checks}
out=$checks/signoff
lanes=$out/lanes
step_timeout=${SIGNOFF_STEP_TIMEOUT:-14400}
mkdir -p "$lanes"
rm -f "$lanes"/*.log

# The bus plan names the commit that the layouts were built from. Sign-off
# renews runs/signoff.csv during the run, so the commit is read before it.
export BUS_COMMIT=${BUS_COMMIT:-$(git describe --always --dirty --abbrev=7)}

lane() {
  local name=$1
  shift
  scripts/run_steps.sh "$out" "$step_timeout" "$@" > "$lanes/$name.log" 2>&1
}

# 1. the slice to GDS with its views, which the top's layout reads
status=0
lane first slice || status=1

# 2. the slice's sign-off beside the top's layout
if [ $status -eq 0 ]; then
  lane slice signoff-slice & slice_lane=$!
  lane top top & top_lane=$!
  wait $slice_lane || status=1
  wait $top_lane || status=1

# 3. the top's sign-off, which reads the slice's report, then the checks
  lane last signoff-top bus-routes flat-timing flat-timing-1ghz slice-budgets bus-plan scan-sim xprop-sim check-targets || status=1
fi

cat "$lanes"/{first,slice,top,last}.log 2>/dev/null | grep -v ' passed, [0-9]* failed$'
passed=$(cat "$lanes"/*.log | grep -c '^PASS ')
failures=$(cat "$lanes"/*.log | grep -c '^FAIL ')
echo "$passed passed, $failures failed"
test $status -eq 0 -a "$failures" -eq 0
