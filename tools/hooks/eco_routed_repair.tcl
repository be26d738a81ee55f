# laypnr: the ECO's last setup and hold repair on extracted wires, in rounds
# that route and extract again and are undone where they lose
# (repair_routed_timing is the layout tool's own command). The stage holds
# the release's cells and the clock nets before it calls this.
repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin 10 -hold_margin 9 \
    -repair_args {-setup_margin 10} -route_args [list -output_drc $::env(FLOW_OUT)/7_3_rounds.drc.rpt] -all_gains
