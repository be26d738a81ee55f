source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners {slow fast}
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl

read_db $::env(FLOW_OUT)/6_0_trim.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set rules $platform/rcx_patterns.rules

# A short that the router left stops extraction, and the round below routes
# it again, so the routes' estimate stands in. Extracted wires reach timing
# only through the written SPEF, so it is read back before any slack is taken.
set refused [catch {extract_parasitics -ext_model_file $rules} message]
if {!$refused} {
    write_spef $::env(FLOW_OUT)/6_0_routed.spef
    read_spef $::env(FLOW_OUT)/6_0_routed.spef
} else {
    puts "eco: extraction refused ($message), timed on the routes' estimate"
    estimate_parasitics -global_routing
}
report_stage 6_0_routed
set setup [worst_slack max]
set hold [worst_slack min]
set limits [limit_violations $::env(FLOW_OUT)/6_0_routed.limits.rpt]
set port_skip {core_clk link_clk ring_clk scan_en}
set ports [buffer_logic_inputs BUFx4_ASAP7_75t_L $port_skip 1]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d limit violations, %d inputs unbuffered" $setup $hold $limits $ports]

# One round on the routed design when it keeps under 55 ps of setup, the
# sign-off's goal of 50 with room for extraction, or under 6 ps of hold,
# the least that the sign-off extraction has taken from it: repair the last setup,
# slew and hold misses, place what changed, and route its nets again, also
# over a short that the router left. A design that meets everything keeps
# its clean route.
set setup_goal 55.0
if {$refused || $setup < $setup_goal || $hold < 6 || $limits > 0 || $ports > 0} {
    set_routing_layers -signal $route_layers -clock M6-M7
    flow_hook route_layers
    global_route -start_incremental
    buffer_logic_inputs BUFx4_ASAP7_75t_L $port_skip
    if {$limits > 0} { repair_design }
    if {$setup < $setup_goal} { repair_timing -setup -setup_margin [expr {$setup_goal + 5.0}] }
    if {$hold < 6} {
        unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
        repair_timing -hold -hold_margin 8
        # a hold buffer that drives a long wire can break the slew limit
        repair_design
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_OUT)/6_1_eco.drc.rpt -verbose 1
    check_placement -verbose
    global_connect

    # further routes take up what the first left, up to three in all
    for {set pass 2} {$pass <= 3} {incr pass} {
        set channel [open $::env(FLOW_OUT)/6_1_eco.drc.rpt]
        set left [regexp -all -line {^violation type} [read $channel]]
        close $channel
        if {!$left} break
        puts "eco: $left router violations left, route $pass"
        detailed_route -output_drc $::env(FLOW_OUT)/6_1_eco.drc.rpt -verbose 1
    }
    extract_parasitics -ext_model_file $rules
    write_spef $::env(FLOW_OUT)/6_1_eco.spef
    read_spef $::env(FLOW_OUT)/6_1_eco.spef
}

check_constraints 6_1_eco
report_stage 6_1_eco
puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit violations" [worst_slack max] [worst_slack min] \
    [limit_violations $::env(FLOW_OUT)/6_1_eco.limits.rpt]]
save_stage 6_1_eco
