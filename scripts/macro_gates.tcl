# Macro clock pins after the tree: at the slow corner, each pin's driver (its clock gate, or a buffer before release
# 1.2), the driver's clock arrival, the pin's arrival and the setup slack of a gate's enable; at the fast corner, the
# worst hold slack on each macro's inputs. A report for the run
# records, not a pass or fail check. One corner a session (MACRO_GATES_CORNER = slow or fast).
source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(MACRO_GATES_CORNER)
if {$corner ni {slow fast}} {
  error "macro_gates: MACRO_GATES_CORNER is '$corner', not slow or fast"
}
set odb [expr {[info exists ::env(MACRO_GATES_ODB)] ? $::env(MACRO_GATES_ODB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
if {![file readable $odb]} {
  error "macro_gates: cannot read $odb"
}
set stage [file rootname [file tail $odb]]
if {![regexp {^([4-6])_} $stage -> stage_number]} {
  error "macro_gates: $stage has no clock tree"
}

source_env_var_if_exists PLATFORM_TCL
define_corners $corner
foreach file [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty -corner $corner $file
}
read_db $odb
set block [ord::get_db_block]

# Function mode, propagated clocks, as sign-off times it.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
switch $stage_number {
  4 {
    set parasitics "placement estimate"
    estimate_parasitics -placement
  }
  5 {
    set parasitics "global route estimate"
    estimate_parasitics -global_routing
  }
  6 {
    set spef [file rootname $odb].spef
    if {![file readable $spef]} {
      error "macro_gates: no extracted parasitics at $spef"
    }
    set parasitics "extracted, [file tail $spef]"
    read_spef $spef
  }
}
puts "Stage $stage, $corner corner, function mode, propagated clocks, parasitics: $parasitics"

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "macro_gates: no timing value ($value)"
  }
  return [format %.1f $value]
}

# MACRO CLOCK PINS
# Each macro clock pin with the cell that drives it: a clock gate of its own from release 1.2, a buffer before.
set clock_pins {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![get_property [$pin liberty_port] is_clock]} {
      continue
    }
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "macro_gates: no driver on [get_full_name $pin]"
    }
    lappend clock_pins [list $driver $inst [[$iterm getMTerm] getName]]
  }
}
if {[llength $macros] != 9 || [llength $clock_pins] != 12} {
  error "macro_gates: [llength $macros] macros with [llength $clock_pins] clock pins, expected 9 with 12"
}
set gated [llength [lmap entry $clock_pins { expr {[string match ICG* [[[lindex $entry 0] getMaster] getName]] ? 1 : [continue]} }]]
puts "$gated of 12 macro clock pins behind a clock gate of their own"

if {$corner eq "slow"} {
  puts [format "%-46s %-20s %-5s %9s %9s %10s" driver cell pin "driver in" "macro pin" "ENA setup"]
  foreach entry $clock_pins {
    lassign $entry driver macro pin
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set driver_arrival [get_property [get_pins $name/$input] arrival_max_rise]
    set pin_arrival [get_property [get_pins [$macro getName]/$pin] arrival_max_rise]
    set slack [expr {$input eq "CLK" ? [ps [get_property [get_pins $name/ENA] slack_max]] : "-"}]
    puts [format "%-46s %-20s %-5s %9s %9s %10s" $name $master $pin [ps $driver_arrival] [ps $pin_arrival] $slack]
  }
} else {
  puts [format "%-40s %6s %10s  %s" macro inputs "hold (ps)" "worst pin"]
  foreach macro [lsort $macros] {
    set worst ""
    set count 0
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
      if {[get_property [$pin liberty_port] is_clock]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      incr count
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    if {$worst eq ""} {
      error "macro_gates: no timed input on [$macro getName]"
    }
    puts [format "%-40s %6d %10s  %s" [$macro getName] $count [ps [lindex $worst 0]] [lindex $worst 1]]
  }
}
