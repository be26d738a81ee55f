source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl
set_thread_count $::env(VIEW_THREADS)
set views $::env(VIEW_OUT)

read_db $::env(FLOW_OUT)/6_final.odb

# The kit's extraction rules hold one model, so every corner extracts the
# same wires. The model index per corner is kept for rules that add more.
set rule_model {slow 0 typical 0 fast 0}
define_process_corner -ext_model_index [dict get $rule_model $corner] $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1

# Liberty of this corner, from constraints without the driving cells, since
# a model counts the clock port's driver into every arc
read_sdc $::env(VIEW_WORK)/func_undriven.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# clock arrival at the sinks of each clock pin, for balancing at the top
set table [open $views/${design}_$corner.clock_pins.rst w]
puts $table "Clock arrival at the sinks of each clock pin, rising edge, $corner corner with 5% OCV, extracted, no driving cell at the pin"
puts $table ""
set rule "========= ===== ============ ========= ============"
puts $table $rule
puts $table [format "%-9s %5s %12s %9s %12s" Clock Sinks "Earliest ps" "Mean ps" "Latest ps"]
puts $table $rule
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock"]
foreach clock {core_clk link_clk ring_clk} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach pin $macro_pins {
        if {$clock in [lmap item [get_property $pin clocks] { get_name $item }]} { dict set sinks [get_full_name $pin] $pin }
    }
    set earliest 1e30
    set latest -1e30
    set sum 0.0
    foreach pin [dict values $sinks] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        set sum [expr {$sum + $late}]
    }
    puts $table [format "%-9s %5d %12.1f %9.1f %12.1f" $clock [dict size $sinks] $earliest [expr {$sum / [dict size $sinks]}] $latest]
}
puts $table $rule
close $table

# Routed figures of the read-back ports. Each port's own zero delay replaces
# its budget, so an output gives its longest and shortest clock-to-output and
# an input its setup and hold at the clock edge at the pin, uncertainty
# included.
set figures [open $::env(VIEW_WORK)/routed_$corner.txt w]
foreach item $::env(VIEW_PORTS) {
    lassign [split $item :] port clock
    set period [get_property [get_clocks $clock] period]
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
        puts $figures [list $port setup [expr {$period - [get_property $path slack]}]]
        report_checks -path_delay max -from [get_ports $port]
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0]
        puts $figures [list $port hold [expr {-[get_property $path slack]}]]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
        puts $figures [list $port clock_to_output [get_property $path arrival]]
        report_checks -path_delay max -to [get_ports $port]
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0]
        puts $figures [list $port shortest_clock_to_output [get_property $path arrival]]
    }
}
close $figures

# Abstract and pin places, once. The obstructions are redrawn over the
# outline on M1 to M8 alone: M8 is filled by the straps, and M9 holds
# nothing but the supply pins, which a cover on M9 would bury.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.abstract.lef
    set channel [open $views/$design.abstract.lef]
    set text [read $channel]
    close $channel
    set start [string first "\n  OBS\n" $text]
    set end [string first "\nEND $design\n" $text]
    if {$start < 0 || $end < $start} { error "views: no obstruction section in the abstract" }
    set die [[ord::get_db_block] getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    set obstructions "\n  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        append obstructions "\n    LAYER $layer ;\n      RECT $outline ;"
    }
    append obstructions "\n  END"
    set channel [open $views/$design.lef w]
    puts -nonewline $channel [string replace $text $start [expr {$end - 1}] $obstructions]
    close $channel
    file delete $views/$design.abstract.lef
    write_pin_placement $views/$design.pins.tcl
}
