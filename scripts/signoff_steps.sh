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
# Release 1.3 is judged against its committed record (r17), which is not written again.
step power_sources make power-sources
step signoff signoff run signoff/cherimoya_tvc.toml -j $cores --out build/signoff/full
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

# PASS-THROUGH ECO
# Release 1.3.1 is built on release 1.3's final database in a flow variant of its own and judged by its own
# configuration, which records its figures. Its views are built beside the checks, as the base's are.
eco=$PWD/build/flow/results/asap7/cherimoya_tvc/pass_through
step eco_layout make eco-pass-through NUM_CORES=$cores
rm -f build/full/eco_views.status build/full/eco_views_check.status
(
  make eco-views NUM_CORES=2 > build/full/eco_views.log 2>&1
  echo $? > build/full/eco_views.status
  make eco-views-check NUM_CORES=2 > build/full/eco_views_check.log 2>&1
  echo $? > build/full/eco_views_check.status
) &
eco_views_job=$!
step eco_timing make eco-timing NUM_CORES=$cores
step eco_signoff signoff run signoff/cherimoya_tvc_pass_through.toml -j $cores --record --out build/signoff/eco_full
tail -n 3 build/full/eco_signoff.log
step eco_clock_tree make clock-report CLOCK_REPORT_ODB=$eco/6_final.odb CLOCK_REPORT_STAGE=eco_6_final NUM_CORES=$cores
step eco_scan_shift scripts/scan_shift.sh $eco/6_final.odb
step eco_floorplan make flow-check FLOW_CHECK_ODB=$eco/6_final.odb FLOW_CHECK_LOG=$PWD/build/full/check_floorplan_eco.log \
  NUM_CORES=$cores
step eco_four_state env FOUR_STATE_SOURCE=build/eco/pass_through FOUR_STATE_OUT=build/four_state_eco scripts/four_state.sh
grep -h "^eco_path\|^base\|^pass_through\|^PASS\|^FAIL\|SCAN SHIFT\|FOUR-STATE" build/full/eco_timing.log \
  build/full/eco_clock_tree.log build/full/eco_scan_shift.log build/full/eco_four_state.log

wait $views_job $eco_views_job
for name in views views_check eco_views eco_views_check; do
  if [ "$(cat build/full/$name.status 2>/dev/null)" = 0 ]; then
    echo "=== $name: PASS"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL (last lines of build/full/$name.log)"
    tail -n 20 build/full/$name.log
    failed=$((failed + 1))
  fi
done
grep -h "^PASS\|^FAIL" build/full/views_check.log build/full/eco_views_check.log

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
