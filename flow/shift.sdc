# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# TEST CONTROLS
# The scan enable is timed here, from the port to every scan flop and clock gate test enable, so it is not held.
# The reset_sync bypass is on, so rst_n reaches the core directly during test.
set_case_analysis 1 [get_ports test_mode]
# The chains shift with the core out of reset, so the tester holds rst_n high. Through the bypass it would
# otherwise reach the stream handshakes as a data input held to the core period.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] constraints_common.tcl]

# CORE CLOCK PORTS
port_budget clk 3000 [concat $roi_inputs $veh_inputs $out_inputs $tile_inputs $scan_clk_inputs $test_inputs [get_ports rst_n]] \
  [concat $roi_outputs $veh_outputs $out_outputs $tile_outputs $scan_clk_outputs]

# FABRIC CLOCK PORTS
port_budget hclk 3000 [concat $ahb_inputs $scan_hclk_inputs] [concat $ahb_outputs $scan_hclk_outputs]
