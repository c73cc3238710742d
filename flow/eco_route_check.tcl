# PASS-THROUGH ECO, ROUTER MARKERS
# The router's own rule check on a routed database, in the ECO's window only.
read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]
set file [open $::env(ECO_WINDOW)]
set window [string trim [read $file]]
close $file
drt::check_drc -box $window -output_file $::env(ECO_CHECK_REPORT) -marker_name eco
puts "ECO_ROUTE markers [[$block findMarkerCategory eco] getMarkerCount] in [file tail $::env(ECO_CHECK_ODB)]"
