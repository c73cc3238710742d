# ECO on the routed database, before the fill cells. It clears what the first full pass (r06) left:
# rect-only markers on the trunk, scan ports without a buffer, and the last setup and hold misses.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

proc nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# TIMING AS SIGNED OFF
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set rerouted {}
global_route -start_incremental

# TRUNK
# Double-width wires leave non-rectangular via landings on M4 and M5, which those layers' rect-only rule
# forbids. The trunk keeps double spacing at the default width.
create_ndr -name clock_trunk_spacing -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set spacing_rule [$block findNonDefaultRule clock_trunk_spacing]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule $spacing_rule
    lappend rerouted $net
  }
}
puts "Trunk nets at the default width: [llength $rerouted]"

# SCAN PORT BUFFERS
# The scan ports were joined to the chains after the port buffers were placed, so some meet a flop directly.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set others [$net getITerms]
  if {[llength $others] == 1 && [regexp {^BUF} [[[[lindex $others 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $buffer_master "${name}buffer"]
  set inner [odb::dbNet_create $block "${name}buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr added
}
puts "Scan port buffers added: $added"
global_connect

# REPAIR
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper
report_worst_slack -max
report_worst_slack -min

# LEGALISE NEW AND RESIZED CELLS ONLY
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "New or resized cells: [llength $changed]"
foreach inst $changed {
  lappend rerouted {*}[nets_of $inst]
}

# Routing again also drops the access points of these pins, on nets that the ECO does not touch (DRT-1231 in
# r06), so their nets are routed again too.
foreach pin_name {
  {u_pixel.u_tile_fetch.g_pixel\[1\].g_row\[1\].g_row_copy\[1\].row_select\[1\]$_DFF_P_/SE}
  {u_pixel.u_tile_cache.g_group\[12\].value\[10\]$_DFF_P_/D}
  {u_host.u_reg_file.coef_reg\[59\].value\[19\]$_DFF_P_/SE}
} {
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    error "no instance [file dirname $pin_name]"
  }
  lappend rerouted [[$inst findITerm [file tail $pin_name]] getNet]
}

# REROUTE
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets routed again: [llength $rerouted]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
