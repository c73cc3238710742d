# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which would leave the gated registers of shift
# mode without a clock. The sequential libraries are read from run-time copies without the condition on that arc.
set corner $::env(CORNERS)
set libraries [dict create slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
  error "no cell libraries for corner $corner"
}
define_corners $corner
foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  if {[string match *_SEQ_* [file tail $library]]} {
    set file [open $library]
    set text [read $file]
    close $file
    if {![regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]} {
      error "no clock gate condition in $library"
    }
    set library $::env(OBJECTS_DIR)/views_[pid]_[file tail $library]
    set file [open $library w]
    puts -nonewline $file $text
    close $file
    read_liberty -corner $corner $library
    file delete $library
  } else {
    read_liberty -corner $corner $library
  }
}
