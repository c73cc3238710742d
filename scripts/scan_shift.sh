#!/bin/bash
set -u

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

# The chains are always traced in the database. The netlist simulated is written from it unless one is given.
repository=$(realpath "$(dirname "$0")/..")
odb=${1:-${SCAN_ODB:-$repository/build/flow/results/asap7/cherimoya_tvc/base/3_place.odb}}
given_netlist=${2:-${SCAN_NETLIST:-}}
[ -f "$odb" ] || fail "no database at $odb"
odb=$(realpath "$odb")
if [ -n "$given_netlist" ]; then
  [ -f "$given_netlist" ] || fail "no netlist at $given_netlist"
  given_netlist=$(realpath "$given_netlist")
fi

cd "$repository"
out=build/scan_shift
mkdir -p $out
rm -f $out/chains.txt $out/scan_shift.vvp $out/run.log

for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found on the PATH"
done
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
ls $kit_models/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no ASAP7 cell models in $kit_models"

# CHAIN TABLE AND NETLIST
if [ -n "$given_netlist" ]; then
  netlist=$given_netlist
  netlist_out=
else
  netlist=$out/netlist.v
  netlist_out=$netlist
  rm -f $netlist
fi
SCAN_ODB=$odb SCAN_TABLE=$out/chains.txt SCAN_NETLIST_OUT=$netlist_out timeout 900 \
  openroad -no_init -exit -threads 4 scripts/scan_chains.tcl > $out/chains.log 2>&1
status=$?
grep -E "^(Scan flops|chain)" $out/chains.log
[ $status -eq 0 ] || fail "chain trace failed (status $status): $(grep -m1 "Error" $out/chains.log)"
[ "$(wc -l < $out/chains.txt)" -eq 16 ] || fail "chain table $out/chains.txt does not hold 16 chains"
[ -s "$netlist" ] || fail "empty netlist $netlist"

# CELL MODELS
# The kit ships RVT models only, so the LVT and SLVT copies are renamed. Flop outputs get 10 ps of delay
# because the models have no timing, and a flop behind a clock gate or a clock buffer would otherwise see
# its clock a few delta cycles late and take the data of the same edge.
models=$out/cells
rm -rf $models
mkdir -p $models
for file in $kit_models/asap7sc7p5t_*.v; do
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.01 (\2, int_fwire_\3);/' \
        $file > $models/$(basename $file .v)_$vt.v
  done
done
grep -q "buf #0.01 (QN, int_fwire_IQN)" $models/*SEQ*_L.v || fail "flop output delay not applied to the cell models"

# BUILD
# The kit's own ICG model is used, so sim/ICGx1_ASAP7_75t_R.v stays out. Icarus ignores the specify blocks,
# and the only message allowed is its note about ifnone on edge-sensitive paths.
timeout 600 iverilog -g2012 -s scan_shift_tb -o $out/scan_shift.vvp tb/scan_shift_tb.sv $netlist $models/*.v \
  sim/fakeram*.v sim/fakeregfile*.v > $out/build.log 2>&1 ||
  fail "iverilog build error, see $out/build.log: $(grep -m1 -v 'sorry: ifnone' $out/build.log)"
unexpected=$(grep -v "sorry: ifnone with an edge-sensitive path is not supported" $out/build.log)
[ -z "$unexpected" ] || fail "unexpected iverilog message, see $out/build.log: $(echo "$unexpected" | head -n 1)"

# SHIFT
timeout 1800 vvp -n $out/scan_shift.vvp +chains=$out/chains.txt +margin=${SCAN_MARGIN:-128} > $out/run.log 2>&1
status=$?
grep -v "\$finish called" $out/run.log
[ $status -eq 0 ] || fail "vvp exited with status $status"

result=$(grep "^SCAN SHIFT " $out/run.log | tail -n 1)
case "$result" in
  "SCAN SHIFT PASS"*) exit 0 ;;
  "SCAN SHIFT FAIL"*) exit 1 ;;
  *) fail "no result line in $out/run.log" ;;
esac
