# KEPT REGISTERS
# A keep attribute on a register's variable lands on the wire, and opt_merge still merges equal flops, so
# the replicated copies would collapse into one. The attribute is copied onto the flops that drive such wires.
select -set kept_registers a:keep {%ci1:+[Q]} {t:$*dff*} %i
setattr -set keep 1 @kept_registers
select -count @kept_registers
select -clear
