# Detailed routing of the patch's nets on the routed release. A pin that the
# router finds no access to (DRT-1231) stops it: that net's wires are
# destroyed too and the route runs again.
source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners slow
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl
source $::env(FLOW_ROOT)/flow/sundowner_amo/eco1_lib.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock M6-M7
flow_hook route_layers

set drc_file $::env(FLOW_OUT)/7_2_route.drc.rpt
set attempts [route_patch $drc_file]
check_placement -verbose
global_connect
set antennas [check_antennas -report_file $::env(FLOW_OUT)/7_2_route.antenna.rpt]
puts "eco1: route, [drc_count $drc_file] router violations, $antennas antenna violations, $attempts starts"
save_stage 7_2_route
