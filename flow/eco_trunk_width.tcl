# TRUNK WIDTH ON M7
# The trunk's non-default rule (clock_tree.tcl) doubles the width on M7, and the deck forbids an M7 wire whose
# width is an even multiple of the layer's minimum (M7.W.3): each end of such a wire is a marker. The trunk runs on
# M4 to M6 and crosses M7 only in short jogs (r28: one of 0.26 um on clk_branch_1_0_net, two markers), so after
# routing the rule's M7 width goes back to the layer's own. Wires keep their centre lines and the double spacing
# that the router gave them, so no spacing gets smaller and no connection changes.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "eco_trunk_width: no non-default rule clock_trunk in 6_final.odb"
}
set layer [[[ord::get_db] getTech] findLayer M7]
set layer_rule [$rule getLayerRule $layer]
if {$layer_rule eq "NULL"} {
  error "eco_trunk_width: clock_trunk has no M7 rule"
}
set trunk_nets [lmap net [$block getNets] { expr {[$net getNonDefaultRule] eq $rule ? [$net getName] : [continue]} }]
if {![llength $trunk_nets]} {
  error "eco_trunk_width: no net carries clock_trunk"
}
set width [$layer getWidth]
set before [$layer_rule getWidth]
if {$before == $width} {
  puts "eco_trunk_width: clock_trunk already has M7's own width, $width dbu, on [llength $trunk_nets] nets"
} else {
  $layer_rule setWidth $width
  puts "eco_trunk_width: clock_trunk M7 width $before -> $width dbu on [llength $trunk_nets] nets"
  source $::env(FLOW_CONSTRAINTS_DIR)/eco_write.tcl
}
