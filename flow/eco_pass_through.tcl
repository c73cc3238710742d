# PASS-THROUGH ECO, CONNECTIONS
# Maps the pass-through flag and the alpha clear onto one spare group of release 1.3's routed database (plan,
# Pass-through ECO). Cells keep their masters and places; only nets change.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

proc output_net {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "$inst_name has no output"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TAPPED NETS
set latch [output_net _090774_]
set latch_inverted [output_net _090777_]
set angle_valid_inverted [output_net {u_tracking.u_peak_finder.angle_valid$_SDFFE_PN0P_}]
set reset_copy [output_net _090871_]
set use_coord_inverted [output_net _088589_]
set clear_gates {_090896_ _090897_ _090898_ _090899_ _090900_ _090901_ _090902_ _090903_ _090904_ _090905_
                 _090906_ _090907_ _090908_ _090909_ _120752_ _120753_}
foreach name $clear_gates {
  if {[$block findInst $name] eq "NULL"} {
    error "no alpha clear gate $name"
  }
}

# SPARE GROUP
# The group nearest the centre of the tapped drivers and the clear gates, leaving out any group in ECO_GROUP_SKIP
# (groups on which the routing stage failed before).
set skip [expr {[info exists ::env(ECO_GROUP_SKIP)] ? $::env(ECO_GROUP_SKIP) : {}}]
set points [lmap name [concat _090774_ _090777_ {u_tracking.u_peak_finder.angle_valid$_SDFFE_PN0P_} _090871_ _088589_ \
  $clear_gates] { centre [$block findInst $name] }]
set target_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
set target_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
set group ""
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_flop$} [$inst getName] -> prefix] && $prefix ni $skip} {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$group eq "" || $distance < $best} {
      set group $prefix
      set best $distance
    }
  }
}
if {$group eq ""} {
  error "no spare group left outside ECO_GROUP_SKIP"
}
puts [format "Spare group %s, %.1f um from the centre of the taps" $group [expr {$best / double([$block getDbUnitsPerMicron])}]]

# RECONNECTION
# The used gates leave their tie nets, which stay dont_touch for the rest of the group.
set lo [$block findNet ${group}_lo]
set hi [$block findNet ${group}_hi]
$lo setDoNotTouch 0
$hi setDoNotTouch 0
foreach cell {nand2_0 nand2_1 aoi21 or2 flop} {
  set inst [$block findInst ${group}_$cell]
  $inst setDoNotTouch 0
  dict set spare $cell $inst
}

proc connect {cell pin net} {
  global spare
  set iterm [[dict get $spare $cell] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts "ECO connect [[dict get $spare $cell] getName]/$pin [$net getName]"
}

proc new_net {cell} {
  global spare block
  set inst [dict get $spare $cell]
  set net [odb::dbNet_create $block "[$inst getName]_y"]
  [$inst findITerm Y] connect $net
  puts "ECO connect [$inst getName]/Y [$net getName]"
  return $net
}

# Flag: D = reset_copy_n and (latch ? angle_valid : flag), stored so that QN is the inverted flag.
set flag_inverted [[[dict get $spare flop] findITerm QN] getNet]
connect nand2_0 A $latch
connect nand2_0 B $angle_valid_inverted
set load_term [new_net nand2_0]
connect nand2_1 A $load_term
connect nand2_1 B $reset_copy
set set_term [new_net nand2_1]
connect aoi21 A1 $latch_inverted
connect aoi21 A2 $flag_inverted
connect aoi21 B $set_term
connect flop D [new_net aoi21]

# Alpha clear: both stage-one alpha registers clear while use_coord is low or the flag is low.
connect or2 A $flag_inverted
connect or2 B $use_coord_inverted
set clear [new_net or2]

# Where the clear gates share a buffered copy of the inverted use_coord, the buffer's input moves to the OR2 and
# any other load of that copy moves to the root net, so the clear gates keep their wires.
set clear_buffer ""
proc move {pin net} {
  puts "ECO move [[$pin getInst] getName]/[[$pin getMTerm] getName] from [[$pin getNet] getName] to [$net getName]"
  $pin disconnect
  $pin connect $net
}
set clear_copies [lsort -unique [lmap name $clear_gates { [[$block findInst $name] findITerm B] getNet }]]
set copy_driver NULL
if {[llength $clear_copies] == 1} {
  foreach iterm [[lindex $clear_copies 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      set copy_driver [$iterm getInst]
    }
  }
}
if {$copy_driver ne "NULL" && [string match BUF* [[$copy_driver getMaster] getName]] &&
    [[$copy_driver findITerm A] getNet] eq $use_coord_inverted} {
  foreach iterm [[lindex $clear_copies 0] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $clear_gates} {
      move $iterm $use_coord_inverted
    }
  }
  move [$copy_driver findITerm A] $clear
  set clear_buffer [$copy_driver getName]
} else {
  foreach name $clear_gates {
    move [[$block findInst $name] findITerm B] $clear
  }
}

foreach cell {nand2_0 nand2_1 aoi21 or2} {
  [dict get $spare $cell] setDoNotTouch 1
}
$lo setDoNotTouch 1
$hi setDoNotTouch 1
puts "ECO group $group: [join [lmap cell {nand2_0 nand2_1 aoi21 or2 flop} { [dict get $spare $cell] getName }] { }]"

# The group and the moved buffer, for the timing report (eco_timing.tcl).
set file [open $::env(ECO_CONNECT_INFO) w]
puts $file [list group $group]
puts $file [list clear_buffer $clear_buffer]
close $file
write_db $::env(ECO_EDIT_ODB)
