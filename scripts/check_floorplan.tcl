set failures 0

proc rule {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Reads 'export NAME = value' settings from the flow configuration, the first assignment of each.
proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      if {![dict exists $settings $name]} {
        dict set settings $name $value
      }
    }
  }
  close $file
  return $settings
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc pins_like {pin_side pattern} {
  return [dict keys [dict filter $pin_side key $pattern]]
}

proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
    } else {
      return $source
    }
  }
  return ""
}

# A synchroniser's first stage, by name or because its D input comes from a port or the other clock.
proc is_first_stage {inst} {
  if {[string match *sync_stage1* [$inst getName]]} {
    return 1
  }
  set source [data_source $inst]
  if {$source eq "port"} {
    return 1
  }
  if {$source eq "" || ![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
    return 0
  }
  return [expr {[clock_source [[$source findITerm CLK] getNet]] ne [clock_source [[$inst findITerm CLK] getNet]]}]
}

proc check_floorplan {} {
  global settings

  # INPUTS
  foreach variable {CHECK_ODB CHECK_OUTLINE CHECK_CONFIG} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      error "$variable is not set to a readable file"
    }
  }
  set settings [read_settings $::env(CHECK_CONFIG)]
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_width [um [expr {[$core xMax] - [$core xMin]}]]
  set core_height [um [expr {[$core yMax] - [$core yMin]}]]
  set site_width 0.054

  # SETTINGS
  set locked [expr {[setting CORE_WIDTH] ne "" && [setting CORE_HEIGHT] ne ""}]
  rule settings_floorplan [expr {$locked || ([setting CORE_UTILIZATION] eq "54" && [setting CORE_ASPECT_RATIO] eq "1.4")}] \
    "CORE_UTILIZATION '[setting CORE_UTILIZATION]', CORE_ASPECT_RATIO '[setting CORE_ASPECT_RATIO]', locked outline $locked"
  rule settings_routing_layers [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] \
    "MAX_ROUTING_LAYER '[setting MAX_ROUTING_LAYER]' (signals on M1 to M7)"
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]
  rule settings_halo [expr {[string is double -strict $halo_x] && [string is double -strict $halo_y] && $halo_x > 0 && $halo_y > 0}] \
    "MACRO_ROWS_HALO_X '$halo_x', MACRO_ROWS_HALO_Y '$halo_y'"
  rule settings_scan_chains [expr {[setting SCAN_CHAIN_COUNT] eq "16"}] "SCAN_CHAIN_COUNT '[setting SCAN_CHAIN_COUNT]'"

  # UTILIZATION AT THE FLOORPLAN
  # The flow removes dead logic before it sizes the core and swaps in scan flops after, so the cell area
  # is taken from the record written when the floorplan was made.
  set record [open $::env(CHECK_OUTLINE)]
  set outline [dict create]
  foreach line [split [read $record] "\n"] {
    if {[regexp {^([A-Z_]+) = (\S+)$} $line -> name value]} {
      dict set outline $name $value
    }
  }
  close $record
  foreach name {STANDARD_CELL_AREA MACRO_AREA CORE_WIDTH CORE_HEIGHT} {
    if {![dict exists $outline $name]} {
      error "the floorplan record has no $name"
    }
  }
  set cell_area [dict get $outline STANDARD_CELL_AREA]
  set macro_area [dict get $outline MACRO_AREA]
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  # The starting utilization is held at 54% with the outline locked too, so a netlist that grew shows here.
  rule utilization [near $utilization 0.54 0.01] \
    [format "(%.0f um2 cells + %.0f um2 macros) / %.0f um2 core = %.3f, target 0.54" $cell_area $macro_area [expr {$core_width * $core_height}] $utilization]
  rule outline_record [expr {[near [dict get $outline CORE_WIDTH] $core_width 0.01] && [near [dict get $outline CORE_HEIGHT] $core_height 0.01]}] \
    [format "recorded core %s x %s um against %.3f x %.3f um" [dict get $outline CORE_WIDTH] [dict get $outline CORE_HEIGHT] $core_width $core_height]
  set aspect [expr {$core_height / $core_width}]
  rule aspect_ratio [near $aspect 1.4 0.02] [format "core %.2f x %.2f um, height over width %.3f" $core_width $core_height $aspect]

  # MACROS
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend macros [[$inst getMaster] getName] $inst
    }
  }
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  set x1 [um [$core xMax]]
  set y1 [um [$core yMax]]
  set edge $site_width

  set banks [expr {[dict exists $macros fakeram_256x128] ? [dict get $macros fakeram_256x128] : {}}]
  set west_banks {}
  set east_banks {}
  foreach bank $banks {
    set box [$bank getBBox]
    if {[$bank getOrient] in {MY R180} && [near [um [$box xMin]] $x0 $edge]} {
      lappend west_banks $bank
    } elseif {[$bank getOrient] in {R0 MX}} {
      lappend east_banks $bank
    }
  }

  # The upper bank of each column is flipped in y, so that the four clock pins meet between the two rows.
  set flipped 1
  foreach column [list $west_banks $east_banks] {
    foreach bank $column {
      set upper 0
      foreach other $column {
        if {[[$other getBBox] yMin] < [[$bank getBBox] yMin]} {
          set upper 1
        }
      }
      set flipped [expr {$flipped && ($upper == ([$bank getOrient] in {R180 MX}))}]
    }
  }
  set facing 1
  foreach east $east_banks {
    foreach west $west_banks {
      if {[[$east getBBox] xMin] <= [[$west getBBox] xMax]} {
        set facing 0
      }
    }
  }
  set lowest 1e9
  set eastmost 0
  foreach bank $banks {
    set lowest [expr {min($lowest, [um [[$bank getBBox] yMin]] - $y0)}]
    set eastmost [expr {max($eastmost, [um [[$bank getBBox] xMax]] - $x0)}]
  }
  set low [expr {$lowest < 0.25 * $core_height && $eastmost < 0.6 * $core_width}]
  rule macro_tile_banks [expr {[llength $banks] == 4 && [llength $west_banks] == 2 && [llength $east_banks] == 2 && $facing && $low && $flipped}] \
    "[llength $banks] banks, [llength $west_banks] mirrored on the west edge, [llength $east_banks] facing them, southwest to centre $low, upper banks flipped in y $flipped"

  set tables [expr {[dict exists $macros fakeram7_2048x39] ? [dict get $macros fakeram7_2048x39] : {}}]
  set table_ok [expr {[llength $tables] == 1}]
  foreach table $tables {
    set box [$table getBBox]
    set table_ok [expr {$table_ok && [$table getOrient] eq "MX" && [near [um [$box xMax]] $x1 $edge] &&
                        [um [$box yMin]] - $y0 < $core_height / 3.0}]
  }
  rule macro_silhouette_table $table_ok "MX on the east edge, starting in the lower third"

  set stores [expr {[dict exists $macros fakeram7_256x256] ? [dict get $macros fakeram7_256x256] : {}}]
  set store_ok [expr {[llength $stores] == 1}]
  foreach store $stores {
    set store_ok [expr {$store_ok && [$store getOrient] eq "MX" && [near [um [[$store getBBox] yMax]] $y1 $edge]}]
  }
  rule macro_template_store $store_ok "MX on the north edge"

  set register_files {}
  foreach name {fakeregfile_128x64 fakeregfile_64x64} {
    if {[dict exists $macros $name]} {
      lappend register_files {*}[dict get $macros $name]
    }
  }
  set northwest [expr {[llength $register_files] == 3}]
  foreach file $register_files {
    set box [$file getBBox]
    set center_x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x0}]
    set northwest [expr {$northwest && $center_x < $core_width / 2.0 && [near [um [$box yMax]] $y1 $edge]}]
  }
  rule macro_register_files $northwest "line buffers and edge patch against the north edge, west half"

  # Pins face the logic: an SRAM mirrored in x (MY, R180) has them on its east side, the others on the west.
  set all_macros [concat {*}[dict values $macros]]
  set blocked {}
  foreach inst $all_macros {
    set box [$inst getBBox]
    switch [$inst getOrient] {
      R0 - MX { set pin_x [um [$box xMin]]; set direction -1 }
      MY - R180 { set pin_x [um [$box xMax]]; set direction 1 }
      default { lappend blocked "[$inst getName] orientation [$inst getOrient]"; continue }
    }
    set space [expr {$direction < 0 ? $pin_x - $x0 : $x1 - $pin_x}]
    foreach other $all_macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$direction < 0 && [um [$other_box xMax]] <= $pin_x} {
        set space [expr {min($space, $pin_x - [um [$other_box xMax]])}]
      } elseif {$direction > 0 && [um [$other_box xMin]] >= $pin_x} {
        set space [expr {min($space, [um [$other_box xMin]] - $pin_x)}]
      }
    }
    if {$space < 10.0} {
      lappend blocked [format "%s has %.1f um in front of its pins" [$inst getName] $space]
    }
  }
  rule macro_pin_channels [expr {[llength $all_macros] == 9 && ![llength $blocked]}] \
    "[llength $all_macros] macros, at least 10 um in front of each pin edge [join $blocked {; }]"

  # HALOS
  set intruders {}
  foreach inst $all_macros {
    set box [$inst getBBox]
    set keep_x [ord::microns_to_dbu $halo_x]
    set keep_y [ord::microns_to_dbu $halo_y]
    set keep [odb::Rect]
    $keep init [expr {[$box xMin] - $keep_x}] [expr {[$box yMin] - $keep_y}] [expr {[$box xMax] + $keep_x}] [expr {[$box yMax] + $keep_y}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > [$keep xMin] && [$row_box xMin] < [$keep xMax] && [$row_box yMax] > [$keep yMin] && [$row_box yMin] < [$keep yMax]} {
        lappend intruders "row [$row getName] inside the halo of [$inst getName]"
        break
      }
    }
  }
  rule macro_halos [expr {![llength $intruders]}] "no standard cell row within the halo of a macro [join [lrange $intruders 0 4] {; }]"

  # PINS
  set die_width [um [expr {[$die xMax] - [$die xMin]}]]
  set die_height [um [expr {[$die yMax] - [$die yMin]}]]
  set misplaced {}
  set bad_layers {}
  set pin_side [dict create]
  set pin_place [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend misplaced "$name unplaced"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M4 M5 M6 M7}} {
      lappend bad_layers "$name on $layer"
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [dict create west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict set pin_side $name $side
    dict set pin_place $name [list $x $y]
  }
  set groups {
    roi_*   west  0.50 1.00
    tile_*  west  0.25 0.65
    treq_*  west  0.25 0.65
    veh_*   west  0.00 0.35
    out_*   east  0.00 1.00
    h*      south 0.00 1.00
    scan_*  south 0.00 1.00
    test_mode south 0.00 1.00
  }
  foreach {pattern side low high} $groups {
    set names [pins_like $pin_side $pattern]
    if {![llength $names]} {
      lappend misplaced "no port matches $pattern"
    }
    foreach name $names {
      lassign [dict get $pin_place $name] x y
      set fraction [expr {$side in {west east} ? $y / $die_height : $x / $die_width}]
      if {[dict get $pin_side $name] ne $side || $fraction < $low || $fraction > $high} {
        lappend misplaced [format "%s on the %s edge at %.2f, wanted %s %.2f to %.2f" $name [dict get $pin_side $name] $fraction $side $low $high]
      }
    }
  }
  if {[dict exists $pin_place clk]} {
    lassign [dict get $pin_place clk] x y
    if {$x > 0.1 * $die_width || $y > 0.1 * $die_height} {
      lappend misplaced [format "clk at (%.1f, %.1f), away from the southwest corner" $x $y]
    }
  } else {
    lappend misplaced "clk unplaced"
  }
  if {[dict exists $pin_place hclk]} {
    lassign [dict get $pin_place hclk] x y
    set nearest 1e9
    foreach name [pins_like $pin_side h*] {
      if {$name ne "hclk"} {
        set nearest [expr {min($nearest, abs([lindex [dict get $pin_place $name] 0] - $x))}]
      }
    }
    if {$nearest > 0.1 * $die_width} {
      lappend misplaced [format "hclk %.1f um from the nearest AHB pin" $nearest]
    }
  }
  rule pin_sides [expr {![llength $misplaced]}] "[dict size $pin_side] signal pins [join [lrange $misplaced 0 9] {; }]"
  rule pin_layers [expr {![llength $bad_layers]}] "signal pins on M4 to M7 [join [lrange $bad_layers 0 9] {; }]"

  # ROUTING LAYERS
  set top_signals {}
  set supply_top {M8 0 M9 0}
  set top_layer_ids {}
  foreach layer_name {M8 M9} {
    dict set top_layer_ids [[[ord::get_db_tech] findLayer $layer_name] getId] $layer_name
  }
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set layer_name [$layer getName]
        if {$layer_name in {M8 M9}} {
          if {$supply} {
            dict incr supply_top $layer_name
          } else {
            lappend top_signals "[$net getName] on $layer_name"
          }
        }
      }
    }
    # A routed wire's paths name their layer by id in the path opcode (0), so the opcodes are read directly.
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
      for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1F) == 0 && [dict exists $top_layer_ids [$wire getData $index]]} {
          lappend top_signals "[$net getName] routed on [dict get $top_layer_ids [$wire getData $index]]"
          break
        }
      }
    }
  }
  set pin_layers {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  rule routing_layers [expr {![llength $top_signals] && [dict get $supply_top M8] > 0 && [dict get $supply_top M9] > 0 && $pin_layers eq "M9"}] \
    "M8 and M9 hold [dict get $supply_top M8] and [dict get $supply_top M9] supply shapes and no signal, supply pins on '$pin_layers' [join [lrange $top_signals 0 4] {; }]"

  # RAILS TO STRAPS
  # Each M2 rail reaches the M5 straps through via stacks. No point of a rail may lie further along it from a
  # stack than one core strap pitch, so a rail end beside a macro cannot hang on its neighbours alone.
  set strap_pitch 5.4
  set rail_problems {}
  set rail_summary {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend rail_problems "no net $net_name"
      continue
    }
    set rails {}
    set stacks [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          if {$bottom in {M2 M3 M4}} {
            set point "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
            dict set stacks $point $bottom 1
          }
        } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set columns [dict create]
    dict for {point layers} $stacks {
      if {[dict exists $layers M2] && [dict exists $layers M3] && [dict exists $layers M4]} {
        lassign $point x y
        dict lappend columns $y $x
      }
    }
    set worst 0
    set far 0
    foreach rail $rails {
      lassign $rail x_min y_min x_max y_max
      set y [expr {($y_min + $y_max) / 2}]
      set reached {}
      if {[dict exists $columns $y]} {
        foreach x [dict get $columns $y] {
          if {$x >= $x_min && $x <= $x_max} {
            lappend reached $x
          }
        }
      }
      if {![llength $reached]} {
        incr far
        lappend rail_problems [format "%s rail at y %.3f from x %.3f to %.3f has no stack" \
          $net_name [um $y] [um $x_min] [um $x_max]]
        continue
      }
      set reached [lsort -integer $reached]
      set distance [expr {max([lindex $reached 0] - $x_min, $x_max - [lindex $reached end])}]
      foreach left [lrange $reached 0 end-1] right [lrange $reached 1 end] {
        set distance [expr {max($distance, ($right - $left) / 2)}]
      }
      set distance [um $distance]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $strap_pitch} {
        incr far
        lappend rail_problems [format "%s rail at y %.3f from x %.3f to %.3f is %.2f um from a stack" \
          $net_name [um $y] [um $x_min] [um $x_max] $distance]
      }
    }
    if {![llength $rails] || ![dict size $columns]} {
      lappend rail_problems "$net_name has [llength $rails] M2 rails and [dict size $columns] stacks to M5"
    }
    lappend rail_summary [format "%s %d rails, %d beyond, worst %.2f um" $net_name [llength $rails] $far $worst]
  }
  rule grid_rail_reach [expr {![llength $rail_problems]}] \
    "every point of an M2 rail within $strap_pitch um of a stack to M5: [join $rail_summary {, }] [join [lrange $rail_problems 0 5] {; }]"

  # SPARE CELLS
  # One group in every tile of the 15 um grid that holds standard-cell rows, each of the full mix in LVT, with
  # gates and ties dont_touch and the flop free. On a routed database a spare flop may also be RVT: the routed hold
  # ECO takes a launching flop one threshold slower, spare flops included (plan, Spare cells). Gates and ties stay
  # LVT on every database.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set mix {
    flop SDFHx1 tielo TIELOx1 tiehi TIEHIx1 inv_0 INVx1 inv_1 INVx1 buf BUFx2 xor2 XOR2x2 nand2_0 NAND2x1
    nand2_1 NAND2x1 and2_0 AND2x2 and2_1 AND2x2 aoi21 AOI21x1 nor2_0 NOR2x1 nor2_1 NOR2x1 or2 OR2x2 oai21 OAI21x1
  }
  set pitch 15.0
  set tile_columns [expr {round($core_width / $pitch)}]
  set tile_rows [expr {round($core_height / $pitch)}]
  set tile_width [expr {([$core xMax] - [$core xMin]) / double($tile_columns)}]
  set tile_height [expr {([$core yMax] - [$core yMin]) / double($tile_rows)}]
  set row_boxes [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set expected {}
  for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $tile_columns} {incr column} {
      set x0 [expr {[$core xMin] + $column * $tile_width}]
      set y0 [expr {[$core yMin] + $row * $tile_height}]
      set x1 [expr {$x0 + $tile_width}]
      set y1 [expr {$y0 + $tile_height}]
      foreach box $row_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
          lappend expected [format "%02d_%02d" $column $row]
          break
        }
      }
    }
  }
  set members [dict create]
  set spare_problems {}
  set spare_slower {}
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    if {![regexp {^spare_([0-9]+_[0-9]+)_([a-z0-9_]+)$} [$inst getName] -> tile kind]} {
      lappend spare_problems "unexpected name [$inst getName]"
      continue
    }
    set master [[$inst getMaster] getName]
    set allowed [expr {[dict exists $mix $kind] ? [list "[dict get $mix $kind]_ASAP7_75t_L"] : {}}]
    if {$routed && $kind eq "flop"} {
      lappend allowed "[dict get $mix $kind]_ASAP7_75t_R"
    }
    if {$master ni $allowed} {
      lappend spare_problems "[$inst getName] is $master"
    }
    if {$master in $allowed && $master ne [lindex $allowed 0]} {
      lappend spare_slower [$inst getName]
    }
    set free [expr {$kind eq "flop"}]
    if {[$inst isDoNotTouch] == $free} {
      lappend spare_problems "[$inst getName] dont_touch [$inst isDoNotTouch]"
    }
    set box [$inst getBBox]
    dict lappend members $tile [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set spare_area [expr {$spare_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set missing [lmap tile $expected { expr {[dict exists $members $tile] ? [continue] : $tile} }]
  set extra [lmap tile [dict keys $members] { expr {$tile in $expected ? [continue] : $tile} }]
  foreach tile [dict keys $members] {
    set count [llength [dict get $members $tile]]
    if {$count != [dict size $mix]} {
      lappend spare_problems "group $tile has $count cells"
    }
  }
  if {[llength $missing]} {
    lappend spare_problems "[llength $missing] tiles without a group: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    lappend spare_problems "groups outside the row tiles: [lrange $extra 0 9]"
  }

  # Largest distance from a row site to the nearest group's centre, sampled every 20 sites and at row ends.
  set centres {}
  dict for {tile points} $members {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set units [$block getDbUnitsPerMicron]
  set reach_limit 11.0
  set reach 0.0
  set reach_at ""
  set step [expr {20 * [ord::microns_to_dbu $site_width]}]
  if {[llength $centres]} {
    foreach box $row_boxes {
      lassign $box bx0 by0 bx1 by1
      set y [expr {($by0 + $by1) / 2.0}]
      set near [lmap centre $centres { expr {abs([lindex $centre 1] - $y) < [ord::microns_to_dbu 30] ? $centre : [continue]} }]
      if {![llength $near]} {
        set reach 1e9
        set reach_at [format "row at y %.2f um" [expr {$y / $units}]]
        continue
      }
      set xs {}
      for {set x $bx0} {$x < $bx1} {incr x $step} {
        lappend xs $x
      }
      lappend xs $bx1
      foreach x $xs {
        set best 1e12
        foreach centre $near {
          set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
        }
        if {$best / $units > $reach} {
          set reach [expr {$best / $units}]
          set reach_at [format "(%.2f, %.2f) um" [expr {$x / $units}] [expr {$y / $units}]]
        }
      }
    }
  }
  if {$reach > $reach_limit} {
    lappend spare_problems [format "a site at %s lies %.2f um from the nearest group" $reach_at $reach]
  }
  set spare_cells [tcl::mathop::+ 0 {*}[lmap tile [dict keys $members] { llength [dict get $members $tile] }]]
  rule spare_cells [expr {[dict size $members] > 0 && ![llength $spare_problems]}] \
    [format "%d groups of %d expected on a %d x %d grid, %d cells, %.1f um2, largest site distance %.2f um at %s (limit %.1f) %s" \
      [dict size $members] [llength $expected] $tile_columns $tile_rows $spare_cells $spare_area $reach $reach_at \
      $reach_limit [join [lrange $spare_problems 0 5] {; }]]
  if {[llength $spare_slower]} {
    puts "spare_cells: [llength $spare_slower] spare flops RVT after the routed hold ECO: [join $spare_slower {, }]"
  }

  # SCAN CHAINS
  # From a scan port or a flop's QN, the link runs through buffers, hold buffers and inverters to the next flop's SI.
  # The walk searches those cells breadth first, and the next flop is the one scan flop whose SI it reaches: on a
  # placed database that is the net's own load or the load behind a port or repair buffer, and on a routed one it
  # also sits behind the hold buffers that a net with functional loads feeds. Two SI pins reached is a fork.
  proc next_links {net} {
    set found {}
    set frontier [list $net]
    set visited [dict create]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
      set next_frontier {}
      foreach net $frontier {
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
          continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
            lappend found $inst
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend next_frontier [[$inst findITerm Y] getNet]
          }
        }
      }
      set frontier $next_frontier
    }
    return $found
  }
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    }
  }
  set chains {}
  set problems {}
  for {set chain 0} {$chain < 64} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      break
    }
    set net [$port getNet]
    set flops {}
    set visited [dict create]
    while {$net ne "NULL"} {
      set found [next_links $net]
      if {[llength $found] > 1} {
        lappend problems "chain $chain forks after [llength $flops] flops to [join [lmap flop $found { $flop getName }] {, }]"
        break
      }
      if {![llength $found] || [dict exists $visited [lindex $found 0]]} {
        break
      }
      set flop [lindex $found 0]
      dict set visited $flop 1
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {![llength $flops]} {
      continue
    }
    # The port can sit behind the chain's output inverter and any buffers that repair or the hold ECO added.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set frontier [list [[[lindex $flops end] findITerm QN] getNet]]
    set reaches_port 0
    for {set step 0} {$step < 12 && [llength $frontier] && !$reaches_port} {incr step} {
      set next_frontier {}
      foreach net $frontier {
        if {$net eq "NULL"} {
          continue
        }
        if {$scan_out in [$net getBTerms]} {
          set reaches_port 1
          break
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend next_frontier [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set frontier $next_frontier
    }
    set sources [lsort -unique [lmap flop $flops { clock_source [[$flop findITerm CLK] getNet] }]]
    if {!$reaches_port} {
      lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[llength $sources] != 1} {
      lappend problems "chain $chain mixes clocks $sources"
    }
    if {[is_first_stage [lindex $flops end]]} {
      lappend problems "chain $chain ends on [[lindex $flops end] getName]"
    }
    lappend chains [list $chain [lindex $sources 0] [llength $flops]]
  }
  set stitched 0
  set core_lengths {}
  foreach entry $chains {
    lassign $entry chain source length
    incr stitched $length
    if {$source eq "clk"} {
      lappend core_lengths $length
    }
  }
  if {$stitched != [llength $scan_flops]} {
    lappend problems "$stitched of [llength $scan_flops] scan flops are on a chain"
  }
  set spread 0.0
  if {[llength $core_lengths]} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set spread [expr {double($longest - $shortest) / $longest}]
    if {$spread > 0.1} {
      lappend problems [format "clk chains differ by %.0f%%" [expr {100 * $spread}]]
    }
  }
  rule scan_chains [expr {[llength $scan_flops] > 0 && [llength $chains] == 16 && ![llength $problems]}] \
    "[llength $chains] chains over [llength $scan_flops] scan flops, lengths [lmap entry $chains { lindex $entry 2 }] [join [lrange $problems 0 5] {; }]"
}

if {[catch check_floorplan message]} {
  puts "FAIL check_floorplan: $message"
  exit 1
}
if {$failures} {
  puts "check_floorplan: $failures rule(s) failed"
  exit 1
}
puts "check_floorplan: all rules passed"
exit 0
