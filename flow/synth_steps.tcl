# BUFFER NAMES
# insbuf makes its buffers in the order of the module's connections, which opt_clean leaves in another order from
# run to run, and write_verilog numbers private names in sorted order, so each synthesis put the same buffers on
# other nets. Each buffer is named after the net it drives instead.
proc insbuf {args} {
  yosys insbuf {*}$args
  yosys rename -wire -suffix _buffer {c:$auto$insbuf*}
}

source $::env(SCRIPTS_DIR)/synth.tcl
