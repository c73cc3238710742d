# Sign-off holds every register on a clk port path within 5% of the period (44 ps) of the mean arrival at those
# registers, which the tree builder does not aim for. The repeaters that cut long branch nets after the tree is
# balanced make the far registers late (r07: 25 of 661 over, worst +89 ps, all behind a chain of wire
# repeaters). A late register is moved up its branch to the input net of the ancestor buffer that arrives
# nearest the mean, and an early one gets a buffer of its own in front of its clock pin. Only buffers of the
# ungated clk tree are used, never the trunk.
set port_target 22.0
set port_block [ord::get_db_block]

proc pin_arrival {inst_name pin_name} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin $inst_name/$pin_name"
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at $inst_name/$pin_name ($time)"
  }
  return $time
}

# Registers reached from the input ports and reaching the output ports through combinational cells only.
proc port_registers {inputs outputs} {
  set block [ord::get_db_block]
  set names [dict create]
  set seen [dict create]

  set pending [lmap port $inputs { [$block findBTerm [get_full_name $port]] getNet }]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        dict set names [$inst getName] 1
      } elseif {![regexp {^ICG} $master] && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }

  set seen [dict create]
  set pending [lmap port $outputs { [$block findBTerm [get_full_name $port]] getNet }]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        dict set names [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [lsort [dict keys $names]]
}

proc port_spread {names} {
  set arrivals [lmap name $names { pin_arrival $name CLK }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set over 0
  set worst 0.0
  foreach time $arrivals {
    set offset [expr {abs($time - $mean)}]
    if {$offset > $::port_limit} {
      incr over
    }
    set worst [expr {max($worst, $offset)}]
  }
  return [list $mean $over $worst]
}

# REGISTERS ON PORT PATHS
set ::port_limit [expr {0.05 * 889.0}]
set port_names [port_registers [concat $roi_inputs $veh_inputs $out_inputs $tile_inputs $scan_clk_inputs] \
                               [concat $roi_outputs $veh_outputs $out_outputs $tile_outputs $scan_clk_outputs]]
if {[llength $port_names] < 100} {
  error "only [llength $port_names] registers found on clk port paths"
}
lassign [port_spread $port_names] mean over worst
set over_before $over
set worst_before $worst
puts [format "Port registers on clk: %d, mean arrival %.1f ps, %d over %.1f ps, worst %.1f ps" \
  [llength $port_names] $mean $over $::port_limit $worst]

# MOVES
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set moved 0
set buffered 0
set added_loads [dict create]
set undo {}
foreach name $port_names {
  set time [pin_arrival $name CLK]
  set register [$port_block findInst $name]
  set clock_pin [$register findITerm CLK]
  set leaf [driver_of [$clock_pin getNet]]
  if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]] || ![from_clk_port [$leaf getInst]]} {
    continue
  }

  if {$time > $mean + $port_target} {
    # Candidates are the input nets of the buffers above the register, nearest the mean first. At most four
    # registers join any one net, so that its own sinks keep their arrival (24 on a tap net made its far
    # registers 97 ps late and its slew 91 ps in r26).
    set candidates {}
    set ancestor [$leaf getInst]
    while {1} {
      set input_net [[input_of $ancestor] getNet]
      if {[lsearch -exact $::clock_trunk_nets [$input_net getName]] >= 0} {
        break
      }
      lappend candidates [list $input_net [expr {abs([pin_arrival [$ancestor getName] A] - $mean)}]]
      set driver [driver_of $input_net]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set ancestor [$driver getInst]
    }
    foreach candidate [lsort -real -index 1 $candidates] {
      lassign $candidate net offset
      if {$offset >= $time - $mean - 5.0} {
        break
      }
      if {![dict exists $added_loads $net] || [dict get $added_loads $net] < 4} {
        dict incr added_loads $net
        lappend undo [list $clock_pin [$clock_pin getNet] {} {}]
        $clock_pin disconnect
        $clock_pin connect $net
        incr moved
        break
      }
    }
  } elseif {$time < $mean - $port_target} {
    set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
    set buffer [odb::dbInst_create $port_block $port_master "clkbuf_port_$suffix"]
    set net [odb::dbNet_create $port_block "clknet_port_$suffix"]
    $net setSigType CLOCK
    [input_of $buffer] connect [$clock_pin getNet]
    lappend undo [list $clock_pin [$clock_pin getNet] $buffer $net]
    $clock_pin disconnect
    $clock_pin connect $net
    [output_of $buffer] connect $net
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

lassign [port_spread $port_names] mean over worst
puts [format "Port registers moved up the tree: %d, given a buffer: %d; now mean %.1f ps, %d over %.1f ps, worst %.1f ps" \
  $moved $buffered $mean $over $::port_limit $worst]

# The moves are judged on the whole spread and taken back when they leave more registers over the limit, or the
# same number with a worse offset, since a moved register loads the net it joins.
if {$over > $over_before || ($over == $over_before && $worst > $worst_before)} {
  foreach change [lreverse $undo] {
    lassign $change clock_pin old_net buffer net
    $clock_pin disconnect
    $clock_pin connect $old_net
    if {$buffer ne ""} {
      foreach iterm [$buffer getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  global_connect
  estimate_parasitics -placement
  lassign [port_spread $port_names] mean over worst
  puts [format "Port register moves taken back; mean %.1f ps, %d over %.1f ps, worst %.1f ps" \
    $mean $over $::port_limit $worst]
}
