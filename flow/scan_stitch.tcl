set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAIN_COUNT)
# The last chain takes the hclk flops. The scan ports of that chain are timed against hclk in the SDC.
set hclk_chain [expr {$chain_count - 1}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to the port that drives it.
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops up the west half of a column and down its east half, so that a chain starts and ends near
# the south edge where its scan ports are.
proc column_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center_of $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# FLOPS BY CLOCK
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "scan flop [$inst getName] is clocked from '$source', which has no chain"
  }
  dict lappend domains $source $inst
}
if {![llength [dict get $domains hclk]]} {
  error "no hclk flops found for chain $hclk_chain"
}

# CHAIN ASSIGNMENT
# The clk flops are cut into columns of equal count by x, one chain a column.
set clk_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] { list $inst {*}[center_of $inst] }]]
set clk_flops [lmap entry $clk_flops { lindex $entry 0 }]
set column_count $hclk_chain
set total [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $column_count} {incr chain} {
  set first [expr {$chain * $total / $column_count}]
  set last [expr {($chain + 1) * $total / $column_count - 1}]
  lappend chains [column_order [lrange $clk_flops $first $last]]
}
lappend chains [column_order [dict get $domains hclk]]

# A chain that ended on a synchroniser's first stage would give that flop a second load. A first stage is
# found by name (sync_stage1) or because its D input comes, through buffers only, from a port or from a
# flop of the other clock.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
    } else {
      return $source
    }
  }
  return ""
}

proc is_first_stage {inst} {
  if {[string match *sync_stage1* [$inst getName]]} {
    return 1
  }
  set source [data_source $inst]
  if {$source eq "port"} {
    return 1
  }
  if {$source eq "" || ![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
    return 0
  }
  return [expr {[clock_source [[$source findITerm CLK] getNet]] ne [clock_source [[$inst findITerm CLK] getNet]]}]
}

set ordered {}
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  if {[is_first_stage [lindex $flops $last]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $flops $index]]} {
        set moved [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend flops $moved
        break
      }
    }
  }
  lappend ordered $flops
}

# STITCHING
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_buffer_at {bterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $ordered $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set head [$scan_in getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $head
  }
  set port_buffer NULL
  foreach iterm [$head getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set port_buffer $inst
      break
    }
  }

  # A scan input that the RTL leaves unread gets no port buffer from the flow, so one is added here and
  # placed at the pin for the legaliser to move.
  if {$port_buffer eq "NULL"} {
    set port_buffer [port_buffer_at $scan_in "scan_in_buffer_$chain"]
    [$port_buffer findITerm A] connect $head
  }
  set head [output_net $port_buffer Y]

  set previous $head
  foreach flop $flops {
    set scan_data [$flop findITerm SI]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $flop QN]
  }

  # Each SDFH stores the inverse of its scan input. An inverter after a chain of odd length makes the
  # chain as a whole pass its data unchanged.
  set inverted [expr {[llength $flops] % 2}]
  if {$inverted} {
    set last [lindex $flops end]
    set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_$chain"]
    set location [$last getBBox]
    $inverter setLocation [$location xMin] [$location yMin]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_chain_$chain"]
    [$inverter findITerm Y] connect $previous
  }

  # The RTL ties scan_out low until stitching; the tie, or the port buffer behind it, is reused or removed.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [driver_of $port_net]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set old_net $port_net
    if {$port_net ne "NULL"} {
      $scan_out disconnect
    }
    set port_buffer [port_buffer_at $scan_out "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$port_buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
  }
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old_net
  }

  set source [clock_source [[[lindex $flops 0] findITerm CLK] getNet]]
  set spares [llength [lmap flop $flops { expr {[string match spare_* [$flop getName]] ? $flop : [continue]} }]]
  puts $report "chain $chain clock $source length [llength $flops] spare_flops $spares output_inverter $inverted"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
}
close $report

set lengths [lmap flops $ordered { llength $flops }]
puts "Scan chains stitched: [llength $ordered] chains, lengths $lengths"
