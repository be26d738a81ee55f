set design sundowner_amo
set mode $::env(MODE)
set views $::env(VIEWS)
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "$views/${design}_$mode.sdc"}]
set tolerance 1.0

proc fail {text} {
    puts "views_readback: FAIL, $::mode netlist, $text"
    exit 1
}

# kit cells at the slow corner, then the block from its views alone
set corners slow
source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl
set_thread_count $::env(THREADS)
foreach file [list $views/$design.v $views/${design}_slow.spef $sdc $::env(CHECK_DIR)/routed_$mode.txt] {
    if {![file readable $file]} { fail "no $file" }
}
if {[catch {read_verilog $views/$design.v} message]} { fail "the netlist does not read: $message" }
if {[catch {link_design $design} message]} { fail "the netlist does not link: $message" }
if {[catch {read_spef $views/${design}_slow.spef} message]} { fail "the SPEF does not read: $message" }
if {[catch {read_sdc $sdc} message]} { fail "the SDC does not read: $message" }

# slack against the routed database's under the same constraints
set channel [open $::env(CHECK_DIR)/routed_$mode.txt]
set routed [string trim [read $channel]]
close $channel
set worst 0.0
foreach {kind delay} {setup max hold min} {
    set view_slack [worst_slack $delay]
    set routed_slack [dict get $routed $kind]
    if {![string is double -strict $view_slack] || abs($view_slack) > 1e6} { fail "no $kind slack from the views" }
    set difference [expr {$view_slack - $routed_slack}]
    set worst [expr {max($worst, abs($difference))}]
    puts [format "views_readback: %s netlist %s slack at the slow corner, views %.1f ps, routed database %.1f ps, difference %+.1f ps" \
        $mode $kind $view_slack $routed_slack $difference]
}
if {$worst > $tolerance} { fail [format "the views time %.1f ps away from the routed database" $worst] }
puts "views_readback: pass, $mode netlist, netlist, SPEF and SDC read alone and timed as the routed database"
