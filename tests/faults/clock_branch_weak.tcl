# deliberate test bug: one clock branch buffer is swapped for a BUFx2 of RVT in the final database, so its sinks
# arrive late against the others. The clock report must fail on clock_skew.
read_db build/flow/results/asap7/cherimoya_tvc/base/6_final.odb
set branch [[ord::get_db_block] findInst clk_branch_0_3]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$branch eq "NULL" || $weak eq "NULL"} {
  error "clock_branch_weak: no clk_branch_0_3 or no BUFx2_ASAP7_75t_R"
}
$branch swapMaster $weak
write_db build/flow/results/asap7/cherimoya_tvc/base/6_final.odb
