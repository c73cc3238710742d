# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# TEST CONTROLS
# Functional mode holds the scan enable low, which also opens the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode uses the synchronised core reset, not the reset_sync bypass.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] constraints_common.tcl]

# CORE CLOCK INTERFACES
port_budget clk 356 $roi_inputs $roi_outputs
port_budget clk 400 $veh_inputs $veh_outputs
port_budget clk 400 $out_inputs $out_outputs
port_budget clk 445 $tile_inputs $tile_outputs
port_budget clk 445 $scan_clk_inputs $scan_clk_outputs
port_budget clk 445 [get_ports scan_en] {}

# FABRIC CLOCK INTERFACES
port_budget hclk 1250 $ahb_inputs $ahb_outputs
port_budget hclk 1250 $scan_hclk_inputs $scan_hclk_outputs
