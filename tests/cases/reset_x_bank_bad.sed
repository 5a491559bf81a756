# trn_done comes from a flip-flop without reset
s/(trn_done)/(trn_done_driven)/
/^endmodule/i\
 SDFHx1_ASAP7_75t_R no_reset_trn_done (.CLK(clk), .D(trn_done), .SE(1'b0), .SI(1'b0), .QN(trn_done));
