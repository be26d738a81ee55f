set pin_layers {M3 M5}
set corner_gap 2.0
set middle [expr {$die_width / 2}]

proc expand_ports {names} {
    set ports {}
    foreach name $names { lappend ports {*}[bus_ports $name] }
    return $ports
}

# south edge, west half: transaction layer
set west [expand_ports {
    tl_cpl_valid tl_cpl_hdr tl_cpl_data tl_cpl_credit
    tl_ready tl_req_credit link_clk link_rst_n
    tl_req_valid tl_req_hdr tl_req_be tl_req_data
}]
set step [place_edge_pins $west south $corner_gap [expr {$middle - 1.0}] $pin_layers]
puts [format "pins: %d on the south-west half, %.3f um apart" [llength $west] $step]

# core clock and reset at the middle
place_edge_pins {core_clk core_rst_n} south [expr {$middle - 1.0}] [expr {$middle + 1.0}] $pin_layers

# south edge, east half: fabric channels
set east [expand_ports {
    fab_own_valid fab_own_ready fab_own_addr fab_own_id fab_own_op
    fab_snp_valid fab_snp_ready fab_snp_addr fab_snp_op
    fab_fill_valid fab_fill_ready fab_fill_id fab_fill_half fab_fill_data
    fab_wb_valid fab_wb_ready fab_wb_addr fab_wb_kind fab_wb_half fab_wb_data
}]
set step [place_edge_pins $east south [expr {$middle + 1.0}] [expr {$die_width - $corner_gap}] $pin_layers]
puts [format "pins: %d on the south-east half, %.3f um apart" [llength $east] $step]

# north edge: ring in the middle, scan pairs spread over both sides
set ring [expand_ports {
    ring_clk ring_rst_n ring_in_valid ring_in_data ring_station ring_out_valid ring_out_data
}]
place_edge_pins $ring north [expr {$middle - 15.0}] [expr {$middle + 15.0}] $pin_layers
set scan_west {}
set scan_east {scan_en}
for {set chain 0} {$chain < 24} {incr chain} {
    if {$chain < 12} {
        lappend scan_west scan_in\[$chain\] scan_out\[$chain\]
    } else {
        lappend scan_east scan_in\[$chain\] scan_out\[$chain\]
    }
}
place_edge_pins $scan_west north $corner_gap [expr {$middle - 17.0}] $pin_layers
place_edge_pins $scan_east north [expr {$middle + 17.0}] [expr {$die_width - $corner_gap}] $pin_layers
