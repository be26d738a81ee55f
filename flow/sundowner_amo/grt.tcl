source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners {slow fast}
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl

read_db $::env(FLOW_OUT)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# the trunk keeps to M6 and M7, signals to M1 to M7
set_routing_layers -signal $route_layers -clock M6-M7
flow_hook route_layers
global_route -congestion_report_file $::env(FLOW_OUT)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_0_global

# Trimming again on the routes' estimate: the macros' clock wires come out
# longer than the placement's estimate of them.
source $::env(FLOW_ROOT)/flow/lib/scan.tcl
source $::env(FLOW_ROOT)/flow/lib/clock.tcl
source $::env(FLOW_ROOT)/flow/sundowner_amo/clock_groups.tcl
global_route -start_incremental
balance_groups $core_groups slow BUFx4_ASAP7_75t_L 24.0 3 -global_routing
balance_groups $link_groups slow BUFx4_ASAP7_75t_L 24.0 3 -global_routing
foreach inst [$block getInsts] {
    if {[string match trim_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# repair on the global routes, then the routes of what changed
repair_design
# The routes take about 15 ps of setup from the global routes' estimate, and
# the sign-off aims at 50 ps of setup slack at SS.
repair_timing -setup -setup_margin 65
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
check_constraints 5_1_grt
report_stage 5_1_grt
report_groups [concat $core_groups $link_groups] slow
save_stage 5_1_grt
