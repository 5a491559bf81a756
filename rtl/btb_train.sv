module btb_train (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         trn_valid,
  input  logic [111:0] trn_data,
  output logic         trn_ready,

  input  logic         ctl_train,
  input  logic         sweep_any,
  input  logic         flush_busy,
  input  logic         flush_start,
  input  logic         flush_active,

  output logic         region_request,
  output logic [7:0]   region_pointer,
  output logic [33:0]  region_upper,
  input  logic         region_done,

  output logic [3:0]   bank_valid,
  output logic [1:0]   bank_op,
  output logic [47:2]  bank_pc,
  output logic [2:0]   bank_type,
  output logic [7:0]   bank_region,
  output logic [11:0]  bank_target_lo,
  input  logic [3:0]   bank_done,

  output logic [3:0]   train_busy,
  output logic [3:0]   train_active,

  output logic         ev_trained,
  output logic         ev_train_dropped,
  output logic         ev_hint_mispredict,
  output logic         ev_hint_zbt,
  output logic         ev_hint_l1,
  output logic         ev_hint_l2
);

  logic         control_clk;

  // pin registers
  logic         ready;
  logic         accept;
  logic         request_valid;
  logic [111:0] request;

  assign trn_ready = ready & rst_n;
  assign accept = trn_valid & trn_ready;

  always_ff @(posedge clk)
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= accept;

  always_ff @(posedge clk)
    if (accept)
      request <= trn_data;

  // field decode
  logic [47:2] request_pc;
  logic [47:2] request_target;
  logic [2:0]  request_type;
  logic [1:0]  request_op;
  logic [3:0]  request_hints;
  logic [10:0] request_reserved;
  logic [7:0]  request_pointer;
  logic        request_drop;
  logic        request_counted;
  logic        request_keep;

  assign request_pc = request[45:0];
  assign request_target = request[91:46];
  assign request_type = request[94:92];
  assign request_op = request[96:95];
  assign request_hints = request[100:97];
  assign request_reserved = request[111:101];

  assign request_pointer = request_target[21:14] ^ request_target[29:22] ^ request_target[37:30]
                         ^ request_target[45:38] ^ {6'd0, request_target[47:46]};

  assign request_drop = request_op[1] | (|request_reserved) | ~ctl_train;

  // Every accepted request is counted: in the hints when it is not dropped
  // at acceptance, otherwise in the drop count. A flush keeps the request in
  // the pin register out of the queue, not out of the counts.
  assign request_counted = request_valid & ~request_drop;
  assign request_keep = request_counted & ~flush_active;

  always_ff @(posedge control_clk)
    if (!rst_n) begin
      ev_train_dropped <= 1'b0;
      ev_hint_mispredict <= 1'b0;
      ev_hint_zbt <= 1'b0;
      ev_hint_l1 <= 1'b0;
      ev_hint_l2 <= 1'b0;
    end else begin
      ev_train_dropped <= request_valid & request_drop;
      ev_hint_mispredict <= request_counted & request_hints[0];
      ev_hint_zbt <= request_counted & request_hints[1];
      ev_hint_l1 <= request_counted & request_hints[2];
      ev_hint_l2 <= request_counted & request_hints[3];
    end

  // queue of two, entry 0 at the head
  logic [1:0]       queue_valid;
  logic [1:0]       queue_remove;
  logic [1:0]       queue_region_ready;
  logic [1:0][47:2] queue_pc;
  logic [1:0][2:0]  queue_type;
  logic [1:0][7:0]  queue_pointer;
  logic [1:0][47:2] queue_target;

  logic       head_ready;
  logic [1:0] head_bank;
  logic       send;
  logic [3:0] in_flight;

  assign head_ready = queue_valid[0] & (queue_remove[0] | queue_region_ready[0]);
  assign head_bank = queue_pc[0][6:5];
  assign send = head_ready & ~in_flight[head_bank] & ~flush_start & ~flush_active;

  // the request moves to the first free entry left after this cycle's send
  logic push0;
  logic push1;
  logic shift;

  assign shift = send & queue_valid[1];
  assign push0 = request_keep & (~queue_valid[0] | (send & ~queue_valid[1]));
  assign push1 = request_keep & ~push0;

  always_ff @(posedge control_clk)
    if (!rst_n || flush_active)
      queue_valid <= 2'b00;
    else begin
      queue_valid[0] <= (queue_valid[0] & ~send) | queue_valid[1] | push0;
      queue_valid[1] <= (queue_valid[1] & ~send) | push1;
    end

  always_ff @(posedge control_clk)
    if (!rst_n || flush_active)
      queue_region_ready <= 2'b00;
    else begin
      if (shift)
        queue_region_ready[0] <= queue_region_ready[1];
      else if (push0)
        queue_region_ready[0] <= 1'b0;
      else if (region_done)
        queue_region_ready[0] <= 1'b1;
      if (push1)
        queue_region_ready[1] <= 1'b0;
    end

  // Synthesis keeps the push and shift enables as multiplexers on the free
  // clock, so the entries get a gate whose enable holds only registers. A
  // push needs a request in the pin register and a shift a second entry.
  logic queue_clk;

  btb_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (request_valid | queue_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (shift) begin
      queue_remove[0] <= queue_remove[1];
      queue_pc[0] <= queue_pc[1];
      queue_type[0] <= queue_type[1];
      queue_pointer[0] <= queue_pointer[1];
      queue_target[0] <= queue_target[1];
    end else if (push0) begin
      queue_remove[0] <= request_op[0];
      queue_pc[0] <= request_pc;
      queue_type[0] <= request_type;
      queue_pointer[0] <= request_pointer;
      queue_target[0] <= request_target;
    end
    if (push1) begin
      queue_remove[1] <= request_op[0];
      queue_pc[1] <= request_pc;
      queue_type[1] <= request_type;
      queue_pointer[1] <= request_pointer;
      queue_target[1] <= request_target;
    end
  end

  // region step of an update at the head
  assign region_request = queue_valid[0] & ~queue_remove[0] & ~queue_region_ready[0];
  assign region_pointer = queue_pointer[0];
  assign region_upper = queue_target[0][47:14];

  // Ready is registered, so it leaves room for a request accepted in the
  // cycle in which it falls. The pin register and the queue hold two.
  logic [1:0] held_next;

  assign held_next = {1'b0, queue_valid[0] & ~send} + {1'b0, queue_valid[1]} + {1'b0, request_keep} + {1'b0, ready};

  always_ff @(posedge clk)
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= (held_next <= 2'd1) & ~sweep_any & ~flush_busy & ~flush_start & ~flush_active;

  // one training in flight per bank, released by its done pulse
  logic [3:0] done;
  logic [3:0] send_bank;

  always_ff @(posedge clk)
    done <= bank_done;

  assign send_bank = {4{send}} & (4'd1 << head_bank);

  always_ff @(posedge control_clk)
    if (!rst_n || flush_active)
      in_flight <= 4'd0;
    else
      in_flight <= (in_flight & ~done) | send_bank;

  always_ff @(posedge control_clk)
    if (!rst_n)
      bank_valid <= 4'd0;
    else
      bank_valid <= send_bank;

  // a send needs a head entry, so the head's valid bit gates the request
  logic send_clk;

  btb_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (queue_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk)
    if (send) begin
      bank_op <= {1'b0, queue_remove[0]};
      bank_pc <= queue_pc[0];
      bank_type <= queue_type[0];
      bank_region <= queue_pointer[0];
      bank_target_lo <= queue_target[0][13:2];
    end

  always_ff @(posedge control_clk)
    if (!rst_n)
      ev_trained <= 1'b0;
    else
      ev_trained <= send;

  // valid bits and events
  logic control_enable;

  assign control_enable = ~rst_n | flush_active | request_valid | (|queue_valid) | region_done
                        | (|in_flight) | (|bank_valid) | ev_trained | ev_train_dropped
                        | ev_hint_mispredict | ev_hint_zbt | ev_hint_l1 | ev_hint_l2;

  btb_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign train_busy = in_flight;

  always_comb
    for (int b = 0; b < 4; b++)
      train_active[b] = in_flight[b] | (queue_valid[0] & (head_bank == 2'(b)));

endmodule
