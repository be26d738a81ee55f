source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners slow
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl

# the mode's constraints with the port budgets resolved on the routed tree
read_db $::env(FLOW_OUT)/6_final.odb
read_spef $::env(FLOW_OUT)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_OUT)/${design}_$::env(VIEW_MODE).sdc
