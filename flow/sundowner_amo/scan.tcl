# 24 chains shared among the clocks by their flop counts, none over 500 flops
set chain_count 24
set scan_max_length 500

set flop_counts {core_clk 0 link_clk 0 ring_clk 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_root [pin_net $inst CLK]]
    if {![dict exists $flop_counts $clock]} { error "scan: flop [$inst getName] on clock '$clock'" }
    dict incr flop_counts $clock
}
set total [tcl::mathop::+ {*}[dict values $flop_counts]]

# each clock first gets enough chains to stay under the length limit, then
# the rest go one at a time to the clock furthest below its share
set shares {}
set given 0
dict for {clock count} $flop_counts {
    dict set shares $clock [expr {max(1, ($count + $scan_max_length - 1) / $scan_max_length)}]
    incr given [dict get $shares $clock]
}
while {$given < $chain_count} {
    set best ""
    dict for {clock count} $flop_counts {
        set lack [expr {double($count) * $chain_count / $total - [dict get $shares $clock]}]
        if {$best eq "" || $lack > $best_lack} { set best $clock; set best_lack $lack }
    }
    dict incr shares $best
    incr given
}
if {$given != $chain_count} { error "scan: $given chains needed, over $chain_count, for flop counts $flop_counts" }

# link chains at the west end, ring chains beside the ring pins, core chains elsewhere
set link_count [dict get $shares link_clk]
set ring_count [dict get $shares ring_clk]
set allocation [dict create link_clk {} ring_clk {} core_clk {}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain < $link_count} {
        dict lappend allocation link_clk $chain
    } elseif {$chain >= 12 - $ring_count && $chain < 12} {
        dict lappend allocation ring_clk $chain
    } else {
        dict lappend allocation core_clk $chain
    }
}
dict for {clock chains} $allocation {
    puts "scan: $clock [dict get $flop_counts $clock] flops on chains $chains"
}
scan_stitch $allocation $scan_max_length $::env(FLOW_OUT)/scan_chains.rpt
write_scan_allocation $allocation $::env(FLOW_OUT)/scan_chains.tcl
