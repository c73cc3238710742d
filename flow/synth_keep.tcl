# KEPT REGISTERS
# A keep attribute on a register's variable lands on the wire, and opt_merge still merges equal flops, so
# the replicated copies would collapse into one. The attribute is copied onto the flops that drive such wires.
select -set kept_registers a:keep {%ci1:+[Q]} {t:$*dff*} %i
setattr -set keep 1 @kept_registers
select -count @kept_registers
select -clear

# REGISTER NAMES
# Every flop keeps its RTL name, so the rtl comparison pairs each register by name. A keep attribute on every flop
# stops opt_merge from merging equal flops and opt_dff and opt_clean from dropping constant or unread ones (r13:
# 138 RTL registers without a partner, among them bank_addr and bank_enable bits merged across the four banks).
select -set all_registers t:$*dff*
setattr -set keep 1 @all_registers
select -count @all_registers
select -clear
