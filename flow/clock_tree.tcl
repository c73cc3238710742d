# The clk distribution is placed here from the floorplan, down to one tap per region, and the tree builder only
# works below the taps. hclk is left to the tree builder.
# ORFS sources this inside a procedure, and the procedures below read these names.
global units core keepouts columns rows region_width region_height group_limit

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {dbu} {
  return [expr {$dbu / double($::units)}]
}

proc dbu {microns} {
  return [expr {round($microns * $::units)}]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# CLOCK WIRE ESTIMATE
# Clock wires are estimated on M5 and M6 instead of with the platform's clock average, which is about 2.5
# times M5's resistance.
set_wire_rc -clock -layers {M5 M6}

# MACRO CLOCK GATES
# Each macro clock pin hangs alone on a clock gate of its own, enabled by the signal on that macro port's enable
# pin. The gates take the place of release 1.1's macro buffers at the gate level of their region (below), so
# every pin stays one cell below its tap, and the tree builder is not given their nets.
set macro_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    if {[$net getName] eq "clk"} {
      error "macro pin [$inst getName]/[[$iterm getMTerm] getName] is on clk without a clock gate"
    }
    set driver [lindex [lmap load [$net getITerms] { expr {[$load isOutputSignal] ? $load : [continue]} }] 0]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate [$driver getInst]
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] != 1} {
      error "clock gate [$gate getName] drives [llength $loads] pins, not its macro pin alone"
    }
    dict set macro_gates [$gate getName] $iterm
    incr pins
  }
  if {!$pins} {
    error "macro [$inst getName] has no clock pin behind a clock gate"
  }
}
puts "[dict size $macro_gates] macro clock pins, each behind a clock gate of its own"

# MACRO OUTLINES
# Buffers of the structure are kept out of the macros and their halos, so that legalizing moves them little.
set keepouts {}
set ::macro_boxes {}
# ORFS clears MACRO_ROWS_HALO_X before this stage, so its value (2.16 um) is repeated here.
set halo [dbu 2.16]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc inside_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Nearest point clear of every macro and halo, searched outwards along x and y in 0.5 um steps.
proc clear_of_macros {x y} {
  for {set step 0} {$step <= 400} {incr step} {
    set distance [expr {$step * 500}]
    foreach {mx my} [list [expr {$x - $distance}] $y [expr {$x + $distance}] $y $x [expr {$y - $distance}] $x [expr {$y + $distance}]] {
      if {$mx < [$::core xMin] || $mx > [$::core xMax] || $my < [$::core yMin] || $my > [$::core yMax]} {
        continue
      }
      if {![inside_keepout $mx $my]} {
        return [list $mx $my]
      }
    }
  }
  error "no place clear of the macros within 200 um of [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# A point lies in a row segment bounded by macros when the nearest macro or halo to its west and the nearest to its
# east both cross its row and leave less than 30 um between them: a channel between facing macros, where a clock
# cell's current has only the channel's rails. Wider stretches between macros hold ordinary logic rows.
proc in_macro_channel {x y} {
  set west ""
  set east ""
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$y <= $y0 || $y >= $y1} {
      continue
    }
    if {$x1 <= $x && ($west eq "" || $x1 > $west)} {
      set west $x1
    }
    if {$x0 >= $x && ($east eq "" || $x0 < $east)} {
      set east $x0
    }
  }
  return [expr {$west ne "" && $east ne "" && $east - $west < [dbu 30.0]}]
}

# Nearest point outside every row segment bounded by macros, searched outwards from a pin along x and y in 0.5 um
# steps up to the given distance, each direction ending at the first macro or halo that it meets, so that the wire
# from the point to the pin never crosses a macro. Returns "" when there is none that near.
proc clear_of_channels {x y limit} {
  set best ""
  foreach {dx dy} {0 -1 0 1 -1 0 1 0} {
    # The pin lies on its macro's edge, inside the halo: the search leaves that halo first.
    set left 0
    for {set step 0} {$step * 500 <= $limit} {incr step} {
      set mx [expr {$x + $dx * $step * 500}]
      set my [expr {$y + $dy * $step * 500}]
      if {$mx < [$::core xMin] || $mx > [$::core xMax] || $my < [$::core yMin] || $my > [$::core yMax]} {
        break
      }
      if {$step > 0 && [inside_macro $mx $my]} {
        break
      }
      if {[inside_keepout $mx $my]} {
        if {!$left} {
          continue
        }
        break
      }
      set left 1
      if {![in_macro_channel $mx $my]} {
        if {$best eq "" || $step < [lindex $best 0]} {
          set best [list $step $mx $my]
        }
        break
      }
    }
  }
  return [expr {$best eq "" ? "" : [lrange $best 1 2]}]
}

proc add_buffer {master_name name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [input_pin $inst] connect $input_net
  [output_pin $inst] connect $net
  lassign [clear_of_macros $x $y] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# REGIONS
# The core is cut into four columns and eight rows. Each region's clock gates and register groups hang on its
# taps, and regions with fewer than 4 of them join the nearest region that has more.
set columns 4
set rows 8
set region_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set region_height [expr {([$core yMax] - [$core yMin]) / double($rows)}]

proc region_of {x y} {
  set column [expr {min($::columns - 1, max(0, int(($x - [$::core xMin]) / $::region_width)))}]
  set row [expr {min($::rows - 1, max(0, int(($y - [$::core yMin]) / $::region_height)))}]
  return "$column,$row"
}

# SPARE FLOPS
# The spare flops stay on clk and are grouped below with the ungated registers of their region, so that the tree
# builder clusters them within its leaf diameter and they sit as many levels below the tap as those registers.
set spare_flops 0
foreach iterm [[$block findNet clk] getITerms] {
  incr spare_flops [string match spare_*_flop [[$iterm getInst] getName]]
}
puts "Spare flops on clk, grouped with the ungated registers: $spare_flops"

# CLOCK GATES
# Every clock gate becomes an ICGx2 SLVT, which took 22 ps off the mean insertion against the ICGx1 RVT that
# synthesis maps. A gate with more than 128 registers behind it hangs on the nearest branch buffer instead of
# a tap, so that its own subtree starts one level earlier.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set clk_net [$block findNet clk]
set big_gates {}
set gates [dict create]
set registers [dict create]
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set region [region_of $x $y]
  if {[dict exists $macro_gates [$inst getName]]} {
    continue
  } elseif {[string match ICG* $master]} {
    $inst swapMaster $gate_master
    set gated_sinks 0
    foreach load [[[output_pin $inst] getNet] getITerms] {
      incr gated_sinks [$load isInputSignal]
    }
    if {$gated_sinks > 128} {
      lappend big_gates $iterm
      continue
    }
    dict lappend gates $region $iterm
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    dict lappend registers $region [list $iterm $x $y]
  } else {
    error "unexpected load [$inst getName] ($master) on clk"
  }
}

# REGISTER GROUPS
# Ungated registers are split by halves along the longer side until a group holds at most 96. Each group gets
# a buffer in the place of a clock gate, so that ungated and gated registers sit the same number of levels
# below the tap and no delay buffer is needed to match them.
set group_limit 96
set group_master BUFx4_ASAP7_75t_SL

# A register alone in its region sat one buffer below the tap with no level under it, ahead of every other sink
# (r10 and r11: 235 ps against 255 ps at the next sink, skew 89.4 ps routed). Regions with fewer ungated
# registers than the smallest group that arrived with the rest (5 in r11) hand them to the region of the nearest
# ungated register elsewhere.
set group_minimum 5
set small_regions [dict keys [dict filter $registers script {region items} {
  expr {[llength $items] < $group_minimum}
}]]
foreach region $small_regions {
  foreach item [dict get $registers $region] {
    set nearest ""
    dict for {other others} $registers {
      if {$other in $small_regions} {
        continue
      }
      foreach candidate $others {
        set distance [expr {abs([lindex $candidate 1] - [lindex $item 1]) + abs([lindex $candidate 2] - [lindex $item 2])}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $other
          set nearest_distance $distance
        }
      }
    }
    if {$nearest eq ""} {
      error "no region takes the ungated register [[[lindex $item 0] getInst] getName]"
    }
    dict lappend registers $nearest $item
    puts "Ungated register [[[lindex $item 0] getInst] getName] moved from region $region to $nearest"
  }
  dict unset registers $region
}

proc split_group {items} {
  if {[llength $items] <= $::group_limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

set gate_level [dict create]
dict for {region iterms} $gates {
  foreach iterm $iterms {
    dict lappend gate_level $region [list $iterm {*}[[$iterm getInst] getLocation]]
  }
}
set group_count 0
set ::clock_group_nets {}
dict for {region items} $registers {
  foreach group [split_group $items] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set buffer [add_buffer $group_master "clk_group_$group_count" $x $y $clk_net]
    set net [[output_pin $buffer] getNet]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::clock_group_nets [$net getName]
    dict lappend gate_level $region [list [input_pin $buffer] {*}[$buffer getLocation]]
    incr group_count
  }
}
puts "Ungated registers in $group_count groups of at most $group_limit"

# MACRO GATES
# Each macro gate sits at its region's gate level, like the buffer that clocked the macro in release 1.1, so that
# the macro is clocked a little ahead of the registers there, which eases the macros' 50 ps hold on their inputs.
# A gate drives one 25 fF pin, where the buffer drove one or both pins of its macro: an ICGx3 SLVT on a single
# pin and an ICGx2 SLVT on each pin of a register file come within a few ps of the BUFx4 SLVT's delay on its load
# at the slow corner. A gate goes to the nearest point beside its pin that is clear of the macros and outside any
# row segment bounded by macros, as the taps are, if there is one within 20 um. A pin deep in a channel keeps its
# gate beside it, where release 1.1's buffer stood: the lower tile banks' pins lie about 86 um inside theirs, and
# that much wire would make the pin some 50 ps later than in release 1.1 (estimate on M5), where the plan wants the
# same arrival.
dict for {gate_name iterm} $macro_gates {
  set gate [$block findInst $gate_name]
  set macro [$iterm getInst]
  set pins [dict size [dict filter $macro_gates script {name pin} { expr {[$pin getInst] eq $macro} }]]
  $gate swapMaster [[ord::get_db] findMaster [expr {$pins > 1 ? "ICGx2_ASAP7_75t_SL" : "ICGx3_ASAP7_75t_SL"}]]
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set place [clear_of_channels $pin_x $pin_y [dbu 20.0]]
  if {$place eq ""} {
    set place [clear_of_macros $pin_x $pin_y]
    puts [format "Macro gate %s stays in the channel beside its pin: no point outside lies within 20 um" $gate_name]
  }
  lassign $place x y
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  set clock_pin [lindex [lmap pin [$gate getITerms] { expr {[[$pin getMTerm] getName] eq "CLK" ? $pin : [continue]} }] 0]
  dict lappend gate_level [region_of $x $y] [list $clock_pin $x $y]
  puts [format "Macro gate %s (%s) for %s/%s at %.1f %.1f um" $gate_name [[$gate getMaster] getName] [$macro getName] \
    [[$iterm getMTerm] getName] [um $x] [um $y]]
}

# SMALL REGIONS
set merged 1
while {$merged} {
  set merged 0
  dict for {region items} $gate_level {
    if {[llength $items] >= 4 || [dict size $gate_level] == 1} {
      continue
    }
    lassign [split $region ,] column row
    set best ""
    dict for {other other_items} $gate_level {
      if {$other eq $region} {
        continue
      }
      lassign [split $other ,] other_column other_row
      set distance [expr {abs($other_column - $column) + abs($other_row - $row)}]
      if {$best eq "" || $distance < [lindex $best 0] ||
          ($distance == [lindex $best 0] && [llength $other_items] > [llength [dict get $gate_level [lindex $best 1]]])} {
        set best [list $distance $other]
      }
    }
    dict set gate_level [lindex $best 1] [concat [dict get $gate_level [lindex $best 1]] $items]
    dict unset gate_level $region
    set merged 1
    break
  }
}

# TAPS
# A tap is a BUFx16f at the centre of its gate-level cells. A region with more than 10 of them is split in halves
# until each tap drives at most 10, since one tap across the crowded register file region was 60 ps slow.
set tap_master BUFx16f_ASAP7_75t_SL
set tap_limit 10
set taps [dict create]
set ::clock_tap_nets {}
dict for {region region_items} $gate_level {
  set saved_limit $group_limit
  set group_limit $tap_limit
  set parts [split_group $region_items]
  set group_limit $saved_limit
  set part_index 0
  foreach items $parts {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set name "clk_tap_[string map {, _} $region]_$part_index"
    set tap [add_buffer $tap_master $name $x $y $clk_net]
    foreach item $items {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect [[output_pin $tap] getNet]
    }
    dict set taps "$region,$part_index" $tap
    lappend ::clock_tap_nets "${name}_net"
    puts [format "Tap %s at %.1f %.1f um: %d gate-level cells" $name {*}[lmap value [$tap getLocation] {um $value}] \
      [llength $items]]
    incr part_index
  }
}

# BRANCH POINTS
# The core is cut into 2 columns and 4 rows of branches. The taps of each hang on one BUFx24 branch buffer at the
# centre of their bounding box, and the branch buffers on a BUFx24 hub at the centre of theirs, so that the wire
# from the hub to every tap is about equally long. With 4 branches, one for each quadrant, a branch drove up to 15
# taps over 60 um and its far taps came 35 ps late (skew 94 against 61 ps with 8).
# The hub lies between the southwest port and the far northeast taps, so the far path is no longer than a
# direct route.
proc box_centre {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

set trunk_master BUFx24_ASAP7_75t_SL
set branch_rows 4
set parts [dict create]
dict for {region tap} $taps {
  lassign [split $region ,] column row part
  dict lappend parts "[expr {$column * 2 / $columns}]_[expr {$row * $branch_rows / $rows}]" $tap
}
set branches {}
dict for {part part_taps} $parts {
  set branch [add_buffer $trunk_master "clk_branch_$part" {*}[box_centre $part_taps] $clk_net]
  foreach tap $part_taps {
    [input_pin $tap] disconnect
    [input_pin $tap] connect [[output_pin $branch] getNet]
  }
  lappend branches $branch
}
foreach iterm $big_gates {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach branch $branches {
    lassign [$branch getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $branch]
    }
  }
  $iterm disconnect
  $iterm connect [[output_pin [lindex $best 1]] getNet]
  puts "Clock gate [[$iterm getInst] getName] hangs on [[lindex $best 1] getName]"
}
set hub [add_buffer $trunk_master clk_hub {*}[box_centre $branches] $clk_net]
foreach branch $branches {
  [input_pin $branch] disconnect
  [input_pin $branch] connect [[output_pin $hub] getNet]
}

# SPINE
# From the port the spine runs east along the south strip and then north to the hub, with a repeater at the
# port and about every 150 um.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {[$core yMin] + [dbu 1.0]}]
lassign [$hub getLocation] hub_x hub_y
set corner_y $start_y
set length [expr {abs($hub_x - $port_x) + abs($hub_y - $start_y)}]
set stages [expr {max(1, int(ceil($length / double([dbu 150.0]))))}]
set previous $clk_net
set ::clock_spine {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set along [expr {$length * $stage / double($stages)}]
  set east [expr {abs($hub_x - $port_x)}]
  if {$along <= $east} {
    set x [expr {$port_x + ($hub_x > $port_x ? 1 : -1) * $along}]
    set y $start_y
  } else {
    set x $hub_x
    set y [expr {$start_y + ($along - $east)}]
  }
  set repeater [add_buffer $tap_master "clk_spine_$stage" $x $y $previous]
  set previous [[output_pin $repeater] getNet]
  lappend ::clock_spine [$repeater getName]
}
[input_pin $hub] disconnect
[input_pin $hub] connect $previous

# CHECK
# Only the first spine repeater may remain on the port's net.
set port_loads [lmap iterm [$clk_net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]
if {$port_loads ne [list clk_spine_0]} {
  error "clk port still drives [llength $port_loads] pins: [lrange $port_loads 0 5]"
}

# TRUNK NETS
# Everything from the port down to the tap inputs is the trunk. It gets double width on M7 and double spacing
# from M4 up, and it is kept from the wire-length repair. M6 keeps its own width, because the deck forbids a
# vertical M6 wire at an even multiple of the minimum width (M6.W.3, two markers on the trunk in r09).
set ::clock_trunk_nets [list clk]
foreach inst [concat [lmap name $::clock_spine {$block findInst $name}] [list $hub] $branches] {
  lappend ::clock_trunk_nets [[[output_pin $inst] getNet] getName]
}
create_ndr -name clock_trunk -width {M7 *2} -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
foreach name $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "Clock trunk: [llength $::clock_trunk_nets] nets, [llength $::clock_spine] spine repeaters, [llength $branches] branches, [dict size $taps] taps"

# TREE BUILDER NETS
# The tree builder gets the group nets, every register clock gate's output and the hclk nets. A macro gate's net
# is one wire to its pin.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $macro_gates [$inst getName]]} {
    set net [[output_pin $inst] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
set ::clock_builder_nets [concat $::clock_group_nets $gated_nets [list hclk]]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $::clock_builder_nets { }]}"
puts "Tree builder nets: [llength $::clock_builder_nets]"
