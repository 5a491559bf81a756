module btb_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // requests
  input  logic             lookup_go,
  input  logic             ctl_predictor,
  input  logic [47:2]      lookup_start,
  input  logic [47:2]      lookup_mid,
  output logic [3:0]       lk0_valid,
  output logic [47:7]      lk0_block,
  output logic [2:0]       lk0_offset,
  output logic [3:0]       lk1_valid,
  output logic [47:7]      lk1_block,
  output logic [2:0]       lk1_offset,

  // bank responses; the banks decide the tag match and the type is not
  // used above them, so only the other slot fields are taken
  input  logic [3:0]       rsp0_l1_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][63:0] rsp0_l1_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       rsp0_l2_checked,
  input  logic [3:0]       rsp0_l2_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][63:0] rsp0_l2_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       rsp1_l1_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][63:0] rsp1_l1_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       rsp1_l2_checked,
  input  logic [3:0]       rsp1_l2_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][63:0] rsp1_l2_line,
  /* verilator lint_on UNUSEDSIGNAL */

  // selected responses
  output logic             first_hit0,
  output logic [47:0]      first_slots0,
  output logic             first_hit1,
  output logic [47:0]      first_slots1,
  output logic             second_checked0,
  output logic             second_hit0,
  output logic [47:0]      second_slots0,
  output logic             second_checked1,
  output logic             second_hit1,
  output logic [47:0]      second_slots1,

  // bank control and status
  input  logic             ctl_l2,
  input  logic             flush_start,
  input  logic [3:0]       sts_sweep,
  output logic [3:0]       ctl_flush,
  output logic [3:0]       ctl_l2_enable,
  output logic             sweep_any,
  output logic             flush_active,
  output logic             flush_busy,
  output logic             table_blocked,

  // bank clocks
  input  logic             ready_gate_next,
  input  logic [3:0]       train_active,
  input  logic [3:0]       bank_reset_busy,
  input  logic [3:0]       bank_reset_done,
  output logic [3:0]       bank_clk
);

  // Banks 0 and 2 sit west of the center line, 1 and 3 east of it, so
  // bank bit 1 selects within a side and bank bit 0 selects the side.

  // {valid, offset, region, target_lo} of slot 1, then of slot 0
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [47:0] slots(input logic [63:0] line);
    slots = {line[53:50], line[46:27], line[26:23], line[19:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // fan-out
  logic sent;

  assign sent = lookup_go & ctl_predictor;

  always_comb
    for (int b = 0; b < 4; b++) begin
      lk0_valid[b] = sent & (lookup_start[6:5] == 2'(b));
      lk1_valid[b] = sent & (lookup_mid[6:5] == 2'(b));
    end

  assign lk0_block = lookup_start[47:7];
  assign lk0_offset = lookup_start[4:2];
  assign lk1_block = lookup_mid[47:7];
  assign lk1_offset = lookup_mid[4:2];

  // response selects follow the lookups, one copy for each side and one
  // for the center
  logic [4:1]       sent_delay;
  logic [4:1][1:0]  west_select;
  logic [4:1][1:0]  east_select;
  logic [4:1][1:0]  center_select;

  // Synthesis leaves the select and flush registers on the free clock, so
  // they share a gate. Every term of its enable is a register.
  logic control_enable;
  logic control_clk;

  assign control_enable = ~rst_n | sent | (|sent_delay) | flush_start | flush_active | flush_busy;

  btb_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk)
    if (!rst_n)
      sent_delay <= '0;
    else
      sent_delay <= {sent_delay[3:1], sent};

  always_ff @(posedge control_clk) begin
    if (sent) begin
      west_select[1] <= {lookup_mid[6], lookup_start[6]};
      east_select[1] <= {lookup_mid[6], lookup_start[6]};
      center_select[1] <= {lookup_mid[5], lookup_start[5]};
    end
    for (int k = 1; k < 4; k++)
      if (sent_delay[k]) begin
        west_select[k+1] <= west_select[k];
        east_select[k+1] <= east_select[k];
        center_select[k+1] <= center_select[k];
      end
  end

  // first-level selection, three cycles after the request
  logic        west_first_hit0;
  logic [63:0] west_first_line0;
  logic        east_first_hit0;
  logic [63:0] east_first_line0;
  logic        west_first_hit1;
  logic [63:0] west_first_line1;
  logic        east_first_hit1;
  logic [63:0] east_first_line1;

  assign west_first_hit0 = west_select[3][0] ? rsp0_l1_hit[2] : rsp0_l1_hit[0];
  assign west_first_line0 = west_select[3][0] ? rsp0_l1_line[2] : rsp0_l1_line[0];
  assign east_first_hit0 = east_select[3][0] ? rsp0_l1_hit[3] : rsp0_l1_hit[1];
  assign east_first_line0 = east_select[3][0] ? rsp0_l1_line[3] : rsp0_l1_line[1];
  assign west_first_hit1 = west_select[3][1] ? rsp1_l1_hit[2] : rsp1_l1_hit[0];
  assign west_first_line1 = west_select[3][1] ? rsp1_l1_line[2] : rsp1_l1_line[0];
  assign east_first_hit1 = east_select[3][1] ? rsp1_l1_hit[3] : rsp1_l1_hit[1];
  assign east_first_line1 = east_select[3][1] ? rsp1_l1_line[3] : rsp1_l1_line[1];

  always_ff @(posedge clk)
    if (sent_delay[3]) begin
      first_hit0 <= center_select[3][0] ? east_first_hit0 : west_first_hit0;
      first_slots0 <= slots(center_select[3][0] ? east_first_line0 : west_first_line0);
      first_hit1 <= center_select[3][1] ? east_first_hit1 : west_first_hit1;
      first_slots1 <= slots(center_select[3][1] ? east_first_line1 : west_first_line1);
    end

  // second-level selection, one cycle later
  logic        west_second_checked0;
  logic        west_second_hit0;
  logic [63:0] west_second_line0;
  logic        east_second_checked0;
  logic        east_second_hit0;
  logic [63:0] east_second_line0;
  logic        west_second_checked1;
  logic        west_second_hit1;
  logic [63:0] west_second_line1;
  logic        east_second_checked1;
  logic        east_second_hit1;
  logic [63:0] east_second_line1;

  assign west_second_checked0 = west_select[4][0] ? rsp0_l2_checked[2] : rsp0_l2_checked[0];
  assign west_second_hit0 = west_select[4][0] ? rsp0_l2_hit[2] : rsp0_l2_hit[0];
  assign west_second_line0 = west_select[4][0] ? rsp0_l2_line[2] : rsp0_l2_line[0];
  assign east_second_checked0 = east_select[4][0] ? rsp0_l2_checked[3] : rsp0_l2_checked[1];
  assign east_second_hit0 = east_select[4][0] ? rsp0_l2_hit[3] : rsp0_l2_hit[1];
  assign east_second_line0 = east_select[4][0] ? rsp0_l2_line[3] : rsp0_l2_line[1];
  assign west_second_checked1 = west_select[4][1] ? rsp1_l2_checked[2] : rsp1_l2_checked[0];
  assign west_second_hit1 = west_select[4][1] ? rsp1_l2_hit[2] : rsp1_l2_hit[0];
  assign west_second_line1 = west_select[4][1] ? rsp1_l2_line[2] : rsp1_l2_line[0];
  assign east_second_checked1 = east_select[4][1] ? rsp1_l2_checked[3] : rsp1_l2_checked[1];
  assign east_second_hit1 = east_select[4][1] ? rsp1_l2_hit[3] : rsp1_l2_hit[1];
  assign east_second_line1 = east_select[4][1] ? rsp1_l2_line[3] : rsp1_l2_line[1];

  always_ff @(posedge clk)
    if (sent_delay[4]) begin
      second_checked0 <= center_select[4][0] ? east_second_checked0 : west_second_checked0;
      second_hit0 <= center_select[4][0] ? east_second_hit0 : west_second_hit0;
      second_slots0 <= slots(center_select[4][0] ? east_second_line0 : west_second_line0);
      second_checked1 <= center_select[4][1] ? east_second_checked1 : west_second_checked1;
      second_hit1 <= center_select[4][1] ? east_second_hit1 : west_second_hit1;
      second_slots1 <= slots(center_select[4][1] ? east_second_line1 : west_second_line1);
    end

  // bank control registers
  logic [3:0] sweep;

  always_ff @(posedge control_clk)
    if (!rst_n) begin
      ctl_flush <= 4'd0;
      flush_active <= 1'b0;
    end else begin
      ctl_flush <= {4{flush_start}};
      flush_active <= flush_start;
    end

  always_ff @(posedge clk)
    ctl_l2_enable <= {4{ctl_l2}};

  // A bank reads as sweeping while its own reset register is low, so that
  // its status is known before the bank leaves reset.
  always_ff @(posedge clk)
    sweep <= ~bank_reset_done | sts_sweep;

  assign sweep_any = |sweep;

  // Flush busy waits for the sweeps to start before it looks for their
  // end, because a bank raises its status three edges after the flush.
  logic [2:0] flush_wait;

  always_ff @(posedge clk)
    if (!rst_n)
      flush_wait <= 3'd0;
    else if (flush_start)
      flush_wait <= 3'd7;
    else if (flush_wait != 3'd0)
      flush_wait <= flush_wait - 3'd1;

  always_ff @(posedge control_clk)
    if (!rst_n)
      flush_busy <= 1'b0;
    else if (flush_start)
      flush_busy <= 1'b1;
    else if (flush_wait == 3'd0 && !sweep_any)
      flush_busy <= 1'b0;

  assign table_blocked = flush_busy | sweep_any;

  // bank clock gates
  localparam logic [3:0] HOLD = 4'd12;

  logic [3:0]      activity;
  logic [3:0][3:0] hold_count;
  logic [3:0]      gate_enable;

  // A bank keeps its clock for a while after its last request, so that
  // deferred reads, fills and the clearing of its response registers end.
  // The early term: one register for each bank's gate, beside it, on the
  // free clock. Each holds a sent lookup in the cycle in which it is sent,
  // so that the lookup finds every bank clocked at the next edge, one edge
  // before the enable registers could.
  logic [3:0] ready_gate;

  always_ff @(posedge clk)
    ready_gate <= {4{ready_gate_next}};

  // A deferred read waits in its bank while the second level is disabled,
  // and is made once it is enabled again. The top cannot see the deferred
  // register, so setting the second-level bit opens every gate for the
  // hold time: high in the cycle after the banks' copy of the bit rises.
  logic [3:0] l2_rise;

  always_ff @(posedge clk)
    l2_rise <= {4{ctl_l2}} & ~ctl_l2_enable;

  always_comb
    for (int b = 0; b < 4; b++)
      activity[b] = ready_gate[b] | bank_reset_busy[b] | sweep[b] | flush_start | flush_active
                  | flush_busy | train_active[b] | l2_rise[b];

  // The counts change only under activity or while a gate is still
  // open, since a count is not zero without its gate enable.
  logic hold_clk;

  btb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((|activity) | (|gate_enable)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    for (int b = 0; b < 4; b++) begin
      if (activity[b])
        hold_count[b] <= HOLD;
      else if (hold_count[b] != 4'd0)
        hold_count[b] <= hold_count[b] - 4'd1;
      gate_enable[b] <= activity[b] | (hold_count[b] != 4'd0);
    end

  // The early term opens the gates for the first lookup after a stall, a
  // redirect or the enabling of the predictor, one cycle before the enable
  // registers can.
  for (genvar b = 0; b < 4; b++) begin : gate
    btb_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[b] | ready_gate[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );
  end

endmodule
