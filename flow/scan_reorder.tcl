# Chains were stitched by location before the tree existed, so neighbours often sit on different clock
# branches, and each such link needs hold delay. Within each chain the flops are regrouped by the clock net
# that drives them, each group in its stitched order, and the groups run from the latest clock arrival to the
# earliest. A link between groups then captures no later than it launches, so it needs no hold delay, while
# shift setup has the whole 10 ns period. The last flop stays last, so no chain comes to end on a
# synchroniser's first stage, and every length is unchanged.
set block [ord::get_db_block]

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

set links_before 0
set links_after 0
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
  set arrivals {}
  dict for {net members} $groups {
    set pin [sta::find_pin "[[lindex $members 0] getName]/CLK"]
    lappend arrivals [list $net [get_property $pin arrival_max_rise]]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 1 $arrivals] {
    lappend order {*}[dict get $groups [lindex $entry 0]]
  }
  lappend order $last

  foreach flops_list [list $flops $order] counter {links_before links_after} {
    for {set index 1} {$index < [llength $flops_list]} {incr index} {
      set previous_clock [[[lindex $flops_list [expr {$index - 1}]] findITerm CLK] getNet]
      if {$previous_clock ne [[[lindex $flops_list $index] findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }

  # RESTITCH
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
}
puts "Scan links across clock nets: $links_before before regrouping, $links_after after"
