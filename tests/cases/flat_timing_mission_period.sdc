# the top's constraints read at 851 ps, whatever period the session asks for
set asked_period $::env(CLK_PERIOD_PS)
set ::env(CLK_PERIOD_PS) 851
source constraints/meander_btb.func.sdc
set ::env(CLK_PERIOD_PS) $asked_period
