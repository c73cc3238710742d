set limit 25.0

# Standard cells only, clock tree buffers and tie cells included. Fill, tap and decap cells and the macros are
# left out because they carry no logic.
proc count_by_vt {} {
  if {![info exists ::env(SLVT_SHARE_ODB)] || ![file readable $::env(SLVT_SHARE_ODB)]} {
    error "SLVT_SHARE_ODB is not set to a readable file"
  }
  read_db $::env(SLVT_SHARE_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $::env(SLVT_SHARE_ODB)"
  }

  set counts [dict create L 0 R 0 SL 0]
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $name]} {
      incr skipped
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      error "no threshold voltage in master $name of [$inst getName]"
    }
    dict incr counts $vt
  }
  puts "Instances left out (macros, fill, tap, decap): $skipped"
  return $counts
}

if {[catch count_by_vt counts]} {
  puts "FAIL slvt_share: $counts"
  exit 1
}

# SHARE
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  puts "FAIL slvt_share: no standard cells in $::env(SLVT_SHARE_ODB)"
  exit 1
}
foreach vt {L R SL} {
  puts [format "%-3s %7d  %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts [format "All %7d" $total]

set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share %.2f%% of %d standard cells are SLVT, limit %.0f%%" $verdict $share $total $limit]
exit [expr {$verdict ne "PASS"}]
