#!/usr/bin/env bash
# make signoff: every level from its sources to GDS, with the ECO where the
# revision has one, signed off, then the project's own checks, in three
# phases. Each lane is a list of make targets run in order by run_steps.sh,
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

# The release's layouts are always built from the frozen flow. The ECO
# revision then patches the routed slice and merges the top again with it.
revision=${REVISION:-eco}
case $revision in
  eco)
    slice_steps="eco-patch eco-slice signoff-slice"
    last_steps="eco-top signoff-top" ;;
  release)
    slice_steps="signoff-slice"
    last_steps="signoff-top" ;;
  *)
    echo "FAIL signoff_run: REVISION is release or eco, not $revision"
    exit 1 ;;
esac
export REVISION=$revision

# 1. the slice to GDS with its views, which the top's layout reads
status=0
lane first slice || status=1

# 2. the slice's ECO and sign-off beside the top's layout
if [ $status -eq 0 ]; then
  lane slice $slice_steps & slice_lane=$!
  lane top top & top_lane=$!
  wait $slice_lane || status=1
  wait $top_lane || status=1

# 3. the top's sign-off, which reads the slice's report, then the checks
  lane last $last_steps bus-routes flat-timing slice-budgets bus-plan scan-sim xprop-sim check-targets || status=1
fi

cat "$lanes"/{first,slice,top,last}.log 2>/dev/null | grep -v ' passed, [0-9]* failed$'
passed=$(cat "$lanes"/*.log | grep -c '^PASS ')
failures=$(cat "$lanes"/*.log | grep -c '^FAIL ')
echo "$passed passed, $failures failed"
test $status -eq 0 -a "$failures" -eq 0
