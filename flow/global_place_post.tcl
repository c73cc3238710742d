# SPARE CELLS, THEN SCAN CHAINS
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] spare_cells.tcl]
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] scan_stitch.tcl]
