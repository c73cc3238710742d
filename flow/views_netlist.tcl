source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# NETLIST
# Fill, tap and decap cells, which have no function, are left out, and so are the supply connections, which the
# macros' Liberty does not know. The LEF and the timing models give the supply pins.
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_DIR)/cherimoya_tvc.v
