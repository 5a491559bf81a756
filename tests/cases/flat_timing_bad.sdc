source constraints/meander_btb.func.sdc

# margins far beyond any slack of the layout
set_clock_uncertainty -setup 400 [get_clocks clk]
set_clock_uncertainty -hold 400 [get_clocks clk]

# the clock stops at the first cell behind the clock pin of bank 3, which
# leaves the bank's registers unclocked
set roots {}
foreach pin [get_fanout -from [get_pins u_bank3/clk] -pin_levels 1] {
    if {[get_property $pin direction] eq "input"} {
        lappend roots $pin
    }
}
set_sense -type clock -stop_propagation -clocks [get_clocks clk] $roots
