# Run by sta with VIEWS_LIBERTY_LATE, VIEWS_LIBERTY_EARLY, VIEWS_NETLIST, VIEWS_TIMING_FLAT, VIEWS_TIMING_CONTEXT
# and VIEWS_TOLERANCE (ps).
set tolerance $::env(VIEWS_TOLERANCE)
set failures 0
proc fail {text} {
  puts "FAIL timing: $text"
  incr ::failures
}

# WRAPPER AROUND THE MODEL
set file [open $::env(VIEWS_NETLIST)]
set text [read $file 100000]
close $file
set text [string range $text 0 [string first "\n\n" $text]]
if {![regexp {^module cherimoya_tvc \(([^;]*)\);\n(.*)\n$} $text -> header declarations]} {
  error "no module header in $::env(VIEWS_NETLIST)"
}
set names {}
set wrapper "module views_wrapper (\n"
set body ""
foreach line [split $declarations \n] {
  if {![regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);$} $line -> direction range name]} {
    error "unread declaration: $line"
  }
  lappend names $name
  append body "  $direction $range$name;\n"
}
append wrapper "  [join $names ",\n  "]);\n$body  cherimoya_tvc block ("
append wrapper [join [lmap name $names { format ".%s(%s)" $name $name }] ", "] ");\nendmodule\n"
set wrapper_file [file join [file dirname $::env(VIEWS_TIMING_FLAT)] views_wrapper.v]
set file [open $wrapper_file w]
puts $file $wrapper
close $file

read_liberty -max $::env(VIEWS_LIBERTY_LATE)
read_liberty -min $::env(VIEWS_LIBERTY_EARLY)
read_verilog $wrapper_file
link_design views_wrapper

# TOP-LEVEL SETUP
# What the integration notes ask a top to add: its clocks with the block's uncertainty, and its own derates on
# everything but the model, which carries the block's.
create_clock -name clk -period 889 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 5 [all_outputs]
sta::set_analysis_type_cmd on_chip_variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set model_cells [get_lib_cells */cherimoya_tvc]
if {[llength $model_cells] != 2} {
  error "[llength $model_cells] model cells named cherimoya_tvc, expected the late and the early one"
}
foreach type {-cell_delay -cell_check} {
  set_timing_derate -early 1.0 $type $model_cells
  set_timing_derate -late 1.0 $type $model_cells
}
source $::env(VIEWS_TIMING_CONTEXT)

# MODEL AGAINST FLAT
set flat {}
set file [open $::env(VIEWS_TIMING_FLAT)]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] port check slack
  dict set flat "$port $check" $slack
}
close $file
set model {}
foreach row [views_port_slacks] {
  lassign $row port check slack
  dict set model "$port $check" $slack
}
if {![dict size $flat] || ![dict size $model]} {
  fail "[dict size $flat] flat and [dict size $model] model port checks"
}
set worst 0
set worst_key ""
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  if {![dict exists $model $key]} {
    fail "$key: [dict get $flat $key] ps flat, no arc in the model"
    continue
  }
  if {![dict exists $flat $key]} {
    fail "$key: [dict get $model $key] ps in the model, no path in the flat block"
    continue
  }
  set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key $key
  }
  if {abs($difference) > $tolerance} {
    fail [format "%s: %.2f ps flat, %.2f ps model" $key [dict get $flat $key] [dict get $model $key]]
  }
}
foreach key [lrange [lsort [dict keys $flat]] 0 3] {
  if {[dict exists $model $key]} {
    puts [format "timing: %-24s flat %8.2f ps, model %8.2f ps" $key [dict get $flat $key] [dict get $model $key]]
  }
}
puts [format "timing: %d port checks, largest difference %.2f ps (%s), tolerance %s ps" \
  [dict size $flat] $worst $worst_key $tolerance]
if {$failures} {
  puts "FAIL timing: $failures port checks differ between [file tail $::env(VIEWS_LIBERTY_LATE)],\
    [file tail $::env(VIEWS_LIBERTY_EARLY)] and the flat block"
  exit 1
}
puts "PASS timing: every port's setup and hold slack in the model is within $tolerance ps of the flat block"
exit 0
