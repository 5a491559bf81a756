# the reference of clk moves to a register about 9 ps from the mean arrival
/^# generated .* from constraints\/btb_bank\./,$ s/^\(set [a-z]* {-clock clk -reference_pin \){[^}]*}}$/\1{flush_q$_SDFF_PP0_\/CLK}}/
/^# generated .* from constraints\/meander_btb\./,$ s/^\(set [a-z]* {-clock clk -reference_pin \){[^}]*}}$/\1{reset_n$_DFF_P_\/CLK}}/
