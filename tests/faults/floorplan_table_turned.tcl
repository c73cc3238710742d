# deliberate test bug: the silhouette table is turned from MX to R0 in the placed database, against the floorplan
# rule that it faces the east edge mirrored. The floorplan check must fail on macro_silhouette_table.
read_db build/flow/results/asap7/cherimoya_tvc/base/3_place.odb
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    incr turned
  }
}
if {$turned != 1} {
  error "floorplan_table_turned: $turned silhouette tables found"
}
write_db build/flow/results/asap7/cherimoya_tvc/base/3_place.odb
