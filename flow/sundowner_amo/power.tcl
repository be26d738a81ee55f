add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# An M8 strap lies over every rail of its own net, so that each rail's stack
# to M9 passes only metal of its own net, and the straps carry current
# across between the M9 straps. The offset puts each strap over its rail.
# Rails join M8 by one short stack each besides, because a via row along a
# rail walls off vertical routes.
add_pdn_stripe -grid core -layer M8 -width 0.14 -spacing 0.13 -pitch 0.54 -offset 0.13

# M9 is thin and carries no signal, so its straps cover 87% of it. Straps
# under 0.5 um need only the narrow spacing of the technology's table. The
# offset keeps the VSS straps clear of the ends of the west macros' supply
# pins, where a strap across a pin's end loses its via stack.
add_pdn_stripe -grid core -layer M9 -width 0.46 -spacing 0.07 -pitch 1.06 -offset 0.60
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M8} -max_columns 1 -max_rows 1

# One cut column a rail stack, since the stacks stand every 1.06 um of a rail
# and each column walls off a vertical track on M3, M5 and M7. V6 cuts at
# the default pitch stand 34 nm apart, and the rule deck wants 45.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078} -max_columns 1

# M8 to M9 vias at the spacing that the rule deck wants
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Via stacks from M9 to the macros' M4 supply pins. The kit's M5 to M6 rule
# holds a single cut, so the stacks take the generated array instead. Three
# columns a stack leave tracks over the macros to the clock and signals.
# the grid generator takes -instances as glob patterns, so names are escaped
set completion_macros {}
set other_macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match u_cpl_queue* [$inst getName]]} {
        lappend completion_macros [string map {\\ \\\\ \[ \\\[ \] \\\]} [$inst getName]]
    } else {
        lappend other_macros [string map {\\ \\\\ \[ \\\[ \] \\\]} [$inst getName]]
    }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -instances $other_macros -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.078 0.078} -max_columns 3 -dont_use_vias {M6_M5}

# The completion queue's macros stand at the west edge, farthest from the
# VSS bumps, and the worst VSS drop at SS lay on their stacks. Their stacks
# take the strap's whole width.
define_pdn_grid -name completion_macros -voltage_domains CORE -macro -instances $completion_macros -halo {0 0 0 0}
add_pdn_connect -grid completion_macros -layers {M4 M9} -cut_pitch {0.078 0.078} -dont_use_vias {M6_M5}

pdngen

# M8 straps over the completion queue's macros. The core grid's M8 straps
# stop at each macro's edge, and M9 runs north to south only, so that these
# macros, the farthest from the VSS bumps, would reach the M8 mesh only
# along the M9 straps past their ends. Each core strap that ends at the east
# edge of a completion macro is carried across the macro on its own track,
# cut where a via stack of the other net passes M8, joined to the stacks of
# its own net beside it, and tied to each M9 strap of its net that it
# crosses. Every new shape is checked against the other net's shapes.
proc completion_m8_straps {} {
    set block [ord::get_db_block]
    set m8 [[[ord::get_db] getTech] findLayer M8]
    set space [um 0.04]
    set reach [um 1.5]
    set overlap [um 0.1]
    set cut_space [um 0.06]
    set via [$block findVia via8_9_460_140_1_4_114_114]
    if {$via eq "NULL" || $via eq ""} { error "power: the core grid's M8 to M9 via is missing" }
    set counts {straps 0 joins 0 vias 0}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_cpl_queue* [$inst getName]]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        # M8 and M9 shapes of both nets at the macro
        set shapes {}
        set straps {}
        set m9 {}
        set cuts8 {}
        set swires {}
        foreach net {VDD VSS} {
            set dbnet [$block findNet $net]
            dict set swires $net [lindex [$dbnet getSWires] 0]
            foreach sw [$dbnet getSWires] {
                foreach sb [$sw getWires] {
                    set boxes [expr {[$sb isVia] ? [$sb getViaBoxes] : [list $sb]}]
                    foreach b $boxes {
                        set layer [[$b getTechLayer] getName]
                        set r [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
                        if {[lindex $r 2] < $x0 - 2 * $reach || [lindex $r 0] > $x1 + 2 * $reach} continue
                        if {[lindex $r 3] < $y0 - $reach || [lindex $r 1] > $y1 + $reach} continue
                        if {$layer eq "M8"} {
                            lappend shapes [list $net {*}$r]
                            if {![$sb isVia] && [lindex $r 2] - [lindex $r 0] > [um 5]} { lappend straps [list $net {*}$r] }
                        } elseif {$layer eq "V8"} {
                            lappend cuts8 $r
                        } elseif {$layer eq "M9" && ![$sb isVia]} {
                            lappend m9 [list $net {*}$r]
                        }
                    }
                }
            }
        }
        # a track for each core strap that starts just east of the macro
        set bands {}
        foreach strap $straps {
            lassign $strap net sx0 sy0 sx1 sy1
            if {$sy0 < $y0 || $sy1 > $y1 || $sx0 < $x1 || $sx0 > $x1 + $reach} continue
            set start {}
            foreach other $straps {
                lassign $other onet ox0 oy0 ox1 oy1
                if {$onet eq $net && $oy0 == $sy0 && $oy1 == $sy1 && $ox1 <= $x0 && $ox1 >= $x0 - $reach} { set start [expr {$ox1 - $overlap}] }
            }
            # nothing west of the macro: start at its west edge
            if {$start eq ""} { set start $x0 }
            lappend bands [list $net $start $sy0 [expr {$sx0 + $overlap}] $sy1]
        }
        # cut each track where a shape of the other net comes within spacing
        set pieces {}
        foreach band $bands {
            lassign $band net bx0 by0 bx1 by1
            set cuts {}
            foreach shape $shapes {
                lassign $shape snet sx0 sy0 sx1 sy1
                if {$snet eq $net || $sy1 + $space <= $by0 || $sy0 - $space >= $by1} continue
                if {$sx1 + $space <= $bx0 || $sx0 - $space >= $bx1} continue
                lappend cuts [list [expr {$sx0 - $space}] [expr {$sx1 + $space}]]
            }
            set x $bx0
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut cx0 cx1
                if {$cx0 - $x >= [um 0.5]} { lappend pieces [list $net $x $by0 $cx0 $by1] }
                set x [expr {max($x, $cx1)}]
            }
            if {$bx1 - $x >= [um 0.5]} { lappend pieces [list $net $x $by0 $bx1 $by1] }
        }
        # joins from each stack's M8 pad of the net to the nearest piece of
        # it, with no step in the joined outline shorter than the kit's
        # minimum step: a pad that juts out of its piece by less is covered
        # to that step, and a join that ends near a piece's end reaches it
        set step [um 0.04]
        set joins {}
        set by_width [lsort -decreasing -command {apply {{a b} {
            expr {([lindex $a 3] - [lindex $a 1]) - ([lindex $b 3] - [lindex $b 1])}
        }}} $shapes]
        foreach shape $by_width {
            lassign $shape net sx0 sy0 sx1 sy1
            if {$sy1 - $sy0 > [um 0.1] || $sx0 < $x0 || $sx1 > $x1} continue
            set inside 0
            foreach join $joins {
                lassign $join jnet jx0 jy0 jx1 jy1
                if {$jnet eq $net && $sx0 >= $jx0 && $sx1 <= $jx1 && $sy0 >= $jy0 && $sy1 <= $jy1} { set inside 1 }
            }
            if {$inside} continue
            set best {}
            foreach piece $pieces {
                lassign $piece pnet px0 py0 px1 py1
                if {$pnet ne $net || $px0 > $sx0 || $px1 < $sx1} continue
                set gap [expr {max($py0 - $sy1, $sy0 - $py1)}]
                if {$gap > [um 0.3]} continue
                if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap {*}[lrange $piece 1 4]] }
            }
            if {$best eq ""} continue
            lassign $best gap px0 py0 px1 py1
            if {$sy0 >= $py0 && $sy1 <= $py1} continue
            set jy0 [expr {min($sy0, $py0)}]
            set jy1 [expr {max($sy1, $py1)}]
            if {$jy0 < $py0 && $py0 - $jy0 < $step} { set jy0 [expr {$py0 - $step}] }
            if {$jy1 > $py1 && $jy1 - $py1 < $step} { set jy1 [expr {$py1 + $step}] }
            set jx0 [expr {$sx0 - $px0 < $step ? $px0 : $sx0}]
            set jx1 [expr {$px1 - $sx1 < $step ? $px1 : $sx1}]
            lappend joins [list $net $jx0 $jy0 $jx1 $jy1]
        }
        # every new shape keeps the spacing to the other net's shapes, old and new
        set others [concat $shapes $pieces $joins]
        foreach new [concat $pieces $joins] {
            lassign $new net nx0 ny0 nx1 ny1
            foreach other $others {
                lassign $other onet ox0 oy0 ox1 oy1
                if {$onet eq $net} continue
                if {$ox1 + $space > $nx0 && $ox0 - $space < $nx1 && $oy1 + $space > $ny0 && $oy0 - $space < $ny1} {
                    error "power: M8 strap of $net at ([microns $nx0], [microns $ny0]) comes within spacing of $onet at ([microns $ox0], [microns $oy0])"
                }
            }
        }
        foreach new $pieces {
            lassign $new net nx0 ny0 nx1 ny1
            odb::dbSBox_create [dict get $swires $net] $m8 $nx0 $ny0 $nx1 $ny1 STRIPE
            dict incr counts straps
            foreach strap9 $m9 {
                lassign $strap9 mnet mx0 my0 mx1 my1
                if {$mnet ne $net || $mx0 < $nx0 || $mx1 > $nx1} continue
                # no via where a stack's cuts stand within the cut spacing
                set cy [expr {($ny0 + $ny1) / 2}]
                set clear 1
                foreach cut $cuts8 {
                    lassign $cut cx0 cy0 cx1 cy1
                    if {$cx1 > $mx0 && $cx0 < $mx1 && $cy1 + $cut_space > $cy - [um 0.02] && $cy0 - $cut_space < $cy + [um 0.02]} { set clear 0 }
                }
                if {!$clear} continue
                odb::dbSBox_create [dict get $swires $net] $via [expr {($mx0 + $mx1) / 2}] [expr {($ny0 + $ny1) / 2}] STRIPE
                dict incr counts vias
            }
        }
        foreach new $joins {
            lassign $new net nx0 ny0 nx1 ny1
            odb::dbSBox_create [dict get $swires $net] $m8 $nx0 $ny0 $nx1 $ny1 STRIPE
            dict incr counts joins
        }
    }
    puts "power: M8 over the completion macros, [dict get $counts straps] straps, [dict get $counts joins] joins to stacks, [dict get $counts vias] vias to M9"
}
completion_m8_straps
