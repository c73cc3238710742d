set limit 24
set scope {^u_(pixel|coord)[./]}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Leaf pins on a net, counted through buffers and inverters.
proc leaf_pins {net depth} {
  if {$depth > 32} {
    error "buffer chain deeper than 32 on [$net getName]"
  }
  set count [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]} }]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [leaf_pins [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

proc check_fanout {} {
  global limit scope
  if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    error "CHECK_ODB is not set to a readable file"
  }
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]

  set results {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || ![regexp $scope [$inst getName]]} {
      continue
    }
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr pins [leaf_pins [$iterm getNet] 0]
      }
    }
    lappend results [list [$inst getName] $pins]
  }
  if {![llength $results]} {
    error "no flop under u_pixel or u_coord"
  }

  set results [lsort -integer -decreasing -index 1 $results]
  set over [lmap entry $results { expr {[lindex $entry 1] > $limit ? $entry : [continue]} }]
  puts "Flops under u_pixel and u_coord: [llength $results], largest fanout [lindex $results 0 1] leaf pins, limit $limit"
  foreach entry [lrange $results 0 9] {
    puts [format "  %4d  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  return $over
}

if {[catch check_fanout over]} {
  puts "FAIL fanout: $over"
  exit 1
}
if {[llength $over]} {
  puts "FAIL fanout: [llength $over] flops drive more than $limit leaf pins"
  exit 1
}
puts "PASS fanout: every flop drives at most $limit leaf pins"
exit 0
