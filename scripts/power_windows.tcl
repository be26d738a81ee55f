# openroad -exit -no_init scripts/power_windows.tcl; env DEF, SPEF (none: placement estimate), IDLE and LOAD dumps
set limit_pct 15.0
set scope sundowner_amo_tb/dut
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

proc fail {text} {
    puts "power: FAIL, $text"
    exit 1
}

foreach name {DEF IDLE LOAD} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "no readable $name" }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# slow corner, 0.63 V and 100 C, where every target is given
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
}
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeram7_64x256.lib

read_def $::env(DEF)
read_sdc constraints/func.sdc
if {$spef ne ""} {
    if {![file readable $spef]} { fail "cannot read $spef" }
    read_spef $spef
    set parasitics extracted
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# standard-cell power of one window: the total less macros and pads
proc cell_power {window dump} {
    read_vcd -scope $::scope $dump
    set groups [sta::design_power [sta::cmd_scene]]
    if {[llength $groups] != 24} { fail "unexpected power groups [llength $groups]" }
    set total [lindex $groups 3]
    set macro [lindex $groups 19]
    set pad [lindex $groups 23]
    set cells [expr {$total - $macro - $pad}]
    puts [format "power %s: total %.3f mW, macros %.3f mW, cells %.3f mW" $window \
        [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$cells * 1e3}]]
    return $cells
}

set load [cell_power load $::env(LOAD)]
set idle [cell_power idle $::env(IDLE)]
if {$load <= 0.0} { fail "full-load cell power is $load W" }

set share [expr {100.0 * $idle / $load}]
set verdict [expr {$share <= $limit_pct ? "pass" : "FAIL"}]
puts [format "power: %s, idle cell power %.1f%% of full load (%.3f of %.3f mW), limit %.0f%%, %s" $verdict $share \
    [expr {$idle * 1e3}] [expr {$load * 1e3}] $limit_pct $parasitics]
exit [expr {$verdict eq "pass" ? 0 : 1}]
