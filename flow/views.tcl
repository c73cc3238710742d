source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_CONSTRAINTS_DIR)/views_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env(VIEWS_DIR)/cherimoya_tvc_$corner.spef
read_spef $spef

# FUNCTIONAL CONSTRAINTS WITHOUT DRIVERS
# The parasitics come first, because the port budgets count from the clock arrival that they give.
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(FLOW_CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# The model carries the latency from the clock port, not from an ideal source.
set_clock_latency -source 0 [all_clocks]

# A driving cell would add its own delay to every arc, so every input must see an ideal edge.
foreach port [all_inputs] {
  if {[get_property $port slew_max_rise] != 0} {
    error "input [get_full_name $port] has a driving cell"
  }
}

# SKELETON
# write_timing_model gives the ports, pin capacitances and arcs. Its figures are replaced below, because it leaves
# the derates out of every arc and writes only the late clock-to-output.
set model_dir $::env(VIEWS_MODEL_DIR)
file mkdir $model_dir
set skeleton $model_dir/cherimoya_tvc_${corner}_skeleton.lib
write_timing_model -scene $corner $skeleton
set file [open $skeleton]
set text [read $file]
close $file
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} \
        $text -> loads]} {
  error "no load template in $skeleton"
}
set loads [split [string map {" " ""} $loads] ,]

# PORT ARCS
# Every arc is the slack of its port against an ideal clock edge at the block's pin, with the derates of the
# functional constraints and no uncertainty, which the top adds.
source $::env(VIEWS_TIMING_CONTEXT)
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set arcs [open $model_dir/cherimoya_tvc_${corner}_arcs.tsv w]

# A port without a constrained path (htrans[0] is not connected, rst_n has no hold check) has no arc.
proc slack {side port edge delay} {
  foreach path [find_timing_paths -${edge}_$side $port -path_delay $delay] {
    set slack [get_property $path slack]
    if {abs($slack) < 1e30} {
      return $slack
    }
  }
  return INF
}

proc figure {value} {
  if {abs($value) >= 1e30} {
    return INF
  }
  return [format %.5f $value]
}

foreach {clock ports} [list clk $views_clk_ports hclk $views_hclk_ports] {
  set period [get_property [get_clocks $clock] period]
  foreach port [ports_in_direction $ports input] {
    set setup {}
    set hold {}
    foreach edge {rise fall} {
      set late [slack from $port $edge max]
      set early [slack from $port $edge min]
      lappend setup [figure [expr {$period - $late}]]
      lappend hold [figure [expr {-$early}]]
    }
    puts $arcs [join [list setup [get_full_name $port] $clock {*}$setup] \t]
    puts $arcs [join [list hold [get_full_name $port] $clock {*}$hold] \t]
  }
}

# The reduced parasitics keep the load they were made with, so the extraction is read again after each change.
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $spef
  foreach {clock ports} [list clk $views_clk_ports hclk $views_hclk_ports] {
    set period [get_property [get_clocks $clock] period]
    foreach port [ports_in_direction $ports output] {
      set late {}
      set early {}
      foreach edge {rise fall} {
        set slack_late [slack to $port $edge max]
        set slack_early [slack to $port $edge min]
        lappend late [figure [expr {$period - $slack_late}]]
        lappend early [figure $slack_early]
      }
      foreach edge {rise fall} {
        lappend late [figure [get_property $port slew_max_$edge]]
        lappend early [figure [get_property $port slew_min_$edge]]
      }
      puts $arcs [join [list late [get_full_name $port] $clock $load {*}$late] \t]
      puts $arcs [join [list early [get_full_name $port] $clock $load {*}$early] \t]
    }
  }
}

# CLOCK TREE
# The insertion delay from the pin to the earliest and the latest register, counted from the edge at the pin.
foreach clock {clk hclk} {
  set source [sta::find_pin $clock]
  set sinks [all_registers -clock_pins -clock $clock]
  foreach {type delay pick} {min_clock_tree_path min min max_clock_tree_path max max} {
    set row [list $type $clock $clock]
    foreach edge {rise fall} {
      set edge_time [get_property $source arrival_${delay}_$edge]
      set latencies [lmap pin $sinks { get_property $pin arrival_${delay}_$edge }]
      lappend row [figure [expr {[tcl::mathfunc::$pick {*}$latencies] - $edge_time}]]
    }
    puts $arcs [join $row \t]
  }
}
close $arcs
puts "Model arcs of $corner: [llength $loads] loads, written to $model_dir"
