#!/bin/bash
# SHA-256 of the synthesized netlist, the routed DEF, the final DEF and the hand-off netlist, so that a rebuild
# can be compared with a release byte for byte. The DEFs are written here from the saved databases: 5_route.odb
# (detailed routing and fill) and 6_final.odb (after the routed ECO). A missing file fails the script.
set -u
cd "$(dirname "$0")/.."
results=${CHECKSUM_RESULTS:-build/flow/results/asap7/cherimoya_tvc/base}
out=${CHECKSUM_OUT:-build/checksums}
views=${CHECKSUM_VIEWS:-build/views}
mkdir -p $out

for stage in 5_route 6_final; do
  [ -f $results/$stage.odb ] || { echo "CHECKSUM FAIL $results/$stage.odb not found"; exit 1; }
  rm -f $out/$stage.def
  cat > $out/write_def.tcl <<TCL
read_db $results/$stage.odb
write_def $out/$stage.def
TCL
  openroad -no_init -no_splash -exit $out/write_def.tcl > $out/write_def_$stage.log 2>&1
  [ -s $out/$stage.def ] || { echo "CHECKSUM FAIL no DEF written from $stage.odb, see $out/write_def_$stage.log"; exit 1; }
done

files="$results/1_2_yosys.v $out/5_route.def $out/6_final.def"
[ "${CHECKSUM_VIEWS_NETLIST:-1}" = 1 ] && files="$files $views/cherimoya_tvc.v"
for file in $files; do
  [ -f $file ] || { echo "CHECKSUM FAIL $file not found"; exit 1; }
done
sha256sum $files | tee $out/sha256.txt
