set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# units in colours, by the regions of the plan
set colour 0
foreach units {
    {u_link_rx u_link_tx}
    {u_completion u_cpl_queue}
    {u_dispatch u_ingress_queue}
    {u_tracker u_issue u_alu}
    {u_line_buffer u_fabric}
    {u_ring}
} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach unit $units {
            if {[string first $unit. $name] == 0} { gui::highlight_inst $name $colour; break }
        }
    }
    incr colour
}
# cells and macros, without wires or the grid; a routed design shows its
# signal wires too
if {[info exists ::env(WIRES)] && $::env(WIRES)} {
    save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
} else {
    save_image -resolution 0.2 -display_option {Layers/* false} -display_option {Nets/* false} $::env(IMAGE)
}
