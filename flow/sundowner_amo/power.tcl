add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps are the block's supply pins; the pitch keeps a pair over every 64x64 macro
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Each M8 strap is centred on a rail of its own net, and narrow enough to
# clear the other net's stacks. It joins its rail by one short via stack,
# because a stack along the whole rail walls off M3 to M7 for vertical
# routes every 2.7 um.
add_pdn_stripe -grid core -layer M8 -width 0.1 -spacing 0.71 -pitch 5.4 -offset 2.16

add_pdn_stripe -grid core -layer M9 -width 0.5 -spacing 0.5 -pitch 6.48 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M8} -max_columns 1 -max_rows 1
add_pdn_connect -grid core -layers {M2 M9}

# M8 to M9 vias at the spacing that the rule deck wants
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# via stacks from M9 to the macros' M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64 fakeram7_64x256} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9}

pdngen
