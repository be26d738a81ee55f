set design sundowner_amo
set corner $::env(CORNER)
set views $::env(VIEWS)
set lef [expr {[info exists ::env(LEF)] && $::env(LEF) ne "" ? $::env(LEF) : "$views/$design.lef"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set check_dir $::env(CHECK_DIR)

proc fail {text} {
    puts "views_readback: FAIL, $::corner, $text"
    exit 1
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# abstract, with the cell library for its rows' site
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {![file readable $lef]} { fail "no LEF $lef" }
if {[catch {read_lef $lef} message]} { fail "the LEF does not read: $message" }
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $design]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { fail "the LEF has no macro $design" }
if {[$master getType] ne "BLOCK"} { fail "the macro is of class [$master getType], not BLOCK" }
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]

# supply pins on M9 alone, signal pins below it
set pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            dict lappend shapes $name [list [[$box getTechLayer] getName] \
                [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne "M9"} { fail "supply pin $name is on $layers, not on M9 alone" }
        dict set supplies $name [llength [dict get $shapes $name]]
        continue
    }
    if {![llength $layers]} { fail "pin $name has no shape" }
    if {[lsearch -not -inline $layers M\[3-5\]] ne ""} { fail "signal pin $name is on $layers" }
    dict set pins $name [string tolower [$mterm getIoType]]
}
foreach {net kind} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $net]} { fail "no $kind pin $net" }
}

# obstructions over the outline on M1 to M8 and nowhere else
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < [$master getWidth] || [$box yMax] < [$master getHeight]} {
        fail "the obstruction on $layer does not cover the outline"
    }
    lappend covered $layer
}
set covered [lsort -unique $covered]
if {$covered ne [lsort {M1 M2 M3 M4 M5 M6 M7 M8}]} { fail "obstructions on $covered, not on M1 to M8" }

# every port of the interface is a pin, on its edge and in its order
source $::env(PIN_ORDER)
set listed {}
foreach stretch [array names pin_order] {
    set edge_y [expr {[string match south* $stretch] ? 0.0 : $height}]
    set previous -1.0
    foreach port $pin_order($stretch) {
        if {![dict exists $pins $port]} { fail "the LEF lacks pin $port of the interface" }
        dict set listed $port 1
        lassign [lindex [dict get $shapes $port] 0] layer x0 y0 x1 y1
        if {abs($y0 - $edge_y) > 0.001 && abs($y1 - $edge_y) > 0.001} { fail "pin $port is off the edge of $stretch" }
        set x [expr {($x0 + $x1) / 2}]
        if {$stretch ne "north_scan" && $x <= $previous} { fail "pin $port is out of the order of $stretch" }
        set previous $x
        dict set centre $port [list $layer $x [expr {($y0 + $y1) / 2}]]
    }
}
foreach port [dict keys $pins] {
    if {![dict exists $listed $port]} { fail "LEF pin $port is not a port of the interface" }
}

# the pin file puts every pin where the LEF has it
set placed 0
set channel [open $views/$design.pins.tcl]
while {[gets $channel line] >= 0} {
    if {![regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}} $line -> port layer x y]} continue
    if {[dict exists $supplies $port]} continue
    if {![dict exists $centre $port]} { fail "the pin file places $port, which the LEF lacks" }
    lassign [dict get $centre $port] lef_layer lef_x lef_y
    if {$layer ne $lef_layer || abs($x - $lef_x) > 0.001 || abs($y - $lef_y) > 0.001} {
        fail "the pin file puts $port at $layer $x $y, the LEF at $lef_layer $lef_x $lef_y"
    }
    incr placed
}
close $channel
if {$placed != [dict size $pins]} { fail "the pin file places $placed of [dict size $pins] pins" }
puts [format "views_readback: %s LEF, %.2f by %.2f um, %d signal pins in the interface order, VDD %d and VSS %d straps on M9, obstructions on M1 to M8" \
    $corner $width $height [dict size $pins] [dict get $supplies VDD] [dict get $supplies VSS]]

# one-instance wrapper from the interface's ports
set buses {}
foreach port [dict keys $pins] {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> name bit]} {
        dict lappend buses $name $bit
    } else {
        dict set buses $port {}
    }
}
set ports {}
set declarations {}
set connections {}
dict for {name bits} $buses {
    set direction [expr {[dict exists $pins $name] ? [dict get $pins $name] : [dict get $pins "$name\[[lindex $bits 0]\]"]}]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend ports $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
set wrapper $check_dir/wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join $ports ", "]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

# Liberty of this corner alone
set liberty [expr {[info exists ::env(LIBERTY)] && $::env(LIBERTY) ne "" ? $::env(LIBERTY) : "$views/${design}_$corner.lib"}]
if {![file readable $liberty]} { fail "no Liberty $liberty" }
if {[catch {read_liberty $liberty} message]} { fail "the Liberty does not read: $message" }
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} { fail "the Liberty has no cell $design" }
set model_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[\d+:\d+\]$} $name]} continue
    dict set model_pins $name [get_property $pin direction]
}
dict for {port direction} $pins {
    if {![dict exists $model_pins $port]} { fail "the Liberty lacks pin $port" }
    if {[dict get $model_pins $port] ne $direction} { fail "pin $port is [dict get $model_pins $port] in the Liberty and $direction in the LEF" }
}

read_verilog $wrapper
if {[catch {link_design ${design}_wrapper} message]} { fail "the wrapper does not link: $message" }
set margin 10.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] -site asap7sc7p5t
place_inst -name u_block -location [list $margin $margin] -status FIRM
set box [[[ord::get_db_block] findInst u_block] getBBox]
if {abs([microns [$box dx]] - $width) > 0.001 || abs([microns [$box dy]] - $height) > 0.001} { fail "the placed block is not the LEF's size" }
foreach supply {VDD VSS} {
    if {[[[ord::get_db_block] findInst u_block] findITerm $supply] eq "NULL"} { fail "the placed block has no $supply pin" }
}

# Clocks, uncertainty, OCV, scan held and loads of the functional
# constraints, as a top would set them. The model's arcs carry no OCV and
# take the top's, while its clock tree delay counts only where the clock is
# propagated. The macro derates are in the model already.
set channel [open $::env(FUNC_SDC)]
foreach line [split [read $channel] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_load|set_timing_derate -(early|late)) } $line]} { eval $line }
}
close $channel
set_propagated_clock [all_clocks]

# Each port's figure from the model against the routed block's. Read
# without its clock tree delay the model missed by 95 to 340 ps, and without
# the top's OCV its outputs by 6 to 25 ps.
set tolerance 5.0
set routed_file $check_dir/routed_$corner.txt
if {![file readable $routed_file]} { fail "no routed figures $routed_file" }
set channel [open $routed_file]
set routed [split [string trim [read $channel]] \n]
close $channel
if {![llength $routed]} { fail "no routed figures in $routed_file" }
set worst 0.0
foreach item $::env(PORTS) {
    lassign [split $item :] port clock
    set lines [lsearch -all -exact -inline -index 0 $routed $port]
    if {[llength $lines] != 2} { fail "no routed figures for $port" }
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
    foreach line $lines {
        lassign $line - kind block_figure
        switch $kind {
            setup {
                set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
                set label "setup before $clock"
            }
            hold {
                set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0]
                set label "hold after $clock"
            }
            clock_to_output {
                set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
                set label "clock-to-output from $clock"
            }
            shortest_clock_to_output {
                set path [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0]
                set label "shortest output from $clock"
            }
            default { fail "unknown routed figure $kind for $port" }
        }
        if {$path eq ""} { fail "the model has no $kind path at $port" }
        switch $kind {
            setup { set model_figure [expr {[get_property [get_clocks $clock] period] - [get_property $path slack]}] }
            hold { set model_figure [expr {-[get_property $path slack]}] }
            default { set model_figure [get_property $path arrival] }
        }
        if {![string is double -strict $model_figure] || abs($model_figure) > 1e6} { fail "the model leaves $port untimed" }
        set difference [expr {$model_figure - $block_figure}]
        set worst [expr {max($worst, abs($difference))}]
        puts [format "views_readback: %s %-18s %-28s model %7.1f ps, routed %7.1f ps, difference %+6.1f ps" \
            $corner $port $label $model_figure $block_figure $difference]
    }
}
if {$worst > $tolerance} { fail [format "the model differs from the routed block by up to %.1f ps, more than %.0f ps" $worst $tolerance] }
puts [format "views_readback: pass, %s, LEF and Liberty read in a one-instance wrapper, model within %.1f ps of the routed block at %d ports" \
    $corner $worst [llength $::env(PORTS)]]
