source $::env(SCRIPTS_DIR)/load.tcl

set insertion_limit 350.0
set skew_limit 80.0
set trunk_budget 210.0
set tree_budget 140.0

proc stats {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# A figure that cannot be measured fails both targets.
proc give_up {message} {
  puts "FAIL clock_insertion not measured: $message"
  puts "FAIL clock_skew not measured: $message"
  exit 1
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nearest clock gate above a clock net, looking through buffers and inverters. An ungated branch gives "".
proc gate_above {net} {
  global gate_of_net
  if {[info exists gate_of_net($net)]} {
    return $gate_of_net($net)
  }
  set gate ""
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set gate [gate_above [$iterm getNet]]
        }
      }
    }
  }
  set gate_of_net($net) $gate
  return $gate
}

proc sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Late arrival of the rising clock edge, in ps from the edge at the port. It carries the SDC's late derate, so
# insertion and skew read slightly high.
proc arrival {pin clock} {
  if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] < 0} {
    error "$clock does not reach [get_full_name $pin]"
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no arrival of $clock at [get_full_name $pin] ($time)"
  }
  return [expr {$time - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
}

# DATABASE
set odb [expr {[info exists ::env(CLOCK_REPORT_ODB)] ? $::env(CLOCK_REPORT_ODB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
if {![file readable $odb]} {
  give_up "cannot read $odb"
}
set stage [file rootname [file tail $odb]]
if {![regexp {^([3-6])_} $stage -> stage_number]} {
  give_up "cannot tell the flow stage of $odb"
}

# Only the slow corner is loaded, so every arrival read below is a slow-corner figure.
source_env_var_if_exists PLATFORM_TCL
define_corners slow
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
read_db $odb
set block [ord::get_db_block]

# CONSTRAINTS
# func.sdc is read at every stage instead of the stage's own SDC, because sign-off times the functional mode
# and the stage SDC comes from flow.sdc, which leaves scan_en and test_mode free.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The tree stage estimates clock wires on M5 and M6, so they are estimated the same way here.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
switch $stage_number {
  3 - 4 {
    set parasitics "placement estimate"
    estimate_parasitics -placement
  }
  5 {
    if {![grt::have_routes]} {
      give_up "$stage has no global routes to estimate from"
    }
    set parasitics "global route estimate"
    estimate_parasitics -global_routing
  }
  6 {
    set spef [file rootname $odb].spef
    if {![file readable $spef]} {
      give_up "no extracted parasitics at $spef"
    }
    set parasitics "extracted, [file tail $spef]"
    read_spef $spef
  }
}
puts "Stage $stage, slow corner, late arrivals of the rising edge, parasitics: $parasitics"

# MACRO CLOCK PINS
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta_pin $iterm]
    if {[get_property [$pin liberty_port] is_clock]} {
      lappend macro_clock_pins $pin
    }
  }
}

# Tap above a clock net, looking through buffers, inverters and clock gates. "" when the trunk comes first.
proc tap_above {net} {
  global tap_of_net
  if {[info exists tap_of_net($net)]} {
    return $tap_of_net($net)
  }
  set tap ""
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match clk_tap_* [$inst getName]]} {
      set tap [$inst getName]
    } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && ![regexp {^clk_(spine|hub|branch)} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
          set tap [tap_above [$iterm getNet]]
        }
      }
    }
  }
  set tap_of_net($net) $tap
  return $tap
}

# Clock of a tree cell, by its input pin.
proc tree_of {name} {
  set pin [sta::find_pin $name/A]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  return [lindex [lmap item [get_property $pin clocks] {get_name $item}] 0]
}

# CLOCK REPORT
proc report_clock {clock} {
  global block macro_clock_pins

  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port"
  }

  # Trunk
  # As the tree stage builds it: the port's net and the nets behind the spine repeaters, the hub and the branch
  # buffers (clk_spine_*, clk_hub, clk_branch_*). Its delay is the latest arrival at the cells it ends on, the
  # taps and the clock gates hung on a branch.
  set pending [list [$bterm getNet]]
  set trunk {}
  set ends {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set output [output_of $inst]
      if {[regexp {^clk_(spine_[0-9]+|hub|branch_.*)$} [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend trunk [$inst getName]
        lappend pending [$output getNet]
      } else {
        lappend ends $iterm
      }
    }
  }
  if {![llength $ends]} {
    error "the $clock trunk ends on no cell"
  }
  set trunk_delay [tcl::mathfunc::max {*}[lmap iterm $ends { arrival [sta_pin $iterm] $clock }]]
  puts [format "%s trunk: %d buffers (%s), ending on %d cells" $clock [llength $trunk] [join $trunk " "] [llength $ends]]

  # Sinks
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match spare_* [[$iterm getInst] getName]]} {
      dict set sinks $pin [list "spare flops" [gate_above [$iterm getNet]]]
    } elseif {![[[$iterm getInst] getMaster] isBlock]} {
      set gate [gate_above [$iterm getNet]]
      dict set sinks $pin [list [expr {$gate eq "" ? "registers, ungated" : "registers, gated"}] $gate]
    }
  }
  foreach pin $macro_clock_pins {
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      dict set sinks $pin [list macros ""]
    }
  }
  if {![dict size $sinks]} {
    error "no register or macro clock pins on $clock"
  }
  set direct [llength [lmap pin [dict keys $sinks] {
    expr {[[sta::sta_to_db_pin $pin] getNet] eq [$bterm getNet] ? $pin : [continue]}
  }]]
  if {$direct} {
    error "no clock tree on $clock, the port net drives $direct clock pins directly"
  }

  set arrivals {}
  set groups {}
  set gates {}
  foreach {pin entry} $sinks {
    lassign $entry kind gate
    set time [arrival $pin $clock]
    lappend arrivals [list [get_full_name $pin] $time]
    dict lappend groups $kind $time
    if {$gate ne ""} {
      dict lappend gates $gate $time
    }
  }
  set times [lmap entry $arrivals {lindex $entry 1}]
  lassign [stats $times] earliest mean latest
  set tree [lmap time $times {expr {$time - $trunk_delay}}]

  # Summary
  puts [format "%-20s %6s %8s %8s %8s" $clock sinks min mean max]
  puts [format "%-20s %6s %8.1f" trunk "" $trunk_delay]
  puts [format "%-20s %6d %8.1f %8.1f %8.1f" tree [llength $tree] {*}[stats $tree]]
  puts [format "%-20s %6d %8.1f %8.1f %8.1f" insertion [llength $times] $earliest $mean $latest]
  foreach kind {"registers, ungated" "registers, gated" macros "spare flops"} {
    if {[dict exists $groups $kind]} {
      set values [dict get $groups $kind]
      puts [format "%-20s %6d %8.1f %8.1f %8.1f" "  $kind" [llength $values] {*}[stats $values]]
    }
  }
  puts [format "%-20s %6s %8.1f" skew "" [expr {$latest - $earliest}]]
  if {[dict exists $groups "spare flops"]} {
    set others [concat {*}[dict values [dict remove $groups "spare flops"]]]
    lassign [stats $others] low middle high
    puts [format "%-20s %6d %8.1f %8.1f %8.1f" "insertion, no spares" [llength $others] $low $middle $high]
    puts [format "%-20s %6s %8.1f" "skew, no spares" "" [expr {$high - $low}]]
  }

  # Levels
  # Each sink's arrival is split at its tap: the trunk up to the tap's input, the tap itself, and the local
  # levels below it (clock gates, group buffers and the builder's tree). Sinks without a tap count their whole
  # path below the trunk as local.
  set levels {}
  set regions [dict create]
  foreach entry $arrivals {
    lassign $entry name time
    set tap [tap_above [[sta::sta_to_db_pin [get_pins $name]] getNet]]
    if {$tap eq ""} {
      set tap_in $trunk_delay
      set tap_out $trunk_delay
      set region other
    } else {
      set tap_in [arrival [sta::find_pin $tap/A] $clock]
      set tap_out [arrival [sta::find_pin $tap/Y] $clock]
      regexp {^clk_tap_([0-9]+_[0-9]+)_} $tap -> region
    }
    lappend levels [list $tap_in [expr {$tap_out - $tap_in}] [expr {$time - $tap_out}]]
    dict lappend regions $region $time
  }
  set shares [lmap index {0 1 2} { expr {[tcl::mathop::+ {*}[lmap level $levels {lindex $level $index}]] / [llength $levels]} }]
  puts [format "%s mean path: trunk %.1f ps (%.0f%%), tap %.1f ps (%.0f%%), local %.1f ps (%.0f%%)" $clock \
    [lindex $shares 0] [expr {100.0 * [lindex $shares 0] / $mean}] [lindex $shares 1] [expr {100.0 * [lindex $shares 1] / $mean}] \
    [lindex $shares 2] [expr {100.0 * [lindex $shares 2] / $mean}]]
  puts [format "%-20s %6s %8s %8s %8s" "$clock region" sinks min mean max]
  foreach region [lsort [dict keys $regions]] {
    set values [dict get $regions $region]
    puts [format "%-20s %6d %8.1f %8.1f %8.1f" "  $region" [llength $values] {*}[stats $values]]
  }

  # Delay buffers
  set delay_buffers 0
  foreach inst [$block getInsts] {
    if {[string match delaybuf* [$inst getName]] && [tree_of [$inst getName]] eq $clock} {
      incr delay_buffers
    }
  }
  puts "$clock delay buffers added by the tree builder: $delay_buffers"

  # Outliers
  set arrivals [lsort -real -index 1 $arrivals]
  puts "$clock earliest sinks:"
  foreach entry [lrange $arrivals 0 4] {
    puts [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts "$clock latest sinks:"
  foreach entry [lrange $arrivals end-4 end] {
    puts [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  set branches [dict values [dict map {gate values} $gates {
    lassign [stats $values] low middle high
    list [expr {abs($middle - $mean)}] $gate [llength $values] $low $middle $high
  }]]
  if {[llength $branches]} {
    puts [format "%s clock gate branches furthest from the mean of %.1f ps (sinks, min, mean, max):" $clock $mean]
    foreach branch [lrange [lsort -real -decreasing -index 0 $branches] 0 4] {
      puts [format "  %4d %8.1f %8.1f %8.1f  %s" {*}[lrange $branch 2 end] [lindex $branch 1]]
    }
  }

  report_clock_latency -clocks $clock -scenes slow
  return [list $trunk_delay [lindex [stats $tree] 2] $latest [expr {$latest - $earliest}]]
}

# UNCLOCKED SINKS
# A register or macro whose clock pin has lost its net drops out of every clock's sinks, so it is an error here.
set unclocked {}
foreach pin [concat [all_registers -clock_pins] $macro_clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  give_up "[llength $unclocked] clock pins carry no clock, first [lindex $unclocked 0]"
}

# TARGETS
if {[catch {report_clock clk} result]} {
  give_up "$result"
}
lassign $result trunk_delay tree_delay insertion skew
if {[catch {report_clock hclk} message]} {
  give_up "$message"
}
report_clock_skew -setup -scenes slow

puts [format "clk trunk %.1f ps against a budget of %.0f ps, tree up to %.1f ps against %.0f ps" \
  $trunk_delay $trunk_budget $tree_delay $tree_budget]
set failed 0
foreach {name value limit} [list clock_insertion $insertion $insertion_limit clock_skew $skew $skew_limit] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s %s %.1f ps at the slow corner, limit %.0f ps" $verdict $name $value $limit]
  incr failed [expr {$verdict eq "FAIL"}]
}
exit [expr {$failed > 0}]
