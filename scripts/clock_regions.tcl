# openroad -exit -no_init scripts/clock_regions.tcl; env DEF, SPEF (none: placement estimate), TABLE, NOTE, EDIT for a test input
set insertion_limit 350.0
set skew_limit 80.0
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

proc fail {text} {
    puts "clock_regions: FAIL, $text"
    exit 1
}

if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} { fail "no readable DEF" }
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set note [expr {[info exists ::env(NOTE)] ? $::env(NOTE) : ""}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# slow corner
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
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$spef ne ""} {
    if {![file readable $spef]} { fail "cannot read $spef" }
    read_spef $spef
    set parasitics extracted
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }

# clock sinks by region, through buffers and clock gates
set block [ord::get_db_block]
set sinks {}
proc follow {net group} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
            follow [[$inst findITerm Y] getNet] $group
        } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
            set branch $group
            if {[regexp {^u_clock_ctrl\.u_gate_(ingress|tracker|linebuf|cpl)\.} $name -> region]} {
                if {$group ne "core_clk ungated"} { fail "regional gate $name sits behind $group" }
                set branch "core_clk [string toupper $region]"
            }
            follow [[$inst findITerm GCLK] getNet] $branch
        } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master] && $pin eq "CLK" || [[$inst getMaster] isBlock]} {
            dict set ::sinks "$name/$pin" $group
        } else {
            fail "[lindex $group 0] reaches $name/$pin of $master"
        }
    }
}
follow [[$block findBTerm core_clk] getNet] "core_clk ungated"
follow [[$block findBTerm link_clk] getNet] "link_clk all"

# arrivals of the rising edge at SS with 5% OCV: latest for insertion,
# earliest against the latest for skew, as report_clock_latency counts them
set groups {
    {core_clk INGRESS} {core_clk TRACKER} {core_clk LINEBUF} {core_clk CPL} {core_clk ungated} {core_clk all}
    {link_clk all}
}
foreach group $groups { dict set count $group 0 }
set pins [concat [all_registers -clock core_clk -clock_pins] [all_registers -clock link_clk -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock"]]
set timed {}
foreach pin $pins {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {![dict exists $sinks $name]} { fail "timed clock pin $name is not on the clock network" }
    if {[dict exists $timed $name]} continue
    dict set timed $name 1
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6} {
        fail "no clock arrival at $name"
    }
    set group [dict get $sinks $name]
    foreach key [lsort -unique [list $group "[lindex $group 0] all"]] {
        if {[dict get $count $key] == 0} {
            dict set latest $key $late
            dict set earliest $key $early
        }
        dict incr count $key
        dict set latest $key [expr {max([dict get $latest $key], $late)}]
        dict set earliest $key [expr {min([dict get $earliest $key], $early)}]
    }
}
dict for {name group} $sinks {
    if {![dict exists $timed $name]} { fail "clock pin $name of $group has no arrival" }
}

# table
set table [open $::env(TABLE) w]
puts $table "Clock insertion delay and skew by region, rising edge, SS with 5% OCV, $parasitics[expr {$note ne "" ? ", $note" : ""}]"
puts $table ""
set rule "========= ======== ===== ============ ============ ========"
puts $table $rule
puts $table [format "%-9s %-8s %5s %12s %12s %8s" Clock Region Sinks "Earliest ps" "Latest ps" "Skew ps"]
puts $table $rule
set verdict pass
set figures {}
foreach group $groups {
    lassign $group clock region
    if {[dict get $count $group] == 0} { fail "no sinks in $clock $region" }
    set late [dict get $latest $group]
    set early [dict get $earliest $group]
    set skew [expr {$late - $early}]
    puts $table [format "%-9s %-8s %5d %12.1f %12.1f %8.1f" $clock $region [dict get $count $group] $early $late $skew]
    if {$region eq "all"} {
        lappend figures [format "%s insertion %.0f ps skew %.0f ps" $clock $late $skew]
        if {$late > $insertion_limit || $skew > $skew_limit} { set verdict FAIL }
    }
}
puts $table $rule
close $table

puts [format "clock_regions: %s, %s, limits %.0f and %.0f ps, %s%s" $verdict [join $figures ", "] \
    $insertion_limit $skew_limit $parasitics [expr {$note ne "" ? ", $note" : ""}]]
exit [expr {$verdict eq "pass" ? 0 : 1}]
