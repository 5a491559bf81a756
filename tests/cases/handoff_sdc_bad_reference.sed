# the reference of clk moves to the clock pin of a reset or flush register
/^# generated .* from constraints\/btb_bank\./,$ s/^\(set [a-z]* {-clock clk -reference_pin \){[^}]*}}$/\1{flush_q$_SDFF_PP0_\/CLK}}/
/^# generated .* from constraints\/meander_btb\./,$ s/^\(set [a-z]* {-clock clk -reference_pin \){[^}]*}}$/\1{reset_n$_DFF_P_\/CLK}}/
