#!/bin/bash
set -u
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > build/ci/$name.log 2>&1; then
    echo "=== $name: PASS"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL (last lines of build/ci/$name.log)"
    tail -n 40 build/ci/$name.log
    failed=$((failed + 1))
  fi
}

# SOURCES AND BENCH
step model make model
step vectors make vectors-check
step bench make bench
step mutants make mutants NUM_CORES=8
grep -h "^figures\|^SIGNOFF\|survivor" build/ci/bench.log build/ci/mutants.log | head -20

# PROBES OF THE PASS-THROUGH FLAG
step probes make probes
grep -h "^PROBE" build/ci/probes.log

# FLOW THROUGH GLOBAL PLACEMENT
step place make place NUM_CORES=8
step floorplan make flow-check
step early make early
tail -n 3 build/ci/early.log

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
