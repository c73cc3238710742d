# PASS-THROUGH ECO, TAPPED AND NEW PATHS
# The worst slack through each tapped net's driver and each used spare, timed as sign-off times the final database
# (one mode and corner a session). Run on release 1.3 and on the ECO's database, it gives the record's before and
# after.
source $::env(FLOW_CONSTRAINTS_DIR)/signoff_timing.tcl

set kind [expr {$timing_corner eq "fast" ? "min" : "max"}]
# The spare group and the moved copy buffer, as the connection stage chose them.
set file [open $::env(ECO_CONNECT_INFO)]
set info [dict create {*}[read $file]]
close $file
set group [dict get $info group]
set points [list \
  latch                 _090774_/Y \
  latch_inverted        _090777_/Y \
  angle_valid_inverted  {u_tracking.u_peak_finder.angle_valid$_SDFFE_PN0P_/QN} \
  reset_copy            _090871_/Y \
  use_coord_inverted    _088589_/Y \
  use_coord_copy        _088624_/A]
if {[dict get $info clear_buffer] ne ""} {
  lappend points clear_buffer [dict get $info clear_buffer]/Y
}
foreach {label cell pin} {spare_nand2_0 nand2_0 Y spare_nand2_1 nand2_1 Y spare_aoi21 aoi21 Y spare_or2 or2 Y
                          spare_flop_qn flop QN spare_flop_d flop D} {
  lappend points $label ${group}_$cell/$pin
}
foreach {label pin} $points {
  set pins [get_pins -quiet $pin]
  if {[llength $pins] == 0} {
    error "eco_timing: no pin $pin"
  }
  set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "eco_path %-22s %s %s none" $label $timing_corner $kind]
    continue
  }
  set path [lindex $paths 0]
  puts [format "eco_path %-22s %s %s %8.2f ps  %s -> %s" $label $timing_corner $kind \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "eco_timing $timing_mode $timing_corner done"
