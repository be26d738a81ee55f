set_false_path -to [get_pins {u_tracker.no_such_register$_DFF_P_/D}]
