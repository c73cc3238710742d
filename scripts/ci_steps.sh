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
grep -h "^SIGNOFF\|FAIL\|FIGURE" build/signoff/bench/*.log 2>/dev/null | head -20

# FLOW THROUGH GLOBAL PLACEMENT
step place make place
step floorplan make flow-check
step early make early
tail -n 3 build/ci/early.log

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
