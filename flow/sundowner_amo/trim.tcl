# Clock trim on the routed database, the first step of the ECO stage.
#
# The trunk's trim chains, the regional trees and the macros' own clock
# buffers were sized at the tree stage on placement estimates. Here they are
# sized again on the routed, extracted design, at the corner and with the
# derates of the clock budget (SS, 5% early and late), so that core_clk's
# sinks close up: each step takes the latest and the earliest sink, tries
# every buffer size on each buffer of their clock paths, and keeps the one
# that narrows the skew over all sinks most without making the latest sink
# later. The sizes move the arrivals that
# they were measured to move; the cells are then legalized and their nets
# routed again. The hold repair of the ECO stage follows in the next session.
source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners slow
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl

read_db $::env(FLOW_OUT)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set rules $platform/rcx_patterns.rules

# skew goal with room for the routes that follow: the budget is 80 ps
set skew_goal 70.0
set slew_bound 75.0
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set max_steps 24

extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_OUT)/6_0_trim_before.spef
read_spef $::env(FLOW_OUT)/6_0_trim_before.spef
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# every core_clk sink: register clock pins and the macros' clock pins
set sinks [concat [all_registers -clock core_clk -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock"]]
set core_sinks {}
foreach pin $sinks {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    # keep only sinks whose clock path starts at core_clk
    set net [$iterm getNet]
    set root ""
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { set root [$bterm getName] }
            break
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    if {$root eq "core_clk"} { lappend core_sinks $pin }
}
if {[llength $core_sinks] < 10000} { error "trim: only [llength $core_sinks] core_clk sinks found" }

# every buffer on a sink's clock path: trunk, trim chain, regional tree,
# leaf and macro buffers
proc path_buffers {pin} {
    set buffers {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend buffers [$inst getName] }
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return $buffers
}

proc spread {} {
    set late -1e9
    set early 1e9
    foreach pin $::core_sinks {
        set value [get_property $pin arrival_max_rise]
        if {$value > $late} { set late $value; set late_pin $pin }
        set value [get_property $pin arrival_min_rise]
        if {$value < $early} { set early $value; set early_pin $pin }
    }
    return [list $late $early $late_pin $early_pin]
}

proc worst_slew {name} {
    set worst 0.0
    set net [get_nets -of_objects [get_pins $name/Y]]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

lassign [spread] late early late_pin early_pin
set start_late $late
set start_early $early
puts [format "trim: before, core_clk latest %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
    $late [get_full_name $late_pin] $early [get_full_name $early_pin] [expr {$late - $early}]]
set resized {}
for {set step 1} {$step <= $max_steps && $late - $early > $skew_goal} {incr step} {
    set best {}
    set best_skew [expr {$late - $early}]
    foreach name [lsort -unique [concat [path_buffers $late_pin] [path_buffers $early_pin]]] {
        set cell [get_cells $name]
        set original [get_property $cell ref_name]
        # the tree stage holds trunk and trim cells against repair; sizing
        # here is deliberate, and each cell keeps its hold afterwards
        set held [[[ord::get_db_block] findInst $name] isDoNotTouch]
        unset_dont_touch $cell
        foreach size $sizes {
            set master ${size}_ASAP7_75t_L
            if {$master eq $original} continue
            replace_cell $cell [get_lib_cells $master]
            lassign [spread] trial_late trial_early
            set skew [expr {$trial_late - $trial_early}]
            if {$skew < $best_skew - 0.2 && $trial_late <= $late + 0.05 && [worst_slew $name] <= $slew_bound} {
                set best [list $name $master $original]
                set best_skew $skew
            }
            replace_cell $cell [get_lib_cells $original]
        }
        if {$held} { set_dont_touch $cell }
    }
    if {![llength $best]} break
    lassign $best name master original
    set held [[[ord::get_db_block] findInst $name] isDoNotTouch]
    unset_dont_touch [get_cells $name]
    replace_cell [get_cells $name] [get_lib_cells $master]
    if {$held} { set_dont_touch [get_cells $name] }
    dict set resized $name $master
    lassign [spread] late early late_pin early_pin
    puts [format "trim: step %d, %s from %s to %s, latest %.1f ps, earliest %.1f ps, skew %.1f ps" \
        $step $name $original $master $late $early [expr {$late - $early}]]
}
puts [format "trim: estimate on the old routes, latest %.1f ps, earliest %.1f ps, skew %.1f ps, %d buffers resized" \
    $late $early [expr {$late - $early}] [dict size $resized]]
unset_timing_derate

# Resized cells are legalized with every other cell held where it stands,
# and their nets are routed again.
if {[dict size $resized]} {
    set_routing_layers -signal $route_layers -clock M6-M7
    flow_hook route_layers
    global_route -start_incremental
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    dict for {name master} $resized {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_OUT)/6_0_trim.drc.rpt -verbose 1
    check_placement -verbose
    global_connect
}

# the trimmed tree, extracted again
extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_OUT)/6_0_trim.spef
read_spef $::env(FLOW_OUT)/6_0_trim.spef
set_timing_derate -early 0.95
set_timing_derate -late 1.05
lassign [spread] late early late_pin early_pin
puts [format "trim: routed and extracted, core_clk latest %.1f ps (%.1f before), earliest %.1f ps (%.1f before), skew %.1f ps (%.1f before)" \
    $late $start_late $early $start_early [expr {$late - $early}] [expr {$start_late - $start_early}]]
unset_timing_derate
report_stage 6_0_trim
save_stage 6_0_trim
