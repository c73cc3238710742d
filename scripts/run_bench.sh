#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=build/sim
mkdir -p $out
runs=${*:-frames backpressure tile_miss workload reset_core reset_host reset_both geometry peaks silhouette tracking tile_errors}

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module cherimoya_tvc_tb \
  -Mdir $out/obj tb/*.sv rtl/*.sv sim/*.v > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

passed=0
failed=0
for run in $runs; do
  $out/obj/Vcherimoya_tvc_tb +test=$run +period_ns=0.889 > $out/$run.log 2>&1
  if grep -v "^- " $out/$run.log | tail -n 1 | grep -q "^BENCH PASS"; then
    passed=$((passed + 1))
    echo "PASS $run $(grep FIGURE $out/$run.log | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $run: $(grep -m1 -iE "mismatch|error|fail|expected" $out/$run.log)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
