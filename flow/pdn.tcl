# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are its M9 straps. M8 and M9 carry power only, so signals stop at M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
# M8 and M9 carry the current from the bumps across the die, so they are as dense as their rules allow: just
# under the 2 um maximum width, which asks for double cuts, and just over the 1 um wide-metal spacing. The
# northwest corner dropped 3.7% on VSS with 1.6 um every 10.8 um (r06) and 2.2% with 1.8 um every 6 um (r07).
add_pdn_stripe -grid core -layer M8 -width 1.98 -spacing 1.02 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.98 -spacing 1.02 -pitch 6.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array breaks the cut spacing rule, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the wide-metal via rule on M8 and M9.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the whole macro, reached by M5 straps that join the core M6 straps.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

# The macro grid claims the outline only, so the core M5 straps run through the halo up to the macro edge. With
# the row halo here, the core straps stopped just short of the first rail past the halo, and pdngen dropped that
# rail's via stacks (PDN-0195). A VDD rail below the edge patch was left 15.6 um from a stack (r08).
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
