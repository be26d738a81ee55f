[tasks]
enqueue

[options]
mode bmc
depth 20
timeout 600

[engines]
abc bmc3

[script]
read_slang amo_pkg.sv amo_tracker.sv tracker_enqueue.sv --top amo_tracker --top amo_tracker_mutant
miter -equiv -flatten -make_assert amo_tracker amo_tracker_mutant tracker_miter
hierarchy -top tracker_miter
prep -top tracker_miter
memory_map
setundef -undriven -zero
setundef -init -zero

[files]
amo_pkg.sv
amo_tracker.sv
tracker_enqueue.sv
