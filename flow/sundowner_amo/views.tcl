source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl
set views $::env(VIEW_OUT)

read_db $::env(FLOW_OUT)/6_final.odb
read_spef $::env(FLOW_OUT)/6_final.spef
set ::clock_tree_built 1

# Liberty of this corner, from constraints without the driving cells, since
# a model counts the clock port's driver into every arc
read_sdc $views/func_undriven.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $views/${design}_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_pin_placement $views/$design.pins.tcl
}
