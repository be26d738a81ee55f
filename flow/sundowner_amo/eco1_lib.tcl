proc is_fill {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

# name to origin and orientation of every cell but fill
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        dict set places [$inst getName] [concat [$inst getOrigin] [$inst getOrient]]
    }
    return $places
}

proc moved_cells {places removed} {
    set block [ord::get_db_block]
    set gone [dict create]
    foreach name $removed { dict set gone $name 1 }
    set moved 0
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            if {![dict exists $gone $name]} { puts "eco1: $name is lost"; incr moved }
            continue
        }
        if {[concat [$inst getOrigin] [$inst getOrient]] ne $place} {
            puts "eco1: $name ([$inst getPlacementStatus]) moved from $place to [concat [$inst getOrigin] [$inst getOrient]]"
            incr moved
        }
    }
    return $moved
}

proc cell_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill $inst]} { dict set names [$inst getName] [[$inst getMaster] getName] }
    }
    return $names
}

proc new_cells {before} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]] && ![is_fill $inst]} { lappend found $inst }
    }
    return $found
}

proc resized_cells {before} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} { lappend found $inst }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

proc has_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 1 }
        }
    }
    return 0
}

# Registers, clock gates, macros, taps, the clock tree and cells held by the
# release are never swept.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
    if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DHL|DLL)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

# cells without a load, from the drivers of the detached nets back through
# their inputs; returns name to cell of each removed one
proc sweep_dead {nets} {
    set block [ord::get_db_block]
    set removed [dict create]
    set queue {}
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver ne "NULL"} { lappend queue [$driver getName] }
    }
    while {[llength $queue]} {
        set name [lindex $queue end]
        set queue [lreplace $queue end end]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![sweepable $inst] || [has_loads $inst]} continue
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isOutputSignal]} { lappend outputs $net } else { lappend inputs $net }
        }
        dict set removed $name [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            touch $net
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                dict unset ::touched [$net getName]
                odb::dbNet_destroy $net
            }
        }
        foreach net $inputs {
            touch $net
            set driver [net_driver $net]
            if {$driver ne "NULL"} { lappend queue [$driver getName] }
        }
    }
    return $removed
}

# New cells go to the middle of the cells that share their nets, in a few
# passes so that chains of new cells follow their placed ends. Nets of more
# than 40 pins are a guide only when nothing else is.
proc place_beside {insts} {
    set core [[ord::get_db_block] getCoreArea]
    set waiting $insts
    for {set pass 0} {$pass < 10 && [llength $waiting]} {incr pass} {
        # the last passes take wide nets too
        set widest [expr {$pass < 8 ? 40 : 1000000}]
        set next {}
        foreach inst $waiting {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $widest} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [$neighbour getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} continue
                    set box [$neighbour getBBox]
                    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr count
                }
            }
            if {!$count} { lappend next $inst; continue }
            set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], round($sum_x / $count)))}]
            set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], round($sum_y / $count)))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        set waiting $next
    }
    if {[llength $waiting]} { error "eco1: [llength $waiting] new cells have no placed neighbour" }
}

# every placed cell but the given ones is locked; returns the locked cells
proc lock_placed {free} {
    set keep [dict create]
    foreach inst $free { dict set keep [$inst getName] 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {insts} {
    foreach inst $insts { $inst setPlacementStatus PLACED }
}

# the clock net of the nearest register among the peers
proc nearest_clock_net {inst peers} {
    set block [ord::get_db_block]
    lassign [$inst getOrigin] x y
    set best ""
    set best_distance 1e30
    foreach name $peers {
        set peer [$block findInst $name]
        if {$peer eq "NULL"} continue
        lassign [$peer getOrigin] peer_x peer_y
        set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $peer
        }
    }
    if {$best eq ""} { error "eco1: no peer register for [$inst getName]" }
    return [[$best findITerm CLK] getNet]
}

# The release cells are held while repairs run, so that only new cells are
# sized; nets stay free, so that new buffers can go on them.
proc set_dont_touch_release {free} {
    set keep [dict create]
    foreach inst $free { dict set keep [$inst getName] 1 }
    set ::release_held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $keep [$inst getName]] || [$inst isDoNotTouch] || [is_fill $inst]} continue
        $inst setDoNotTouch 1
        lappend ::release_held $inst
    }
}

proc clear_dont_touch_release {} {
    foreach inst $::release_held { $inst setDoNotTouch 0 }
    set ::release_held {}
}

proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc write_removed {file removed} {
    set channel [open $file w]
    dict for {name master} $removed { puts $channel "$name $master" }
    close $channel
}

# cells added by this ECO: every cell named in the list file, and the
# repair's buffers
proc eco_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match eco1_* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc drc_count {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# Detailed routing after a patch. A pin that the router finds no access to
# (DRT-1231) stops it: that net's wires are destroyed too and the route
# runs again. Further routes take up what the first left, up to three in
# all. Returns the number of starts.
proc route_patch {drc_file} {
    set block [ord::get_db_block]
    set attempts 0
    while 1 {
        incr attempts
        if {![catch {detailed_route -output_drc $drc_file -verbose 1} message]} break
        if {$attempts >= 4 || ![string match *DRT-1231* $message]} { error $message }
        set names {}
        foreach word [regexp -all -inline {[^\s'"]+} $message] {
            if {[$block findNet $word] ne "NULL"} { lappend names $word; continue }
            if {[regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [set iterm [$inst findITerm $pin]] ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend names [[$iterm getNet] getName]
                }
            }
        }
        if {![llength $names]} { error "eco1: no net found in: $message" }
        puts "eco1: route stopped on a pin without access, wires of [join $names {, }] destroyed"
        destroy_wires $names
    }
    for {set pass 2} {$pass <= 3 && [drc_count $drc_file]} {incr pass} {
        puts "eco1: [drc_count $drc_file] router violations left, route $pass"
        detailed_route -output_drc $drc_file -verbose 1
    }
    return $attempts
}

# worst slack of one corner, max for setup and min for hold
proc corner_slack {delay corner} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# names of the cells that this ECO added, from the lists of earlier steps
proc read_added {files} {
    set names [dict create]
    foreach file $files {
        if {![file exists $file]} continue
        set channel [open $file]
        foreach line [split [string trim [read $channel]] "\n"] {
            if {$line ne ""} { dict set names [lindex [split $line " "] 0] 1 }
        }
        close $channel
    }
    return $names
}
