set block [ord::get_db_block]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# UNGATED BRANCHES
# A buffer is on the ungated clk tree when it is reached from the clk port through buffers only (port_registers.tcl).
proc from_clk_port {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set input [input_of $inst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {[$net getName] eq "clk"} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

# SPARE FLOPS
# Each spare flop was grouped with the ungated registers of its region, so the tree has clocked it.
set unclocked {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] spare flops have no clock: [lrange $unclocked 0 4]"
}

# EARLY SINKS
# Skew is set by the earliest sinks (release 1.1: the tile cache's fill registers behind their gate, and the tile
# banks, about 80 ps ahead of the latest), not by the far end, so delay is added where the early branches leave
# their taps. A register branch (clock gate or group buffer at the gate level) whose earliest sink comes more than
# 50 ps ahead of the latest sink of clk gets a BUFx2 SLVT beside it, ahead of its clock pin; three rounds at most,
# with placement parasitics. 50 ps here is about 72 ps routed: in r14 the spread was 63.0 ps at this stage and
# 79.5 ps routed, since routing brought the early branches some 30 ps forward and the latest sinks 14 ps. Macro
# gates are left where they are, so that each macro pin keeps the arrival of release 1.1 and its inputs need no
# more hold buffers; an early macro pin is reported.
set early_target 50.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

# Gate-level cell above a sink's clock net: the first cell whose clock input hangs on a tap or branch net.
proc gate_level_above {net} {
  global gate_level_of_net
  if {[info exists gate_level_of_net($net)]} {
    return $gate_level_of_net($net)
  }
  set cell ""
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [clock_input_of $inst]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      if {[regexp {^clk_(tap|branch)_.*_net$} [[$input getNet] getName]]} {
        set cell $inst
      } elseif {![regexp {^clk_(spine|hub)} [$inst getName]]} {
        set cell [gate_level_above [$input getNet]]
      }
    }
  }
  set gate_level_of_net($net) $cell
  return $cell
}

proc early_sinks {} {
  global gate_level_of_net
  array unset gate_level_of_net
  set pins [all_registers -clock_pins -clock [get_clocks clk]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {[$iterm isInputSignal] && $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  set earliest [dict create]
  set latest ""
  foreach pin [lsort -unique $pins] {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      continue
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
      set ::early_latest_pin [get_full_name $pin]
    }
    set cell [gate_level_above [[sta::sta_to_db_pin $pin] getNet]]
    if {$cell eq ""} {
      continue
    }
    if {![dict exists $earliest $cell] || $time < [dict get $earliest $cell]} {
      dict set earliest $cell $time
    }
  }
  return [list $latest $earliest]
}

proc drives_macro {inst} {
  foreach load [loads_of [[output_of $inst] getNet]] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

set early_count 0
for {set round 1} {$round <= 3} {incr round} {
  lassign [early_sinks] latest earliest
  puts [format "Early sinks, round %d: latest sink %s at %.1f ps" $round $::early_latest_pin $latest]
  # When more than a third of the branches come early, the latest sink is out of place, not the early ones, and
  # nothing is added.
  set early [dict filter $earliest script {cell time} { expr {$time < $latest - $early_target} }]
  if {[dict size $early] > [dict size $earliest] / 3} {
    puts [format "Early sinks: %d of %d branches come more than %.1f ps ahead of %s; no delay added" [dict size $early] \
      [dict size $earliest] $early_target $::early_latest_pin]
    break
  }
  set changed 0
  # By name, because the dictionary follows the timer's pin order, which is that of memory addresses: buffer
  # names, and every later stage with them, changed from run to run (r17 and r18).
  foreach cell [lsort -command compare_names [dict keys $earliest]] {
    set time [dict get $earliest $cell]
    if {$time >= $latest - $early_target} {
      continue
    }
    set master [[$cell getMaster] getName]
    if {[drives_macro $cell]} {
      puts [format "Early sinks, round %d: macro gate %s (%s) at %.1f ps, left as it is" $round [$cell getName] $master $time]
      continue
    } else {
      set input [clock_input_of $cell]
      set name "clk_early_$early_count"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      set from [$input getNet]
      $input disconnect
      $input connect $net
      [input_of $buffer] connect $from
      [output_of $buffer] connect $net
      lassign [$cell getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr early_count
      set action "behind $name"
    }
    puts [format "Early sinks, round %d: %s (%s) earliest %.1f ps, latest %.1f ps: %s" $round [$cell getName] $master $time $latest $action]
    incr changed
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
lassign [early_sinks] latest earliest
set first [tcl::mathfunc::min {*}[dict values $earliest]]
puts [format "Early sinks: earliest %.1f ps, latest %.1f ps, spread %.1f ps against a target of %.1f ps, %d delay buffers" \
  $first $latest [expr {$latest - $first}] $early_target $early_count]

global_connect
detailed_placement

# SCAN ORDER BY CLOCK NET
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname $::env(CLOCK_TREE_SDC)] scan_reorder.tcl]
global_connect

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT REGISTERS NEAR THE MEAN
source [file join [file dirname $::env(CLOCK_TREE_SDC)] port_registers.tcl]

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
report_clock_skew -setup
report_clock_latency -clocks clk
report_worst_slack -max
report_worst_slack -min

# REPAIR AT BOTH CORNERS
# Hold on the scan inputs needs up to 80 ps between chain neighbours on different branches, which the
# platform's delay cells give in one or two cells where plain buffers take four or five.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
