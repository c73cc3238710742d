# deliberate test bug: one spare group is deleted from the placed database, so a tile of the grid that holds
# rows has no spares. The floorplan check must fail on spare_cells.
read_db build/flow/results/asap7/cherimoya_tvc/base/3_place.odb
set block [ord::get_db_block]
set nets [lmap net [$block getNets] { expr {[string match spare_05_08_* [$net getName]] ? $net : [continue]} }]
foreach net $nets {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_05_08_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "spare_group_removed: no cell of group 05_08 found"
}
foreach net $nets {
  odb::dbNet_destroy $net
}
write_db build/flow/results/asap7/cherimoya_tvc/base/3_place.odb
