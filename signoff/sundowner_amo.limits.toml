# sundowner_amo: limits of the specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power.macro_mw]
fakeram7_64x256 = 2.0
fakeregfile_64x64 = 1.2

# clocks in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# clocks in scan shift, 100 MHz on every clock pin
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["link_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# transaction layer, abutting
[[timing.port]]
name = ["tl_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
load_ff = 3

# fabric mesh stop, across a channel
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
load_ff = 10

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 3

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# throughput of the workload run; the owned-line latency bound is read
# from the design's own events, which this bench can't observe, so the
# project's own latency check holds it
[[goal]]
figure = "bench_owned_cycles_per_request"
max = 2.0

[[goal]]
figure = "bench_same_line_cycles_per_atomic"
max = 1.0

[[goal]]
figure = "bench_cold_rate_pct"
min = 85

# outline from RTL freeze: 53% utilization of the measured area, 2:1,
# bracketed at 52% and 54%
[[goal]]
figure = "die_area_um2"
min = 25120
max = 26090

# the requirements give every target at SS, 0.63 V and 100 C, the static
# drop and the idle power included
[power]
corner = "SS"
