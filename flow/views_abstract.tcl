source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)

# PARASITICS
# The kit's extraction rules hold a single process model, so one extraction serves every corner, as at sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/cherimoya_tvc_slow.spef

# ABSTRACT
set stock_lef $::env(OBJECTS_DIR)/cherimoya_tvc_stock.lef
write_abstract_lef -bloat_occupied_layers $stock_lef
set file [open $stock_lef]
set text [read $file]
close $file

# The stock abstract obstructs every occupied layer over the block, M8 and M9 and the implant layers too, which
# covers the supply pins. We obstruct M1 to M8 over the whole outline, and M9 everywhere except on the supply
# pins, so the top can route nothing across the block and its grid lands on the pins.
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  append obstructions "    LAYER $layer ;\n" [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $outline {
    ord::dbu_to_microns $value
  }]]
}

# M9 OUTSIDE THE SUPPLY PINS
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {![llength $pins]} {
  error "no pin on M9"
}

# The outline is cut into vertical slabs at every pin edge, and each slab is obstructed where no pin spans it.
lassign $outline left bottom right top
set edges [list $left $right]
foreach pin $pins {
  lassign $pin x0 y0 x1 y1
  lappend edges [expr {max($left, min($right, $x0))}] [expr {max($left, min($right, $x1))}]
}
set edges [lsort -integer -unique $edges]
set rectangles {}
foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
  set spans {}
  foreach pin $pins {
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
    if {$pin_x0 <= $x0 && $pin_x1 >= $x1} {
      lappend spans [list $pin_y0 $pin_y1]
    }
  }
  set y $bottom
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 > $y} {
      lappend rectangles [list $x0 $y $x1 $y0]
    }
    set y [expr {max($y, $y1)}]
  }
  if {$y < $top} {
    lappend rectangles [list $x0 $y $x1 $top]
  }
}
append obstructions "    LAYER M9 ;\n"
foreach rectangle $rectangles {
  append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rectangle {
    ord::dbu_to_microns $value
  }]]
}
append obstructions "  END\n"

set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "no OBS section in $stock_lef"
}
set file [open $views/cherimoya_tvc.lef w]
puts -nonewline $file "[string range $text 0 $start]$obstructions[string range $text [expr {$end + 7}] end]"
close $file
puts "Abstract: M1 to M8 obstructed over the outline, M9 in [llength $rectangles] rectangles around [llength $pins] pin shapes"
