# scan shift mode, in ps and fF

# every clock pin at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Shift holds scan_en at 1, which also opens the regional clock gates, and
# keeps every reset inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n link_rst_n ring_rst_n}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 10 [get_ports {fab_own_valid fab_own_addr[*] fab_own_id[*] fab_own_op[*] fab_fill_ready fab_wb_valid fab_wb_addr[*] fab_wb_kind[*] fab_wb_half fab_wb_data[*] fab_snp_ready}]

source /opt/signoff/sdc.tcl

# scan ports by clock, as the layout stitched them
source constraints/scan_chains.tcl
foreach clock {core_clk link_clk ring_clk} {
    set scan_inputs($clock) [get_ports [lmap chain $scan_chains($clock) { string cat scan_in\[$chain\] }]]
    set scan_outputs($clock) [get_ports [lmap chain $scan_chains($clock) { string cat scan_out\[$chain\] }]]
}

# core_clk: fabric ports and its scan chains
set core_outside [at_mean_arrival core_clk]
set core_inputs [concat $scan_inputs(core_clk) [get_ports {fab_own_ready fab_fill_valid fab_fill_id[*] fab_fill_half fab_fill_data[*] fab_wb_ready fab_snp_valid fab_snp_addr[*] fab_snp_op[*]}]]
set core_outputs [concat $scan_outputs(core_clk) [get_ports {fab_own_valid fab_own_addr[*] fab_own_id[*] fab_own_op[*] fab_fill_ready fab_wb_valid fab_wb_addr[*] fab_wb_kind[*] fab_wb_half fab_wb_data[*] fab_snp_ready}]]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# link_clk: transaction layer ports and its scan chains
set link_outside [at_mean_arrival link_clk]
set link_inputs [concat $scan_inputs(link_clk) [get_ports {tl_req_valid tl_req_hdr[*] tl_req_be[*] tl_req_data[*] tl_cpl_credit}]]
set link_outputs [concat $scan_outputs(link_clk) [get_ports {tl_req_credit tl_cpl_valid tl_cpl_hdr[*] tl_cpl_data[*] tl_ready}]]
set_input_delay {*}$link_outside -max 4000 $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs
set_output_delay {*}$link_outside -max 4000 $link_outputs
set_output_delay {*}$link_outside -min 0 $link_outputs

# ring_clk: ring ports and its scan chains
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [concat $scan_inputs(ring_clk) [get_ports {ring_in_valid ring_in_data[*]}]]
set ring_outputs [concat $scan_outputs(ring_clk) [get_ports {ring_out_valid ring_out_data[*]}]]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# The station address is a strap that holds through shift.
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_station[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_station[*]}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {ring_station[*]}]
set_false_path -hold -from [get_ports {ring_station[*]}]

# Chains never mix clocks, so paths between the clocks are functional
# crossings, bounded as in the functional mode but to the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks link_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks ring_clk]
