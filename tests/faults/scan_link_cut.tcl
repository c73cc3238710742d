# deliberate test bug: the first hold buffer on chain 0's link from its scan port is disconnected from its output
# net in the final database, so the chain breaks behind it. The floorplan check on the final database must fail
# on scan_chains.
read_db build/flow/results/asap7/cherimoya_tvc/base/6_final.odb
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set cut NULL
for {set depth 0} {$depth < 8 && $cut eq "NULL"} {incr depth} {
  set next NULL
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set next [[$iterm getInst] findITerm Y]
      if {[string match HB* $master]} {
        set cut $next
      }
    }
  }
  if {$next eq "NULL"} {
    break
  }
  set net [$next getNet]
}
if {$cut eq "NULL"} {
  error "scan_link_cut: no hold buffer behind scan_in\[0\]"
}
puts "scan_link_cut: [[$cut getInst] getName]/Y disconnected from [[$cut getNet] getName]"
$cut disconnect
write_db build/flow/results/asap7/cherimoya_tvc/base/6_final.odb
