source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners {slow fast}
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl

read_db $::env(FLOW_OUT)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

set_routing_layers -signal $route_layers -clock M6-M7
flow_hook route_layers
detailed_route -output_drc $::env(FLOW_OUT)/5_2_route.drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_OUT)/5_2_route.antenna.rpt
save_stage 5_2_route
