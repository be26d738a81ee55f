# regional clock gates at the centroids of their regions
foreach {region gate} {
    ingress u_clock_ctrl.u_gate_ingress
    tracker u_clock_ctrl.u_gate_tracker
    linebuf u_clock_ctrl.u_gate_linebuf
    cpl u_clock_ctrl.u_gate_cpl
} {
    set cells [lmap inst [instances_matching $gate*] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set inst
    }]
    if {[llength $cells] != 1} { error "clock: expected one clock gate cell under $gate, found [llength $cells]" }
    set cell [lindex $cells 0]
    lassign [dict get $region_boxes $region] x0 y0 x1 y1
    set x [snap [expr {($x0 + $x1) / 2}] $site_width]
    set y [snap [expr {($y0 + $y1) / 2 - $core_y0}] $row_height]
    set y [expr {$y + $core_y0}]

    # a centroid on a macro moves to the macro's west side, where its pins and logic are
    foreach macro [macro_instances] {
        set box [$macro getBBox]
        if {$x > [microns [$box xMin]] - $macro_halo && $x < [microns [$box xMax]] + $macro_halo &&
            $y > [microns [$box yMin]] - $macro_halo && $y < [microns [$box yMax]] + $macro_halo} {
            set x [snap [expr {[microns [$box xMin]] - $macro_halo - 2.0}] $site_width]
        }
    }
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == [um $y]} { $cell setOrient [$row getOrient]; break }
    }
    $cell setLocation [um $x] [um $y]
    $cell setPlacementStatus FIRM
    puts [format "clock: %s at %.3f %.3f" [$cell getName] $x $y]
}
