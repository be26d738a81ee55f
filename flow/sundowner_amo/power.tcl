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
# joined to the via stacks of its own net beside it, cut where a shape of
# the other net comes near, and tied to each M9 strap of its net that it
# crosses. The rule deck wants 80 nm between M8 shapes where an edge is 80
# to 120 nm long, so every new shape keeps 80 nm from the other net, and no
# step in a joined outline is shorter than the kit's 40 nm minimum step.
proc completion_m8_straps {} {
    set block [ord::get_db_block]
    set m8 [[[ord::get_db] getTech] findLayer M8]
    set space [um 0.08]
    set step [um 0.04]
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
        # a track for each core strap that starts just east of the macro,
        # from the end of its strap west of the macro or from the macro's edge
        set bands {}
        foreach strap $straps {
            lassign $strap net sx0 sy0 sx1 sy1
            if {$sy0 < $y0 || $sy1 > $y1 || $sx0 < $x1 || $sx0 > $x1 + $reach} continue
            set start $x0
            set west 0
            foreach other $straps {
                lassign $other onet ox0 oy0 ox1 oy1
                if {$onet eq $net && $oy0 == $sy0 && $oy1 == $sy1 && $ox1 <= $x0 && $ox1 >= $x0 - $reach} {
                    set start [expr {$ox1 - $overlap}]
                    set west 1
                }
            }
            lappend bands [list $net $start $sy0 [expr {$sx0 + $overlap}] $sy1 $west]
        }
        # a join from each stack's M8 pad of a net to the nearest track of
        # it, covering a pad that juts out of its track by less than a step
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
            foreach band $bands {
                lassign $band bnet bx0 by0 bx1 by1
                if {$bnet ne $net || $bx0 > $sx0 || $bx1 < $sx1} continue
                set gap [expr {max($by0 - $sy1, $sy0 - $by1)}]
                if {$gap > [um 0.3]} continue
                if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $by0 $by1] }
            }
            if {$best eq ""} continue
            lassign $best gap by0 by1
            if {$sy0 >= $by0 && $sy1 <= $by1} continue
            set jy0 [expr {min($sy0, $by0)}]
            set jy1 [expr {max($sy1, $by1)}]
            if {$jy0 < $by0 && $by0 - $jy0 < $step} { set jy0 [expr {$by0 - $step}] }
            if {$jy1 > $by1 && $jy1 - $by1 < $step} { set jy1 [expr {$by1 + $step}] }
            lappend joins [list $net $sx0 $jy0 $sx1 $jy1 $by0 $by1]
        }
        # cut each track where a shape or join of the other net comes within spacing
        set others [concat $shapes [lmap join $joins { lrange $join 0 4 }]]
        set pieces {}
        foreach band $bands {
            lassign $band net bx0 by0 bx1 by1 west
            set cuts {}
            foreach shape $others {
                lassign $shape snet sx0 sy0 sx1 sy1
                if {$snet eq $net || $sy1 + $space <= $by0 || $sy0 - $space >= $by1} continue
                if {$sx1 + $space <= $bx0 || $sx0 - $space >= $bx1} continue
                lappend cuts [list [expr {$sx0 - $space}] [expr {$sx1 + $space}]]
            }
            # a piece records whether it reaches a core strap at either end
            set x $bx0
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut cx0 cx1
                if {$cx0 - $x >= [um 0.5]} { lappend pieces [list $net $x $by0 $cx0 $by1 [expr {$west && $x == $bx0}]] }
                set x [expr {max($x, $cx1)}]
            }
            if {$bx1 - $x >= [um 0.5]} { lappend pieces [list $net $x $by0 $bx1 $by1 1] }
        }
        # a join stays where a piece of its track covers it, reaching the
        # piece's end where it would stop short of it by less than a step
        set kept {}
        set joined {}
        foreach join $joins {
            lassign $join net jx0 jy0 jx1 jy1 ty0 ty1
            set index 0
            foreach piece $pieces {
                lassign $piece pnet px0 py0 px1 py1
                if {$pnet eq $net && $py0 == $ty0 && $px0 <= $jx0 && $px1 >= $jx1} {
                    if {$jx0 - $px0 < $step} { set jx0 $px0 }
                    if {$px1 - $jx1 < $step} { set jx1 $px1 }
                    lappend kept [list $net $jx0 $jy0 $jx1 $jy1]
                    dict set joined $index 1
                    break
                }
                incr index
            }
        }
        # the vias of each piece; a piece with no via, join or strap end is left out
        set placed {}
        set index 0
        foreach piece $pieces {
            lassign $piece net nx0 ny0 nx1 ny1 reaches
            set vias {}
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
                if {$clear} { lappend vias [list [expr {($mx0 + $mx1) / 2}] $cy] }
            }
            if {$reaches || [llength $vias] > 0 || [dict exists $joined $index]} {
                lappend placed [list $net $nx0 $ny0 $nx1 $ny1 $vias]
            }
            incr index
        }
        set pieces [lmap piece $placed { lrange $piece 0 4 }]
        # every new shape keeps the spacing to the other net's shapes, old and new
        set others [concat $shapes $pieces $kept]
        foreach new [concat $pieces $kept] {
            lassign $new net nx0 ny0 nx1 ny1
            foreach other $others {
                lassign $other onet ox0 oy0 ox1 oy1
                if {$onet eq $net} continue
                if {$ox1 + $space > $nx0 && $ox0 - $space < $nx1 && $oy1 + $space > $ny0 && $oy0 - $space < $ny1} {
                    error "power: M8 strap of $net at ([microns $nx0], [microns $ny0]) comes within spacing of $onet at ([microns $ox0], [microns $oy0])"
                }
            }
        }
        foreach new $placed {
            lassign $new net nx0 ny0 nx1 ny1 vias
            odb::dbSBox_create [dict get $swires $net] $m8 $nx0 $ny0 $nx1 $ny1 STRIPE
            dict incr counts straps
            foreach point $vias {
                odb::dbSBox_create [dict get $swires $net] $via {*}$point STRIPE
                dict incr counts vias
            }
        }
        foreach new $kept {
            lassign $new net nx0 ny0 nx1 ny1
            odb::dbSBox_create [dict get $swires $net] $m8 $nx0 $ny0 $nx1 $ny1 STRIPE
            dict incr counts joins
        }
    }
    puts "power: M8 over the completion macros, [dict get $counts straps] straps, [dict get $counts joins] joins to stacks, [dict get $counts vias] vias to M9"
}
completion_m8_straps
