# Timing of the ECO's final database in one mode, setup at the slow corner
# and hold at the fast one, on its extracted wires
source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners {slow fast}
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl
source $::env(FLOW_ROOT)/flow/sundowner_amo/eco1_lib.tcl

set mode $::env(ECO_MODE)
read_db $::env(FLOW_OUT)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_OUT)/6_final.spef

set file $::env(FLOW_OUT)/6_final_$mode.timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 > $file
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $file
puts [format "eco1: mode %s, setup %.1f ps at slow, hold %.1f ps at fast" $mode [corner_slack max slow] [corner_slack min fast]]
