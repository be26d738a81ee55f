# core_clk trunk: from the pin at mid-south up to a hub level with the
# regional gates, then one branch to each gate and one to the ungated flops
set block [ord::get_db_block]
set trunk_cell BUFx12f_ASAP7_75t_L
set root_cell BUFx24_ASAP7_75t_L
set repeater_cell BUFx16f_ASAP7_75t_L
set repeater_step 60.0
set trunk_clearance [expr {$macro_halo + 1.0}]
set gates {
    ingress u_clock_ctrl.u_gate_ingress.u_cell
    tracker u_clock_ctrl.u_gate_tracker.u_cell
    linebuf u_clock_ctrl.u_gate_linebuf.u_cell
    cpl u_clock_ctrl.u_gate_cpl.u_cell
}

set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_x [port_x core_clk]

# other clock gates on the pin, those of the control registers, get a
# branch of their own too
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in [dict values $gates]} continue
    dict set gates [regsub -all {\W+} [regsub {\.u_cell$} [$inst getName] ""] _] [$inst getName]
}
set gate_y {}
dict for {region name} $gates {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} { error "clock: no gate $name" }
    lappend gate_y [lindex [inst_pin_location $gate] 1]
}
set hub_y [expr {[tcl::mathop::+ {*}$gate_y] / [llength $gate_y]}]
lassign [clear_of_macros $port_x $hub_y $trunk_clearance] hub_x hub_y

# sinks of the port net move to the branches
set port_loads [lmap iterm [$port_net getITerms] { set iterm }]

# root at the pin, and the spine
set spine [clock_buffer clock_trunk_root $root_cell $port_net $port_x [expr {$core_y0 + $south_keepout / 2}] $trunk_clearance]
set trunk_nets [list $spine]
set trunk_insts [list clock_trunk_root]
if {$hub_y - $core_y0 > $repeater_step} {
    set spine [clock_buffer clock_trunk_spine $repeater_cell $spine $port_x [expr {($core_y0 + $hub_y) / 2}] $trunk_clearance]
    lappend trunk_nets $spine
    lappend trunk_insts clock_trunk_spine
}

# a branch to each gate, along a straight line, with repeaters
set offset -4.0
dict for {region name} $gates {
    set gate [$block findInst $name]
    lassign [inst_pin_location $gate] gate_x gate_y
    set start_x [expr {$hub_x + $offset}]
    set offset [expr {$offset + 2.0}]
    set net [clock_buffer clock_trunk_$region $trunk_cell $spine $start_x $hub_y $trunk_clearance]
    lappend trunk_nets $net
    lappend trunk_insts clock_trunk_$region
    set length [expr {abs($gate_x - $start_x) + abs($gate_y - $hub_y)}]
    set stops [expr {int($length / $repeater_step)}]
    for {set stop 1} {$stop <= $stops} {incr stop} {
        set share [expr {double($stop) / ($stops + 1)}]
        set x [expr {$start_x + $share * ($gate_x - $start_x)}]
        set y [expr {$hub_y + $share * ($gate_y - $hub_y)}]
        set net [clock_buffer clock_trunk_${region}_$stop $repeater_cell $net $x $y $trunk_clearance]
        lappend trunk_nets $net
        lappend trunk_insts clock_trunk_${region}_$stop
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "clock: branch %s, %.1f um, %d repeaters" $region $length $stops]
}

# the ungated flops: synchronizers, enable and wake flops, control shadows
set free_net [clock_buffer clock_trunk_free $trunk_cell $spine [expr {$hub_x + $offset}] $hub_y $trunk_clearance]
lappend trunk_insts clock_trunk_free
set free 0
foreach iterm $port_loads {
    if {[[$iterm getInst] getName] in [dict values $gates]} continue
    $iterm disconnect
    $iterm connect $free_net
    incr free
}
puts "clock: $free ungated core_clk sinks on [$free_net getName]"
set free_net [$free_net getName]
set trunk_nets [lmap net $trunk_nets { $net getName }]
