# Fill, the ECO's final database and netlists, and its extraction
source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners {slow fast}
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl
source $::env(FLOW_ROOT)/flow/sundowner_amo/eco1_lib.tcl

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# every free site filled, taps kept
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# database and netlists first, since extraction drops the router's patches
save_stage 6_final
write_verilog $::env(FLOW_OUT)/6_final.v
write_verilog -include_pwr_gnd $::env(FLOW_OUT)/6_final_power.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/6_final.spef
read_spef $::env(FLOW_OUT)/6_final.spef
report_stage 6_final

# exceptions of the frozen comparison, with their reasons
set channel [open $::env(FLOW_OUT)/frozen_except.txt w]
foreach {file reason} [list removed_cells.txt "release gate swept, its loads moved to the patch's logic" \
        added_cells.txt "register added by the patch, on the nearest leaf of its clock" \
        repair_cells.txt "register added by the patch, on the nearest leaf of its clock"] {
    set input [open $::env(FLOW_OUT)/$file]
    foreach line [split [string trim [read $input]] "\n"] {
        lassign [split $line " "] name master
        if {$file ne "removed_cells.txt" && ![regexp {^(SDF|DFF)} $master]} continue
        puts $channel "$name\t$master\t$reason"
    }
    close $input
}
close $channel
set block [ord::get_db_block]
set added [dict size [read_added [list $::env(FLOW_OUT)/added_cells.txt $::env(FLOW_OUT)/repair_cells.txt]]]
set removed [llength [split [string trim [read [set input [open $::env(FLOW_OUT)/removed_cells.txt]]]] "\n"]]
close $input
puts "eco1: final, $added cells added, $removed removed, [file size $::env(FLOW_OUT)/frozen_except.txt] bytes of frozen exceptions"
