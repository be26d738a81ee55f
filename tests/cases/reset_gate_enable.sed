# the line-buffer gate loses its enable
s/\(u_clock_ctrl\.u_gate_linebuf\.u_cell  *(\.ENA(\)[^)]*)/\11'bx)/
