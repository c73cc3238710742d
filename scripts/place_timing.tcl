source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

estimate_parasitics -placement

# SUMMARY
report_worst_slack -max
report_tns
report_worst_slack -min

# FAILING ENDPOINTS BY UNIT
set counts [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [join [lrange [split $pin .] 0 1] .]
  dict incr counts $unit
  set slack [get_property $path slack]
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
foreach {unit count} $counts {
  puts "failing endpoints $unit $count worst [dict get $worst $unit]"
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# WORST PATH OF EACH UNIT
foreach {unit count} $counts {
  report_checks -path_delay max -to [get_pins -hierarchical $unit.*/D] -format end -group_path_count 3
}
