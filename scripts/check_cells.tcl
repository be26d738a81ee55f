# openroad -exit -no_init scripts/check_cells.tcl; env DEF, and EDIT for a test input
set limit_pct 28.0
set platform $::env(FLOW_HOME)/platforms/asap7

if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
    puts "slvt: FAIL, no readable DEF"
    exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }

# standard cells with a function: no macros, taps, fill or decaps
set cells 0
set slvt 0
set other {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } elseif {![string match *_ASAP7_75t_L $name]} {
        dict incr other $name
    }
}
if {$cells == 0} {
    puts "slvt: FAIL, no standard cells in $::env(DEF)"
    exit 1
}
if {[dict size $other]} {
    puts "slvt: FAIL, cells of neither library: [dict keys $other]"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit_pct ? "pass" : "FAIL"}]
puts [format "slvt: %s, %.1f%% of %d cells are SLVT (%d), limit %.0f%%" $verdict $share $cells $slvt $limit_pct]
exit [expr {$verdict eq "pass" ? 0 : 1}]
