read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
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

# CHAIN TRACE
# Each chain is walked back from its scan_out port, where every net has exactly one driver. Scan flops and
# inverters each invert the data once, buffers pass it.
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "no scan_out ports in the database"
}

set on_chain [dict create]
set table {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set clock ""
  set steps 0
  while 1 {
    if {$net eq "NULL"} {
      error "chain $chain is open after $length flops from scan_out"
    }
    set port [input_port_of $net]
    if {$port eq "scan_in\[$chain\]"} {
      break
    } elseif {$port ne ""} {
      error "chain $chain reaches port $port instead of scan_in\[$chain\]"
    }
    if {[incr steps] > 100000} {
      error "chain $chain does not end at a port"
    }

    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "chain $chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {[dict exists $on_chain $name]} {
        error "flop $name is on chain [dict get $on_chain $name] and on chain $chain"
      }
      dict set on_chain $name $chain
      set flop_clock [clock_port [[$inst findITerm CLK] getNet]]
      if {$clock eq ""} {
        set clock $flop_clock
      } elseif {$flop_clock ne $clock} {
        error "chain $chain mixes clocks: $name is on '$flop_clock', the chain end on '$clock'"
      }
      incr length
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain passes through $name ($master)"
    }
  }
  if {$length == 0 || $clock ni {clk hclk}} {
    error "chain $chain has $length flops on clock '$clock'"
  }
  lappend table [list $chain $length [expr {$inversions % 2}] $clock]
}

# FLOPS OFF THE CHAINS
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    incr plain_flops
  }
}
puts "Scan flops: $scan_flops, on chains: [dict size $on_chain], sequential cells without scan: $plain_flops"
if {$scan_flops != [dict size $on_chain]} {
  error "[expr {$scan_flops - [dict size $on_chain]}] scan flops are on no chain"
}

# CHAIN TABLE
set file [open $::env(SCAN_TABLE) w]
foreach row $table {
  puts $file $row
  lassign $row chain length parity clock
  puts "chain $chain length $length inversion $parity clock $clock"
}
close $file

# NETLIST
# Physical-only cells (taps, fillers, decaps) have no signal pins and no simulation model.
if {[info exists ::env(SCAN_NETLIST_OUT)] && $::env(SCAN_NETLIST_OUT) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(SCAN_NETLIST_OUT)
  puts "Netlist written to $::env(SCAN_NETLIST_OUT)"
}
