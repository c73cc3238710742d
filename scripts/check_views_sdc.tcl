# NETLIST
# The kit's Liberty declares timing groups on output pins, which OpenSTA notes once for each cell. The cell
# libraries are those of the flow's sessions, without the ICG condition on SE.
suppress_msg 1212
source $::env(FLOW_CONSTRAINTS_DIR)/views_liberty.tcl
read_verilog $::env(VIEWS_NETLIST)
link_design cherimoya_tvc

# CONSTRAINTS
# Every message from reading the SDC and from the setup checks is logged and counts as a failure.
set log [file join $::env(VIEWS_CHECKS) sdc_[file rootname [file tail $::env(VIEWS_SDC)]].messages]
log_begin $log
read_sdc $::env(VIEWS_SDC)
check_setup -verbose
log_end

set file [open $log]
set messages [lsearch -all -inline -regexp [split [read $file] \n] {(?i)warning|error|unconstrained|missing}]
close $file
set clocks [lsort [lmap clock [all_clocks] { get_property $clock name }]]
set ports [llength [concat [all_inputs] [all_outputs]]]
puts "sdc: $::env(VIEWS_SDC) at $corner: clocks $clocks, $ports ports, [llength $messages] messages"
foreach message $messages {
  puts "FAIL sdc: $message"
}
if {[llength $messages] || $clocks ne {clk hclk}} {
  puts "FAIL sdc: $::env(VIEWS_SDC) does not read clean"
  exit 1
}
puts "PASS sdc: $::env(VIEWS_SDC) reads clean with the hand-off netlist"
exit 0
