# openroad -exit -no_init scripts/ir_drop.tcl; env DEF, SPEF, ACTIVITY, BUMPS and OUT
# optional GRID rebuilds the supply nets with another grid script first, and
# ZERO takes the resistance out of some layers, to split a drop by layer
set limit_pct 3.0
set supply 0.63
set scope sundowner_amo_tb/dut
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

proc fail {text} {
    puts "ir_drop: FAIL, $text"
    exit 1
}

# feed points of a trial grid, placed as flow/lib/bump_sites.py places them
proc bump_sites {net straps} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set pitch 50.0
    set pad 16.0
    set offset [expr {$net eq "VDD" ? $pitch / 4 : $pitch * 3 / 4}]
    set sites {}
    for {set y $offset} {$y < [$die yMax] / double($units)} {set y [expr {$y + $pitch}]} {
        for {set x $offset} {$x < [$die xMax] / double($units)} {set x [expr {$x + $pitch}]} {
            set under {}
            set nearest ""
            foreach box $straps {
                set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
                set distance [expr {abs($center - $x)}]
                if {$distance <= $pad / 2} { lappend under $box }
                if {$nearest eq "" || $distance < $best} { set nearest $box; set best $distance }
            }
            if {$under eq ""} { set under [list $nearest] }
            foreach box $under {
                set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
                set low [expr {[$box yMin] / double($units)}]
                set high [expr {[$box yMax] / double($units)}]
                lappend sites - M9 $center [expr {min(max($y, $low), $high)}]
            }
        }
    }
    return $sites
}

foreach name {DEF SPEF ACTIVITY BUMPS OUT} {
    if {![info exists ::env($name)]} { fail "no $name given" }
}
foreach name {DEF SPEF ACTIVITY BUMPS} {
    if {![file readable $::env($name)]} { fail "cannot read $name $::env($name)" }
}
file mkdir $::env(OUT)
set_thread_count 4

# macro power of the specification, in place of the kit's placeholder Liberty figures
set macro_watts [dict create fakeram7_64x256 2.0e-3 fakeregfile_64x64 1.2e-3]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# slow corner, 0.63 V and 100 C, where every target is given
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
}
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeram7_64x256.lib
read_def $::env(DEF)
read_sdc constraints/func.sdc
read_spef $::env(SPEF)

# workload activity, held to 95% of the signal pins
set block [ord::get_db_block]
set signal_pins 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} { incr signal_pins }
    }
}
sta::redirect_string_begin
read_vcd -scope $scope $::env(ACTIVITY)
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Annotated (\d+) pin activities} $annotation -> annotated]} { fail "no activity annotation from $::env(ACTIVITY)" }
set coverage [expr {100.0 * $annotated / $signal_pins}]
if {$coverage < 95.0} { fail [format "activity on %.1f%% of %d signal pins" $coverage $signal_pins] }

# wire resistance: the kit's, with M8 and M9 from the extraction rules because the platform gives them none
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# layers left without resistance, to find each one's share of the drop
if {[info exists ::env(ZERO)]} {
    foreach layer $::env(ZERO) {
        if {[string match V* $layer]} {
            set_layer_rc -via $layer -resistance 1e-9
        } else {
            set_layer_rc -layer $layer -resistance 1e-9
        }
    }
    puts "ir_drop: no resistance on $::env(ZERO)"
}

# trial grid on the same placement; signal wires go, because the grid script
# must see the rows as the floorplan leaves them
if {[info exists ::env(GRID)]} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
            foreach port [$net getBTerms] {
                foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
            }
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    source $::env(GRID)
    puts "ir_drop: grid from $::env(GRID)"
}

set macro_count 0
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
        incr macro_count
        set macro_total [expr {$macro_total + [dict get $macro_watts $master]}]
    }
}
if {$macro_count != 11} { fail "$macro_count macros found, 11 expected" }

set groups [sta::design_power [sta::cmd_scene]]
set cell_total [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
puts [format "power: cells %.3f mW, %d macros %.3f mW" [expr {$cell_total * 1e3}] $macro_count [expr {$macro_total * 1e3}]]

# feed points on the M9 straps, each a square as wide as its strap
set units [$block getDbUnitsPerMicron]
set bumps [read [open $::env(BUMPS)]]
set results {}
set verdict pass
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net volts} [list VDD $supply VSS 0.0] {
    if {![regexp "sources\\.$net = \\\[(\[^\\n\]*)\\\]" $bumps -> list]} { fail "no sources for $net in $::env(BUMPS)" }
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps $box }
        }
    }
    set sites [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list]
    if {[info exists ::env(GRID)]} { set sites [bump_sites $net $straps] }
    set sources [open $::env(OUT)/$net.vsrc w]
    set points 0
    foreach {- layer x y} $sites {
        if {$layer ne "M9"} { fail "$net source on $layer, not M9" }
        set width 0
        foreach box $straps {
            if {[$box xMin] <= $x * $units && $x * $units <= [$box xMax] && [$box yMin] <= $y * $units && $y * $units <= [$box yMax]} {
                set width [expr {double([$box getDX]) / $units}]
                break
            }
        }
        if {$width == 0} { fail "$net source at ($x, $y) um lies on no M9 strap of $net" }
        puts $sources "$x,$y,$width,$volts"
        incr points
    }
    close $sources
    if {$points == 0} { fail "no sources for $net in $::env(BUMPS)" }

    if {[catch {analyze_power_grid -net $net -vsrc $::env(OUT)/$net.vsrc -voltage_file $::env(OUT)/$net.voltage.csv} error]} {
        fail "analysis of $net stopped: $error"
    }

    # worst cell pin voltage from the solver's own file
    set worst ""
    set file [open $::env(OUT)/$net.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {![string is double -strict $voltage]} { fail "unparsed line in $net.voltage.csv: $line" }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$worst eq "" || $drop > $worst} { set worst $drop; set where [lindex [split $line ,] 0] }
    }
    close $file
    if {$worst eq ""} { fail "no pin voltages for $net" }
    set pct [expr {100.0 * $worst / $supply}]
    puts [format "drop %s: %.3f%% (%.1f mV) at %s from %d feed points" $net $pct [expr {$worst * 1e3}] $where $points]
    if {$pct > $limit_pct} { set verdict FAIL }
    lappend results [format "%s %.2f%% (%.1f mV)" $net $pct [expr {$worst * 1e3}]]
}

puts "ir_drop: $verdict, [join $results {, }], limit [format %g $limit_pct]%"
exit [expr {$verdict eq "pass" ? 0 : 1}]
