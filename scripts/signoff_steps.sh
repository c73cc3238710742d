#!/bin/bash
set -u
cd "$(dirname "$0")/.."
cores=${NUM_CORES:-8}
results=build/flow/results/asap7/cherimoya_tvc/base
mkdir -p build/full
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > build/full/$name.log 2>&1; then
    echo "=== $name: PASS"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL (last lines of build/full/$name.log)"
    tail -n 20 build/full/$name.log
    failed=$((failed + 1))
  fi
}

# FLOW TO GDS
step flow make gds NUM_CORES=$cores
step final_timing make final-timing NUM_CORES=$cores

# HAND-OFF VIEWS
# The views are written one corner a session and take most of an hour, so they are built beside the sign-off
# run and judged at the end.
rm -f build/full/views.status build/full/views_check.status
(
  make views NUM_CORES=2 > build/full/views.log 2>&1
  echo $? > build/full/views.status
  make views-check NUM_CORES=2 > build/full/views_check.log 2>&1
  echo $? > build/full/views_check.status
) &
views_job=$!

# SIGN-OFF COMMAND
# The bump table is written from this run's floorplan, so a changed grid shows as a change to the committed file.
# A release run writes its record (runs/signoff.csv), which the commit of the release carries; RECORD=0 judges a
# rebuild against the committed record instead.
step power_sources make power-sources
if [ "${RECORD:-1}" = 1 ]; then
  step signoff signoff run signoff/cherimoya_tvc.toml -j $cores --record --out build/signoff/full
else
  step signoff signoff run signoff/cherimoya_tvc.toml -j $cores --out build/signoff/full
fi
tail -n 3 build/full/signoff.log

# OWN CHECKS
step floorplan make flow-check NUM_CORES=$cores
step floorplan_final make flow-check FLOW_CHECK_ODB=$results/6_final.odb \
  FLOW_CHECK_LOG=$PWD/build/full/check_floorplan_final.log NUM_CORES=$cores
step fanout make fanout-check NUM_CORES=$cores
step clock_tree make clock-report CLOCK_REPORT_STAGE=6_final NUM_CORES=$cores
step slvt_share make slvt-share SLVT_SHARE_STAGE=6_final
# A report for the run record (macro clock gates: arrivals, enable slack, hold on macro inputs); it fails only
# when it cannot be read.
step macro_gates make macro-gates MACRO_GATES_STAGE=6_final
step scan_shift scripts/scan_shift.sh $results/6_final.odb
step four_state scripts/four_state.sh
grep -h "^PASS\|^FAIL\|SCAN SHIFT\|FOUR-STATE" build/full/clock_tree.log build/full/slvt_share.log \
  build/full/scan_shift.log build/full/four_state.log

wait $views_job
for name in views views_check; do
  if [ "$(cat build/full/$name.status 2>/dev/null)" = 0 ]; then
    echo "=== $name: PASS"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL (last lines of build/full/$name.log)"
    tail -n 20 build/full/$name.log
    failed=$((failed + 1))
  fi
done
grep -h "^PASS\|^FAIL" build/full/views_check.log

# CHECKSUMS
# SHA-256 of the synthesized netlist, the routed and final DEFs and the hand-off netlist, for the release record.
step checksums scripts/checksums.sh
cat build/checksums/sha256.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
