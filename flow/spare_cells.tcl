# SPARE CELL GROUPS
# One group per tile of a 12 x 17 grid over the core (15.19 x 15.01 um), in every tile that holds standard-cell
# rows. Names carry the tile, spare_<column>_<row>_<cell>,
# and later scripts find the spares by that prefix. The plan derives the pitch and the mix (Spare cells).
global block db core tile_width tile_height site_width row_height pieces
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set spare_columns 12
set spare_rows 17
set tile_width [expr {([$core xMax] - [$core xMin]) / double($spare_columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($spare_rows)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells of a group: two rows, each centred on the group point. Inputs go to the tie named last.
set spare_lower {
  flop  SDFHx1_ASAP7_75t_L  {}
  tielo TIELOx1_ASAP7_75t_L {}
  tiehi TIEHIx1_ASAP7_75t_L {}
  inv_0 INVx1_ASAP7_75t_L   lo
  inv_1 INVx1_ASAP7_75t_L   lo
  buf   BUFx2_ASAP7_75t_L   lo
  xor2  XOR2x2_ASAP7_75t_L  lo
}
set spare_upper {
  nand2_0 NAND2x1_ASAP7_75t_L lo
  nand2_1 NAND2x1_ASAP7_75t_L lo
  and2_0  AND2x2_ASAP7_75t_L  lo
  and2_1  AND2x2_ASAP7_75t_L  lo
  aoi21   AOI21x1_ASAP7_75t_L lo
  nor2_0  NOR2x1_ASAP7_75t_L  hi
  nor2_1  NOR2x1_ASAP7_75t_L  hi
  or2     OR2x2_ASAP7_75t_L   hi
  oai21   OAI21x1_ASAP7_75t_L hi
}

# ROW AREA BY TILE
# Rows are cut around the macros and their halos, so each row piece is kept whole.
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_point {column row} {
  global core tile_width tile_height pieces site_width row_height
  set x0 [expr {[$core xMin] + $column * $tile_width}]
  set y0 [expr {[$core yMin] + $row * $tile_height}]
  set x1 [expr {$x0 + $tile_width}]
  set y1 [expr {$y0 + $tile_height}]
  # Aim at the centroid of the tile's row area, which is the tile's centre where no macro reaches into it.
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    set low [expr {max($x0, $px0)}]
    set high [expr {min($x1, $px1)}]
    set bottom [expr {max($y0, $py0)}]
    set top [expr {min($y1, $py1)}]
    if {$high > $low && $top > $bottom} {
      set part [expr {($high - $low) * double($top - $bottom)}]
      set area [expr {$area + $part}]
      set sum_x [expr {$sum_x + $part * ($low + $high) / 2.0}]
      set sum_y [expr {$sum_y + $part * ($bottom + $top) / 2.0}]
    }
  }
  if {$area == 0.0} {
    return ""
  }
  set cx [expr {$sum_x / $area}]
  set cy [expr {$sum_y / $area}]
  set best ""
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    if {$px1 <= $x0 || $px0 >= $x1 || $py1 <= $y0 || $py0 >= $y1} {
      continue
    }
    # Keep 2 um of the piece on either side, so that the group's rows fit without crossing a macro halo.
    set low [expr {max($x0, $px0 + 2000)}]
    set high [expr {min($x1, $px1 - 2000)}]
    if {$low > $high} {
      set low [expr {(max($x0, $px0) + min($x1, $px1)) / 2.0}]
      set high $low
    }
    set x [expr {min($high, max($low, $cx))}]
    set y [expr {($py0 + $py1) / 2.0}]
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $py0 $px0]
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best distance x y origin
  set x [expr {$origin + round(($x - $origin) / $site_width) * $site_width}]
  return [list [expr {int($x)}] [expr {int($y)}]]
}

proc row_at {x y} {
  foreach piece $::pieces {
    lassign $piece px0 py0 px1 py1
    if {$y == $py0 && $x - 2000 >= $px0 && $x + 2000 <= $px1} {
      return 1
    }
  }
  return 0
}

proc place_spare_row {prefix cells x y lo hi} {
  global block db site_width
  set width 0
  foreach {name master tie} $cells {
    incr width [[$db findMaster $master] getWidth]
  }
  set left [expr {$x - ($width / 2 / $site_width) * $site_width}]
  set created {}
  foreach {name master tie} $cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$name"]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
    if {$tie ne ""} {
      set net [expr {$tie eq "lo" ? $lo : $hi}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
    lappend created $inst
  }
  return $created
}

# GROUPS
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing, so the spare flops have no enable to connect"
}
set clock_port [[$block findBTerm clk] getNet]
set spare_groups 0
set spare_cells 0
set spare_area 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set point [spare_point $column $row]
    if {$point eq ""} {
      continue
    }
    lassign $point x y
    set prefix [format "spare_%02d_%02d" $column $row]
    set lo [odb::dbNet_create $block "${prefix}_lo"]
    set hi [odb::dbNet_create $block "${prefix}_hi"]
    set cells [place_spare_row $prefix $spare_lower $x $y $lo $hi]
    # The upper row goes one row up, or one down where no row piece lies above the point.
    set upper_y [expr {$y + $row_height}]
    if {![row_at $x $upper_y]} {
      set upper_y [expr {$y - $row_height}]
    }
    lappend cells {*}[place_spare_row $prefix $spare_upper $x $upper_y $lo $hi]

    set tielo [$block findInst "${prefix}_tielo"]
    set tiehi [$block findInst "${prefix}_tiehi"]
    [$tielo findITerm L] connect $lo
    [$tiehi findITerm H] connect $hi

    # The flop's D is tied low and SE joins scan_en. SI and QN are stitched into a chain below. CLK hangs on the
    # clk port until the tree is built, so that placement times the chain through it, and is taken off while
    # the tree is built (clock_tree.tcl, clock_tree_repair.tcl).
    set flop [$block findInst "${prefix}_flop"]
    [$flop findITerm D] connect $lo
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect $clock_port

    incr spare_groups
    foreach inst $cells {
      incr spare_cells
      set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
  }
}

# DONT TOUCH
# Gates, ties and tie nets are held against repair and buffer removal once their supplies are connected, since
# global_connect skips a dont_touch cell. Flops stay free, because the tree builder stops on a dont_touch flop.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_[0-9]+_(lo|hi)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Spare cells: %d groups, %d cells, %.1f um2" $spare_groups $spare_cells \
  [expr {$spare_area / double($dbu * $dbu)}]]
