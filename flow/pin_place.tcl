set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [ord::dbu_to_microns [expr {[$die yMax] - [$die yMin]}]]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc span {fraction_low fraction_high length} {
  return [format "%.2f-%.2f" [expr {$fraction_low * $length}] [expr {$fraction_high * $length}]]
}

# CLOCKS
# clk enters at the southwest corner from the clock spine, hclk beside the AHB pins.
place_pin -pin_name clk -layer M5 -location [list 3.0 0] -force_to_die_boundary
place_pin -pin_name hclk -layer M5 -location [list [expr {0.38 * $die_width}] 0] -force_to_die_boundary

# WEST EDGE
set_io_pin_constraint -pin_names [ports_like {roi_*}] -region left:[span 0.60 0.98 $die_height]
set_io_pin_constraint -pin_names [ports_like {tile_* treq_*}] -region left:[span 0.30 0.58 $die_height]
set_io_pin_constraint -pin_names [ports_like {veh_* rst_n}] -region left:[span 0.05 0.28 $die_height]

# EAST EDGE
set_io_pin_constraint -pin_names [ports_like {out_*}] -region right:[span 0.10 0.70 $die_height]

# SOUTH EDGE
set_io_pin_constraint -pin_names [ports_like {scan_* test_mode}] -region bottom:[span 0.08 0.35 $die_width]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact [ports_like {h*}] hclk] -region bottom:[span 0.40 0.96 $die_width]
