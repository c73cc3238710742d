# CLOCK WIRE ESTIMATE
# The tree runs on M5 and M6, so its wires are estimated there instead of with the platform's clock average,
# which is about 2.5 times M5's resistance.
set_wire_rc -clock -layers {M5 M6}

# MACRO CLOCK PINS
# The tree builder would give the nine macros a tree of their own, clocked well before the registers. Their
# clock pins leave the clock net here and join the register tree after it is built.
set ::macro_clock_pins {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
    incr pins
  }
  if {!$pins} {
    error "macro [$inst getName] has no pin on clk"
  }
}
puts "Clock pins of $macros macros held back from the tree: [llength $::macro_clock_pins]"
