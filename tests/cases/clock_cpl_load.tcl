# 60 fF more on the CPL gate's output slows that region alone
set_load 60 [get_nets -of_objects [get_pins u_clock_ctrl.u_gate_cpl.u_cell/GCLK]]
