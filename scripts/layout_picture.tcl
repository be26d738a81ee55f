set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set marks [open $::env(MARKS) w]

proc box_of {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::units} }
}

# flops and clock buffers below each regional gate
proc follow {net region} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        puts $::marks "region $region [box_of $inst]"
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            follow [[$inst findITerm Y] getNet] $region
        } elseif {[regexp {^ICG} $master]} {
            follow [[$inst findITerm GCLK] getNet] $region
        }
    }
}
foreach region {ingress tracker linebuf cpl} {
    set gate [$block findInst u_clock_ctrl.u_gate_$region.u_cell]
    if {$gate eq "NULL"} { error "picture: no regional gate $region" }
    follow [[$gate findITerm GCLK] getNet] $region
}

# macros, and the core_clk trunk from the pin through its buffers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { puts $marks "macro [$inst getName] [box_of $inst]" }
}
puts $marks "trunk [[[$block findBTerm core_clk] getNet] getName]"
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL"} { puts $marks "trunk [$net getName]" }
    }
}
close $marks
