# breaks each floorplan target once, for the check's test
set block [ord::get_db_block]
set macro [lindex [macro_instances] 0]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setLocation [[$macro getBBox] xMin] [um 2.0]
odb::dbBPin_destroy [lindex [[$block findBTerm ring_in_valid] getBPins] 0]
set flop ""
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [clock_root [pin_net $inst CLK]] eq "link_clk"} { set flop $inst; break }
}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [clock_root [pin_net $inst CLK]] eq "core_clk"} {
        [$inst findITerm SI] connect [pin_net $flop QN]
        break
    }
}
