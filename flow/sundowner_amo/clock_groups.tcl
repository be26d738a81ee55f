# the groups that trimming balances, found by their gates: the regions and
# the ungated core flops behind the trunk, and the parts of the link tree
set block [ord::get_db_block]
proc gated_net {name} {
    set gate [[ord::get_db_block] findInst $name]
    if {$gate eq "NULL"} { error "clock: no clock gate $name" }
    [[$gate findITerm GCLK] getNet] getName
}

set core_groups {}
foreach {region name} {ingress u_clock_ctrl.u_gate_ingress.u_cell tracker u_clock_ctrl.u_gate_tracker.u_cell
    linebuf u_clock_ctrl.u_gate_linebuf.u_cell cpl u_clock_ctrl.u_gate_cpl.u_cell} {
    dict set core_groups $region [list $name/CLK [gated_net $name]]
}
dict set core_groups free [list clock_trunk_free/A clock_trunk_free_out]

# any other clock gate of core_clk has a branch and is a group of its own
set regional {u_clock_ctrl.u_gate_ingress.u_cell u_clock_ctrl.u_gate_tracker.u_cell
    u_clock_ctrl.u_gate_linebuf.u_cell u_clock_ctrl.u_gate_cpl.u_cell}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] in $regional} continue
    if {[clock_root [[$gate findITerm CLK] getNet]] ne "core_clk"} continue
    dict set core_groups [$gate getName] [list [$gate getName]/CLK [gated_net [$gate getName]]]
}

# The link macros hang on their own buffers far from the link band, so they
# form a group of their own, and the link registers are delayed to them.
set link_groups [dict create \
    free {"" link_clk registers} \
    macros {"" link_clk macros} \
    request [list u_link_rx.u_gate_request.u_cell/CLK [gated_net u_link_rx.u_gate_request.u_cell]] \
    completion [list u_link_tx.u_gate_completion.u_cell/CLK [gated_net u_link_tx.u_gate_completion.u_cell]]]

proc report_groups {groups corner} {
    foreach {region group} $groups {
        lassign $group head net kind
        if {$kind eq ""} { set kind all }
        lassign [group_arrivals [sinks_of_kind [clock_sinks [[ord::get_db_block] findNet $net]] $kind] $corner] mean least most latest count
        puts [format "clock: region %s %d sinks, mean %.1f, spread %.1f to %.1f, latest %.1f ps" $region $count $mean $least $most $latest]
    }
}
