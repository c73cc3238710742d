# deliberate test bug: four flop D pins in u_coord are moved onto the output net of degenerate_u, which already
# drives 24 leaf pins. The fanout check must fail.
read_db build/flow/results/asap7/cherimoya_tvc/base/3_place.odb
set block [ord::get_db_block]
set source [$block findInst {u_coord.u_coord.u_points.degenerate_u$_DFF_P_}]
if {$source eq "NULL"} {
  error "fanout_extra_loads: no degenerate_u flop"
}
set net NULL
foreach iterm [$source getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {$moved == 4} {
    break
  }
  if {$inst eq $source || ![string match u_coord.u_alpha.* [$inst getName]] ||
      ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set d [$inst findITerm D]
  $d disconnect
  $d connect $net
  incr moved
}
if {$net eq "NULL" || $moved != 4} {
  error "fanout_extra_loads: moved $moved pins"
}
write_db build/flow/results/asap7/cherimoya_tvc/base/3_place.odb
