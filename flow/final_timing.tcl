source $::env(FLOW_CONSTRAINTS_DIR)/signoff_timing.tcl

# REPORTS
set stem $::env(REPORTS_DIR)/6_timing_${timing_mode}_$::env(CORNERS)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $stem.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt
puts "timing $timing_mode $::env(CORNERS) setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\
  hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# SCAN ENABLE
# The shift mode times scan_en from its port to the scan enable of every scan flop and the test enable of every
# clock gate. No path from it means the port is held, so the report stops.
if {$timing_mode eq "shift"} {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "final_timing: no timed path from scan_en in the shift mode"
    }
    set scan_slack($delay) [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    report_checks -from [get_ports scan_en] -path_delay $delay -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 > $stem.scan_en_$delay.rpt
  }
  puts "timing $timing_mode $::env(CORNERS) scan_en setup $scan_slack(max) hold $scan_slack(min)"
}
