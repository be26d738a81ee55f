source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/scan.tcl
source $::env(FLOW_ROOT)/flow/lib/clock.tcl
set corners {slow fast}
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl

read_db $::env(FLOW_OUT)/3_place.odb
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [microns [$core yMin]]

# planned trunk of core_clk
source $::env(FLOW_ROOT)/flow/sundowner_amo/trunk.tcl
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net $net }
set_routing_layers -signal $signal_layers -clock M6-M7
detailed_placement
foreach name $trunk_insts { [$block findInst $name] setPlacementStatus FIRM }

# The macros' clock pins leave their nets during tree building, so that the
# tree builder puts them on no tree of their own, and join the nearest leaf
# of their region's tree after it.
# every clock gate's output gets a tree of its own
set gated_nets {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net ne "NULL"} { dict set gated_nets [$gate getName] [$net getName] }
}
foreach name {u_clock_ctrl.u_gate_ingress.u_cell u_clock_ctrl.u_gate_tracker.u_cell
    u_clock_ctrl.u_gate_linebuf.u_cell u_clock_ctrl.u_gate_cpl.u_cell
    u_link_rx.u_gate_request.u_cell u_link_tx.u_gate_completion.u_cell} {
    if {![dict exists $gated_nets $name]} { error "clock: no clock gate $name" }
}
puts "clock: [dict size $gated_nets] clock gates, each with a tree"
set macro_pins {}
foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
        if {![is_clock_pin $iterm] || [$iterm getNet] eq "NULL"} continue
        lappend macro_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# trees below the gates, the ungated core flops, and the other clocks
set tree_nets [concat [dict values $gated_nets] [list $free_net link_clk ring_clk]]
clock_tree_synthesis -clk_nets $tree_nets -max_skew 30 -max_slew 70 \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# macro clock pins beside the leaves of their own tree
foreach item $macro_pins {
    lassign $item iterm name
    macro_clock_tap $iterm $name BUFx12f_ASAP7_75t_L 0.5
}
estimate_parasitics -placement

# trunk branches trimmed to the latest region, then the link tree
source $::env(FLOW_ROOT)/flow/sundowner_amo/clock_groups.tcl
balance_groups $core_groups slow BUFx4_ASAP7_75t_L 24.0 4 -placement
balance_groups $link_groups slow BUFx4_ASAP7_75t_L 24.0 4 -placement
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^(trim_|clock_trunk|clock_macro)} [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# regions after trimming
report_groups [concat $core_groups $link_groups] slow

# chains in the tree's order, ahead of hold repair
scan_reorder_by_leaf $::env(FLOW_OUT)/scan_chains.rpt

# constraints again, with the port budgets at the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_1_tree

repair_design
repair_timing -setup -setup_margin 10
# Scan links read 5 to 25 ps of routed hold at FF, and the placement estimate
# is the more pessimistic, so the margin stays small. The kit's delay cells
# take the place of buffer chains.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
check_macros
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
check_constraints 4_cts
report_stage 4_cts
report_clock_latency
save_stage 4_cts
