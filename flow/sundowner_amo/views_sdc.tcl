source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners slow
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl
set_thread_count $::env(VIEW_THREADS)
set views $::env(VIEW_OUT)

# the mode's constraints with the port budgets resolved on the routed tree
read_db $::env(FLOW_OUT)/6_final.odb
read_spef $views/${design}_slow.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc $views/${design}_$::env(VIEW_MODE).sdc

# the routed slack under these constraints, for the read-back of the netlist
set figures [open $::env(VIEW_WORK)/routed_$::env(VIEW_MODE).txt w]
puts $figures [list setup [worst_slack max] hold [worst_slack min]]
close $figures
