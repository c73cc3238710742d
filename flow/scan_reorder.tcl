# Chains were stitched by location before the tree existed, so neighbours often sit on different clock
# branches, and each such link needs hold delay. Within each chain the flops are regrouped by the clock net
# that drives them, each group in its stitched order, and the groups run from the latest clock arrival to the
# earliest where the wire allows. A link between groups then captures no later than it launches, so it needs
# no hold delay, while shift setup has the whole 10 ns period. The last flop stays last, so no chain comes to
# end on a synchroniser's first stage, and every length is unchanged.
#
# Every link is driven by SDFHx1's QN, which has no stronger twin. A link longer than the bound below takes that
# driver past the slew limit at the slow corner, so the next group is the latest one that starts within the
# bound, and only where none does is the nearest taken. The link into the fixed last flop, and the one from the
# scan_in buffer, can still be longer: those get repeaters, each piece within the bound. The bound is derived
# in the design plan (Scan chains).
set block [ord::get_db_block]
set link_bound_um 66
set dbu [$block getDefUnits]
set link_bound [expr {round($link_bound_um * $dbu)}]

proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc scan_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^BUF} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

proc net_origin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center_of [$iterm getInst]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Lengths of every link in one chain order, from the head net's driver.
proc link_lengths {origin flops} {
  set lengths {}
  set from $origin
  foreach flop $flops {
    set to [center_of $flop]
    lappend lengths [distance $from $to]
    set from $to
  }
  return $lengths
}

set repeater_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set repeaters 0
set links_before 0
set links_after 0
set lengths_before {}
set lengths_after {}
set over_bound 0
for {set chain 0} {$chain < $::env(SCAN_CHAIN_COUNT)} {incr chain} {
  set head [scan_head $chain]
  set flops {}
  set flop [scan_next $head]
  while {$flop ne "NULL"} {
    lappend flops $flop
    set flop [scan_next [[$flop findITerm QN] getNet]]
  }
  if {[llength $flops] < 3} {
    error "scan chain $chain could not be traced from scan_in"
  }

  # GROUPS BY CLOCK NET
  set last [lindex $flops end]
  set groups [dict create]
  foreach flop [lrange $flops 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set arrival [dict create]
  dict for {net members} $groups {
    set pin [sta::find_pin "[[lindex $members 0] getName]/CLK"]
    dict set arrival $net [get_property $pin arrival_max_rise]
  }

  # ORDER WITHIN THE BOUND
  # Each group is entered at whichever end lies nearer.
  set origin [net_origin $head]
  set position $origin
  set order {}
  set remaining [dict keys $groups]
  while {[llength $remaining] > 0} {
    set best ""
    set best_in_bound 0
    foreach net $remaining {
      set members [dict get $groups $net]
      set to_first [distance $position [center_of [lindex $members 0]]]
      set to_last [distance $position [center_of [lindex $members end]]]
      set length [expr {min($to_first, $to_last)}]
      set in_bound [expr {$length <= $link_bound}]
      if {$best eq ""
          || ($in_bound && !$best_in_bound)
          || ($in_bound && $best_in_bound && [dict get $arrival $net] > $best_arrival)
          || (!$in_bound && !$best_in_bound && $length < $best_length)} {
        set best $net
        set best_in_bound $in_bound
        set best_arrival [dict get $arrival $net]
        set best_length $length
        set best_reversed [expr {$to_last < $to_first}]
      }
    }
    set members [dict get $groups $best]
    if {$best_reversed} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set position [center_of [lindex $members end]]
    set remaining [lsearch -all -inline -not -exact $remaining $best]
  }
  lappend order $last

  foreach flops_list [list $flops $order] counter {links_before links_after} lengths {lengths_before lengths_after} {
    for {set index 1} {$index < [llength $flops_list]} {incr index} {
      set previous_clock [[[lindex $flops_list [expr {$index - 1}]] findITerm CLK] getNet]
      if {$previous_clock ne [[[lindex $flops_list $index] findITerm CLK] getNet]} {
        incr $counter
      }
    }
    lappend $lengths {*}[link_lengths $origin $flops_list]
  }

  # RESTITCH
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous $head
  set from $origin
  foreach flop $order {
    set to [center_of $flop]
    set pieces [expr {int(ceil(double([distance $from $to]) / $link_bound))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
      set name scan_link_repeater_[incr repeaters]
      set repeater [odb::dbInst_create $block $repeater_master $name]
      $repeater setLocation [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $piece / double($pieces))}] \
        [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $piece / double($pieces))}]
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $previous
      set previous [odb::dbNet_create $block ${name}_net]
      [$repeater findITerm Y] connect $previous
    }
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set from $to
  }
}

# LINK REPORT
puts "Scan links across clock nets: $links_before before regrouping, $links_after after"
puts "Scan link lengths (um)      up to 10   10-20   20-40   40-66   66-100   over 100   longest"
foreach name {before after} lengths [list $lengths_before $lengths_after] {
  set counts {0 0 0 0 0 0}
  foreach length $lengths {
    set um [expr {double($length) / $dbu}]
    set bin [expr {$um <= 10 ? 0 : $um <= 20 ? 1 : $um <= 40 ? 2 : $um <= $link_bound_um ? 3 : $um <= 100 ? 4 : 5}]
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  puts [format "  %-26s %8d %7d %7d %7d %8d %10d %9.1f" $name {*}$counts \
    [expr {[tcl::mathfunc::max {*}$lengths] / double($dbu)}]]
}
puts "Scan links over the $link_bound_um um bound after regrouping: [llength [lmap length $lengths_after {
  expr {$length > $link_bound ? 1 : [continue]}
}]], given $repeaters repeaters"
