# deliberate test bug: one spare flop in the final database is swapped for its SLVT twin, a threshold the routed
# hold ECO never gives a spare flop. The floorplan check on the final database must fail on spare_cells.
read_db build/flow/results/asap7/cherimoya_tvc/base/6_final.odb
set inst [[ord::get_db_block] findInst spare_05_08_flop]
if {$inst eq "NULL"} {
  error "spare_flop_slvt: spare_05_08_flop not found"
}
set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
if {$twin eq "NULL"} {
  error "spare_flop_slvt: no SDFHx1_ASAP7_75t_SL master"
}
$inst swapMaster $twin
write_db build/flow/results/asap7/cherimoya_tvc/base/6_final.odb
