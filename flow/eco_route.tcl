# PASS-THROUGH ECO, ROUTING STAGE 2 OF 3: ROUTE THE SCRATCH DESIGN
# A session of its own, from the scratch DEF (read from the .odb, the same design crashes the router). Every held
# net is special there, so only the new, branch and freed nets are routed, on M2 to M5 with M1 for pin access only,
# as the flow routes signals (the platform's lowest routing layer is M2).
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]

set routed {}
set file [open $::env(ECO_ROUTED_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "ECO_ROUTE: $name is missing or special in the scratch design"
  }
  lappend routed $net
}
close $file
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $routed $net] < 0 && [llength [$net getITerms]] > 1} {
    error "ECO_ROUTE: [$net getName] would be routed but is not an ECO net"
  }
}

# BLOCKAGES
# Markers that the router's check finds after the splice (eco_route_markers.py) lie against held wires, which the
# router takes as special and checks less strictly. Each is blocked on its layer for the next round.
if {[info exists ::env(ECO_BLOCKAGES)] && [file exists $::env(ECO_BLOCKAGES)]} {
  set file [open $::env(ECO_BLOCKAGES)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    puts "ECO_ROUTE blockage $line"
  }
  close $file
}

# ROUTE
# The detailed router's result depends on its thread count, so the count is pinned whatever the flow's is.
set_thread_count 4
set_routing_layers -signal M2-M5
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

# MARKERS AND WIRES
# A short between a branch net and the held wire of the net it belongs to is one net after the splice, so it is
# listed and not counted; the checks after the splice judge the joined metal.
set markers 0
set same_net 0
if {![file exists $::env(ECO_DRC)]} {
  error "ECO_ROUTE: no marker report"
}
set file [open $::env(ECO_DRC)]
set blocks [lrange [split [regsub -all {violation type:} [read $file] "\x01"] "\x01"] 1 end]
close $file
foreach block_text $blocks {
  set type [string trim [lindex [split $block_text "\n"] 0]]
  set sources {}
  if {[regexp {srcs:([^\n]*)} $block_text -> text]} {
    set sources [lsort [lmap item [string trim $text] { regsub {^net:} $item {} }]]
  }
  if {$type eq "Short" && [llength $sources] == 2 &&
      "eco_branch_[lindex $sources 0]" eq [lindex $sources 1]} {
    puts "ECO_ROUTE same-net contact, not counted: [string map {"\n" " "} [string trim $block_text]]"
    incr same_net
    continue
  }
  incr markers
}
set unrouted {}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
write_db $::env(ECO_SCRATCH_ODB)
puts "ECO_ROUTE same-net contacts: $same_net"
puts "ECO_ROUTE scratch routed: [llength $routed] nets, $markers markers, unrouted: [llength $unrouted] $unrouted"
