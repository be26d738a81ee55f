# functional mode, in ps and fF

# core_clk, fabric pll
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# link_clk, cxl link pll
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan held off
set_case_analysis 0 [get_ports scan_en]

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

# scan ports by clock, as the layout stitched them, on the budget of that
# clock's interface
source constraints/scan_chains.tcl
foreach clock {core_clk link_clk ring_clk} {
    set scan_inputs($clock) [get_ports [lmap chain $scan_chains($clock) { string cat scan_in\[$chain\] }]]
    set scan_outputs($clock) [get_ports [lmap chain $scan_chains($clock) { string cat scan_out\[$chain\] }]]
}

# transaction layer, abutting, and the link chains, on link_clk
set link_outside [at_mean_arrival link_clk]
set tl_inputs [concat [get_ports {tl_req_valid tl_req_hdr[*] tl_req_be[*] tl_req_data[*] tl_cpl_credit}] $scan_inputs(link_clk)]
set tl_outputs [concat [get_ports {tl_req_credit tl_cpl_valid tl_cpl_hdr[*] tl_cpl_data[*] tl_ready}] $scan_outputs(link_clk)]
set_input_delay {*}$link_outside -max 400 $tl_inputs
set_input_delay {*}$link_outside -min 0 $tl_inputs
set_output_delay {*}$link_outside -max 400 $tl_outputs
set_output_delay {*}$link_outside -min 0 $tl_outputs

# fabric mesh stop, across a channel, and the core chains, on core_clk
set core_outside [at_mean_arrival core_clk]
set fab_inputs [concat [get_ports {fab_own_ready fab_fill_valid fab_fill_id[*] fab_fill_half fab_fill_data[*] fab_wb_ready fab_snp_valid fab_snp_addr[*] fab_snp_op[*]}] $scan_inputs(core_clk)]
set fab_outputs [concat [get_ports {fab_own_valid fab_own_addr[*] fab_own_id[*] fab_own_op[*] fab_fill_ready fab_wb_valid fab_wb_addr[*] fab_wb_kind[*] fab_wb_half fab_wb_data[*] fab_snp_ready}] $scan_outputs(core_clk)]
set_input_delay {*}$core_outside -max 600 $fab_inputs
set_input_delay {*}$core_outside -min 0 $fab_inputs
set_output_delay {*}$core_outside -max 600 $fab_outputs
set_output_delay {*}$core_outside -min 0 $fab_outputs

# register ring and its chains, on ring_clk
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [concat [get_ports {ring_in_valid ring_in_data[*]}] $scan_inputs(ring_clk)]
set ring_outputs [concat [get_ports {ring_out_valid ring_out_data[*]}] $scan_outputs(ring_clk)]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# The station address is a strap that changes only while ring_rst_n and
# core_rst_n are both low, because the ring station uses it and the completion
# unit writes it into every completion header in the core domain. It takes the
# ring budget, and its paths into the core domain are bounded to that budget
# and one core period, with no hold check.
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_station[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_station[*]}]
set_max_delay 6250 -ignore_clock_latency -from [get_ports {ring_station[*]}]
set_false_path -hold -from [get_ports {ring_station[*]}]

# Resets are asserted asynchronously and released through a synchronizer in
# each domain, so the pins are bounded to a period of their clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Queue pointers cross between link_clk and core_clk in Gray code, so each
# crossing is bounded to the faster period to keep the code's one-bit step.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# Register copies and counters cross between the ring and the other domains
# through synchronized handshakes, bounded to the faster period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks link_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks ring_clk]
