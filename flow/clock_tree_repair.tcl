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

# TRUNK
# The trunk runs from the clk port at the southwest corner to the tree's root buffers near the sink centroid.
# Its wire is cut into stretches of at most 60 um, and its nets get double spacing, and double width on M6
# and M7. Double width on M4 and M5 left rect-only markers where the wide wire meets the port and the
# repeaters' pins (r06), so those layers keep the default width. The trunk is the clk port's net and every
# net behind a wire repeater on it.
repair_clock_nets -max_wire_length 60
create_ndr -name clock_trunk -width {M6 *2 M7 *2} -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set ::clock_trunk_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend ::clock_trunk_nets [$net getName]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[string match wire* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend pending [[output_of $inst] getNet]
    } else {
      puts [format "Clock trunk ends at %s (%s) at %.1f %.1f um" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [$inst getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]]
    }
  }
}
foreach name $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "Clock trunk: [llength $::clock_trunk_nets] nets ([join $::clock_trunk_nets { }])"

# REGISTER LEAVES
# A leaf net drives register clock pins and is reached from the clk port through buffers only, so clock-gated
# branches are never chosen.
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

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set registers 0
  foreach iterm [loads_of $net] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers && [from_clk_port $inst]} {
    lappend leaves [list $net {*}[lrange [[output_of $inst] getAvgXY] 1 2]]
  }
}
puts "Register leaf nets on the ungated clk tree: [llength $leaves]"
if {![llength $leaves]} {
  error "no register leaf nets found on the clk tree"
}

# MACRO CLOCK PINS
# Each macro gets a buffer of its own beside its clock pins. It is driven from the output of the tree buffer
# that feeds the nearest register leaf, skipping wire repeaters, so the macro is clocked a little ahead of
# those registers, which eases the macros' 50 ps hold on their inputs. Long wires to the new buffers are cut
# by repeaters as on the trunk.
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}
set units [$block getDbUnitsPerMicron]
dict for {inst_name pin_names} $macro_pins {
  set macro [$block findInst $inst_name]
  set iterms [lmap pin_name $pin_names { $macro findITerm $pin_name }]
  lassign [lrange [[lindex $iterms 0] getAvgXY] 1 2] pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[driver_of $best] getInst]
  set ancestor $leaf_buffer
  while {1} {
    set driver [driver_of [[input_of $ancestor] getNet]]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set ancestor [$driver getInst]
    if {[string match clkbuf_* [$ancestor getName]]} {
      break
    }
  }
  set parent [[output_of $ancestor] getNet]
  set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
  set net [odb::dbNet_create $block "clknet_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"]
  $net setSigType CLOCK
  [input_of $buffer] connect $parent
  [output_of $buffer] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Macro %s: %s on %s from %s, nearest leaf %s at %.1f um" $inst_name $buffer_name [$parent getName] \
    [$ancestor getName] [$leaf_buffer getName] [expr {$best_distance / double($units)}]]
}
repair_clock_nets -max_wire_length 60
global_connect
detailed_placement

# SCAN ORDER BY CLOCK NET
source [file join [file dirname $::env(CLOCK_TREE_SDC)] scan_reorder.tcl]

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
