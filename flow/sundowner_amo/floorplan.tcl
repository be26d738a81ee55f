source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/scan.tcl
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
check_constraints 1_synth

# measured area, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# The outline stays that of release 1.1 (53% of its measured area, 2:1,
# south edge long), because the top places the block eight times.
set core_height [snap $core_height $row_height]
set core_width [snap $core_width $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# macros by data flow; pins of both kinds sit on the west edge in R0
set macro_floor $south_keepout
set ingress [lsort -dictionary [lmap inst [instances_matching u_ingress_queue*] {
    if {![[$inst getMaster] isBlock] || [string match *header* [$inst getName]]} continue
    $inst getName
}]]

# the header macro stands at the east end, nearest dispatch and the tracker
lappend ingress {*}[lmap inst [instances_matching u_ingress_queue*header*] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]
set completion [lsort -dictionary [lmap inst [instances_matching u_cpl_queue*] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
set line_buffer [lsort -dictionary [lmap inst [instances_matching u_line_buffer*] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
if {[llength $ingress] != 6 || [llength $completion] != 3 || [llength $line_buffer] != 2} {
    error "floorplan: expected 6 ingress, 3 completion and 2 line-buffer macros, found [llength $ingress], [llength $completion], [llength $line_buffer]"
}
set regfile [[[ord::get_db_block] findInst [lindex $ingress 0]] getMaster]
set regfile_width [microns [$regfile getWidth]]
set regfile_height [microns [$regfile getHeight]]
set ram [[[ord::get_db_block] findInst [lindex $line_buffer 0]] getMaster]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]

# link band below the queues, which stand at the same height
set queue_y [snap [expr {$core_y0 + max($macro_floor + $macro_halo, 0.25 * $core_height)}] $row_height]
set link_top [expr {$queue_y - $macro_halo}]

# CPL at the west end: a stacked pair facing east, a single facing west, logic between
set cpl_channel 14.0
set cpl_pair_y [snap [expr {min($queue_y + 4.0, $core_y1 - 2 * $regfile_height - 3 * $macro_halo)}] $row_height]
place_macro -macro_name [lindex $completion 0] -location [list $core_x0 $cpl_pair_y] -orientation MY
place_macro -macro_name [lindex $completion 1] -location [list $core_x0 [expr {$cpl_pair_y + $regfile_height + 2 * $macro_halo}]] -orientation MY
set cpl_single_x [expr {$core_x0 + $regfile_width + $cpl_channel}]
place_macro -macro_name [lindex $completion 2] -location [list $cpl_single_x [expr {$cpl_pair_y + ($regfile_height + 2 * $macro_halo) / 2}]] -orientation R0
set cpl_right [expr {$cpl_single_x + $regfile_width + $macro_halo}]

# INGRESS: three back-to-back pairs, facing pin edges 12 um apart so that
# the rows between them keep a whole M9 pair
set ingress_channel 12.0
set ingress_x [expr {$cpl_right + $ingress_channel}]
foreach {first second} $ingress {
    place_macro -macro_name $first -location [list $ingress_x $queue_y] -orientation R0
    place_macro -macro_name $second -location [list [expr {$ingress_x + $regfile_width}] $queue_y] -orientation MY
    set ingress_x [expr {$ingress_x + 2 * $regfile_width + $ingress_channel}]
}
set ingress_right [expr {$ingress_x - $ingress_channel + $macro_halo}]

# LINEBUF: stacked at the east edge facing west, else side by side along the north edge
set ram_x [expr {$core_x1 - $ram_width}]
# the stacked pair keeps a halo between its halves, whose pins meet there
if {$macro_floor + 2 * $ram_height + 2 * $macro_halo <= $core_y1} {
    place_macro -macro_name [lindex $line_buffer 0] -location [list $ram_x $macro_floor] -orientation R0
    place_macro -macro_name [lindex $line_buffer 1] -location [list $ram_x [expr {$macro_floor + $ram_height + $macro_halo}]] -orientation R0
    puts "floorplan: line buffer stacked at the east edge"
} else {
    set ram_y [expr {$core_y1 - $ram_height}]
    place_macro -macro_name [lindex $line_buffer 1] -location [list $ram_x $ram_y] -orientation R0
    place_macro -macro_name [lindex $line_buffer 0] -location [list [expr {$ram_x - $ram_width - 10.0}] $ram_y] -orientation R0
    set ram_x [expr {$ram_x - $ram_width - 10.0}]
    puts "floorplan: line buffer side by side along the north edge"
}
foreach inst [macro_instances] { $inst setPlacementStatus FIRM }

# rows, with taps, cut around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops take the place of plain ones before placement
scan_swap scan_en

# regions of the plan
set ring_height 12.0
set linebuf_x [expr {$ram_x - 16.0}]
make_region link_band [list $core_x0 $core_y0 $ingress_right $link_top] {u_link_rx* u_link_tx*}
make_region cpl [list $core_x0 $link_top $cpl_right $core_y1] {u_completion* u_cpl_queue*}
make_region ingress [list $cpl_right $link_top $ingress_right [expr {$core_y1 - $ring_height}]] {u_dispatch* u_ingress_queue*}
make_region tracker [list $ingress_right $core_y0 $linebuf_x [expr {$core_y1 - $ring_height}]] {u_tracker* u_issue* u_alu*}
make_region linebuf [list $linebuf_x $core_y0 $core_x1 $core_y1] {u_line_buffer* u_fabric*}
make_region ring [list [expr {$core_x0 + 0.4 * $core_width}] [expr {$core_y1 - $ring_height}] [expr {$core_x0 + 0.6 * $core_width}] $core_y1] {u_ring*}

source $::env(FLOW_ROOT)/flow/sundowner_amo/pins.tcl
source $::env(FLOW_ROOT)/flow/sundowner_amo/power.tcl
source $::env(FLOW_ROOT)/flow/sundowner_amo/clock.tcl

check_macros
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
set_routing_layers -signal $signal_layers
save_stage 2_floorplan
