source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/scan.tcl
source $::env(FLOW_ROOT)/flow/sundowner_amo/setup.tcl

read_db $::env(FLOW_OUT)/2_floorplan.odb
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set density 0.62

# first placement, for the scan order
global_placement -density $density
source $::env(FLOW_ROOT)/flow/sundowner_amo/scan.tcl
save_stage 3_1_scan

# placement with timing, then repair
global_placement -timing_driven -density $density
buffer_logic_inputs BUFx4_ASAP7_75t_L {core_clk link_clk ring_clk scan_en}
estimate_parasitics -placement
repair_design -case_ports
report_stage 3_2_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
check_macros

# repair cells join the supply nets too
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
check_constraints 3_place
report_stage 3_place
save_stage 3_place
write_verilog $::env(FLOW_OUT)/3_place.v
