set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
set halo $::env(MACRO_ROWS_HALO_X)
set row_height 0.27

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {![llength $found]} {
    error "no instance of $master_name in the design"
  }
  return $found
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Places a macro by the lower left corner of its outline, given in core coordinates. The SRAM pins are M4
# squares of one wire width, so the outline is moved down until the pins' centres sit on M4 tracks; off track,
# the detailed router finds no path to them.
proc put_macro {name x y orientation} {
  global core_x core_y
  set block [ord::get_db_block]
  set master [[$block findInst $name] getMaster]
  set m4 [[[ord::get_db] getTech] findLayer M4]
  lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
  set pin_center ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m4} {
          set pin_center [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
    }
    if {$pin_center ne ""} {
      break
    }
  }
  if {$pin_center eq ""} {
    error "no M4 signal pin on [$master getName]"
  }
  if {$orientation in {MX R180}} {
    set pin_center [expr {[$master getHeight] - $pin_center}]
  }
  set y_dbu [ord::microns_to_dbu [expr {$core_y + $y}]]
  set y_dbu [expr {$y_dbu - (($y_dbu + $pin_center - $track_origin) % $track_step)}]
  place_macro -macro_name $name -location [list [expr {$core_x + $x}] [ord::dbu_to_microns $y_dbu]] \
    -orientation $orientation -exact
}

set banks [macros_of fakeram_256x128]
set line_buffers [macros_of fakeregfile_128x64]
set edge_patch [lindex [macros_of fakeregfile_64x64] 0]
set template_store [lindex [macros_of fakeram7_256x256] 0]
set silhouette [lindex [macros_of fakeram7_2048x39] 0]
if {[llength $banks] != 4 || [llength $line_buffers] != 2} {
  error "expected four tile banks and two line buffers, found [llength $banks] and [llength $line_buffers]"
}

lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $line_buffers 0]] buffer_width buffer_height
lassign [macro_size $edge_patch] patch_width patch_height
lassign [macro_size $template_store] store_width store_height
lassign [macro_size $silhouette] table_width table_height

# CHANNEL WIDTHS
# Each channel faces SRAM pin edges and holds the logic served by them, and about five hold buffers per
# SRAM input along the edge.
set tile_channel 24.0
set tracker_channel 20.0
set table_channel 16.0

# SOUTH STRIP
# The strip under the banks and the silhouette table holds the host interface. It shrinks on a short core
# so that the bank columns stay clear of the northwest register files.
set bank_stack [expr {2 * $bank_height + 2 * $halo}]
set strip_limit [expr {$core_height - $buffer_height - 2 * $halo - $bank_stack}]
set south_strip [expr {min(0.08 * $core_height, $strip_limit)}]
set south_strip [expr {floor($south_strip / $row_height) * $row_height}]
if {$south_strip < 2 * $row_height} {
  error [format "core height %.2f leaves no south strip under the bank columns" $core_height]
}

# TILE BANKS
# The left pair is mirrored so that its pins face east, the right pair faces west across the tile channel. The
# clock pin sits at the top of the pin edge, so the upper banks are also flipped upside down and the four bank
# clock pins meet at the gap between the rows.
set upper_bank_y [expr {$south_strip + $bank_height + 2 * $halo}]
set right_column_x [expr {$bank_width + $tile_channel}]
put_macro [lindex $banks 0] 0 $south_strip MY
put_macro [lindex $banks 1] 0 $upper_bank_y R180
put_macro [lindex $banks 2] $right_column_x $south_strip R0
put_macro [lindex $banks 3] $right_column_x $upper_bank_y MX

# SILHOUETTE TABLE
# Flipped upside down so that its clock pin is at the south end, toward the clock port.
set table_x [expr {$core_width - $table_width}]
put_macro $silhouette $table_x $south_strip MX

# TRACKER REGISTER FILES
# The line buffers face each other across the tracker logic, and the edge patch faces east to the matcher.
set second_buffer_x [expr {$buffer_width + $tracker_channel}]
set patch_x [expr {$second_buffer_x + $buffer_width + 2 * $halo}]
put_macro [lindex $line_buffers 0] 0 [expr {$core_height - $buffer_height}] MY
put_macro [lindex $line_buffers 1] $second_buffer_x [expr {$core_height - $buffer_height}] R0
put_macro $edge_patch $patch_x [expr {$core_height - $patch_height}] MY

# TEMPLATE STORE
# Its pins face west to the matcher, which fills the space back to the edge patch. It is flipped upside down so
# that its clock pin is at the south end.
set store_x [expr {$table_x - $table_channel - $store_width}]
put_macro $template_store $store_x [expr {$core_height - $store_height}] MX

# OVERLAP CHECK
set placed [concat $banks $line_buffers [list $edge_patch $template_store $silhouette]]
foreach first $placed {
  set box [[$block findInst $first] getBBox]
  foreach second $placed {
    if {$second eq $first} {
      continue
    }
    set other [[$block findInst $second] getBBox]
    set gap [ord::microns_to_dbu [expr {2 * $halo}]]
    if {[$box xMax] + $gap > [$other xMin] && [$other xMax] + $gap > [$box xMin] &&
        [$box yMax] + $gap > [$other yMin] && [$other yMax] + $gap > [$box yMin]} {
      error "macros $first and $second overlap or leave no room for their halos"
    }
  }
  [$block findInst $first] setPlacementStatus FIRM
}
