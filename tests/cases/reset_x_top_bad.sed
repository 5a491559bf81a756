# win_chk2_valid and ahb_hresp come from flip-flops without reset
s/(win_chk2_valid)/(win_chk2_valid_driven)/
s/(ahb_hresp)/(ahb_hresp_driven)/
/^endmodule/i\
 SDFHx1_ASAP7_75t_R no_reset_win_chk2_valid (.CLK(clk), .D(win_chk2_valid), .SE(1'b0), .SI(1'b0), .QN(win_chk2_valid));\
 SDFHx1_ASAP7_75t_R no_reset_ahb_hresp (.CLK(ahb_clk), .D(ahb_hresp), .SE(1'b0), .SI(1'b0), .QN(ahb_hresp));
