# openroad -exit scripts/check_floorplan.tcl; env DEF, CHAINS, and EDIT for a test input
source flow/lib/flow.tcl
source flow/lib/scan.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

# flow settings
set settings [read [open flow/sundowner_amo/setup.tcl]]
foreach {name value} {utilization 0.53 aspect 2.0 south_keepout 8.0 signal_layers M1-M7} {
    if {![regexp "\nset $name (\\S+)" $settings -> found] || $found ne $value} {
        fail "setting $name is [expr {[info exists found] ? $found : "missing"}], not $value"
    }
}

# outline 2:1, south edge long
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - 2.0) > 0.02} { fail [format "outline %.2f x %.2f um is not 2:1" $die_width $die_height] }

# utilization of the core by cells, taps and macros
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match *SPACER* $type] || [string match FILLER* [$master getName]]} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { fail "[$inst getName] is not placed" }
    set area [expr {$area + [master_area $master]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + [master_area $master]}] }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {100.0 * $area / $core_area}]
puts [format "utilization %.1f%% (macros %.0f um2, all %.0f um2, core %.0f um2)" $used $macro_area $area $core_area]
if {$used < 50.0 || $used > 62.0} { fail [format "utilization %.1f%% is outside 50 to 62%%" $used] }

# macros: orientation and the south keep-out
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { fail "macro [$inst getName] is turned $orient" }
    set gap [microns [expr {[[$inst getBBox] yMin] - [$die yMin]}]]
    if {$gap < 8.0} { fail [format "macro %s stands %.2f um from the south edge" [$inst getName] $gap] }
}
if {$macros != 11} { fail "$macros macros, not 11" }

# pins: edge, half and layer
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { fail "port $name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set edge other
    if {[$box yMin] == [$die yMin]} { set edge south }
    if {[$box yMax] == [$die yMax]} { set edge north }
    if {$layer ni {M3 M5}} { fail "port $name is on $layer" }
    if {[regexp {^(tl_|link_)} $name]} {
        set want {south west}
    } elseif {[regexp {^fab_} $name]} {
        set want {south east}
    } elseif {$name in {core_clk core_rst_n}} {
        set want {south middle}
    } elseif {[regexp {^(ring_|scan_)} $name]} {
        set want {north any}
    } else {
        fail "port $name has no side"
        continue
    }
    lassign $want side half
    if {$edge ne $side} { fail "port $name is on the $edge edge, not $side"; continue }
    if {($half eq "west" && $x > $middle) || ($half eq "east" && $x < $middle) ||
        ($half eq "middle" && abs($x - $middle) > 2.0)} {
        fail [format "port %s at x %.2f is not on the %s part of the edge" $name $x $half]
    }
}

# what a net reaches through buffers and inverters: scan inputs and ports
proc chain_reach {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [is_scan_flop $inst]} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
                    set out [pin_net $inst Y]
                    if {$out ne "NULL"} { lappend further $out }
                }
            }
        }
        set nets $further
    }
    return $found
}

# scan chains from their ports, through scan inputs
set lengths {}
for {set chain 0} {$chain < 24} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set count 0
    set clocks {}
    set last ""
    set seen {}
    set reached 0
    while {$net ne "NULL"} {
        set next ""
        foreach item [chain_reach $net] {
            lassign $item kind object
            if {$kind eq "flop" && ![dict exists $seen $object]} { set next $object }
            if {$kind eq "port" && $object eq "scan_out\[$chain\]"} { set reached 1 }
        }
        if {$next eq ""} break
        dict set seen $next 1
        incr count
        dict set clocks [clock_root [pin_net $next CLK]] 1
        set last $next
        set net [pin_net $next QN]
    }
    lappend lengths $count
    if {$count == 0} { fail "chain $chain holds no flop"; continue }
    if {$count > 500} { fail "chain $chain holds $count flops" }
    if {[dict size $clocks] != 1} { fail "chain $chain mixes clocks [dict keys $clocks]" }
    if {[shift_successor $last] ne ""} { fail "chain $chain ends on [$last getName], whose output feeds one flop only" }
    if {!$reached} { fail "chain $chain does not reach scan_out\[$chain\]" }
}
set scanned 0
foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr scanned } }
set stitched [tcl::mathop::+ {*}$lengths]
puts "chains: $lengths"
if {$stitched != $scanned} { fail "$stitched of $scanned scan flops are on chains" }

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
