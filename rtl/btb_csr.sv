module btb_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ctl_predictor,
  output logic        ctl_predictor_next,
  output logic        ctl_zbt,
  output logic        ctl_l2,
  output logic        ctl_train,
  output logic        flush_start,
  input  logic        sts_sweep,
  input  logic        sts_flush_busy,
  input  logic [3:0]  sts_train_busy,
  input  logic        ev_window,
  input  logic        ev_zbt_hit,
  input  logic [1:0]  ev_agreed,
  input  logic        ev_redirect_l1,
  input  logic        ev_redirect_l2,
  input  logic        ev_trained,
  input  logic        ev_train_dropped,
  input  logic        ev_region_write,
  input  logic        ev_hint_mispredict,
  input  logic        ev_hint_zbt,
  input  logic        ev_hint_l1,
  input  logic        ev_hint_l2
);

  // counters sit at their register numbers, offsets 0x010 to 0x03c
  localparam int FIRST = 4;
  localparam int LAST = 15;

  logic                       req_seen;
  logic                       access;
  logic                       write;
  logic [3:0]                 register;
  logic [3:0]                 ctrl;
  logic                       ctrl_write;
  logic                       flush_write;
  logic [LAST:FIRST][1:0]     increment;
  logic [LAST:FIRST]          load;
  logic [LAST:FIRST]          count_enable;
  logic [LAST:FIRST][31:0]    count_next;
  logic [LAST:FIRST][31:0]    count;
  logic                       count_clk;
  logic [31:0]                read_data;

  // The assertion judges from the first edge of the first reset on, since a
  // simulation may start from any state. Nothing else reads this flag.
  logic checked = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checked <= 1'b1;

  // request from the AHB side
  btb_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // Address, direction and write data are held while the request is high,
  // so they are used only in the one cycle after it is seen. A core reset
  // drops ack while the AHB side may still be taking ack_rdata, so no
  // access is made in reset.
  assign access = req_seen & ~ack & rst_n;
  assign write = access & req_write;
  assign register = req_addr[5:2];

  always_ff @(posedge clk)
    if (!rst_n)
      ack <= 1'b0;
    else
      ack <= req_seen;

  // enables
  assign ctrl_write = write & (register == 4'd0);

  always_ff @(posedge clk)
    if (!rst_n)
      ctrl <= 4'hf;
    else if (ctrl_write)
      ctrl <= req_wdata[3:0];

  assign ctl_predictor = ctrl[0];
  // the predictor bit that the next edge loads, for the early term of the
  // bank clock gates
  assign ctl_predictor_next = ~rst_n | (ctrl_write ? req_wdata[0] : ctrl[0]);
  assign ctl_zbt = ctrl[1];
  assign ctl_l2 = ctrl[2];
  assign ctl_train = ctrl[3];

  // flush
  assign flush_write = write & (register == 4'd1) & req_wdata[0] & ~sts_flush_busy;

  always_ff @(posedge clk)
    if (!rst_n)
      flush_start <= 1'b0;
    else
      flush_start <= flush_write;

  // Edge F samples flush_start. It is the fourth edge from the first that
  // samples the request high and the first after the acknowledge rises,
  // which bounds F against the completion of the write.
  assert property (@(posedge clk) disable iff (!checked) flush_start |-> $past(req, 3) && !$past(req, 4) && $rose(ack))
    else $error("flush edge F outside its bound against the FLUSH write");

  // event counters
  assign increment[4] = {1'b0, ev_window};
  assign increment[5] = {1'b0, ev_zbt_hit};
  assign increment[6] = ev_agreed;
  assign increment[7] = {1'b0, ev_redirect_l1};
  assign increment[8] = {1'b0, ev_redirect_l2};
  assign increment[9] = {1'b0, ev_trained};
  assign increment[10] = {1'b0, ev_train_dropped};
  assign increment[11] = {1'b0, ev_region_write};
  assign increment[12] = {1'b0, ev_hint_mispredict};
  assign increment[13] = {1'b0, ev_hint_zbt};
  assign increment[14] = {1'b0, ev_hint_l1};
  assign increment[15] = {1'b0, ev_hint_l2};

  // A write loads its counter and drops the events of that cycle.
  always_comb
    for (int i = FIRST; i <= LAST; i++) begin
      load[i] = write & (register == 4'(i));
      count_enable[i] = load[i] | (increment[i] != 2'd0);
      count_next[i] = load[i] ? req_wdata : count[i] + 32'(increment[i]);
    end

  // Synthesis leaves the counters' enables as multiplexers on the free
  // clock, so the counters get a gate of their own. Every term of its
  // enable is a register.
  btb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (~rst_n | access | (|increment)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk)
    for (int i = FIRST; i <= LAST; i++)
      if (!rst_n)
        count[i] <= 32'd0;
      else if (count_enable[i])
        count[i] <= count_next[i];

  // read data
  always_comb begin
    read_data = 32'd0;
    if (register >= 4'(FIRST))
      read_data = count[register];
    else if (register == 4'd0)
      read_data[3:0] = ctrl;
    else if (register == 4'd1)
      read_data[0] = sts_flush_busy;
    else
      read_data[5:0] = {sts_train_busy, sts_flush_busy, sts_sweep};
  end

  always_ff @(posedge clk)
    if (access)
      ack_rdata <= read_data;

endmodule
