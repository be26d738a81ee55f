add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# An M8 strap lies over every rail of its own net, so that each rail's stack
# to M9 passes only metal of its own net, and the straps carry current
# across between the M9 straps. The offset puts each strap over its rail.
# Rails join M8 by one short stack each besides, because a via row along a
# rail walls off vertical routes.
add_pdn_stripe -grid core -layer M8 -width 0.14 -spacing 0.13 -pitch 0.54 -offset 0.13

# M9 is thin and carries no signal, so its straps cover 87% of it. Straps
# under 0.5 um need only the narrow spacing of the technology's table. The
# offset keeps the VSS straps clear of the ends of the west macros' supply
# pins, where a strap across a pin's end loses its via stack.
add_pdn_stripe -grid core -layer M9 -width 0.46 -spacing 0.07 -pitch 1.06 -offset 0.60
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M8} -max_columns 1 -max_rows 1

# One cut column a rail stack, since the stacks stand every 1.06 um of a rail
# and each column walls off a vertical track on M3, M5 and M7. V6 cuts at
# the default pitch stand 34 nm apart, and the rule deck wants 45.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078} -max_columns 1

# M8 to M9 vias at the spacing that the rule deck wants
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Via stacks from M9 to the macros' M4 supply pins. The kit's M5 to M6 rule
# holds a single cut, so the stacks take the generated array instead. Three
# columns a stack leave tracks over the macros to the clock and signals.
# the grid generator takes -instances as glob patterns, so names are escaped
set completion_macros {}
set other_macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match u_cpl_queue* [$inst getName]]} {
        lappend completion_macros [string map {\\ \\\\ \[ \\\[ \] \\\]} [$inst getName]]
    } else {
        lappend other_macros [string map {\\ \\\\ \[ \\\[ \] \\\]} [$inst getName]]
    }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -instances $other_macros -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.078 0.078} -max_columns 3 -dont_use_vias {M6_M5}

# The completion queue's macros stand at the west edge, farthest from the
# VSS bumps, and the worst VSS drop at SS lay on their stacks. Their stacks
# take the strap's whole width.
define_pdn_grid -name completion_macros -voltage_domains CORE -macro -instances $completion_macros -halo {0 0 0 0}
add_pdn_connect -grid completion_macros -layers {M4 M9} -cut_pitch {0.078 0.078} -dont_use_vias {M6_M5}

pdngen
