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
# covers the supply pins. We obstruct M1 to M7 over the whole outline, and on M8 only the straps, so that the
# top's grid can land on the M9 pins and cross between the straps.
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  ord::dbu_to_microns $value
}]]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstructions "    LAYER M8 ;\n"
set straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]]
      incr straps
    }
  }
}
if {!$straps} {
  error "no M8 straps on VDD or VSS"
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
puts "Abstract: $straps M8 straps obstructed"
