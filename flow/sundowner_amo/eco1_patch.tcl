# The patch of the logic copied into the routed release database. Every
# cell of the release stays where it is: the copied gates, added registers
# and tie cells are placed with the rest locked, and the nets whose pins
# changed lose their wires.
source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners slow
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl
source $::env(FLOW_ROOT)/flow/sundowner_amo/eco1_lib.tcl

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
# Estimates of the placement follow the kit's extraction rules where the
# layout tool can: on the platform's values alone the patch read +21 ps on
# the placement's wires and -178 ps once routed and extracted.
flow_hook estimate_rules
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# release places, to prove that nothing moved
set start_places [cell_places]
remove_fillers
set_routing_layers -signal $route_layers -clock M6-M7
flow_hook route_layers
global_route -start_incremental

# patch lines
set channel [open $::env(ECO_PATCH)]
set patch [split [string trim [read $channel]] "\n"]
close $channel

set touched [dict create]
set added {}
set added_names {}
set detached {}
set ties 0
set domains [dict create]
set clocks {}
set sinks_changed 0
set pins_rewired 0
set ports_changed 0
set rewired_pins [dict create]

# The pin of a group of like pins whose net comes, past buffers, from the
# old input's driver. The release swapped like pins in places.
proc old_input_pin {inst pins words} {
    if {[lindex $words 0] eq "const"} {
        set target [list 0 const [lindex $words 1]]
    } else {
        set target [logical_source [reference_net $words]]
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {[dict exists $::rewired_pins [$inst getName]/$pin]} continue
        if {[logical_source [$iterm getNet]] eq $target} {
            dict set ::rewired_pins [$inst getName]/$pin 1
            return $iterm
        }
    }
    error "eco1: no pin of [$inst getName] ([join $pins ,]) is driven by $words"
}

# A net's source past buffers, delay cells and inverters, with the number of
# inversions: repairs put in buffers, pairs of inverters and copies of
# inverters.
proc logical_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list $inverted port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIEHI* $master]} { return [list 0 const [expr {1 - $inverted}]] }
        if {[string match TIELO* $master]} { return [list 0 const $inverted] }
        if {[regexp {^(BUF|HB|INV)} $master]} {
            if {[string match INV* $master]} { set inverted [expr {1 - $inverted}] }
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list $inverted [$inst getName] [[$driver getMTerm] getName]]
    }
    return [list $inverted none]
}

proc db_name {name} {
    if {[string first "\\" $name] >= 0} { return $name }
    return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# the net that a reference names; constants get a tie cell of their own
proc reference_net {words} {
    set block [ord::get_db_block]
    switch [lindex $words 0] {
        net {
            set net [$block findNet [lindex $words 1]]
        }
        old {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} { error "eco1: no instance [lindex $words 1] in the release database" }
            set iterm [$inst findITerm [lindex $words 2]]
            if {$iterm eq "NULL"} { error "eco1: no pin [lindex $words 1]/[lindex $words 2]" }
            set net [$iterm getNet]
        }
        port {
            set net [input_port_net [lindex $words 1]]
        }
        const {
            set net [tie_net [lindex $words 1]]
        }
        default {
            error "eco1: unknown reference $words"
        }
    }
    if {$net eq "NULL"} { error "eco1: reference $words names no net" }
    return $net
}

# an input port's net, past the buffer that the release put at the pin
proc input_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "eco1: no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc tie_net {value} {
    set block [ord::get_db_block]
    set name eco1_tie_[incr ::ties]
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lappend ::added $inst
    lappend ::added_names $name
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    touch $net
    return $net
}

proc port_driver {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} { error "eco1: port [$bterm getName] has no buffer" }
            return $inst
        }
    }
    error "eco1: port [$bterm getName] has no driver"
}

foreach line $patch {
    set words [split $line " "]
    set kind [lindex $words 0]
    switch $kind {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        cell {
            set master [$db findMaster [lindex $words 2]]
            if {$master eq "NULL"} { error "eco1: no cell [lindex $words 2]" }
            # brackets in a name stand escaped in the database, as the
            # release's own register names do, so that written views and
            # parasitics name the cell as one name and not as a bus bit
            set name [db_name [lindex $words 1]]
            lappend added [odb::dbInst_create $block $master $name]
            lappend added_names $name
        }
        connect {
            set inst [$block findInst [lindex $words 1]]
            set net [reference_net [lrange $words 3 end]]
            [$inst findITerm [lindex $words 2]] connect $net
            touch $net
        }
        sink {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} { error "eco1: no instance [lindex $words 1] in the release database" }
            set iterm [$inst findITerm [lindex $words 2]]
            set old [$iterm getNet]
            set net [reference_net [lrange $words 3 end]]
            if {$old ne "NULL"} {
                touch $old
                lappend detached $old
                $iterm disconnect
            }
            $iterm connect $net
            touch $net
            incr sinks_changed
        }
        sinkport {
            # an output port is driven through the buffer that the release put at it
            set bterm [$block findBTerm [lindex $words 1]]
            set driver [port_driver $bterm]
            set iterm [$driver findITerm A]
            set old [$iterm getNet]
            set net [reference_net [lrange $words 2 end]]
            touch $old
            lappend detached $old
            $iterm disconnect
            $iterm connect $net
            touch $net
            incr ports_changed
        }
        rewire {
            # an old gate keeps its place; the pin that carries the old input moves
            set to [lsearch -exact $words to]
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} { error "eco1: no instance [lindex $words 1] in the release database" }
            set iterm [old_input_pin $inst [split [lindex $words 2] ,] [lrange $words 3 [expr {$to - 1}]]]
            set old [$iterm getNet]
            set net [reference_net [lrange $words [expr {$to + 1}] end]]
            touch $old
            lappend detached $old
            $iterm disconnect
            $iterm connect $net
            touch $net
            incr pins_rewired
        }
        tie {
            # the scan pins of an added register are tied off, one tie cell each
            set inst [$block findInst [lindex $words 1]]
            set key [lindex $words 1]:[lindex $words 3]
            if {![info exists tie_of($key)]} { set tie_of($key) [tie_net [lindex $words 3]] }
            [$inst findITerm [lindex $words 2]] connect $tie_of($key)
        }
        clock {
            lappend clocks [lrange $words 1 3]
        }
        domain {
            dict set domains [lindex $words 1] [lrange $words 2 end]
        }
        unread {
            puts "eco1: register [lindex $words 1] is no longer read"
        }
        default {
            error "eco1: unknown patch line: $line"
        }
    }
}

# gates left without a load, removed until none is left
set removed [sweep_dead $detached]
set added {}
foreach name $added_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend added $inst }
}

# New cells start beside what they connect to and are spread by the global
# placer with the rest locked. Legalized from where they start, they heaped
# around the tracker and global routing overflowed by 15,849 tracks. The
# placer weights the nets by timing: placed for wire length alone, the
# patch's worst path ran 45 um out and back twice between its gates.
set moved [moved_cells $start_places [dict keys $removed]]
if {$moved} { error "eco1: $moved release cells moved in the edits" }
place_beside $added
set_dont_touch_release $added
set locked [lock_placed $added]
estimate_parasitics -placement
set before_placement [cell_names]
global_placement -incremental -timing_driven -density 0.6
clear_dont_touch_release
# timed placement sizes, buffers and rebuilds the new logic: the list keeps
# what remains of it and what the placer added
set kept {}
foreach name $added_names {
    if {[$block findInst $name] ne "NULL"} { lappend kept $name }
}
foreach inst [new_cells $before_placement] { lappend kept [$inst getName] }
set added_names $kept
set added [lmap name $added_names {$block findInst $name}]
puts "eco1: timed placement, [llength $added_names] new cells"
detailed_placement
unlock $locked
set moved [moved_cells $start_places [dict keys $removed]]
if {$moved} { error "eco1: $moved release cells moved in legalizing the patch" }

# added registers on the leaf of their clock nearest to them
foreach item $clocks {
    lassign $item name pin domain
    set inst [$block findInst $name]
    set net [nearest_clock_net $inst [dict get $domains $domain]]
    [$inst findITerm $pin] connect $net
    touch $net
    puts "eco1: clock of $name from [$net getName]"
}

# Slew, capacitance and fanout of the new nets, repaired by new buffers
# only. The repair places its buffers itself and shifts unlocked
# neighbours, so the release cells stay locked through it.
set_dont_touch_release $added
set locked [lock_placed $added]
estimate_parasitics -placement
set before [cell_names]
repair_design
# Setup is repaired here, on the placement's wires, where the new cells can
# still be sized, buffered and rebuilt freely: repaired only once routed, the
# patch's paths missed by over half the period and the repair recovered
# 166 ps. The repair packs its cells around the tracker, whose routes then
# overflowed (58,500 router violations), so the new cells are spread again
# by congestion, with the release still locked, and repaired a second time
# in place.
flow_hook eco_effort
repair_timing -setup -setup_margin 20
puts [format "eco1: placement, setup %.1f ps at slow after repair" [worst_slack max]]
set fresh {}
foreach name [concat $added_names [lmap inst [new_cells $before] {$inst getName}]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend fresh $inst }
}
unlock $locked
clear_dont_touch_release
set_dont_touch_release $fresh
set locked [lock_placed $fresh]
global_placement -incremental -timing_driven -routability_driven -density 0.6
detailed_placement
estimate_parasitics -placement
puts [format "eco1: spread by congestion, setup %.1f ps at slow" [worst_slack max]]
repair_timing -setup -setup_margin 20 -skip_cell_moves
puts [format "eco1: placement, setup %.1f ps at slow after the second repair" [worst_slack max]]
set repaired [new_cells $before]
# repair may rebuild copied gates: the added list keeps the cells that remain
set kept {}
foreach name $added_names {
    if {[$block findInst $name] ne "NULL"} { lappend kept $name }
}
set added_names $kept
set added {}
foreach name $added_names { lappend added [$block findInst $name] }
foreach inst [concat $added $repaired] { foreach iterm [$inst getITerms] { touch [$iterm getNet] } }
detailed_placement
unlock $locked
clear_dont_touch_release
check_placement -verbose

set moved [moved_cells $start_places [dict keys $removed]]
if {$moved} { error "eco1: $moved release cells moved" }

# touched nets are routed again
set rerouted [destroy_wires [dict keys $touched]]
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "eco1: global routes, setup %.1f ps at slow" [worst_slack max]]

puts "eco1: patch, [llength $added] cells added, [llength $repaired] buffers added by repair, [dict size $removed] cells removed, $sinks_changed register and macro pins, $pins_rewired gate pins and $ports_changed ports reconnected, [dict size $touched] nets touched, $rerouted with wires destroyed"
write_removed $::env(FLOW_OUT)/removed_cells.txt $removed
set channel [open $::env(FLOW_OUT)/added_cells.txt w]
foreach inst [concat $added $repaired] { puts $channel "[$inst getName] [[$inst getMaster] getName]" }
close $channel
save_stage 7_1_patch
