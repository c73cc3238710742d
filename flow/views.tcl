source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# FUNCTIONAL CONSTRAINTS WITHOUT DRIVERS
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the latency from the clock port, not from an ideal source.
set_clock_latency -source 0 [all_clocks]
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
