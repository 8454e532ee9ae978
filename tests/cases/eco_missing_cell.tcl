add_cell {u_fetch_port/eco_1} AND2x2_ASAP7_75t_R
connect {u_fetch_port/eco_1} A pin {u_fetch_port/_missing_} Y
