source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_CONSTRAINTS_DIR)/views_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/cherimoya_tvc_$corner.spef

# MODE CONSTRAINTS
# The parasitics come first, because the port budgets count from the register nearest the mean clock arrival,
# which differs between corners.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS_DIR)/$::env(VIEWS_MODE).sdc
write_sdc -no_timestamp -digits 4 $::env(VIEWS_DIR)/cherimoya_tvc_$::env(VIEWS_MODE)_$::env(CORNERS).sdc
