# SESSION
# One corner a session, because with several loaded a generated latency mixes them. The mode's own SDC is read,
# never flow.sdc, whose scan-input margin and free test controls serve repair only.
if {[llength $::env(CORNERS)] != 1} {
  error "signoff_timing: CORNERS is '$::env(CORNERS)'; time one corner a session"
}
set timing_corner $::env(CORNERS)
set timing_mode func
if {[info exists ::env(TIMING_MODE)] && $::env(TIMING_MODE) ne ""} {
  set timing_mode $::env(TIMING_MODE)
}
set timing_odb $::env(RESULTS_DIR)/6_final.odb
set timing_spef $::env(RESULTS_DIR)/6_final.spef
set timing_sdc [file join $::env(FLOW_CONSTRAINTS_DIR) $timing_mode.sdc]
foreach file [list $timing_odb $timing_spef $timing_sdc] {
  if {![file readable $file]} {
    error "signoff_timing: cannot read $file"
  }
}

# LIBERTY
# With SE held at 1, OpenSTA passes no clock edge through the conditional clock arc of the ICG cells, so in shift
# mode every register behind a clock gate went untimed (r08: shift hold at slow 32.4 ps, against sign-off's 20.4
# on such a register). The SEQ views are read from a run-time copy without that arc's condition.
if {[file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
define_corners $timing_corner
file mkdir $::env(OBJECTS_DIR)/lib
foreach lib $::env([string toupper $timing_corner]_LIB_FILES) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set in [open $lib]
    if {[file extension $lib] eq ".gz"} {
      zlib push gunzip $in
    }
    set text [read $in]
    close $in
    set count [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$count && [string match *ICG* $text]} {
      error "signoff_timing: no clock gate condition found in $lib"
    }
    set copy $::env(OBJECTS_DIR)/lib/[file rootname [file tail [string map {.gz {}} $lib]]].lib
    set out [open $copy.[pid] w]
    puts -nonewline $out $text
    close $out
    file rename -force $copy.[pid] $copy
    puts "[file tail $copy]: $count clock gate conditions removed"
    set lib $copy
  }
  read_liberty -corner $timing_corner $lib
}
read_db $timing_odb

# PARASITICS AND CONSTRAINTS
# The SPEF goes in before the constraints, whose port budgets ask for the routed clock arrivals, and again after
# them, because the reduced net models made for those arrivals miss the loads that the constraints set later.
read_spef -corner $timing_corner $timing_spef
set ::clock_tree_built 1
uplevel #0 [list source $timing_sdc]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef -corner $timing_corner $timing_spef
puts "Timing $timing_mode at $timing_corner: [file tail $timing_odb], [file tail $timing_sdc], [file tail $timing_spef]"
