# plain flop to scan flop of the same drive and threshold
proc scan_twin {name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    $iterm getNet
}

proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet $enable_port]
    if {$enable eq "NULL"} { error "scan: no net $enable_port" }
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [pin_net $inst $pin] }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped for scan flops"
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL" && [[$term getMTerm] getIoType] eq "INPUT"} { set next [$term getNet]; break }
        }
        if {$next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# functional loads of a net: signal inputs, less scan inputs and scan-out port buffers
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set out [pin_net [$iterm getInst] Y]
        if {$out ne "NULL" && [llength [lmap bterm [$out getBTerms] {
            if {![string match scan_out* [$bterm getName]]} continue
            set bterm
        }]]} continue
        lappend loads $iterm
    }
    return $loads
}

# the flop of the same clock that alone takes this flop's output, directly or
# through one inverter or buffer; synchronizer stages are found so, and stay in
# order in a chain
proc shift_successor {inst} {
    set next [sole_reader $inst]
    if {$next eq ""} { return "" }
    if {[clock_root [pin_net $inst CLK]] ne [clock_root [pin_net $next CLK]]} { return "" }
    return $next
}

proc sole_reader {inst} {
    set net [pin_net $inst QN]
    if {$net eq "NULL"} { return "" }
    set loads [net_loads $net]
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[is_scan_flop $next] && [[$load getMTerm] getName] eq "D"} { return $next }
    set master [[$next getMaster] getName]
    if {![regexp {^(INV|BUF)} $master]} { return "" }
    set out [pin_net $next Y]
    if {$out eq "NULL"} { return "" }
    set loads [net_loads $out]
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    if {[is_scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} { return [$load getInst] }
    return ""
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# chains by location: allocation is a dict of clock port to chain numbers
proc scan_stitch {allocation max_length report} {
    set block [ord::get_db_block]

    # units: a flop with its shift successors
    set flops {}
    set successor {}
    set taken {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        lappend flops $inst
        set next [shift_successor $inst]
        if {$next ne ""} { dict set successor $inst $next; dict set taken $next 1 }
    }
    set units {}
    foreach inst $flops {
        if {[dict exists $taken $inst]} continue
        set unit [list $inst]
        while {[dict exists $successor [lindex $unit end]]} {
            set next [dict get $successor [lindex $unit end]]
            if {$next in $unit} break
            lappend unit $next
        }
        set clock [clock_root [pin_net $inst CLK]]
        if {![dict exists $allocation $clock]} { error "scan: flop [$inst getName] has clock '$clock', which has no chains" }
        dict lappend units $clock $unit
    }

    set out [open $report w]
    puts $out "chain clock flops first last"
    dict for {clock chains} $allocation {
        set chains [lsort -command {apply {{a b} {expr {[port_x scan_in\[$a\]] < [port_x scan_in\[$b\]] ? -1 : 1}}}} $chains]
        set members [lsort -real -index 0 [lmap unit [dict get $units $clock] {
            list [lindex [inst_centre [lindex $unit 0]] 0] $unit
        }]]
        set total 0
        foreach member $members { incr total [llength [lindex $member 1]] }
        set count [llength $chains]
        set share [expr {double($total) / $count}]
        if {$share > $max_length} { error "scan: $clock needs chains of $share flops, over $max_length" }

        # strips by x with even counts, each run down its west half and up its east half
        set index 0
        set done 0
        foreach chain $chains {
            set strip {}
            set goal [expr {round($share * ($index + 1))}]
            while {$done < $goal && [llength $members]} {
                set members [lassign $members member]
                lappend strip [lindex $member 1]
                incr done [llength [lindex $member 1]]
            }
            set middle [expr {[llength $strip] / 2}]
            set down [lsort -real -decreasing -index 0 [lmap unit [lrange $strip 0 [expr {$middle - 1}]] {
                list [lindex [inst_centre [lindex $unit 0]] 1] $unit
            }]]
            set up [lsort -real -index 0 [lmap unit [lrange $strip $middle end] {
                list [lindex [inst_centre [lindex $unit 0]] 1] $unit
            }]]
            set order {}
            foreach item [concat $down $up] { lappend order {*}[lindex $item 1] }
            if {[llength $order] > $max_length} { error "scan: chain $chain has [llength $order] flops" }
            if {![llength $order]} { error "scan: chain $chain has no flops" }
            stitch_chain $chain $order
            puts $out "$chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
            incr index
        }
    }
    close $out
}

# the chains of each clock, for the shift-mode constraints
proc write_scan_allocation {allocation file} {
    set out [open $file w]
    puts $out "# generated by the layout flow's scan step (flow/sundowner_amo/scan.tcl); do not edit"
    dict for {clock chains} $allocation {
        puts $out "set scan_chains($clock) {$chains}"
    }
    close $out
}

proc stitch_chain {chain order} {
    set block [ord::get_db_block]
    set input [$block findBTerm scan_in\[$chain\]]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$chain\]]
        $input connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [pin_net $inst QN]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_q_[$inst getName]]
            [$inst findITerm QN] connect $net
        }
    }

    # the port's buffer takes the last output in place of the tie
    set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        set tie [[[$driver getInst] findITerm A] getNet]
        [[$driver getInst] findITerm A] connect $net
        remove_idle_tie $tie
    } else {
        if {$driver ne ""} { $driver disconnect; remove_idle_tie $port_net }
        set output [$block findBTerm scan_out\[$chain\]]
        $output disconnect
        $output connect $net
    }
}

proc remove_idle_tie {net} {
    if {[llength [net_loads $net]] || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}

# Chains in the order of the built clock tree: within each chain, the units
# of one region, then of one leaf, stay together, each group where its
# members stood on average in the placed order. A link between two leaves
# sees their skew and the clock paths' derates, and needs hold repair that
# a link on one leaf does not.
proc scan_reorder_by_leaf {report} {
    set block [ord::get_db_block]
    set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
    if {!$chain_count} { error "scan: no scan_in ports" }
    set before {0 0 0}
    set after {0 0 0}
    set pairs 0
    set removed 0
    set out [open $report w]
    puts $out "chain clock flops first last"
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [chain_order $chain] order head tail buffers
        set before [vector_add $before [link_split $order]]

        # units: a flop with the flops next in the chain that its output
        # feeds as data, synchronizer stages among them
        set units {}
        set unit {}
        foreach inst $order {
            if {[llength $unit] && [feeds_data [lindex $unit end] $inst]} {
                lappend unit $inst
                incr pairs
                continue
            }
            if {[llength $unit]} { lappend units $unit }
            set unit [list $inst]
        }
        lappend units $unit

        # regions, then leaves, by the mean place of their units; names
        # break ties, so that groups never interleave
        set index 0
        set region_places {}
        set leaf_places {}
        set keyed {}
        foreach unit $units {
            set leaf [[pin_net [lindex $unit 0] CLK] getName]
            set region [clock_region [pin_net [lindex $unit 0] CLK]]
            dict lappend region_places $region $index
            dict lappend leaf_places $leaf $index
            lappend keyed [list $region $leaf $index $unit]
            incr index
        }
        set ranked {}
        foreach item $keyed {
            lassign $item region leaf index unit
            lappend ranked [list [mean [dict get $region_places $region]] $region [mean [dict get $leaf_places $leaf]] $leaf $index $unit]
        }
        foreach {key kind} {4 -integer 3 -ascii 2 -real 1 -ascii 0 -real} {
            set ranked [lsort $kind -index $key $ranked]
        }
        set new {}
        foreach item $ranked { lappend new {*}[lindex $item 5] }
        if {[llength $new] != [llength $order]} { error "scan: chain $chain lost flops in reordering" }

        incr removed [restitch_chain $new $head $tail $buffers]
        lassign [chain_order $chain] check
        if {$check ne $new} { error "scan: chain $chain does not read back in its new order" }
        set after [vector_add $after [link_split $new]]
        set clock [clock_root [pin_net [lindex $new 0] CLK]]
        puts $out "$chain $clock [llength $new] [[lindex $new 0] getName] [[lindex $new end] getName]"
    }
    close $out
    puts "scan: links on one leaf, two leaves of one region, two regions: before [join $before {, }], after [join $after {, }]"
    puts "scan: $pairs data links kept in order, $removed repair cells left without load removed"
}

proc mean {values} {
    expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}
}

proc vector_add {a b} {
    lmap x $a y $b { expr {$x + $y} }
}

# the clock gate or port above a clock net, through repeaters
proc clock_region {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "scan: clock net [$net getName] has no driver" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set input [pin_net $driver A]
        if {$input eq "NULL"} { error "scan: clock cell [$driver getName] has no input" }
        set net $input
    }
    error "scan: no clock root above [$net getName]"
}

# links of a chain split by where their clocks part
proc link_split {order} {
    set counts {0 0 0}
    set last ""
    foreach inst $order {
        if {$last ne ""} {
            set from [pin_net $last CLK]
            set to [pin_net $inst CLK]
            if {$from eq $to} {
                lset counts 0 [expr {[lindex $counts 0] + 1}]
            } elseif {[clock_region $from] eq [clock_region $to]} {
                lset counts 1 [expr {[lindex $counts 1] + 1}]
            } else {
                lset counts 2 [expr {[lindex $counts 2] + 1}]
            }
        }
        set last $inst
    }
    return $counts
}

proc is_repair_cell {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# whether a flop's output reaches another flop's data input through
# buffers and inverters only
proc feeds_data {from to} {
    set nets [list [pin_net $from QN]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$inst eq $to && $pin eq "D"} { return 1 }
                if {$pin eq "A" && [is_repair_cell $inst]} { lappend next [pin_net $inst Y] }
            }
        }
        set nets $next
    }
    return 0
}

# The scan inputs reached from a net through buffers and inverters, at even
# inversion. Timing repair moves scan inputs behind its inverter pairs.
proc next_scan_input {net buffers_name {inverted 0}} {
    upvar $buffers_name buffers
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_scan_flop $inst]} {
            if {$inverted} { error "scan: [$inst getName]/SI is driven inverted" }
            lappend found $iterm
        } elseif {$pin eq "A" && [is_repair_cell $inst]} {
            set output [pin_net $inst Y]
            if {$output eq "NULL"} continue
            set below [next_scan_input $output buffers [expr {$inverted ^ [is_inverter $inst]}]]
            if {[llength $below]} {
                lappend buffers [$inst getName]
                lappend found {*}$below
            }
        }
    }
    return $found
}

# The input of the cell that drives a chain's scan_out port, or the port
# itself where a flop drives it. Cells between the last flop and that input
# also serve the flop's functional loads, so they stay where they are, and
# the port's own cell moves to the new last flop. The cells passed are
# added to the repair cells; those left without a load are removed.
proc port_tail {port last buffers_name} {
    upvar $buffers_name buffers
    set net [$port getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || $driver eq $last} { return $port }
    if {![is_repair_cell $driver]} { error "scan: [$port getName] is driven by [$driver getName]" }
    set tail [$driver findITerm A]
    set net [$tail getNet]
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq $last} {
            if {$inverted} { error "scan: [$port getName] is driven inverted" }
            return $tail
        }
        if {$source eq "" || ![is_repair_cell $source]} break
        lappend buffers [$source getName]
        set inverted [expr {$inverted ^ [is_inverter $source]}]
        set net [pin_net $source A]
    }
    error "scan: [$port getName] is not reached from [$last getName]"
}

# a chain's flops in shift order, the net at its head, the pin or port at its
# tail, and the repair cells on its links
proc chain_order {chain} {
    set block [ord::get_db_block]
    set input [$block findBTerm scan_in\[$chain\]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "scan: scan_in\[$chain\] is not connected" }
    set buffers {}
    set found [next_scan_input [$input getNet] buffers]
    if {[llength $found] != 1} { error "scan: scan_in\[$chain\] reaches [llength $found] scan inputs" }
    set head [[lindex $found 0] getNet]
    set order {}
    while {[llength $found]} {
        if {[llength $found] > 1} { error "scan: a flop of chain $chain reaches [llength $found] scan inputs" }
        set inst [[lindex $found 0] getInst]
        if {[llength $order] > 1000} { error "scan: chain $chain does not end" }
        lappend order $inst
        set found [next_scan_input [pin_net $inst QN] buffers]
    }
    set tail [port_tail [$block findBTerm scan_out\[$chain\]] [lindex $order end] buffers]
    list $order $head $tail $buffers
}

# Links as the order gives them; repair cells that fed only the old links
# are removed, each once its loads are gone.
proc restitch_chain {order head tail buffers} {
    foreach inst $order { [$inst findITerm SI] disconnect }
    set net $head
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [pin_net $inst QN]
    }
    $tail disconnect
    $tail connect $net

    set block [ord::get_db_block]
    set removed 0
    set names [lsort -unique $buffers]
    set changed 1
    while {$changed} {
        set changed 0
        foreach name $names {
            set buffer [$block findInst $name]
            if {$buffer eq "NULL"} continue
            set output [pin_net $buffer Y]
            if {$output ne "NULL" && ([llength [lmap iterm [$output getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]] || [llength [$output getBTerms]])} continue
            odb::dbInst_destroy $buffer
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
            set changed 1
        }
    }
    return $removed
}
