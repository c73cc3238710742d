# PORT CLOCKS
set views_hclk_ports [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout
                                 hresp scan_in[15] scan_out[15]}]
set views_clk_ports [delete_from_list [concat [all_inputs] [all_outputs]] \
  [concat $views_hclk_ports [get_ports {clk hclk scan_en test_mode}]]]

proc ports_in_direction {ports direction} {
  lmap port $ports { if {[get_property $port direction] ne $direction} continue; set port }
}

# PORT DELAYS
# Each port counts from its clock's source with no external delay, so that its slack is the arc itself. The port
# budgets of the functional constraints go first where a session has read them.
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
foreach {clock ports} [list clk $views_clk_ports hclk $views_hclk_ports] {
  set_input_delay 0 -clock $clock [ports_in_direction $ports input]
  set_output_delay 0 -clock $clock [ports_in_direction $ports output]
}

# CLOCK CROSSINGS
# The clocks are asynchronous, and the crossings are no port arcs of the model.
set_false_path -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -to [get_clocks clk]

# PORT CHECKS
# Two ports of each interface: the slack of their worst setup and hold path, in ps, as {port check slack}.
set views_sample_ports [get_ports {roi_tdata[0] roi_tready veh_tdata[7] veh_tready out_tdata[59] out_tready
                                   tile_tdata[127] tile_tready treq_data[0] treq_ready haddr[0] hwdata[31] hrdata[0]
                                   hreadyout scan_in[3] scan_out[15]}]
proc views_port_slacks {} {
  set found {}
  foreach port $::views_sample_ports {
    set name [get_full_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
      if {[llength $paths]} {
        lappend found [list $name $check [get_property [lindex $paths 0] slack]]
      }
    }
  }
  return $found
}
