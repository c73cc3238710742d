# deliberate test bug: the clock hub, a BUFx24 that drives every branch of clk, is swapped for a BUFx2 of RVT in the
# final database. Every sink's insertion delay grows past 350 ps; the clock report must fail on clock_insertion.
read_db build/flow/results/asap7/cherimoya_tvc/base/6_final.odb
set hub [[ord::get_db_block] findInst clk_hub]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$hub eq "NULL" || $weak eq "NULL"} {
  error "clock_hub_weak: no clk_hub or no BUFx2_ASAP7_75t_R"
}
$hub swapMaster $weak
write_db build/flow/results/asap7/cherimoya_tvc/base/6_final.odb
