source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_CONSTRAINTS_DIR)/views_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env(VIEWS_DIR)/cherimoya_tvc_$corner.spef
read_spef $spef

# SIGN-OFF CONSTRAINTS
# The functional constraints as the sign-off timing session reads them: clocks propagated, uncertainty, the OCV
# derates and the output loads. Driving cells are left out, as for the models, whose arcs start at an ideal edge.
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(FLOW_CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# PORTS OF THE MODEL
source $::env(VIEWS_TIMING_CONTEXT)

# The port budgets timed the block before the loads were set, and the reduced parasitics keep the loads they
# were made with.
read_spef $spef

# PORT SLACK
set rows [views_port_slacks]
set file [open $::env(VIEWS_TIMING_FLAT) w]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
puts "flat: [llength $rows] port checks written"
