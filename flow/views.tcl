source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_CONSTRAINTS_DIR)/views_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/cherimoya_tvc_$corner.spef

# FUNCTIONAL CONSTRAINTS WITHOUT DRIVERS
# The parasitics come first, because the port budgets count from the clock arrival that they give.
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(FLOW_CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
# The model carries the latency from the clock port, not from an ideal source.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_DIR)/cherimoya_tvc_$corner.lib

# SUPPLY PINS
# The model lists the supply ports as signal inputs, which a top would leave floating. They become pg_pins
# at the corner's voltage.
set model $::env(VIEWS_DIR)/cherimoya_tvc_$corner.lib
set file [open $model]
set text [read $file]
close $file
if {![regexp {\n  nom_voltage\s*: ([0-9.]+);} $text -> voltage]} {
  error "no nom_voltage in $model"
}
regsub {\n  nom_voltage} $text "\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n  nom_voltage" text
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set declaration "\n    pin(\"$pin\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set first [string first $declaration $text]
  if {$first < 0} {
    error "no signal pin $pin in $model"
  }
  set text [string replace $text $first [expr {$first + [string length $declaration] - 1}] \
    "\n    pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }"]
}
set file [open $model w]
puts -nonewline $file $text
close $file
