source /opt/signoff/sdc.tcl

# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
# The hand-off timing models are written without driving cells, because a model counts the driver's delay
# into every arc, which makes hold at the top look better than it is.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports {clk hclk}]]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have only a typical view, so they carry twice the standard derate.
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_2048x39 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT GROUPS
set roi_inputs   [get_ports {roi_tdata[*] roi_tvalid roi_tlast roi_tuser}]
set roi_outputs  [get_ports roi_tready]
set veh_inputs   [get_ports {veh_tdata[*] veh_tvalid veh_tlast veh_tuser}]
set veh_outputs  [get_ports veh_tready]
set out_inputs   [get_ports out_tready]
set out_outputs  [get_ports {out_tdata[*] out_tvalid out_tlast out_tuser}]
set tile_inputs  [get_ports {tile_tdata[*] tile_tvalid tile_tlast treq_ready}]
set tile_outputs [get_ports {tile_tready treq_data[*] treq_valid}]
set ahb_inputs   [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs  [get_ports {hrdata[*] hreadyout hresp}]
# Chain 15 holds the hclk flops, so its scan ports are timed against hclk.
set scan_clk_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_hclk_inputs  [get_ports {scan_in[15]}]
set scan_hclk_outputs [get_ports {scan_out[15]}]
set test_inputs       [get_ports {scan_en test_mode}]

proc port_budget {clock budget inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# CORE RESET
set_input_delay 0 -clock clk [get_ports rst_n]
# rst_n is asynchronous at the pin and is synchronised by the reset_sync pair, so its paths are bounded
# by one core period instead of a clocked budget, and carry no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no fixed timing to any clock edge, so a hold check on it is meaningless.
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# The only hclk to clk paths are the cdc_bridge request, its held address and data, and the hresetn copy,
# all of which end in a two-flop synchroniser or in registers qualified by one. One core period bounds their skew.
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clk to hclk paths are the bridge acknowledge, its read data and the core reset copy, qualified in the
# same way on the hclk side.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The two clocks are asynchronous, so hold between them has no meaning once the path delay is bounded.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# As above, for the crossings back into the hclk domain.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
