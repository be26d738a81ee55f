set corners fast
source flow/sundowner_amo/setup.tcl
source flow/lib/clock.tcl
set_thread_count 4
set out $::env(HOLD_OUT)
file mkdir $out

# The functional mode times the scan links too. The shift mode holds the
# clock gates' test enable at 1, through which the timer passes no clock
# edge, so it would leave the gated flops untimed.
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# the constraints set loads after the parasitics, so those are read again
read_spef $::env(HOLD_SPEF)
set block [ord::get_db_block]

proc is_delay_cell {inst} {
    string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# pins that a delay cell's chain ends on, through further delay cells
proc chain_ends {inst} {
    set ends {}
    set net [output_net $inst]
    if {$net eq "NULL"} { return $ends }
    foreach bterm [$net getBTerms] {
        lappend ends [list port [$bterm getName] $inst]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_delay_cell $load]} {
            lappend ends {*}[chain_ends $load]
        } else {
            lappend ends [list pin $iterm $inst]
        }
    }
    return $ends
}

proc end_class {kind item} {
    if {$kind eq "port"} { return port }
    set master [[$item getInst] getMaster]
    set pin [[$item getMTerm] getName]
    if {[$master isBlock]} { return macro }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        if {$pin eq "SI"} { return scan }
        if {$pin eq "D"} { return data }
    }
    return other
}

# Clock path of a clock pin, leaf first, up to the port: each buffer and
# clock gate that drives it. The first clock gate names the region, or the
# port where none is on the way.
set clock_paths {}
proc clock_path {iterm} {
    global clock_paths
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    if {[dict exists $clock_paths [$net getName]]} { return [dict get $clock_paths [$net getName]] }
    set path {}
    set head $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            lappend path [[lindex $bterms 0] getName]
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend path [$inst getName]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set input [$inst findITerm $pin]
        if {$input eq "NULL"} break
        set net [$input getNet]
        if {$net eq "NULL"} break
    }
    dict set clock_paths [$head getName] $path
    return $path
}

proc clock_region {path} {
    foreach name $path {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} { return $name }
    }
    lindex $path end
}

# where two clock paths part: same leaf, two leaves of one region, two
# regions of one clock, or two clocks
proc clock_split {launch capture} {
    if {![llength $launch] || ![llength $capture]} { return [list none - - - - -] }
    set common -
    foreach name $capture {
        if {$name in $launch} { set common $name; break }
    }
    set launch_region [clock_region $launch]
    set capture_region [clock_region $capture]
    if {[lindex $launch end] ne [lindex $capture end]} {
        set split cross_clock
    } elseif {[lindex $launch 0] eq [lindex $capture 0]} {
        set split same_leaf
    } elseif {$launch_region eq $capture_region} {
        set split same_region
    } else {
        set split cross_region
    }
    list $split [lindex $launch 0] [lindex $capture 0] $launch_region $capture_region $common
}

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

proc sta_object {kind target} {
    if {$kind eq "port"} { return [get_ports $target] }
    sta::db_to_sta_pin $target
}

proc db_clock_path {pin} {
    if {$pin eq "" || $pin eq "NULL" || [sta::Pin_is_top_level_port $pin]} { return {} }
    clock_path [sta::sta_to_db_pin $pin]
}

# the clock pin of the register or macro that launches from a pin
proc launch_clock_pin {pin} {
    if {[sta::Pin_is_top_level_port $pin]} { return $pin }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    foreach name {CLK clk rclk wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return [sta::db_to_sta_pin $iterm] }
    }
    return $pin
}

set figure_columns {slack raw cells delay launch capture endpoint launch_arrival capture_arrival clock_to_output
    hold uncertainty crpr skew nominal_skew ocv split launch_leaf capture_leaf launch_region capture_region common}

# Figures of the worst hold path: slack, the delay cells on it, the clock
# arrivals at launch (early) and capture (late), the pessimism credited
# back, the hold time, and where the two clock paths part. The raw slack
# is the slack less the delay cells' own delays.
proc path_figures {through to} {
    global figure_columns
    set arguments [list -path_delay min]
    foreach pin $through { lappend arguments -through $pin }
    if {$to ne ""} { lappend arguments -to $to }
    set ends [find_timing_paths {*}$arguments]
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
    if {$slack eq "" || $slack eq "INF"} { return [lrepeat [llength $figure_columns] -] }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set cells 0
    set delay 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![sta::Pin_is_top_level_port $pin] && [sta::Pin_is_driver $pin] &&
            [is_delay_cell [[sta::sta_to_db_pin $pin] getInst]]} {
            incr cells
            set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    set start [launch_clock_pin [get_property $end startpoint]]
    set launch_early [get_property $start arrival_min_rise]
    set launch_late [get_property $start arrival_max_rise]
    # an input's late arrival is its -max delay, no clock path
    if {[sta::Pin_is_top_level_port $start]} { set launch_late $launch_early }
    set clock_to_output 0.0
    if {[sta::is_clock $start]} {
        set clock_to_output [expr {[get_property [lindex $points 0] arrival] - $launch_early}]
    }
    set capture [get_property $end endpoint_clock_pin]
    set capture_late [expr {[$end target_clk_arrival] * 1e12}]
    set capture_early $capture_late
    set capture_name -
    if {$capture ne "" && $capture ne "NULL"} {
        set capture_name [get_full_name $capture]
        set capture_early [get_property $capture arrival_min_rise]
    }
    set crpr [ps [$end check_crpr]]
    set margin [ps [$end margin]]
    set uncertainty [expr {[get_property $end required] - $capture_late - $crpr - $margin}]
    set skew [expr {$capture_late - $launch_early + $crpr}]
    set nominal [expr {($capture_early + $capture_late) / 2 - ($launch_early + $launch_late) / 2}]
    set split [clock_split [db_clock_path $start] [db_clock_path $capture]]
    concat [list [format %.2f $slack] [format %.2f [expr {$slack - $delay}]] $cells [format %.2f $delay] \
        [get_full_name $start] $capture_name [get_full_name [get_property $end endpoint]] \
        [format %.2f $launch_early] [format %.2f $capture_late] [format %.2f $clock_to_output] $margin \
        [format %.2f $uncertainty] $crpr [format %.2f $skew] [format %.2f $nominal] \
        [format %.2f [expr {$skew - $nominal}]]] $split
}

# delay cells and the pins that their chains end on
set delay_cells {}
foreach inst [$block getInsts] {
    if {[is_delay_cell $inst]} { lappend delay_cells $inst }
}
if {![llength $delay_cells]} { error "hold_classes: no delay cells in $::env(HOLD_DB)" }

set ends {}
set feeders {}
set cell_table [open $out/delay_cells.tsv w]
puts $cell_table [join {cell master class endpoint endpoints} \t]
foreach inst $delay_cells {
    set reached {}
    foreach item [chain_ends $inst] {
        lassign $item kind target feeder
        set object [sta_object $kind $target]
        set name [get_full_name $object]
        set class [end_class $kind $target]
        dict set reached $name $class
        dict set ends $name [list $class $kind $target $object]
        dict lappend feeders $name [$feeder getName]
    }
    set endpoint -
    set class none
    if {[dict size $reached]} {
        set endpoint [lindex [dict keys $reached] 0]
        set class [dict get $reached $endpoint]
    }
    puts $cell_table [join [list [$inst getName] [[$inst getMaster] getName] $class $endpoint [dict size $reached]] \t]
}
close $cell_table

# each endpoint through the last delay cell in front of it
set end_table [open $out/endpoints.tsv w]
puts $end_table [join [concat {pin class load feeding_cells} $figure_columns] \t]
dict for {name item} $ends {
    lassign $item class kind target object
    set last [lsort -unique [dict get $feeders $name]]
    set through [sta::db_to_sta_pin [[$block findInst [lindex $last 0]] findITerm Y]]
    if {$class eq "other"} {
        set figures [path_figures [list $through $object] ""]
    } else {
        set figures [path_figures [list $through] $object]
    }
    set load [expr {$kind eq "port" ? "port" : [[[$target getInst] getMaster] getName]}]
    puts $end_table [join [concat [list $name $class $load [llength $last]] $figures] \t]
}
close $end_table

# every scan link, back from the scan input through buffers, inverters and
# delay cells to the flop or port that launches it
set link_table [open $out/scan_links.tsv w]
puts $link_table [join [concat {capture_pin launch_pin delay_cells} $figure_columns] \t]
set links 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    set net [$scan_input getNet]
    set cells 0
    set launch -
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { set launch [[lindex [$net getBTerms] 0] getName]; break }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[is_delay_cell $source]} {
            incr cells
        } elseif {![is_repeater $source]} {
            set launch [get_full_name [sta::db_to_sta_pin $driver]]
            break
        }
        set net [input_net $source]
        if {$net eq "NULL"} break
    }
    set pin [sta::db_to_sta_pin $scan_input]
    puts $link_table [join [concat [list [get_full_name $pin] $launch $cells] [path_figures {} $pin]] \t]
    incr links
}
close $link_table

puts "hold_classes: [llength $delay_cells] delay cells, [dict size $ends] endpoints, $links scan links in $out"
