source $::env(FLOW_ROOT)/flow/sundowner_amo/pin_order.tcl
set pin_layers {M3 M5}
set corner_gap 2.0
set middle [expr {$die_width / 2}]

# every port of the netlist stands once in the order
set listed {}
foreach stretch [array names pin_order] {
    foreach port $pin_order($stretch) {
        if {[dict exists $listed $port]} { error "pins: $port is listed twice" }
        dict set listed $port 1
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} { error "pins: port [$bterm getName] is not in the pin order" }
    dict unset listed [$bterm getName]
}
if {[dict size $listed]} { error "pins: the netlist lacks [dict keys $listed]" }

# south edge: transaction layer on the west half, fabric on the east, core clock between
set step [place_edge_pins $pin_order(south_west) south $corner_gap [expr {$middle - 1.0}] $pin_layers]
puts [format "pins: %d on the south-west half, %.3f um apart" [llength $pin_order(south_west)] $step]
place_edge_pins $pin_order(south_middle) south [expr {$middle - 1.0}] [expr {$middle + 1.0}] $pin_layers
set step [place_edge_pins $pin_order(south_east) south [expr {$middle + 1.0}] [expr {$die_width - $corner_gap}] $pin_layers]
puts [format "pins: %d on the south-east half, %.3f um apart" [llength $pin_order(south_east)] $step]

# north edge: ring in the middle, each chain's two ports together on either side
place_edge_pins $pin_order(north_ring) north [expr {$middle - 15.0}] [expr {$middle + 15.0}] $pin_layers
set scan_west {}
set scan_east {scan_en}
for {set chain 0} {$chain < 24} {incr chain} {
    set pair [list scan_in\[$chain\] scan_out\[$chain\]]
    if {$chain < 12} { lappend scan_west {*}$pair } else { lappend scan_east {*}$pair }
}
place_edge_pins $scan_west north $corner_gap [expr {$middle - 17.0}] $pin_layers
place_edge_pins $scan_east north [expr {$middle + 17.0}] [expr {$die_width - $corner_gap}] $pin_layers
