# a point moved out of every macro and its halo, to the nearest side
proc clear_of_macros {x y halo} {
    foreach macro [macro_instances] {
        set box [$macro getBBox]
        set x0 [expr {[microns [$box xMin]] - $halo}]
        set y0 [expr {[microns [$box yMin]] - $halo}]
        set x1 [expr {[microns [$box xMax]] + $halo}]
        set y1 [expr {[microns [$box yMax]] + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set core [[ord::get_db_block] getCoreArea]
        set moves {}
        if {$x0 > [microns [$core xMin]]} { lappend moves [list [expr {$x - $x0}] $x0 $y] }
        if {$x1 < [microns [$core xMax]]} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
        if {$y0 > [microns [$core yMin]]} { lappend moves [list [expr {$y - $y0}] $x $y0] }
        if {$y1 < [microns [$core yMax]]} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# a cell at the nearest row and site, in the row's orientation; the
# detailed placer makes it legal
proc put_on_row {inst x y} {
    set best ""
    set width [microns [[$inst getMaster] getWidth]]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set x0 [microns [$box xMin]]
        set x1 [expr {[microns [$box xMax]] - $width}]
        set along [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
        set distance [expr {abs([microns [$box yMin]] - $y) + $along}]
        if {$best eq "" || $distance < $best_distance} { set best $row; set best_distance $distance }
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set column [expr {round(([um $x] - [$box xMin]) / double($site))}]
    set column [expr {max(0, min($column, [$best getSiteCount] - int(ceil($width / [microns $site]))))}]
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
    $inst setPlacementStatus PLACED
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# a buffer of the trunk, from one net to a new one
proc clock_buffer {name master input x y halo} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "clock: no cell $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    put_on_row $inst {*}[clear_of_macros $x $y $halo]
    [$inst findITerm A] connect $input
    set output [clock_net ${name}_out]
    [$inst findITerm Y] connect $output
    return $output
}

proc inst_pin_location {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_pin {iterm} {
    expr {[[$iterm getMTerm] getName] in {CLK clk wclk rclk}}
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]}
}

# register and macro clock pins under a clock net, through buffers and
# inverters; clock gates end the search
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![is_clock_pin $iterm]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend sinks {*}[clock_sinks $output] }
        } elseif {[is_clock_pin $iterm] && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# nets under a clock net that drive register clock pins directly
proc clock_leaf_nets {net} {
    set leaves {}
    set direct 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} continue
        if {[is_repeater $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend leaves {*}[clock_leaf_nets $output] }
        } elseif {[is_clock_pin $iterm] && ![string match ICG* [[$inst getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} { lappend leaves $net }
    return $leaves
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock arrival midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "clock: no rising arrival at $pin" }
    list [expr {($early + $late) / 2}] $late
}

# mean, least and greatest arrival over the sinks of a group, and the latest
proc group_arrivals {sinks corner} {
    set times {}
    set latest 0
    foreach iterm $sinks {
        lassign [clock_arrival [iterm_name $iterm] $corner] middle late
        lappend times $middle
        set latest [expr {max($latest, $late)}]
    }
    if {![llength $times]} { error "clock: a group has no sinks" }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] $latest [llength $times]
}

# sinks of one kind: registers, macros or all
proc sinks_of_kind {sinks kind} {
    if {$kind eq "all"} { return $sinks }
    lmap iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock] != ($kind eq "macros")} continue
        set iterm
    }
}

# Groups of one clock are brought to the latest group's mean arrival by
# buffers in front of each group's head pin, or, for a group with no head,
# in front of its sinks on each of its leaf nets. groups: {name {head net
# kind}}, where kind picks registers, macros or all sinks under the net.
# A group gets only whole buffers that keep it at or below the latest mean.
# Rounding up let a group pass the latest one, which the others then
# followed round after round, and raised every region's insertion delay.
proc balance_groups {groups corner cell step rounds estimate} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set means {}
        dict for {name group} $groups {
            lassign $group head net kind
            if {$kind eq ""} { set kind all }
            set sinks [sinks_of_kind [clock_sinks [[ord::get_db_block] findNet $net]] $kind]
            dict set means $name [lindex [group_arrivals $sinks $corner] 0]
        }
        set target [tcl::mathfunc::max {*}[dict values $means]]
        set added 0
        dict for {name group} $groups {
            lassign $group head net kind
            if {$kind eq ""} { set kind all }
            set count [expr {int(floor(($target - [dict get $means $name]) / $step))}]
            puts [format "clock: round %d group %s mean %.1f ps, %d buffers to add" $round $name [dict get $means $name] $count]
            if {$count <= 0} continue
            if {$head ne ""} {
                set pins [list $head]
            } else {
                set pins {}
                foreach leaf [clock_leaf_nets [[ord::get_db_block] findNet $net]] {
                    set loads [lmap iterm [sinks_of_kind [$leaf getITerms] $kind] {
                        if {[$iterm isOutputSignal] || ![is_clock_pin $iterm] || [is_repeater [$iterm getInst]] ||
                            [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
                        iterm_name $iterm
                    }]
                    if {[llength $loads]} { lappend pins $loads }
                }
            }
            foreach loads $pins {
                set anchor [[ord::get_db_block] findInst [lindex [split [lindex $loads 0] /] 0]]
                # a trunk cell at the head gives way to the trim buffers in front of it
                set held [$anchor isDoNotTouch]
                if {$held} { $anchor setDoNotTouch 0 }
                for {set index 0} {$index < $count} {incr index} {
                    insert_buffer -buffer_cell $cell -load_pins $loads -location [inst_pin_location $anchor] \
                        -buffer_name trim_$name -net_name trim_net_$name -load_pins_on_diff_nets
                    incr added
                }
                if {$held} { $anchor setDoNotTouch 1 }
            }
        }
        if {!$added} break
        if {$estimate eq "-global_routing"} {
            detailed_placement
            global_route -end_incremental
            estimate_parasitics -global_routing
            global_route -start_incremental
        } else {
            estimate_parasitics -placement
        }
    }
}

# A macro clock pin loads a leaf as much as 40 flops do, so it gets a buffer
# of its own beside it, driven from the level above the nearest leaf.
proc macro_clock_tap {iterm root cell halo} {
    lassign [inst_pin_location [$iterm getInst]] x y
    set pin_box [$iterm getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set best ""
    foreach leaf [clock_leaf_nets [[ord::get_db_block] findNet $root]] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [inst_pin_location [$driver getInst]] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} { set best $driver; set best_distance $distance }
        }
    }
    if {$best eq ""} { error "clock: no leaf under $root for [iterm_name $iterm]" }
    set driver [$best getInst]
    set input [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    set name clock_macro_[regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName]_[[$iterm getMTerm] getName] _]
    set net [clock_buffer $name $cell $input $x $y $halo]
    $iterm connect $net
    puts [format "clock: %s on its own buffer from %s, leaf %.1f um away" [iterm_name $iterm] [$input getName] $best_distance]
}
