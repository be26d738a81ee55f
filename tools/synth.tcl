# gatesyn script: gatesyn tools/synth.tcl TOP DEPTH OUTDIR SDC FILES..
lassign $argv top depth outdir sdc
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count 8

# slow corner, low and super-low threshold, macros last
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120} {
        read_liberty $nldm/asap7sc7p5t_[string map [list % $vt] $group].lib.gz
    }
}
read_liberty $nldm/fakeregfile_64x64.lib
read_liberty $nldm/fakeram7_64x256.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# DFFHQx4 has no scan twin, and scan cells are put in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_SL}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top -parameter TRACKER_DEPTH=$depth {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $outdir/stages
write_netlist -flat $outdir/$top.v
report_cell_usage -flat
report_design_area
report_checks -path_count 5 -group_path_count 2
report_wns
report_tns
