source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners {slow fast}
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl

read_db $::env(FLOW_OUT)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set rules $platform/rcx_patterns.rules

# a short that the router left stops extraction, and the round below
# routes it again, so the routes' estimate stands in
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    puts "eco: extraction refused ($message), timed on the routes' estimate"
    estimate_parasitics -global_routing
}
report_stage 6_0_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/6_0_routed.limits.rpt

# One round on the routed design: repair the last setup, slew and hold
# misses, place what changed, and route its nets again.
set_routing_layers -signal $signal_layers -clock M6-M7
flow_hook route_layers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT)/6_1_eco.drc.rpt -verbose 1
check_placement -verbose
global_connect

extract_parasitics -ext_model_file $rules
check_constraints 6_1_eco
report_stage 6_1_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/6_1_eco.limits.rpt
save_stage 6_1_eco
