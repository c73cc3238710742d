# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# TEST CONTROLS
# Shift mode selects the scan inputs of every flop and holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]
# The reset_sync bypass is on, so rst_n reaches the core directly during test.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] constraints_common.tcl]

# CORE CLOCK PORTS
port_budget clk 3000 [concat $roi_inputs $veh_inputs $out_inputs $tile_inputs $scan_clk_inputs $test_inputs] \
  [concat $roi_outputs $veh_outputs $out_outputs $tile_outputs $scan_clk_outputs]

# FABRIC CLOCK PORTS
port_budget hclk 3000 [concat $ahb_inputs $scan_hclk_inputs] [concat $ahb_outputs $scan_hclk_outputs]
