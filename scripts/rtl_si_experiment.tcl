# Experiment for the rtl check: every scan flop's SI joins the net of its own D pin, so that the scan mux passes D
# whatever scan_en is. Function with scan_en = 0 is unchanged; only the links between flops through SI go.
# Usage: EXP_IN=6_final.odb EXP_OUT=6_final_sid.odb openroad -no_init -no_splash -exit scripts/rtl_si_experiment.tcl
# then: signoff run signoff/cherimoya_tvc.toml --only rtl -D stage=6_final_sid --out build/signoff/rtl_sid
read_db $::env(EXP_IN)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set dnet [[$inst findITerm D] getNet]
  if {$dnet eq "NULL"} { continue }
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $dnet
  incr count
}
if {$count == 0} { error "no scan flop found in $::env(EXP_IN)" }
puts "SI joined to D on $count scan flops"
write_db $::env(EXP_OUT)
