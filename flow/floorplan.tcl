# OUTLINE RECORD
# The outline is written as width and height, which CORE_WIDTH and CORE_HEIGHT take once it is locked.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set record [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
puts $record [format "CORE_WIDTH = %.3f" $core_width]
puts $record [format "CORE_HEIGHT = %.3f" $core_height]
puts $record [format "DIE_WIDTH = %.3f" [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]]]
puts $record [format "DIE_HEIGHT = %.3f" [ord::dbu_to_microns [expr {[$die yMax] - [$die yMin]}]]]
puts $record [format "STANDARD_CELL_AREA = %.1f" $cell_area]
puts $record [format "MACRO_AREA = %.1f" $macro_area]
puts $record [format "UTILIZATION = %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $record [format "ASPECT_RATIO = %.4f" [expr {$core_height / $core_width}]]
close $record

# SCAN FLOPS
source [file join [file dirname [info script]] scan_replace.tcl]
