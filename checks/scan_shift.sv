`timescale 1ns/1ps

module scan_shift_driver #(parameter int CHAINS = 16) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int longest;
  int flush;
  int shifts;
  logic stimulus [CHAINS][$];
  logic response [CHAINS][$];

  // zeros, a walking one at a place of its own in every chain, an
  // alternating run and the chain's own number
  function automatic logic pattern(int chain, int shift);
    int step;
    step = shift - flush;
    if (step < 0)
      return 1'b0;
    if (step == chain)
      return 1'b1;
    if (step >= 24 && step < 56)
      return step % 2 == 0;
    if (step >= 56 && step < 72)
      return (chain >> ((step - 56) % 5)) & 1;
    return 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("longest=%d", longest))
      $fatal(1, "scan shift: no +longest");
    flush = longest + 16;
    shifts = flush + 72 + longest + 8;
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    // The input of shift t is applied before rising edge t, and its output
    // is sampled before that edge, while the clock is low and the lockup
    // latches are open. A chain of n flip-flops thus shows the input of
    // shift t at shift t + n.
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, shift);
        stimulus[chain].push_back(scan_in[chain]);
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++)
        response[chain].push_back(scan_out[chain]);
      #2 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // one character a shift and chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("IN %0d ", chain);
      for (int shift = 0; shift < shifts; shift++)
        $write("%b", stimulus[chain][shift]);
      $write("\nOUT %0d ", chain);
      for (int shift = 0; shift < shifts; shift++)
        $write("%b", response[chain][shift]);
      $write("\n");
    end
    $display("SHIFT DONE %0d shifts of %0d chains", shifts, CHAINS);
    $finish;
  end

endmodule

module scan_shift_btb_bank;

  logic        clk;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  scan_shift_driver #(.CHAINS(16)) driver (.*);

  // Functional inputs are held low and the reset is off, so that no clock
  // gate is held open by the reset instead of by scan_en.
  btb_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .lk0_valid(1'b0),
    .lk0_block('0),
    .lk0_offset('0),
    .lk1_valid(1'b0),
    .lk1_block('0),
    .lk1_offset('0),
    .trn_valid(1'b0),
    .trn_op('0),
    .trn_pc('0),
    .trn_type('0),
    .trn_region('0),
    .trn_target_lo('0),
    .trn_done(),
    .rsp0_l1_hit(),
    .rsp0_l1_line(),
    .rsp0_l2_checked(),
    .rsp0_l2_hit(),
    .rsp0_l2_line(),
    .rsp1_l1_hit(),
    .rsp1_l1_line(),
    .rsp1_l2_checked(),
    .rsp1_l2_hit(),
    .rsp1_l2_line(),
    .ctl_flush(1'b0),
    .ctl_l2_enable(1'b0),
    .sts_sweep(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

module scan_shift_meander_btb;

  logic        clk;
  logic        scan_en;
  logic [16:0] scan_in;
  wire  [16:0] scan_out;

  scan_shift_driver #(.CHAINS(17)) driver (.*);

  // Both clocks run at 10 ns in shift, and no chain crosses between them.
  // Functional inputs are quiet and the resets are off.
  meander_btb dut (
    .clk(clk),
    .rst_n(1'b1),
    .fe_ready(1'b0),
    .fe_redirect_valid(1'b0),
    .fe_redirect_pc('0),
    .win_valid(),
    .win_pc(),
    .win_a_end(),
    .win_mid_pc(),
    .win_b_end(),
    .win_next_pc(),
    .win_zbt_hit(),
    .win_id(),
    .win_chk1_valid(),
    .win_chk1_id(),
    .win_chk1_redirect(),
    .win_chk1_block(),
    .win_chk2_valid(),
    .win_chk2_id(),
    .win_chk2_redirect(),
    .win_chk2_block(),
    .trn_valid(1'b0),
    .trn_data('0),
    .trn_ready(),
    .ahb_clk(clk),
    .ahb_rst_n(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
