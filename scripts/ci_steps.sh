#!/bin/bash
set -u
mkdir -p build/ci
rm -f build/ci/*.status

# Each step logs to build/ci/NAME.log and leaves its exit status and seconds in build/ci/NAME.status.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  "$@" > build/ci/$name.log 2>&1
  local code=$?
  echo "$code $((SECONDS - start))" > build/ci/$name.status
  if [ $code -eq 0 ]; then
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    echo "=== $name: FAIL after $((SECONDS - start)) s (last lines of build/ci/$name.log)"
    tail -n 40 build/ci/$name.log
  fi
  return $code
}

# SOURCES, BENCH AND PROBES
# These run beside the flow: the bench and mutants on four threads, the flow on ten.
sources() {
  step model make model
  step vectors make vectors-check
  step bench make bench
  step mutants make mutants NUM_CORES=4
  step probes make probes NUM_CORES=2
  grep -h "^figures\|^SIGNOFF\|survivor\|^PROBE" build/ci/bench.log build/ci/mutants.log build/ci/probes.log | head -20
}

# FLOW THROUGH GLOBAL PLACEMENT
# The floorplan check and the early run read the placed database, so they run only after placement. The stages'
# timing reports are left out (about four minutes), since the early run judges the placed database.
flow() {
  step place make place NUM_CORES=10 SKIP_REPORT_METRICS=1 || return 1
  step floorplan make flow-check
  step early make early
  tail -n 3 build/ci/early.log
}

sources > build/ci/sources.out 2>&1 &
sources_job=$!
flow > build/ci/flow.out 2>&1 &
flow_job=$!
wait $sources_job $flow_job
cat build/ci/sources.out build/ci/flow.out

# SUMMARY
# A step that never ran (placement failed first) has no status file and counts as failed.
passed=0
failed=0
for name in model vectors bench mutants probes place floorplan early; do
  if [ "$(cut -d ' ' -f 1 build/ci/$name.status 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -f build/ci/$name.status ] || echo "=== $name: FAIL (not run)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
