# Implementation SDC. It times the functional mode but leaves scan_en and test_mode free, so that the scan
# shift paths and the reset bypass also get hold repair. Sign-off reads func.sdc and shift.sdc instead.

# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# ORFS reads a copy of this file from its results folder, so the shared part is found through the flow's settings.
source [file join $::env(FLOW_CONSTRAINTS_DIR) constraints_common.tcl]

# CORE CLOCK INTERFACES
port_budget clk 356 $roi_inputs $roi_outputs
port_budget clk 400 $veh_inputs $veh_outputs
port_budget clk 400 $out_inputs $out_outputs
port_budget clk 445 $tile_inputs $tile_outputs
port_budget clk 445 $scan_clk_inputs $scan_clk_outputs

# FABRIC CLOCK INTERFACES
port_budget hclk 1250 $ahb_inputs $ahb_outputs
port_budget hclk 1250 $scan_hclk_inputs $scan_hclk_outputs

# SCAN INPUT HOLD
# A chain's first flop can sit on any branch of the tree, later than the mean arrival of the port registers that
# the input budget counts from, and routing still moves its clock after the last hold repair (r07: -20.6 ps at
# the fast corner from scan_in[10] in the final report). The flow repairs these 16 inputs against 40 ps of extra
# hold, which sign-off does not ask.
set_input_delay {*}[at_mean_arrival clk] -min -40 $scan_clk_inputs
set_input_delay {*}[at_mean_arrival hclk] -min -40 $scan_hclk_inputs

# TEST CONTROLS
# The scan enable and test mode only change between tests, so they are given no budget of their own here.
port_budget clk 0 $test_inputs {}
# Both are static within a mode. Sign-off times the scan enable in the shift mode at 10 ns and holds the test
# mode constant in both modes. Here their setup would only send repair after paths that never switch at speed;
# their hold is still repaired.
set_false_path -setup -from $test_inputs
