proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc instances_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# A region is kept as a box for the clock gates and the floorplan check. It
# is not made a placement region, because the placer closes such a region to
# every other cell, repair and clock buffers included, which join no group.
proc make_region {name box patterns} {
    dict set ::region_boxes $name $box
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { incr count; break }
        }
    }
    puts "region $name: $count instances for [format {%.1f %.1f %.1f %.1f} {*}$box]"
}

proc save_stage {name} {
    write_db $::env(FLOW_OUT)/$name.odb
    write_def $::env(FLOW_OUT)/$name.def
}

proc report_stage {name} {
    set file $::env(FLOW_OUT)/$name.timing.rpt
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $file
    report_checks -path_delay min -group_path_count 1 -digits 1 >> $file
    foreach clock {core_clk link_clk ring_clk} {
        set tns 0.0
        set worst none
        foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -slack_max 0] {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
        if {[llength $paths]} { set worst [get_property [lindex $paths 0] slack] }
        puts "stage $name clock $clock wns [format %.1f [expr {min(0.0, $worst)}]] tns [format %.1f $tns] worst $worst"
    }
    report_design_area
}

# ports of a bus in bit order, lowest bit first
proc bus_ports {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} { return [list $port] }
        if {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
            lappend bits [list $bit $port]
        }
    }
    if {![llength $bits]} { error "pins: no port $name" }
    lmap item [lsort -integer -index 0 $bits] { lindex $item 1 }
}

# pins spread evenly over a stretch of an edge, on alternating layers
proc place_edge_pins {ports edge from to layers} {
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set die [[ord::get_db_block] getDieArea]
    set y [expr {$edge eq "south" ? [microns [$die yMin]] : [microns [$die yMax]]}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set x [expr {$from + ($index + 0.5) * $step}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    return $step
}

# every endpoint timed, every register clocked, no loop
proc check_constraints {name} {
    set file $::env(FLOW_OUT)/$name.constraints.rpt
    check_setup -unconstrained_endpoints -no_clock -loops -verbose > $file
    set text [string trim [read [set channel [open $file]]]]
    close $channel
    if {$text ne ""} { error "constraints: $name has gaps, see $file\n[string range $text 0 400]" }
}

# macros in the core, unturned but for mirrors, overlapping nothing
proc check_macros {} {
    set core [[ord::get_db_block] getCoreArea]
    set macros [macro_instances]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MX MY R180}} { error "macros: [$inst getName] is turned [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: [$inst getName] leaves the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                error "macros: [$inst getName] overlaps [$other getName]"
            }
        }
    }
}

# a step that only the layout tool's own commands can take, kept with the tools
proc flow_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

# An input port that meets anything but buffers, registers included, gets a
# buffer of its own at the pin, and the net from the pin is kept from
# repairs. Clock ports and ports held by case analysis are left as they are.
# With count, nothing is changed and the ports that need a buffer are counted.
proc buffer_logic_inputs {cell skip {count_only 0}} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set logic 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[regexp {^BUF} [$master getName]]} continue
            set logic 1
        }
        if {!$logic} continue
        if {$count_only} { incr count; continue }
        set loads [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        set box [$bterm getBBox]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name port_[regsub -all {\W} [$bterm getName] _] \
            -net_name port_net_[regsub -all {\W} [$bterm getName] _] \
            -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]]
        set_dont_touch $buffer
        set_dont_touch [get_nets [$net getName]]
        incr count
    }
    if {!$count_only} { puts "ports: $count inputs buffered" }
    return $count
}

# worst slack over every path group, max for setup and min for hold
proc worst_slack {delay} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# count of slew, capacitance and fanout violators, from the report
proc limit_violations {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set channel [open $file]
    set count [regexp -all -line {VIOLATED} [read $channel]]
    close $channel
    return $count
}
