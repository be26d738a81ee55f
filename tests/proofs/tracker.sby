[tasks]
enqueue
env_enqueue env
env_kind env
env_reuse env

[options]
mode bmc
enqueue: depth 20
enqueue: timeout 600
env_enqueue: depth 6
env_enqueue: timeout 900
env_kind: depth 10
env_kind: timeout 600
env_reuse: depth 9
env_reuse: skip 8
env_reuse: timeout 600

[engines]
~env_reuse: abc bmc3
env_reuse: smtbmc yices

[script]
enqueue: read_slang amo_pkg.sv amo_tracker.sv tracker_enqueue.sv --top amo_tracker --top amo_tracker_mutant
enqueue: miter -equiv -flatten -make_assert amo_tracker amo_tracker_mutant tracker_miter
enqueue: hierarchy -top tracker_miter
enqueue: prep -top tracker_miter
env_enqueue: read_slang amo_pkg.sv amo_tracker.sv tracker_enqueue.sv tracker_env_miter.sv --top tracker_env_miter
# two entries bring a refill from a third waiter within the solver's reach
env_kind: read_slang -GTRACKER_DEPTH=2 amo_pkg.sv amo_tracker.sv tracker_kind.sv tracker_env_miter.sv --top tracker_env_miter
env_reuse: read_slang -GTRACKER_DEPTH=2 -GUNIQUE_SLOTS=0 amo_pkg.sv amo_tracker.sv tracker_enqueue.sv tracker_env_miter.sv --top tracker_env_miter
env: prep -top tracker_env_miter
memory_map
setundef -undriven -zero
setundef -init -zero

[files]
amo_pkg.sv
amo_tracker.sv
tracker_enqueue.sv
tracker_kind.sv
tracker_env_miter.sv
