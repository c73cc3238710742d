# deliberate test bug: every LVT and RVT inverter and buffer in the final database is swapped for its SLVT twin,
# which lifts the SLVT share past 25%. The SLVT share check must fail. Spare cells are dont_touch and stay.
read_db build/flow/results/asap7/cherimoya_tvc/base/6_final.odb
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![$inst isDoNotTouch] && [regexp {^(INV|BUF)} $master] && [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master ne "NULL"} {
      $inst swapMaster $twin_master
      incr swapped
    }
  }
}
puts "slvt_swapped: $swapped cells"
write_db build/flow/results/asap7/cherimoya_tvc/base/6_final.odb
