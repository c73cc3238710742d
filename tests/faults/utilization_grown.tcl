# deliberate test bug: the floorplan record's standard cell area is raised by 10%, as if synthesis had grown, so the
# starting utilization leaves 54% +- 1%. The floorplan check must fail on utilization.
set path build/flow/reports/asap7/cherimoya_tvc/base/floorplan_outline.txt
set in [open $path]
set text [read $in]
close $in
if {![regexp -line {^STANDARD_CELL_AREA = (\S+)$} $text -> area]} {
  error "utilization_grown: no STANDARD_CELL_AREA in $path"
}
regsub -line {^STANDARD_CELL_AREA = \S+$} $text "STANDARD_CELL_AREA = [expr {1.1 * $area}]" text
set out [open $path w]
puts -nonewline $out $text
close $out
