set design sundowner_amo
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count 8

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# Placement is timed at the slow corner alone. From the clock tree on, a stage
# sets corners to slow and fast before this file, for hold repair.
if {![info exists corners]} { set corners slow }
set corner_files {slow SS fast FF typical TT}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set suffix [dict get $corner_files $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT} {
        read_liberty {*}$option $nldm/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$option [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib.gz] 0]
        }
    }

    # the macros have a typical view only, derated in the constraints
    read_liberty {*}$option $nldm/fakeregfile_64x64.lib
    read_liberty {*}$option $nldm/fakeram7_64x256.lib
}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL* DFF*_SL SDF*_SL}

# floorplan targets
set utilization 0.53
set aspect 2.0
set core_width 224.10
set core_height 110.97
set core_margin 1.08
set south_keepout 8.0
set macro_halo 2.0
set signal_layers M1-M7
# The router draws signals from M2 up and reaches M1 pins only by vias: an
# M1 jog through a cell pin widens the metal over the pin's V0, which the
# rules forbid (V0 as wide as its M1). Placement and the tree stage keep
# counting M1 in their estimates, as they did when the tree was balanced.
set route_layers M2-M7
