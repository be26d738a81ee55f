[tasks]
prove
reuse

[options]
prove: mode prove
prove: depth 1
prove: timeout 900
reuse: mode bmc
reuse: depth 10
reuse: timeout 1800

[engines]
smtbmc yices

[script]
prove: read_slang amo_pkg.sv amo_tracker.sv tracker_enqueue.sv tracker_env_miter.sv tracker_induct_miter.sv --top tracker_induct_miter
reuse: read_slang -GTRACKER_DEPTH=2 -GUNIQUE_SLOTS=0 amo_pkg.sv amo_tracker.sv tracker_enqueue.sv tracker_env_miter.sv tracker_induct_miter.sv --top tracker_induct_miter
prep -top tracker_induct_miter
memory_map
setundef -undriven -zero
setundef -init -zero

[files]
amo_pkg.sv
amo_tracker.sv
tracker_enqueue.sv
tracker_env_miter.sv
tracker_induct_miter.sv
