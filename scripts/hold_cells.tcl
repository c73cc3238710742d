set odb_file $::env(HOLD_CELLS_ODB)
if {![file readable $odb_file]} {
  error "hold_cells: cannot read $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SOURCE OF A HOLD CHAIN
# Walks back through hold buffers to the first other driver. A port buffer or plain buffer on the way is
# passed too, so that a scan input or a flop behind a repeater is found. Returns "port NAME", "register INST",
# "macro INST" or "logic INST".
proc chain_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return [list open [$inst getName]]
    }
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list open [$net getName]]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list macro [$inst getName]]
    }
    if {[is_register $inst]} {
      return [list register [$inst getName]]
    }
    if {![is_hold $inst] && ![is_buffer $inst]} {
      return [list logic [$inst getName]]
    }
  }
  error "hold_cells: no source within 64 cells of [$inst getName]"
}

# SINKS OF A HOLD CHAIN
# Every load reached forward through hold buffers and plain buffers or inverters: "port NAME", or
# "PIN INST" with the load's pin name.
proc chain_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load] || [is_buffer $load]} {
        lappend pending $load
      } else {
        lappend sinks [list [[$iterm getMTerm] getName] [$load getName]]
      }
    }
  }
  return $sinks
}

proc clock_net {block inst_name} {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# CLASSES
# A hold buffer takes the first class that any path through it has, in this order: input port, output port,
# macro input, scan link across clock branches, scan link on one branch, functional path.
set classes {input_port output_port macro_input scan_across scan_same functional}
set count [dict create]
foreach class $classes {
  dict set count $class 0
}
set detail [dict create]
set hold_total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr hold_total
  lassign [chain_source $inst] source_kind source_name
  set sinks [chain_sinks $inst]
  if {![llength $sinks]} {
    error "hold_cells: [$inst getName] drives no load"
  }
  set found [dict create]
  if {$source_kind eq "port"} {
    dict set found input_port [regsub {\[[0-9]+\]$} $source_name {}]
  }
  foreach sink $sinks {
    lassign $sink pin load_name
    if {$pin eq "port"} {
      dict set found output_port [regsub {\[[0-9]+\]$} $load_name {}]
      continue
    }
    set load [$block findInst $load_name]
    if {[[$load getMaster] isBlock]} {
      dict set found macro_input "[[$load getMaster] getName]/[regsub {\[[0-9]+\]$} $pin {}]"
    } elseif {$pin eq "SI" && $source_kind eq "register"} {
      if {[clock_net $block $source_name] ne [clock_net $block $load_name]} {
        dict set found scan_across SI
      } else {
        dict set found scan_same SI
      }
    } else {
      dict set found functional "$source_kind to $pin"
    }
  }
  foreach class $classes {
    if {[dict exists $found $class]} {
      dict incr count $class
      dict incr detail "$class [dict get $found $class]"
      break
    }
  }
}

# REPORT
if {!$hold_total} {
  error "hold_cells: no hold buffers (hold*) in $odb_file"
}
set counted 0
puts "Hold buffers in [file tail $odb_file]: $hold_total"
foreach class $classes {
  set value [dict get $count $class]
  incr counted $value
  puts [format "class %-12s %6d  %5.1f%%" $class $value [expr {100.0 * $value / $hold_total}]]
}
if {$counted != $hold_total} {
  error "hold_cells: $counted classified of $hold_total"
}
puts "Groups (macro pin, port, or source and pin):"
foreach {key value} [lrange [lsort -stride 2 -index 1 -integer -decreasing $detail] 0 39] {
  puts [format "  %-60s %6d" $key $value]
}
