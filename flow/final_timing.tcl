source $::env(FLOW_CONSTRAINTS_DIR)/signoff_timing.tcl

# REPORTS
set stem $::env(REPORTS_DIR)/6_timing_${timing_mode}_$::env(CORNERS)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $stem.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt
puts "timing $timing_mode $::env(CORNERS) setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\
  hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
