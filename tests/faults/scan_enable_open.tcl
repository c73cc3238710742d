# deliberate test bug: the scan enable pin of one scan flop in the final database is cut from scan_en and left on a
# net of its own with no driver, so that flop does not shift. The scan shift check must fail.
read_db build/flow/results/asap7/cherimoya_tvc/base/6_final.odb
set block [ord::get_db_block]
set flop [$block findInst {u_coord.u_coord.u_points.degenerate_u$_DFF_P_}]
if {$flop eq "NULL"} {
  error "scan_enable_open: no degenerate_u flop"
}
set se [$flop findITerm SE]
$se disconnect
$se connect [odb::dbNet_create $block fault_open_scan_enable]
write_db build/flow/results/asap7/cherimoya_tvc/base/6_final.odb
