# Timing of the routed patch on extracted wires, setup at the slow corner
# and hold at the fast one, repaired with new buffers and by sizing new
# cells while every release cell is held. Repaired cells are legalized with
# the rest locked and their nets routed again, up to two rounds.
source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners {slow fast}
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl
source $::env(FLOW_ROOT)/flow/sundowner_amo/eco1_lib.tcl

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# Sign-off has read hold up to 2.2 ps below this session on the release, and
# the ECO must keep 5 ps there.
set setup_margin 20
set hold_margin 9
set hold_goal 8
# places of the release's cells alone, since the patch's cells may move
set start_places [cell_places]
foreach name [dict keys [read_added [list $::env(FLOW_OUT)/added_cells.txt]]] { dict unset start_places $name }
set removed [dict keys [read_added $::env(FLOW_OUT)/removed_cells.txt]]

proc extract {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::env(FLOW_OUT)/$name.spef
    read_spef $::env(FLOW_OUT)/$name.spef
}

extract 7_3_routed
set setup [corner_slack max slow]
set hold [corner_slack min fast]
set limits [limit_violations $::env(FLOW_OUT)/7_3_routed.limits.rpt]
puts [format "eco1: routed, setup %.1f ps at slow, hold %.1f ps at fast, %d limit violations" $setup $hold $limits]

set repaired_names {}
set resized_names {}
for {set round 1} {$round <= 2 && ($setup < $setup_margin || $hold < $hold_goal || $limits > 0)} {incr round} {
    set_routing_layers -signal $route_layers -clock M6-M7
    flow_hook route_layers
    global_route -start_incremental
    set added [read_added [list $::env(FLOW_OUT)/added_cells.txt]]
    foreach name $repaired_names { dict set added $name 1 }
    set free {}
    foreach name [dict keys $added] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend free $inst }
    }
    set_dont_touch_release $free
    set locked [lock_placed $free]
    set before [cell_names]
    repair_design
    # the patch's paths miss by far, so area is spent more freely than the
    # repair's default: at 30 the routed miss went from -960 to -688 ps
    if {$setup < $setup_margin} {
        set_opt_config -area_per_period 30
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold < $hold_goal} {
        unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
        repair_timing -hold -hold_margin $hold_margin
        set_dont_use $dont_use
        # a hold buffer that drives a long wire can break the slew limit
        repair_design
    }
    set new [new_cells $before]
    set resized [resized_cells $before]
    foreach inst $new { lappend repaired_names [$inst getName] }
    foreach inst $resized { lappend resized_names [$inst getName] }
    set nets [dict create]
    foreach inst [concat $new $resized] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
        }
    }
    detailed_placement
    unlock $locked
    clear_dont_touch_release
    check_placement -verbose
    set moved [moved_cells $start_places [concat $removed $repaired_names]]
    if {$moved} { error "eco1: $moved release cells moved" }
    set rerouted [destroy_wires [dict keys $nets]]
    global_route -end_incremental
    set attempts [route_patch $::env(FLOW_OUT)/7_3_repair.drc.rpt]
    global_connect
    puts "eco1: repair round $round, [llength $new] cells added, [llength $resized] resized, $rerouted nets routed again, [drc_count $::env(FLOW_OUT)/7_3_repair.drc.rpt] router violations"
    extract 7_3_repair
    set setup [corner_slack max slow]
    set hold [corner_slack min fast]
    set limits [limit_violations $::env(FLOW_OUT)/7_3_repair.limits.rpt]
    puts [format "eco1: round %d, setup %.1f ps at slow, hold %.1f ps at fast, %d limit violations" $round $setup $hold $limits]
}

# Last rounds by the layout tool's own routed repair, where it has one,
# with the release's cells held and the clock nets kept as they are. On the
# first database of this stage they took setup from -2.9 to +10.2 ps.
set free {}
foreach name [concat [dict keys [read_added [list $::env(FLOW_OUT)/added_cells.txt]]] $repaired_names] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend free $inst }
}
set before [cell_names]
set clock_nets {}
set clock_sinks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets [$net getName]
    dict set clock_sinks [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set_dont_touch_release $free
set locked [lock_placed $free]
set_dont_touch [get_nets $clock_nets]
set_routing_layers -signal $route_layers -clock M6-M7
flow_hook route_layers
file delete $::env(FLOW_OUT)/7_3_rounds.drc.rpt
flow_hook eco_routed_repair
unset_dont_touch [get_nets $clock_nets]
unlock $locked
clear_dont_touch_release
dict for {name sinks} $clock_sinks {
    set net [$block findNet $name]
    if {$net eq "NULL" || [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]] ne $sinks} {
        error "eco1: clock net $name changed in the routed repair"
    }
}
foreach inst [new_cells $before] { lappend repaired_names [$inst getName] }
foreach inst [resized_cells $before] { lappend resized_names [$inst getName] }
set moved [moved_cells $start_places [concat $removed $repaired_names]]
if {$moved} { error "eco1: $moved release cells moved" }
# the rounds' last route may be one that they took back: the router then
# goes over the whole design once more
if {[drc_count $::env(FLOW_OUT)/7_3_rounds.drc.rpt]} {
    puts "eco1: [drc_count $::env(FLOW_OUT)/7_3_rounds.drc.rpt] router violations in the rounds' last route, routed again"
    route_patch $::env(FLOW_OUT)/7_3_repair.drc.rpt
    set violations [drc_count $::env(FLOW_OUT)/7_3_repair.drc.rpt]
    if {$violations} { error "eco1: $violations router violations after the routed repair" }
}
extract 7_3_repair
puts [format "eco1: routed repair, [llength [new_cells $before]] cells added, setup %.1f ps at slow, hold %.1f ps at fast" [corner_slack max slow] [corner_slack min fast]]

# the repair's cells in a list of its own, so that a second run of this
# stage starts from the patch's list unchanged
set channel [open $::env(FLOW_OUT)/repair_cells.txt w]
foreach name $repaired_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { puts $channel "$name [[$inst getMaster] getName]" }
}
close $channel
set channel [open $::env(FLOW_OUT)/resized_cells.txt w]
foreach name [lsort -unique $resized_names] { puts $channel $name }
close $channel
check_antennas -report_file $::env(FLOW_OUT)/7_3_repair.antenna.rpt
report_stage 7_3_repair
save_stage 7_3_repair
