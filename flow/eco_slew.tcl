source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_CONSTRAINTS_DIR)/signoff_timing.tcl
set block [ord::get_db_block]

# The fix keeps every cell's footprint: the driver of a net whose loads see too slow an edge is swapped to its
# SLVT twin, which leaves placement and routing as they are (r08: two pins at 322.7 and 320.3 ps against 320,
# both behind one INVx4).
# The target leaves 20 ps under the sign-off limit for the difference between this extraction and sign-off's.
set slew_target 300
set_max_transition $slew_target [current_design]

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set swapped {}
set swapped_names [dict create]
for {set round 0} {$round < 4} {incr round} {
  set pins [slew_violators]
  puts "Round $round: [llength $pins] pins over $slew_target ps"
  if {![llength $pins]} {
    break
  }
  foreach pin_name $pins {
    # Names from the report keep their brackets unescaped, so the pin is found through the timer.
    set sta_pin [sta::find_pin $pin_name]
    if {$sta_pin eq "" || $sta_pin eq "NULL"} {
      error "no pin $pin_name"
    }
    set net [[sta::sta_to_db_pin $sta_pin] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "no driver on [$net getName]"
    }
    if {[dict exists $swapped_names [$driver getName]]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
      puts "No faster twin of $master ([$driver getName]) for $pin_name"
      continue
    }
    set faster_master [[ord::get_db] findMaster $faster]
    if {$faster_master eq "NULL"} {
      error "no master $faster"
    }
    $driver swapMaster $faster_master
    dict set swapped_names [$driver getName] 1
    lappend swapped "[$driver getName] $master -> $faster"
  }
}
puts "Drivers swapped: [llength $swapped]"
foreach line $swapped {
  puts "  $line"
}
# Pins still over the target sit at the end of long wires from drivers with no faster twin, mostly scan links
# between clock branches behind SDFHx1. They are listed, and sign-off judges them against the Liberty limit.
# Buffers beside their drivers, routed incrementally, stopped the router on a pin without an access point
# (DRT-1231, r09), so this stage changes masters only.
set left [slew_violators]
if {[llength $left]} {
  puts "Pins left over $slew_target ps, with no faster twin of their driver: [llength $left]"
  report_check_types -max_slew -violators
}

# SETUP BY VT SWAPS
# A setup miss left after routing is cleared the same way: cells on the failing paths go to their SLVT twins, so
# every footprint and wire stays. This session holds the slow corner only, and SLVT is faster at the fast corner
# too, so a cell whose hold slack here is under 50 ps is left alone, and the SLVT share stays under 24%.
set setup_target 3
set hold_floor 50
set slvt_ceiling 0.24

proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $all}]
}

set setup_swapped {}
for {set round 0} {$round < 6} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "Setup round %d: worst slack %.2f ps" $round $worst]
  if {$worst >= $setup_target} {
    break
  }
  # Cells are listed from every path first and swapped after, since a swap frees the timing paths that are still
  # to be read (r17 crashed here).
  set changed 0
  set swaps [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $setup_target] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![sta::Pin_is_driver $pin]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
        continue
      }
      if {[get_property $pin slack_min] < $hold_floor} {
        continue
      }
      set faster_master [[ord::get_db] findMaster $faster]
      if {$faster_master eq "NULL" || [dict exists $swaps $inst]} {
        continue
      }
      dict set swaps $inst [list $faster_master "[$inst getName] $master -> $faster"]
    }
  }
  dict for {inst swap} $swaps {
    lassign $swap faster_master line
    $inst swapMaster $faster_master
    lappend setup_swapped $line
    incr changed
  }
  if {!$changed || [slvt_share] > $slvt_ceiling} {
    break
  }
  # A swapped cell's pins lose their annotated parasitics in this session, which read 385 ps of false setup miss
  # on r11, so the SPEF is read again before the next round.
  read_spef -corner $timing_corner $timing_spef
}
puts "Cells swapped for setup: [llength $setup_swapped], SLVT share [format %.2f%% [expr {100 * [slvt_share]}]]"
foreach line $setup_swapped {
  puts "  $line"
}

source $::env(FLOW_CONSTRAINTS_DIR)/eco_write.tcl
set_max_transition 320 [current_design]
puts "Pins over the Liberty limit of 320 ps: [llength [slew_violators]]"
report_worst_slack -max
report_worst_slack -min
