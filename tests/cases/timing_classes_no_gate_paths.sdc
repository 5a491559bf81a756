source constraints/meander_btb.func.sdc

# no path is timed to the enables of the four bank clock gates
set_false_path -to [get_pins u_xbar.gate*/ENA]
