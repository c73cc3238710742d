# Run by sta with VIEWS_LIBERTY, VIEWS_NETLIST, VIEWS_TIMING_FLAT, VIEWS_TIMING_CONTEXT and VIEWS_TOLERANCE (ps).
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

read_liberty $::env(VIEWS_LIBERTY)
read_verilog $wrapper_file
link_design views_wrapper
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
  puts "FAIL timing: $failures port checks differ between $::env(VIEWS_LIBERTY) and the flat block"
  exit 1
}
puts "PASS timing: every port's setup and hold slack in the model is within $tolerance ps of the flat block"
exit 0
