# laypnr: the planned trunk stays on M6 and M7 in global and detailed routing
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_trunk_.*_out$} [$net getName]] && [$net getName] ne "clock_trunk_free_out"} { lappend trunk_nets [$net getName] }
}
if {![llength $trunk_nets]} { error "route_layers: no trunk nets" }
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
