module meander_btb;
endmodule
