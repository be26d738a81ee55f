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
