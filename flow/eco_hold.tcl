source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_CONSTRAINTS_DIR)/signoff_timing.tcl

# HOLD MARGIN BY VT SWAPS
# The block is handed off with hold slack of at least 6 ps at the fast corner in both modes, as a margin for its
# timing inside a top; the sign-off constraints stay as the specification sets them. Cells on the paths under the
# target go one threshold slower (SLVT to LVT, LVT to RVT), which keeps every footprint and wire, as eco_slew.tcl
# does for slew and setup. In r15, ten paths were under it (worst +3.79 ps) and one more after the first round; two
# rounds swapped their eleven launching flops (SDFHx1 LVT to RVT), to +7.11 ps.
# Step find (fast corner, one mode a session) lists the cells; step swap (slow corner) swaps each listed cell whose
# pins keep at least the setup guard, and writes the database.
set hold_target 7.0
set setup_guard 40.0
set step $::env(HOLD_ECO_STEP)
set list_dir $::env(OBJECTS_DIR)

proc slower_master {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

if {$step eq "find"} {
  set list_file $list_dir/hold_eco_$timing_mode.txt
  set out [open $list_file w]
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_target] {
    incr count
    set slack [get_property $path_end slack]
    set pins {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![sta::Pin_is_driver $pin]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      # A spare flop that launches a chain link is swapped like any flop, since a metal-only change uses it by
      # function. r17 had three such links under the target (worst +0.15 ps) and nothing else to swap on them.
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      lappend pins [get_full_name $pin]
    }
    set endpoint [get_full_name [get_property $path_end endpoint]]
    puts $out [list $endpoint [format %.2f $slack] $pins]
    puts [format "Hold %.2f ps at %s through %s" $slack $endpoint [join $pins " "]]
  }
  close $out
  puts "hold_eco find $timing_mode $timing_corner: $count endpoints under $hold_target ps,\
    worst [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
} elseif {$step eq "swap"} {
  # Each listed cell's pins are read at the slow corner before any swap.
  set candidates [dict create]
  foreach mode {func shift} {
    set list_file $list_dir/hold_eco_$mode.txt
    if {![file readable $list_file]} {
      error "eco_hold: no list $list_file"
    }
    set in [open $list_file]
    foreach line [split [string trim [read $in]] "\n"] {
      if {$line eq ""} {
        continue
      }
      set slower_found 0
      foreach pin_name [lindex $line 2] {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "" || $pin eq "NULL"} {
          error "eco_hold: no pin $pin_name"
        }
        set inst [sta::sta_to_db_pin $pin]
        set inst [$inst getInst]
        dict set candidates $inst [$pin instance]
        if {[slower_master [[$inst getMaster] getName]] ne ""} {
          set slower_found 1
        }
      }

      # A path with no cell left to slow, such as a scan link from a spare flop already taken to RVT, takes its
      # capturing flop one threshold slower, since the RVT scan flop needs less hold on SI (r24: one link at
      # +4.85 ps with an LVT capturing flop, +7.63 ps with an RVT one). The setup guard applies to it as well.
      if {!$slower_found} {
        set endpoint [sta::find_pin [lindex $line 0]]
        if {$endpoint ne "" && $endpoint ne "NULL"} {
          dict set candidates [[sta::sta_to_db_pin $endpoint] getInst] [$endpoint instance]
          puts "Capturing flop of [lindex $line 0] listed: no cell on its path has a slower twin"
        }
      }
    }
    close $in
  }
  set swaps {}
  dict for {inst sta_inst} $candidates {
    set master [[$inst getMaster] getName]
    set slower [slower_master $master]
    if {$slower eq ""} {
      puts "No slower twin of $master ([$inst getName])"
      continue
    }
    set worst_setup 1e9
    foreach pin [get_pins -of_objects $sta_inst] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst_setup} {
        set worst_setup $slack
      }
    }
    if {$worst_setup < $setup_guard} {
      puts [format "Kept %s (%s): setup slack %.2f ps under the guard" [$inst getName] $master $worst_setup]
      continue
    }
    lappend swaps [list $inst $master $slower $worst_setup]
  }
  foreach swap $swaps {
    lassign $swap inst master slower worst_setup
    set slower_db [[ord::get_db] findMaster $slower]
    if {$slower_db eq "NULL"} {
      error "eco_hold: no master $slower"
    }
    $inst swapMaster $slower_db
    puts [format "  %s %s -> %s (setup slack %.2f ps)" [$inst getName] $master $slower $worst_setup]
  }
  puts "hold_eco swap: [llength $swaps] cells swapped"
  read_spef -corner $timing_corner $timing_spef
  puts "hold_eco swap: worst setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  source $::env(FLOW_CONSTRAINTS_DIR)/eco_write.tcl
} else {
  error "eco_hold: HOLD_ECO_STEP is '$step'; use find or swap"
}
