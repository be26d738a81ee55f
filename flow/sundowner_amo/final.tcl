source $::env(FLOW_ROOT)/flow/lib/flow.tcl
set corners {slow fast}
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl

read_db $::env(FLOW_OUT)/6_1_eco.odb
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

# database and netlist first, since extraction drops the router's patches
save_stage 6_final
write_verilog $::env(FLOW_OUT)/6_final.v
write_verilog -include_pwr_gnd $::env(FLOW_OUT)/6_final_power.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/6_final.spef
read_spef $::env(FLOW_OUT)/6_final.spef
report_stage 6_final
report_clock_latency
