#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# The sources default to the project's own; FOUR_STATE_SOURCE names another copy of them.
source=${FOUR_STATE_SOURCE:-.}
out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p $out

fail() {
  echo "FOUR-STATE FAIL $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found on the PATH"
done

# BUILD
# Icarus warns that always_* blocks with constant part selects are sensitive to the whole vector. That is
# only pessimistic, so these lines are let through and any other message stops the run.
rm -f $out/four_state.vvp
iverilog -g2012 -s four_state_tb -o $out/four_state.vvp $source/tb/four_state_tb.sv $source/rtl/*.sv $source/sim/*.v > $out/build.log 2>&1 ||
  fail "iverilog build error, see $out/build.log: $(grep -v 'sorry: constant selects' $out/build.log | head -n 1)"
unexpected=$(grep -v "sorry: constant selects in always_\* processes are not" $out/build.log)
[ -z "$unexpected" ] || fail "unexpected iverilog message, see $out/build.log: $(echo "$unexpected" | head -n 1)"

# RUN
timeout 300 vvp -n $out/four_state.vvp "$@" > $out/run.log 2>&1
status=$?
grep -v "\$finish called" $out/run.log
[ $status -eq 0 ] || fail "vvp exited with status $status"

result=$(grep "^FOUR-STATE " $out/run.log | tail -n 1)
case "$result" in
  "FOUR-STATE PASS"*) exit 0 ;;
  "FOUR-STATE FAIL"*) exit 1 ;;
  *) fail "no result line in $out/run.log" ;;
esac
