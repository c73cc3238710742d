# FINAL VIEWS OF THE DATABASE
# Sourced after each routed ECO (eco_slew.tcl, eco_hold.tcl). The GDS is streamed from the DEF, so the DEF and the netlist are written again as the final report writes them.
# The wires are untouched, so the SPEF stands.
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
