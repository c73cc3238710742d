source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_CONSTRAINTS_DIR)/views_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/cherimoya_tvc_$corner.spef

# CONSTRAINTS OF THE MODEL
# No derates are set here, because write_timing_model leaves the functional constraints' derates out of its arcs
# (input arcs at the slow corner agreed to 0.01 ps without them, and were 14 to 30 ps apart with them).
source $::env(VIEWS_TIMING_CONTEXT)

# PORT SLACK
set rows [views_port_slacks]
set file [open $::env(VIEWS_TIMING_FLAT) w]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
puts "flat: [llength $rows] port checks written"
