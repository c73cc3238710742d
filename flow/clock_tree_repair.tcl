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
# A buffer is on the ungated clk tree when it is reached from the clk port through buffers only.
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
