`timescale 1ns / 1ps

module meander_btb_tb;

  import btb_model_pkg::*;
  import btb_program_pkg::*;

  localparam bit [11:0] A_CTRL = 12'h000;
  localparam bit [11:0] A_FLUSH = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_COUNTERS = 12'h010;
  localparam bit [11:0] A_WINDOWS = 12'h010;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam realtime AHB_HALF_NS = 0.625;

  // events short of the wrap at which the ahb run loads each counter
  localparam int WRAP_SHORT_BY [COUNTERS] = '{16, 16, 16, 4, 2, 8, 2, 2, 4, 4, 4, 4};

  // ports

  bit           clk;
  logic         rst_n;
  logic         fe_ready;
  logic         fe_redirect_valid;
  logic [45:0]  fe_redirect_pc;
  logic         win_valid;
  logic [45:0]  win_pc;
  logic [2:0]   win_a_end;
  logic [45:0]  win_mid_pc;
  logic [2:0]   win_b_end;
  logic [45:0]  win_next_pc;
  logic         win_zbt_hit;
  logic [2:0]   win_id;
  logic         win_chk1_valid;
  logic [2:0]   win_chk1_id;
  logic         win_chk1_redirect;
  logic         win_chk1_block;
  logic         win_chk2_valid;
  logic [2:0]   win_chk2_id;
  logic         win_chk2_redirect;
  logic         win_chk2_block;
  logic         trn_valid;
  logic [111:0] trn_data;
  logic         trn_ready;
  bit           ahb_clk;
  logic         ahb_rst_n;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  meander_btb dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fe_ready          (fe_ready),
    .fe_redirect_valid (fe_redirect_valid),
    .fe_redirect_pc    (fe_redirect_pc),
    .win_valid         (win_valid),
    .win_pc            (win_pc),
    .win_a_end         (win_a_end),
    .win_mid_pc        (win_mid_pc),
    .win_b_end         (win_b_end),
    .win_next_pc       (win_next_pc),
    .win_zbt_hit       (win_zbt_hit),
    .win_id            (win_id),
    .win_chk1_valid    (win_chk1_valid),
    .win_chk1_id       (win_chk1_id),
    .win_chk1_redirect (win_chk1_redirect),
    .win_chk1_block    (win_chk1_block),
    .win_chk2_valid    (win_chk2_valid),
    .win_chk2_id       (win_chk2_id),
    .win_chk2_redirect (win_chk2_redirect),
    .win_chk2_block    (win_chk2_block),
    .trn_valid         (trn_valid),
    .trn_data          (trn_data),
    .trn_ready         (trn_ready),
    .ahb_clk           (ahb_clk),
    .ahb_rst_n         (ahb_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // a single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  btb_model   model;
  btb_program code;
  string      test;
  int         seed;
  int         failures;

  // clocks: clk from +period_ns, ahb_clk at 1.25 ns with a phase that is
  // not a multiple of the core period

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.851;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    ahb_clk = 1'b0;
    #0.314;
    forever begin
      #(AHB_HALF_NS);
      ahb_clk = ~ahb_clk;
    end
  end

  // failures

  function automatic void fail(string text);
    failures++;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, model.cycle, text);
    if (failures >= 8) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic print_coverage();
    string names [$];
    int    total [string];
    foreach (model.coverage[n])
      total[n] = model.coverage[n];
    for (int b = 0; b < BANKS; b++)
      foreach (model.bank[b].coverage[n])
        total[n] = (total.exists(n) ? total[n] : 0) + model.bank[b].coverage[n];
    foreach (total[n])
      $display("case %s %0d", n, total[n]);
  endtask

  task automatic finish_run();
    if ($test$plusargs("cases"))
      print_coverage();
    if (failures == 0 && model.errors.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // core stimulus: set by the test after a rising edge, applied at the
  // falling edge, sampled at the next rising edge

  bit         stim_rst_n;
  bit         stim_fe_ready;
  bit         stim_fe_redirect;
  pc_t        stim_fe_pc;
  bit         stim_trn_valid;
  bit [111:0] stim_trn_data;
  bit         stim_trn_racy;
  bit         stim_random;
  bit         judge;
  bit         trn_accepted;
  int         last_accept;

  // port statistics
  int         transfer_cycle [8];
  int         transfer_bank [8];
  int         round_trip_count [2][4];
  int         round_trip_wrong [2][4];
  int         round_trip_seen [2][4];
  int         windows_seen;
  bit         trace;
  int         cycles_counted;
  bit         counting;

  function automatic void round_trip(int level, bit [2:0] id);
    int trip;
    int b;
    trip = model.cycle - transfer_cycle[id] - 2;
    b = transfer_bank[id];
    round_trip_count[level][b]++;
    round_trip_seen[level][b] = trip;
    if (trip != (level == 0 ? 4 : 5)) begin
      round_trip_wrong[level][b]++;
      fail($sformatf("window id %0d of bank %0d reported on win_chk%0d after %0d cycles", id, b, level + 1, trip + 2));
    end
  endfunction

  function automatic bit trn_ready_expected_low();
    if (model.in_reset)
      return 1'b1;
    return model.cycle >= model.reset_release && model.cycle <= model.reset_release + RESET_SWEEP_START + 124;
  endfunction

  int flush_low_first;
  int flush_low_last;
  int ready_due;

  // port history for the flush edge checks, by cycle
  localparam int HISTORY = 256;

  realtime clk_edge_ns [HISTORY];
  bit      history_valid [HISTORY];
  bit      history_hit [HISTORY];
  bit      history_redirect [HISTORY];

  always @(posedge clk)
    if (model != null)
      clk_edge_ns[model.cycle % HISTORY] = $realtime;

  always @(negedge clk) begin
    observed_t o;
    bit        fire;

    o.win_valid = win_valid === 1'b1;
    o.win_pc = win_pc;
    o.win_a_end = win_a_end;
    o.win_mid_pc = win_mid_pc;
    o.win_b_end = win_b_end;
    o.win_next_pc = win_next_pc;
    o.win_zbt_hit = win_zbt_hit === 1'b1;
    o.win_id = win_id;
    o.chk_valid[0] = win_chk1_valid === 1'b1;
    o.chk_id[0] = win_chk1_id;
    o.chk_redirect[0] = win_chk1_redirect === 1'b1;
    o.chk_block[0] = win_chk1_block === 1'b1;
    o.chk_valid[1] = win_chk2_valid === 1'b1;
    o.chk_id[1] = win_chk2_id;
    o.chk_redirect[1] = win_chk2_redirect === 1'b1;
    o.chk_block[1] = win_chk2_block === 1'b1;

    if (judge && model.judged) begin
      if ($isunknown({win_valid, win_chk1_valid, win_chk2_valid, trn_ready}))
        fail("unknown value on win_valid, a check valid or trn_ready");
      if (win_valid === 1'b1 && $isunknown({win_pc, win_a_end, win_mid_pc, win_b_end, win_next_pc, win_zbt_hit, win_id}))
        fail("unknown value on a transferred window");
      if (win_chk1_valid === 1'b1 && $isunknown({win_chk1_id, win_chk1_redirect, win_chk1_block}))
        fail("unknown value on win_chk1");
      if (win_chk2_valid === 1'b1 && $isunknown({win_chk2_id, win_chk2_redirect, win_chk2_block}))
        fail("unknown value on win_chk2");
      if (trn_ready === 1'b1 && trn_ready_expected_low())
        fail("trn_ready high in reset or during the sweep after reset");
      if (trn_ready === 1'b1 && model.cycle >= flush_low_first && model.cycle <= flush_low_last)
        fail("trn_ready high during the sweep after a flush");
      if (trn_ready !== 1'b1 && model.cycle >= ready_due && model.cycle > last_accept + TRAIN_SETTLE &&
          !model.in_reset && !model.flush_pending && model.cycle > model.sweep_end + 32)
        fail("trn_ready low with no training in flight and no sweep");
    end
    model.check(o, judge);

    if (trace && (o.win_valid || o.chk_valid[0] || o.chk_valid[1]))
      $display("trace %0d win %0d id %0d pc %h a %0d mid %h b %0d next %h zbt %0d | chk1 %0d id %0d r %0d b %0d | chk2 %0d id %0d r %0d b %0d",
               model.cycle, o.win_valid, o.win_id, o.win_pc, o.win_a_end, o.win_mid_pc, o.win_b_end, o.win_next_pc,
               o.win_zbt_hit, o.chk_valid[0], o.chk_id[0], o.chk_redirect[0], o.chk_block[0], o.chk_valid[1],
               o.chk_id[1], o.chk_redirect[1], o.chk_block[1]);
    history_valid[model.cycle % HISTORY] = o.win_valid;
    history_hit[model.cycle % HISTORY] = o.win_valid && o.win_zbt_hit;
    history_redirect[model.cycle % HISTORY] = (o.chk_valid[0] && o.chk_redirect[0]) || (o.chk_valid[1] && o.chk_redirect[1]);
    if (judge && model.judged) begin
      if (o.win_valid) begin
        transfer_cycle[o.win_id] = model.cycle;
        transfer_bank[o.win_id] = bank_of(o.win_pc);
        if (counting)
          windows_seen++;
      end
      if (o.chk_valid[0])
        round_trip(0, o.chk_id[0]);
      if (o.chk_valid[1])
        round_trip(1, o.chk_id[1]);
      if (counting)
        cycles_counted++;
    end

    if (stim_random) begin
      rst_n = 1'b1;
      fe_ready = $urandom_range(1, 0);
      fe_redirect_valid = $urandom_range(1, 0);
      fe_redirect_pc = {$urandom, $urandom};
      trn_valid = $urandom_range(1, 0);
      trn_data = {$urandom, $urandom, $urandom, $urandom};
      fire = 1'b0;
    end else begin
      rst_n = stim_rst_n;
      fe_ready = stim_fe_ready;
      fe_redirect_valid = stim_fe_redirect;
      fe_redirect_pc = stim_fe_pc;
      trn_valid = stim_trn_valid;
      trn_data = stim_trn_data;
      fire = stim_trn_valid && trn_ready === 1'b1;
    end
    model.advance(rst_n, fe_ready, fe_redirect_valid, fe_redirect_pc, fire, trn_data, stim_trn_racy);
    trn_accepted = fire;
    if (fire)
      last_accept = model.cycle;
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  end

  // AHB master: one transfer at a time, driven at the falling edge

  typedef enum int {AHB_IDLE, AHB_DATA, AHB_ERROR_SECOND} ahb_state_t;

  ahb_state_t  ahb_state;
  realtime     ahb_address_ns;
  realtime     ahb_complete_ns;
  bit          ahb_random;
  bit          ahb_judge;
  bit          ahb_request;
  bit          ahb_done;
  bit          ahb_req_write;
  bit [11:0]   ahb_req_address;
  bit [2:0]    ahb_req_size;
  bit [31:0]   ahb_req_wdata;
  bit [31:0]   ahb_rdata;
  int          ahb_resp;
  int          ahb_waits;
  logic        ahb_reset_register;

  always @(posedge ahb_clk)
    ahb_reset_register <= ahb_rst_n;

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_haddr = '0;
  endtask

  // the master drives at the falling edge, so the edge that ends a phase
  // comes half a period later
  task automatic ahb_complete(int resp);
    ahb_complete_ns = $realtime + AHB_HALF_NS;
    ahb_resp = resp;
    ahb_rdata = ahb_hrdata;
    ahb_state = AHB_IDLE;
    ahb_request = 1'b0;
    ahb_done = 1'b1;
  endtask

  always @(negedge ahb_clk) begin
    if (ahb_random) begin
      ahb_hsel = $urandom_range(1, 0);
      ahb_htrans = $urandom_range(3, 0);
      ahb_hwrite = $urandom_range(1, 0);
      ahb_hsize = $urandom_range(7, 0);
      ahb_haddr = $urandom;
      ahb_hwdata = $urandom;
    end else if (ahb_reset_register !== 1'b1) begin
      if (ahb_judge && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("ahb_hreadyout low or ahb_hresp high while the AHB side is in reset");
      if (ahb_state != AHB_IDLE)
        ahb_complete(ABORTED);
      ahb_drive_idle();
    end else begin
      case (ahb_state)
        AHB_IDLE: begin
          if (ahb_judge && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
            fail("idle AHB slave without a zero-wait OKAY response");
          if (ahb_request && !ahb_done) begin
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_hwrite = ahb_req_write;
            ahb_hsize = ahb_req_size;
            ahb_haddr = ahb_req_address;
            ahb_state = AHB_DATA;
            ahb_address_ns = $realtime + AHB_HALF_NS;
            ahb_waits = 0;
          end else
            ahb_drive_idle();
        end
        AHB_DATA: begin
          ahb_drive_idle();
          ahb_hwdata = ahb_req_wdata;
          if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0)
            ahb_state = AHB_ERROR_SECOND;
          else if (ahb_hreadyout === 1'b1) begin
            if (ahb_hresp !== 1'b0)
              fail("ERROR response without its first cycle");
            ahb_complete(OKAY);
          end else if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b0)
            fail("unknown AHB response during wait states");
          ahb_waits++;
          if (ahb_waits > 400) begin
            fail("AHB transfer never completes");
            ahb_complete(ABORTED);
          end
        end
        AHB_ERROR_SECOND: begin
          if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1)
            fail("ERROR response is not two cycles long");
          ahb_complete(ERROR);
        end
      endcase
    end
  end

  task automatic ahb_access(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] data,
                            output bit [31:0] rdata, output int resp);
    ahb_req_write = write;
    ahb_req_address = address;
    ahb_req_size = size;
    ahb_req_wdata = data;
    ahb_done = 1'b0;
    ahb_request = 1'b1;
    wait (ahb_done);
    rdata = ahb_rdata;
    resp = ahb_resp;
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] rdata, output int resp);
    ahb_access(1'b0, address, 3'b010, 32'd0, rdata, resp);
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, output int resp);
    bit [31:0] unused;
    ahb_access(1'b1, address, 3'b010, data, unused, resp);
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] value, string name);
    bit [31:0] data;
    int        resp;
    ahb_read(address, data, resp);
    if (resp != OKAY)
      fail($sformatf("read of %s ended with response %0d", name, resp));
    else if (data !== value)
      fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic expect_write(bit [11:0] address, bit [31:0] value, string name);
    int resp;
    ahb_write(address, value, resp);
    if (resp != OKAY)
      fail($sformatf("write of %s ended with response %0d", name, resp));
  endtask

  task automatic set_ctrl(bit [3:0] value);
    expect_write(A_CTRL, {28'd0, value}, "CTRL");
    model.ctrl_write(value);
  endtask

  function automatic string counter_name(int c);
    counter_t k;
    k = counter_t'(c);
    return k.name();
  endfunction

  // counters read while nothing counts
  task automatic check_counter(counter_t c);
    bit [31:0] data;
    int        resp;
    ahb_read(A_COUNTERS + 12'(4 * int'(c)), data, resp);
    if (resp != OKAY)
      fail($sformatf("read of %s ended with response %0d", c.name(), resp));
    else if (!model.counter_match(c, data))
      fail($sformatf("%s reads %0d, expected %0d to %0d", c.name(), data, model.low[c], model.high[c]));
  endtask

  task automatic check_counters();
    for (int c = 0; c < COUNTERS; c++)
      check_counter(counter_t'(c));
  endtask

  // a counter read while the stream runs lies between the counts at its
  // start and at its end
  task automatic check_counter_running(counter_t c);
    bit [31:0] data;
    int        resp;
    longint    low;
    low = model.low[c];
    ahb_read(A_COUNTERS + 12'(4 * int'(c)), data, resp);
    if (resp != OKAY)
      fail($sformatf("read of %s ended with response %0d", c.name(), resp));
    else if (!counter_within(data, low, model.high[c]))
      fail($sformatf("%s reads %0d while counting, expected %0d to %0d", c.name(), data, low[31:0], model.high[c][31:0]));
  endtask

  // A counter write loads at the clk edge before F, the edge that the same
  // write to FLUSH would have (see follow_flush_edge). A clk edge at the
  // same instant as the ahb_clk edge that starts the count leaves the load
  // edge open by one cycle.
  task automatic follow_load_edge(output int load_edge, output bit unsure);
    realtime request_ns;
    wait (ahb_state == AHB_DATA);
    @(posedge ahb_clk);
    @(posedge ahb_clk);
    request_ns = $realtime;
    unsure = clk_edge_ns[model.cycle % HISTORY] == request_ns;
    if (!unsure) begin
      @(posedge clk);
      unsure = $realtime == request_ns;
    end
    load_edge = model.cycle + 2;
  endtask

  // a counter write, while the stream runs or not
  task automatic load_counter(counter_t c, bit [31:0] value);
    int resp;
    int load_edge;
    bit unsure;
    while ($realtime < ahb_complete_ns + 8.0 * AHB_HALF_NS)
      tick();
    fork
      ahb_write(A_COUNTERS + 12'(4 * int'(c)), value, resp);
      follow_load_edge(load_edge, unsure);
    join
    if (resp != OKAY)
      fail($sformatf("write of %s ended with response %0d", c.name(), resp));
    else
      model.counter_load(c, value, load_edge, unsure);
  endtask

  // every counter a few events short of the wrap
  task automatic load_near_wrap(int short_by [COUNTERS]);
    for (int c = 0; c < COUNTERS; c++)
      load_counter(counter_t'(c), 32'(-short_by[c]));
  endtask

  task automatic require_wrap();
    for (int c = 0; c < COUNTERS; c++)
      if (model.low[c] < 64'h1_0000_0000)
        fail($sformatf("%s has not passed its wrap (%0d events short)", counter_name(c), 64'h1_0000_0000 - model.low[c]));
  endtask

  // core sequences

  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
  endtask

  task automatic redirect_to(pc_t pc);
    stim_fe_redirect = 1'b1;
    stim_fe_pc = pc;
    tick();
    stim_fe_redirect = 1'b0;
  endtask

  task automatic send_training(bit [111:0] data, bit racy = 1'b0);
    int waited;
    stim_trn_valid = 1'b1;
    stim_trn_data = data;
    stim_trn_racy = racy;
    waited = 0;
    // a core reset drops the request
    do begin
      tick();
      waited++;
      if (model.in_reset)
        break;
      if (waited > 2000) begin
        fail("training request never accepted");
        break;
      end
    end while (!trn_accepted);
    stim_trn_valid = 1'b0;
    stim_trn_racy = 1'b0;
  endtask

  // stop the stream, let everything in flight report and every fill land
  task automatic quiesce();
    stim_fe_ready = 1'b0;
    tick(14);
  endtask

  task automatic settle();
    tick(TRAIN_SETTLE + 8);
    model.settle_all();
  endtask

  task automatic train_branches(branch_t list [$], bit [3:0] hints = 4'd0);
    quiesce();
    foreach (list[i])
      send_training(training_request(list[i].pc, list[i].target, list[i].kind, 2'd0, hints));
    settle();
  endtask

  task automatic train_program();
    train_branches(code.branches);
  endtask

  task automatic train_one(pc_t pc, pc_t target, bit [1:0] op);
    quiesce();
    send_training(training_request(pc, target, 3'd1, op, 4'd0));
    settle();
  endtask

  task automatic run(int cycles);
    stim_fe_ready = 1'b1;
    tick(cycles);
  endtask

  // random fetch stalls and redirects into the program
  task automatic wander(int cycles, int stall_percent, int redirect_percent);
    for (int i = 0; i < cycles; i++) begin
      stim_fe_ready = $urandom_range(99, 0) >= stall_percent;
      if ($urandom_range(99, 0) < redirect_percent) begin
        stim_fe_redirect = 1'b1;
        stim_fe_pc = code.entries[$urandom_range(code.entries.size() - 1, 0)];
      end else
        stim_fe_redirect = 1'b0;
      tick();
    end
    stim_fe_redirect = 1'b0;
  endtask

  // power-up from a random state: random pins with both resets high, then
  // both resets
  task automatic power_up();
    stim_random = 1'b1;
    ahb_random = 1'b1;
    ahb_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    tick(pick(20, 60));
    stim_random = 1'b0;
    stim_rst_n = 1'b0;
    stim_fe_ready = 1'b0;
    stim_fe_redirect = 1'b0;
    stim_trn_valid = 1'b0;
    @(negedge ahb_clk);
    ahb_random = 1'b0;
    ahb_rst_n = 1'b0;
    ahb_drive_idle();
    tick(3);
    judge = 1'b1;
    repeat (18) @(negedge ahb_clk);
    ahb_judge = 1'b1;
    ahb_rst_n = 1'b1;
    tick(4);
    stim_rst_n = 1'b1;
    tick(1);
  endtask

  task automatic core_reset(int length);
    stim_rst_n = 1'b0;
    stim_trn_valid = 1'b0;
    tick(length);
    stim_rst_n = 1'b1;
    tick(1);
  endtask

  task automatic ahb_reset(int length);
    @(negedge ahb_clk);
    ahb_rst_n = 1'b0;
    repeat (length) @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
  endtask

  task automatic wait_sweep();
    while (model.cycle <= model.sweep_end + 8)
      tick();
  endtask

  task automatic require(string name, int minimum = 1);
    if (model.covered(name) < minimum)
      fail($sformatf("case not reached: %s (%0d times, %0d wanted)", name, model.covered(name), minimum));
  endtask

  // programs

  task automatic new_program(int regions);
    code = new();
    for (int r = 0; r < regions; r++) begin
      bit [33:0] region;
      region = {10'h1f5, 8'(pick(0, 255)), 16'(pick(0, 65535))};
      code.regions.push_back(region);
    end
  endtask

  // common test steps

  function automatic pc_t with_offset(pc_t pc, int offset);
    pc_t result;
    result = pc;
    result[2:0] = offset[2:0];
    return result;
  endfunction

  // a branch in an unused block whose target lies in a region the program
  // already uses, so its training writes no region entry
  function automatic branch_t spare_branch(int bank);
    branch_t b;
    b.pc = with_offset(code.free_block(bank), pick(0, 7));
    code.use_block(b.pc);
    b.target = code.branches[pick(0, code.branches.size() - 1)].target;
    b.target[11:0] = 12'(pick(0, 4095));
    b.kind = pick(0, 4);
    return b;
  endfunction

  task automatic visit(pc_t pc, int cycles = 40);
    redirect_to(pc);
    run(cycles);
    quiesce();
  endtask

  // one window, transferred in the second cycle after the redirect
  task automatic single_window(pc_t pc);
    stim_fe_ready = 1'b0;
    redirect_to(pc);
    stim_fe_ready = 1'b1;
    tick();
    stim_fe_ready = 1'b0;
  endtask

  task automatic start_program(int windows, int regions);
    new_program(regions);
    code.loop(windows, 1'b0);
    wait_sweep();
    train_program();
    redirect_to(code.entries[0]);
  endtask

  // flush by the control port; F lies between the two model calls

  int      flush_edge;
  bit      flush_steady;
  realtime flush_gap_min;
  realtime flush_gap_max;
  int      flush_offsets [int];

  // Edge F is the fourth rising edge of clk after the rising edge of
  // ahb_clk that follows the address phase. A clk edge at the same instant
  // as that ahb_clk edge leaves F open by one cycle, and F is then not
  // given to the model.
  task automatic follow_flush_edge();
    realtime request_ns;
    flush_edge = -1;
    wait (ahb_state == AHB_DATA);
    @(posedge ahb_clk);
    @(posedge ahb_clk);
    request_ns = $realtime;
    if (clk_edge_ns[model.cycle % HISTORY] == request_ns)
      return;
    @(posedge clk);
    if ($realtime == request_ns)
      return;
    repeat (2) @(posedge clk);
    flush_edge = model.cycle + 1;
    model.flush_edge(flush_edge);
  endtask

  // F against the completion of the write and against the windows that
  // hit the table around it. A window loaded at edge t looked the table up
  // in cycle t - 1, so a hit shows that t <= F. In a stream that hits on
  // every window the first miss is loaded at edge F + 1.
  task automatic check_flush_edge();
    realtime gap;
    int      first_miss;
    if (flush_edge < 0)
      return;
    gap = ahb_complete_ns - clk_edge_ns[flush_edge % HISTORY];
    if (gap < flush_gap_min)
      flush_gap_min = gap;
    if (gap > flush_gap_max)
      flush_gap_max = gap;
    if (gap <= 6.0 * AHB_HALF_NS - period_ns || gap > 8.0 * AHB_HALF_NS - period_ns + 0.001)
      fail($sformatf("flush edge F at %0.3f ns, %0.3f ns before the write completes", clk_edge_ns[flush_edge % HISTORY], gap));
    first_miss = -1;
    for (int t = flush_edge - 12; t < model.cycle; t++)
      if (history_valid[t % HISTORY] && history_valid[(t - 1) % HISTORY]) begin
        if (history_hit[t % HISTORY] && t > flush_edge)
          fail($sformatf("window transferred in cycle %0d hit the table after flush edge F at %0d", t, flush_edge));
        if (!history_hit[t % HISTORY] && first_miss < 0)
          first_miss = t;
      end
    if (flush_steady && first_miss != flush_edge + 1)
      fail($sformatf("first window to miss the table after a flush in cycle %0d, flush edge F at %0d", first_miss, flush_edge));
    // offset of F from each zero-bubble write, made at the edge after its
    // redirect is reported
    for (int r = flush_edge - 8; r < flush_edge; r++)
      if (history_redirect[r % HISTORY])
        flush_offsets[flush_edge - (r + 1)] = flush_offsets.exists(flush_edge - (r + 1)) ? flush_offsets[flush_edge - (r + 1)] + 1 : 1;
    if (trace)
      $display("trace flush edge %0d, %0.3f ns before the write completes, first miss %0d", flush_edge, gap, first_miss);
  endtask

  task automatic flush(output int completed);
    int resp;
    bit exact;
    // the acknowledge of the last access is low again before the write
    // starts, so that its request rises after the address phase
    while ($realtime < ahb_complete_ns + 8.0 * AHB_HALF_NS)
      tick();
    exact = !model.in_reset && model.cycle > model.sweep_end + 4;
    flush_edge = -1;
    model.flush_begin();
    fork
      ahb_write(A_FLUSH, 32'd1, resp);
      if (exact)
        follow_flush_edge();
    join
    model.flush_end();
    completed = model.cycle;
    if (trace)
      $display("trace flush from %0d to %0d", model.flush_first, model.cycle);
    if (resp != OKAY)
      fail($sformatf("write of FLUSH ended with response %0d", resp));
    else
      check_flush_edge();
    flush_low_first = model.cycle + 3;
    flush_low_last = model.flush_first + L2_SETS - 2;
    model.loose_until = model.cycle;
  endtask

  task automatic print_round_trips();
    for (int level = 0; level < 2; level++)
      for (int b = 0; b < 4; b++) begin
        if (round_trip_count[level][b] == 0)
          fail($sformatf("no window with block A in bank %0d was reported on win_chk%0d", b, level + 1));
        $display("FIGURE %s_round_trip_bank%0d %0d", level == 0 ? "l1" : "l2", b,
                 round_trip_wrong[level][b] == 0 ? round_trip_seen[level][b] : -1);
      end
  endtask

  // a window with block A in every bank decided by each level: a new line
  // misses the first level, and a second visit at another entry offset
  // finds it there
  task automatic probe_banks();
    for (int b = 0; b < 4; b++) begin
      pc_t pc;
      pc = code.free_block(b);
      code.use_block(pc);
      train_one(with_offset(pc, 5), code.entries[0], 2'd0);
      visit(with_offset(pc, 0), 20);
      visit(with_offset(pc, 1), 20);
    end
  endtask

  // sustained workload, then idle

  task automatic test_workload();
    int  span;
    int  idle;
    real rate;
    power_up();
    ready_due = 0;
    start_program(6, 2);
    run(400);
    redirect_to(code.entries[0]);
    run(200);

    span = 2400;
    idle = 1200;
    counting = 1'b1;
    $display("FIGURE full_start_ns %0.3f", $realtime);
    fork
      run(span);
      begin
        for (int i = 0; i < span / 20 - 2; i++) begin
          branch_t b;
          b = spare_branch(-1);
          send_training(training_request(b.pc, b.target, b.kind, 2'd0, 4'(pick(0, 15))));
          tick(19);
        end
      end
      begin
        tick(300);
        check_counter_running(CNT_WINDOWS);
        tick(300);
        check_counter_running(CNT_AGREED);
        tick(300);
        check_counter_running(CNT_ZBT_HITS);
      end
    join
    counting = 1'b0;
    $display("FIGURE full_end_ns %0.3f", $realtime);
    rate = 2.0 * windows_seen / cycles_counted;
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    if (rate < 1.999)
      fail($sformatf("sustained rate %0.3f lookups a cycle, 2.0 expected", rate));

    stim_fe_ready = 1'b0;
    tick(24);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    tick(idle);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    check_counters();
    if (model.high[CNT_REGION_WRITES] != model.low[CNT_REGION_WRITES])
      fail("region writes not fixed by the workload");
    probe_banks();
    if (model.high[CNT_ZBT_HITS] * 10 < model.high[CNT_WINDOWS] * 9)
      fail("fewer than 90% of the windows came from the zero-bubble table");
    require("chk1_agree", 100);
    require("chk2_redirect_a");
    require("region_kept", 50);
    print_round_trips();
    $display("FIGURE cycles %0d", model.cycle);
  endtask

  // checks: random programs, changed between passes

  task automatic change_program(int changes);
    branch_t list [$];
    for (int i = 0; i < changes; i++) begin
      branch_t b;
      int      k;
      k = pick(0, code.branches.size() - 1);
      b = code.branches[k];
      case (pick(0, 3))
        0: begin
          // moved within its block, same target
          list.push_back(b);
          b.pc[2:0] = pick(0, 7);
          code.branches[k] = b;
          list.push_back(b);
          list[list.size() - 2].kind = 3'd7;
        end
        1: begin
          b.target = code.entries[pick(0, code.entries.size() - 1)];
          code.branches[k] = b;
          list.push_back(b);
        end
        2: begin
          b.kind = 3'd7;
          list.push_back(b);
        end
        default: begin
          b = code.branches[k];
          b.pc[2:0] = pick(0, 7);
          b.target = code.entries[pick(0, code.entries.size() - 1)];
          code.branches.push_back(b);
          list.push_back(b);
        end
      endcase
    end
    quiesce();
    foreach (list[i])
      send_training(training_request(list[i].pc, list[i].target, list[i].kind == 3'd7 ? 3'd0 : list[i].kind,
                                     list[i].kind == 3'd7 ? 2'd1 : 2'd0, 4'd0));
    settle();
  endtask

  function automatic pc_t fresh_block(int bank);
    pc_t pc;
    pc = code.free_block(bank);
    code.use_block(pc);
    return pc;
  endfunction

  // a region that no other program region shares a pointer with
  function automatic bit [33:0] own_region();
    bit [33:0] d;
    bit        clash;
    do begin
      d = {10'h2c9, 8'(pick(0, 255)), 16'(pick(0, 65535))};
      clash = 1'b0;
      foreach (code.regions[i])
        if (region_pointer_of({code.regions[i], 12'd0}) == region_pointer_of({d, 12'd0}))
          clash = 1'b1;
    end while (clash);
    return d;
  endfunction

  function automatic pc_t own_block(bit [33:0] region, int block);
    pc_t pc;
    pc = place(region, block, 0);
    code.use_block(pc);
    return pc;
  endfunction

  // cases of the checks built from a few blocks each
  task automatic directed_checks();
    pc_t p;
    pc_t q;
    pc_t r;
    pc_t x;
    pc_t y;
    pc_t m;
    pc_t v;
    pc_t u;
    pc_t l;
    bit [33:0] d;

    // The first two cases sit in a region of their own, with every block
    // below the targets that streams restart from, so that no sequential
    // window of another step looks their lines up again.
    d = own_region();

    // block A redirects at the second level while block B hits the first
    // level and disagrees too; p is trained last, so its first-level line
    // is invalid at the final visit
    p = own_block(d, 8);
    q = own_block(d, 137);
    r = own_block(d, 266);
    train_one(with_offset(p, 3), with_offset(q, 1), 2'd0);
    train_one(with_offset(q, 5), with_offset(r, 0), 2'd0);
    visit(with_offset(p, 0), 40);
    visit(with_offset(p, 0), 40);
    train_one(with_offset(q, 5), with_offset(r, 1), 2'd0);
    visit(with_offset(q, 4), 30);
    train_one(with_offset(p, 3), with_offset(q, 2), 2'd0);
    visit(with_offset(p, 0), 40);
    require("a_second_redirect_b_first_disagrees");

    // block A redirects at the first level while block B misses the first
    // level and hits the second: the next block's line is invalidated by a
    // training after both were filled
    p = own_block(d, 20);
    code.use_block(next_block(p));
    r = own_block(d, 303);
    train_one(with_offset(p, 3), with_offset(r, 0), 2'd0);
    train_one(with_offset(next_block(p), 5), with_offset(r, 0), 2'd0);
    visit(with_offset(p, 2), 30);
    train_one(with_offset(next_block(p), 1), with_offset(r, 0), 2'd0);
    visit(with_offset(p, 0), 30);
    require("a_first_redirect_b_second_hit");

    // a same-bank window whose block B misses the first level: the deferred
    // read fills it, so a later pass hits, in every bank
    for (int b = 0; b < 4; b++) begin
      pc_t f;
      pc_t g;
      f = fresh_block(b);
      g = fresh_block(b);
      train_one(with_offset(f, 3), with_offset(g, 0), 2'd0);
      train_one(with_offset(g, 6), with_offset(f, 0), 2'd0);
      visit(with_offset(f, 0), 40);
      visit(with_offset(f, 0), 30);
    end

    // one same-bank window alone, whose block B misses the first level,
    // while a training in the same bank takes SRAM cycles at each offset
    // around the deferred read: the deferred entry waits for a free cycle
    // and still fills, so a later sequential window redirects block A at
    // the first level
    for (int k = 0; k < 12; k++) begin
      pc_t     f;
      pc_t     g;
      branch_t o;
      f = fresh_block(k % 4);
      g = fresh_block(k % 4);
      do
        o = spare_branch(k % 4);
      while (l1_set_of(o.pc) == l1_set_of(g) || l1_set_of(o.pc) == l1_set_of(f));
      quiesce();
      send_training(training_request(with_offset(f, 3), with_offset(g, 0), 3'd1, 2'd0, 4'd0));
      send_training(training_request(with_offset(g, 6), with_offset(f, 0), 3'd1, 2'd0, 4'd0));
      settle();
      stim_fe_ready = 1'b1;
      redirect_to(with_offset(f, 0));
      tick(1);
      stim_fe_ready = 1'b0;
      tick(20);
      fork
        begin
          tick(6);
          stim_fe_ready = 1'b1;
          tick(1);
          stim_fe_ready = 1'b0;
        end
        begin
          tick(k);
          send_training(training_request(o.pc, o.target, o.kind, 2'd0, 4'd0));
        end
      join
      settle();
      visit(with_offset(g, 0), 20);
    end

    // a window two cycles after a same-bank window whose block B missed the
    // first level loses the SRAM cycle to the deferred read: its block A
    // keeps its prediction and block B is checked in another bank
    x = fresh_block(0);
    y = fresh_block(1);
    m = fresh_block(3);
    v = fresh_block(0);
    u = fresh_block(2);
    quiesce();
    send_training(training_request(with_offset(x, 2), with_offset(x, 5), 3'd0, 2'd0, 4'd0));
    send_training(training_request(with_offset(x, 6), with_offset(y, 0), 3'd1, 2'd0, 4'd0));
    send_training(training_request(with_offset(y, 1), with_offset(m, 0), 3'd2, 2'd0, 4'd0));
    send_training(training_request(with_offset(m, 3), with_offset(v, 1), 3'd3, 2'd0, 4'd0));
    send_training(training_request(with_offset(v, 4), with_offset(u, 0), 3'd4, 2'd0, 4'd0));
    send_training(training_request(with_offset(u, 2), with_offset(x, 1), 3'd1, 2'd0, 4'd0));
    settle();
    visit(with_offset(x, 1), 80);
    visit(with_offset(x, 1), 40);
    quiesce();
    send_training(training_request(with_offset(x, 0), with_offset(u, 0), 3'd1, 2'd0, 4'd0));
    send_training(training_request(with_offset(v, 0), with_offset(u, 0), 3'd1, 2'd0, 4'd0));
    settle();
    visit(with_offset(x, 1), 40);

    // a one-block loop out of the first level with its table entry in
    // place: back-to-back fills of one line, in every bank; three more
    // lines of its set then show that the line took one way only
    for (int b = 0; b < 4; b++) begin
      branch_t others [$];
      l = fresh_block(b);
      train_one(with_offset(l, 6), with_offset(l, 2), 2'd0);
      visit(with_offset(l, 2), 40);
      visit(with_offset(l, 2), 20);
      train_one(with_offset(l, 0), with_offset(x, 1), 2'd0);
      visit(with_offset(l, 2), 40);
      for (int i = 1; i < L1_WAYS; i++) begin
        branch_t o;
        o.pc = l;
        o.pc[45:10] = l[45:10] + 36'(i);
        o.pc[2:0] = 3'd6;
        o.target = with_offset(o.pc, 2);
        o.kind = 3'd1;
        code.use_block(o.pc);
        others.push_back(o);
      end
      train_branches(others);
      foreach (others[i])
        visit(with_offset(others[i].pc, 2), 30);
      visit(with_offset(l, 2), 20);
      foreach (others[i])
        visit(with_offset(others[i].pc, 2), 20);
    end
  endtask

  task automatic test_checks();
    power_up();
    ready_due = 0;
    new_program(3);
    code.chains(12, 2, 3);
    wait_sweep();
    directed_checks();
    train_program();
    for (int round = 0; round < 6; round++) begin
      redirect_to(code.entries[pick(0, code.entries.size() - 1)]);
      wander(500, 8, 3);
      quiesce();
      check_counters();
      change_program(6);
    end
    require("chk1_agree");
    require("chk1_redirect_a");
    require("chk1_redirect_b");
    require("chk2_agree");
    require("chk2_redirect_a");
    require("chk2_redirect_b");
    require("both_ports_one_cycle");
    require("both_agree_one_cycle");
    require("second_redirect_squashes_first");
    require("second_agrees_first_redirects");
    require("a_first_redirect_b_second_hit");
    require("a_second_redirect_b_first_disagrees");
    require("a_unchecked_b_decided");
    require("same_bank_window");
    require("deferred_enter");
    require("deferred_read_hit");
    require("fill_deferred");
    require("hit_on_deferred_fill");
    require("fill_dropped_ahead");
    require("fill_dropped_present");
    require("fill_round_robin");
    require("redirect_of_table_window");
    require("train_invalidated_first_level");
  endtask

  // redirects and stalls at every cycle offset

  task automatic test_redirects();
    power_up();
    ready_due = 0;

    // first redirect in the first cycle after reset, stalls during the sweep
    new_program(2);
    code.chains(10, 1, 2);
    redirect_to(code.entries[0]);
    wander(60, 50, 0);
    stim_fe_ready = 1'b0;
    wait_sweep();
    tick(40);
    train_program();

    for (int pass = 0; pass < 2; pass++) begin
      redirect_to(code.entries[0]);
      run(200);
      for (int gap = 1; gap <= 12; gap++)
        for (int k = 0; k < 3; k++) begin
          redirect_to(code.entries[pick(0, code.entries.size() - 1)]);
          run(gap - 1);
        end
      for (int offset = 0; offset <= 10; offset++)
        for (int length = 1; length <= 3; length++) begin
          redirect_to(code.entries[pick(0, code.entries.size() - 1)]);
          run(offset);
          stim_fe_ready = 1'b0;
          tick(length);
          if (length == 2)
            redirect_to(code.entries[pick(0, code.entries.size() - 1)]);
          run(12);
        end
      wander(1500, 30, 4);
      quiesce();
      check_counters();
      change_program(5);
    end
    // sequential windows from a front-end redirect near the end of an
    // empty region run across 4 KB and 16 KB boundaries, where the next
    // start and the redirect target differ in every bit of the block
    // address up to VA[15]
    quiesce();
    for (int k = 0; k < 12; k++) begin
      pc_t edge_pc;
      edge_pc = place({10'h0e3, 8'(pick(0, 255)), 14'(pick(0, 16383)), 2'(k)}, 512 - k / 2 - 1, pick(0, 7));
      if (k >= 8)
        edge_pc[9:0] = 10'h3f8 | 10'(k);
      redirect_to(edge_pc);
      run(10);
    end

    // a jump from a front-end redirect target into a region whose upper
    // bits are all different, followed by sequential windows there
    for (int k = 0; k < 4; k++) begin
      bit [33:0] far;
      pc_t       from;
      pc_t       to;
      far = {10'h0e3, 8'(pick(0, 255)), 16'(pick(0, 65535))};
      from = place(far, pick(0, 511), 0);
      to = place(~far, pick(0, 500), pick(0, 7));
      train_one(with_offset(from, 7), to, 2'd0);
      visit(from, 20);
      visit(from, 20);
    end
    quiesce();
    require("squashed_by_front_end", 50);
    require("squashed_by_redirect", 20);
    require("corrected_window_same_cycle");
    require("redirect_loaded");
  endtask

  // training: allocate, update, remove, back to back, replacement

  task automatic test_training();
    pc_t     x;
    pc_t     y;
    pc_t     z;
    pc_t     w;
    pc_t     v;
    pc_t     l;
    pc_t     set_base;
    branch_t list [$];
    bit [33:0] region;

    power_up();
    ready_due = 0;
    new_program(2);
    code.loop(4, 1'b0);
    wait_sweep();
    train_program();
    visit(code.entries[0], 80);

    x = code.free_block(1);
    y = code.free_block(-1);
    z = code.free_block(1);
    w = code.free_block(1);
    v = code.free_block(2);
    code.use_block(x);
    code.use_block(y);
    code.use_block(z);
    code.use_block(w);
    code.use_block(v);

    // allocate, update in place, second slot, replace slot 1
    train_one(with_offset(x, 2), with_offset(y, 1), 2'd0);
    visit(x);
    train_one(with_offset(x, 2), with_offset(code.entries[0], 0), 2'd0);
    visit(x);
    train_one(with_offset(x, 5), with_offset(y, 3), 2'd0);
    visit(with_offset(x, 3));
    visit(x);
    train_one(with_offset(x, 6), with_offset(y, 6), 2'd0);
    visit(with_offset(x, 3));

    // remove, remove of an absent branch, refill of the free slot
    train_one(with_offset(x, 2), with_offset(y, 0), 2'd1);
    visit(x);
    train_one(with_offset(x, 3), with_offset(y, 0), 2'd1);
    visit(x);
    train_one(with_offset(x, 1), with_offset(y, 2), 2'd0);
    visit(x);

    // back to back to one line and one bank
    list.delete();
    list.push_back('{with_offset(x, 4), with_offset(y, 4), 3'd0});
    list.push_back('{with_offset(x, 1), with_offset(y, 0), 3'd7});
    list.push_back('{with_offset(z, 3), with_offset(x, 0), 3'd2});
    list.push_back('{with_offset(x, 4), with_offset(z, 1), 3'd4});
    list.push_back('{with_offset(w, 0), with_offset(x, 2), 3'd3});
    list.push_back('{with_offset(z, 6), with_offset(w, 0), 3'd1});
    quiesce();
    foreach (list[i])
      send_training(training_request(list[i].pc, list[i].target, list[i].kind == 3'd7 ? 3'd0 : list[i].kind,
                                     list[i].kind == 3'd7 ? 2'd1 : 2'd0, 4'(i)));
    settle();
    visit(x);
    visit(with_offset(x, 2));
    visit(z);
    visit(with_offset(z, 4));
    visit(w);

    // ten lines of one second-level set and one first-level set
    list.delete();
    for (int i = 0; i < 10; i++) begin
      branch_t b;
      b.pc = v;
      b.pc[45:12] = code.regions[0] + 34'(4 * i + 1);
      b.pc[2:0] = pick(0, 7);
      b.target = with_offset(y, pick(0, 7));
      b.kind = 3'd1;
      list.push_back(b);
    end
    train_branches(list);
    foreach (list[i]) begin
      visit(with_offset(list[i].pc, 0), 24);
    end
    foreach (list[i]) begin
      visit(with_offset(list[i].pc, 0), 24);
    end
    for (int b = 0; b < 4; b++)
      exercise_replacement(b);

    // dropped requests: undefined operations, reserved bits, training off
    quiesce();
    send_training(training_request(with_offset(v, 0), y, 3'd1, 2'd2, 4'b0001));
    send_training(training_request(with_offset(v, 1), y, 3'd1, 2'd3, 4'b0010));
    begin
      bit [111:0] data;
      data = training_request(with_offset(v, 2), y, 3'd1, 2'd0, 4'b0100);
      data[101] = 1'b1;
      send_training(data);
      data[101] = 1'b0;
      data[111] = 1'b1;
      send_training(data);
    end
    settle();
    set_ctrl(4'h7);
    send_training(training_request(with_offset(v, 3), y, 3'd1, 2'd0, 4'b1000));
    settle();
    set_ctrl(4'hF);
    visit(v);

    // training busy per bank: a stream of requests to one bank shows in
    // that bank's STATUS bit and in no other
    for (int b = 0; b < 4; b++) begin
      bit seen;
      seen = 1'b0;
      quiesce();
      list.delete();
      for (int i = 0; i < 16; i++)
        list.push_back(spare_branch(b));
      fork
        foreach (list[i])
          send_training(training_request(list[i].pc, list[i].target, list[i].kind, 2'd0, 4'd0));
        begin
          tick(8);
          for (int i = 0; i < 3; i++) begin
            bit [31:0] data;
            int        resp;
            ahb_read(A_STATUS, data, resp);
            if (resp != OKAY || data[31:6] !== 0 || data[1:0] !== 2'b00 || (data[5:2] & ~(4'b1 << b)) !== 0)
              fail($sformatf("STATUS reads %h during trainings to bank %0d", data, b));
            seen |= data[2 + b];
          end
        end
      join
      if (!seen)
        fail($sformatf("STATUS never showed training busy for bank %0d", b));
      settle();
      expect_read(A_STATUS, 32'h0, "STATUS after the trainings");
      foreach (list[i])
        visit(with_offset(list[i].pc, 0), 16);
    end

    // hints of accepted requests
    quiesce();
    for (int i = 0; i < 16; i++) begin
      branch_t b;
      b = spare_branch(-1);
      send_training(training_request(b.pc, b.target, b.kind, 2'd0, 4'(i)));
    end
    settle();
    check_counters();

    // one-block loop filled cold, then the rest of its first-level set
    l = code.free_block(3);
    code.use_block(l);
    train_one(with_offset(l, 6), with_offset(l, 2), 2'd0);
    visit(with_offset(l, 2), 60);
    list.delete();
    for (int i = 1; i < L1_WAYS; i++) begin
      branch_t b;
      b.pc = l;
      b.pc[45:10] = l[45:10] + 36'(i);
      b.pc[2:0] = 3'd7;
      b.target = with_offset(l, 2);
      b.kind = 3'd1;
      code.use_block(b.pc);
      list.push_back(b);
    end
    train_branches(list);
    foreach (list[i])
      visit(with_offset(list[i].pc, 0), 30);
    visit(with_offset(l, 2), 30);
    foreach (list[i])
      visit(with_offset(list[i].pc, 0), 30);

    // a training of the loop's own line while the loop runs: the order of
    // lookup and training is free, so those windows may report on either port
    redirect_to(with_offset(l, 2));
    run(30);
    model.loose_until = model.cycle + 1000000;
    send_training(training_request(with_offset(l, 7), with_offset(l, 0), 3'd1, 2'd0, 4'd0), 1'b1);
    run(40);
    model.loose_until = model.cycle;
    run(30);
    train_one(with_offset(l, 4), with_offset(l, 2), 2'd0);
    visit(with_offset(l, 2), 60);

    // a training to each bank once every bank clock has stopped, so that
    // only the request at the head of the queue opens the bank's gate
    for (int b = 0; b < BANKS; b++) begin
      branch_t t;
      t = spare_branch(b);
      quiesce();
      tick(40);
      send_training(training_request(t.pc, t.target, t.kind, 2'd0, 4'd0));
      settle();
      visit(with_offset(t.pc, 0), 20);
    end
    check_counters();
    require("train_update", 20);
    require("train_remove", 3);
    require("train_dropped", 5);
    require("second_level_round_robin", 2);
    require("fill_round_robin", 2);
    require("fill_dropped_present");
    require("train_invalidated_first_level", 3);
  endtask

  // flush with windows and training in flight

  task automatic test_flush();
    int      done;
    int      second;
    int      resp;
    bit [31:0] data;
    branch_t b;

    power_up();
    ready_due = 0;
    new_program(2);
    code.chains(8, 1, 1);
    wait_sweep();
    train_program();

    for (int round = 0; round < 8; round++) begin
      redirect_to(code.entries[pick(0, code.entries.size() - 1)]);
      run(round == 0 ? 30 : round < 5 ? pick(2, 40) : pick(2, 300));

      // a training of a program line in flight when the flush lands
      b = code.branches[pick(0, code.branches.size() - 1)];
      model.loose_until = model.cycle + 1000000;
      fork
        send_training(training_request(b.pc, b.target, b.kind, 2'd0, 4'd0), 1'b1);
        begin
          tick(pick(0, 6));
          flush(done);
        end
      join

      ahb_read(A_FLUSH, data, resp);
      if (resp != OKAY || data !== 32'd1)
        fail($sformatf("FLUSH reads %h (response %0d) just after a flush, busy expected", data, resp));
      ahb_read(A_STATUS, data, resp);
      if (resp != OKAY || data[1:0] !== 2'b11 || data[31:6] !== 0)
        fail($sformatf("STATUS reads %h during a flush", data));

      // a second flush while busy is ignored
      if (round == 1) begin
        ahb_write(A_FLUSH, 32'd1, resp);
        second = model.cycle;
      end else
        second = -1;

      // busy falls once the sweeps end
      do begin
        ahb_read(A_FLUSH, data, resp);
      end while (data[0] === 1'b1 && model.cycle < done + 400);
      if (data !== 32'd0)
        fail($sformatf("FLUSH reads %h long after a flush", data));
      if (model.cycle < model.flush_first + L2_SETS)
        fail("FLUSH busy fell before the sweep could end");
      if (second >= 0 && model.cycle > second + L2_SETS)
        fail("a flush written while busy was not ignored");
      run(60);

      // no prediction from before the flush remains
      quiesce();
      tick(20);
      wander(200, 10, 3);
      quiesce();
      check_counters();
      train_program();
      redirect_to(code.entries[0]);
      run(200);
    end
    // the sweep after a flush empties every set
    begin
      branch_t lines [$];
      edge_set_lines(lines);
      train_branches(lines);
      visit_lines(lines);
      flush(done);
      quiesce();
      wait_sweep();
      visit_lines(lines);
    end
    flush_edge_sweep();
    flush_replacements();
    quiesce();
    require("flush", 9);
    require("loose_agree_second");
  endtask

  // a ring of windows: block A of each window falls through, and block B
  // jumps at offset 7 to the next window's start
  task automatic ring_program(int windows);
    new_program(1);
    // a start is never the block after another start, which would jump at
    // offset 7 and shorten the ring
    for (int i = 0; i < windows; i++) begin
      pc_t start;
      do
        start = code.free_block(-1);
      while (code.block_used(next_block(start)));
      code.use_block(start);
      code.use_block(next_block(start));
      code.entries.push_back(start);
    end
    foreach (code.entries[i])
      code.add(with_offset(next_block(code.entries[i]), 7), code.entries[(i + 1) % windows], 3'd1);
  endtask

  // edge F against a ring that fills the table and then hits it on every
  // window, with the write of FLUSH started in each cycle of a span
  task automatic flush_edge_sweep();
    int done;
    ring_program(ZBT_ENTRIES);
    for (int k = 0; k < 12; k++) begin
      quiesce();
      wait_sweep();
      train_program();
      redirect_to(code.entries[0]);
      run(150);
      flush_steady = 1'b1;
      fork
        run(40);
        begin
          tick(k);
          flush(done);
        end
      join
      flush_steady = 1'b0;
    end
    quiesce();
    $display("flush edge F lies %0.3f to %0.3f ns before the write completes", flush_gap_min, flush_gap_max);
  endtask

  function automatic bit replacements_reached();
    for (int d = 0; d <= 3; d++)
      if (!flush_offsets.exists(d))
        return 1'b0;
    return model.covered("table_replacement_before_flush") >= 3 && model.covered("flush_agrees_instead_of_redirect") >= 3;
  endfunction

  // a ring longer than the table misses on every window, so each window
  // is redirected and replaces an entry; the flush lands at every offset
  // from such a write, before, at and after it
  task automatic flush_replacements();
    int done;
    ring_program(ZBT_ENTRIES + 4);
    // Edge F keeps to the grid of ahb_clk, so a start within 8 cycles
    // leaves some offsets from the redirects unreached. The start spreads
    // over 32 cycles, and the sweep goes on until every offset is seen.
    for (int k = 0; k < 24 || (k < 64 && !replacements_reached()); k++) begin
      quiesce();
      wait_sweep();
      train_program();
      redirect_to(code.entries[0]);
      run(120 + k % 3);
      fork
        run(40);
        begin
          tick(k % 8 + 8 * (k / 8 % 4));
          flush(done);
        end
      join
    end
    quiesce();
    wait_sweep();
    for (int d = 0; d <= 3; d++)
      if (!flush_offsets.exists(d))
        fail($sformatf("no flush edge F %0d cycles after a zero-bubble write", d));
    require("table_replacement_before_flush", 3);
    require("flush_agrees_instead_of_redirect", 3);
  endtask

  // region table: rewrites, the hot region, and a rewrite against a redirect

  task automatic test_region();
    bit [7:0]  p;
    bit [33:0] old_bits;
    bit [33:0] new_bits;
    pc_t       block_d;
    pc_t       block_e;
    branch_t   hit;
    branch_t   b;
    int        k;

    power_up();
    ready_due = 0;
    start_program(4, 2);
    run(300);

    // a sustained training inside the loop's regions keeps the table
    fork
      run(1200);
      for (int i = 0; i < 50; i++) begin
        b = spare_branch(-1);
        send_training(training_request(b.pc, b.target, b.kind, 2'd0, 4'd0));
        tick(19);
      end
    join
    quiesce();
    check_counters();
    if (model.high[CNT_REGION_WRITES] != model.low[CNT_REGION_WRITES])
      fail("region writes not fixed");

    // block d jumps at offset 4 to block e of the loop's region, which holds
    // no branch; the loop names the same region entry p
    hit = code.branches[0];
    p = region_pointer_of(hit.target);
    old_bits = hit.target[45:12];
    new_bits = old_bits ^ 34'h101;
    block_d = code.free_block(-1);
    code.use_block(block_d);
    // the stream falls through from e, so d must lie well behind it, or
    // d:0 comes round again and hits the table before the race below
    do
      block_e = place(old_bits, pick(0, 511), 0);
    while (code.block_used(block_e) || code.block_used(next_block(block_e)) ||
           block_d[45:3] - block_e[45:3] <= 43'd64);
    code.use_block(block_e);
    train_one(with_offset(block_d, 4), block_e, 2'd0);
    visit(with_offset(block_d, 1), 30);
    if (trace)
      $display("trace block d %h e %h pointer %0d", block_d, block_e, p);

    for (k = -6; k <= 8; k++) begin
      // d:0 misses the table, so its window redirects at the first level
      // and reads entry p while a training rewrites p; the stream stops
      // after the corrected window, so that one table write alone is open
      fork
        begin
          redirect_to(with_offset(block_d, 0));
          run(7);
          stim_fe_ready = 1'b0;
          tick(30);
        end
        begin
          tick(8 + k);
          b = spare_branch(-1);
          b.target[45:12] = new_bits;
          send_training(training_request(b.pc, b.target, b.kind, 2'd0, 4'd0), 1'b1);
        end
      join
      quiesce();
      settle();
      visit(with_offset(block_d, 0), 20);
      visit(code.entries[0], 20);

      // back to the loop's own region, which clears the entries naming p
      b = spare_branch(-1);
      b.target[45:12] = old_bits;
      train_one(b.pc, b.target, 2'd0);
      visit(with_offset(block_d, 2), 20);
      redirect_to(code.entries[0]);
      run(60);
    end
    // a flush fixes the table's state after the races above
    flush(k);
    quiesce();
    wait_sweep();
    clear_full_table({10'h2a7, 8'h5c, 16'h3c95}, 1'b1);
    clear_full_table({10'h2a7, 8'h5c, 16'h3c95} ^ 34'hFF, 1'b1);
    clear_full_table({10'h2a7, 8'h5c, 16'h3c95}, 1'b0);
    clear_full_table({10'h2a7, 8'h5c, 16'h3c95} ^ 34'hFF, 1'b0);
    quiesce();
    check_counters();
    region_rows();
    check_counters();
    require("region_write", 10);
    require("redirect_region_ambiguous");
  endtask

  // A window from a front-end redirect, then the corrected windows of its
  // first two redirects, each transferred in the cycle after its report, so
  // that their targets show the region pointers of the lines. With a line
  // of the window's start in the first level, block A redirects there, and
  // the corrected window's block B then redirects at the first level too.
  task automatic probe(pc_t pc);
    int redirects;
    int waited;
    single_window(pc);
    redirects = 0;
    waited = 0;
    while (redirects < 2 && waited < 20) begin
      stim_fe_ready = 1'b0;
      if (model.issue.valid && model.issue.corrected && !model.expect_valid) begin
        redirects++;
        stim_fe_ready = 1'b1;
      end
      tick();
      waited++;
    end
    stim_fe_ready = 1'b0;
  endtask

  // region lines of every set
  bit [33:0] pointer_regions [BANKS][2];
  int        region_ring [2][8];

  // line k of group g in set s of bank b
  function automatic pc_t region_line(int b, int s, int g, int k);
    return place(pointer_regions[b][k % 2], ((2 * g + k / 2) << 7) | (s << 2) | b, 0);
  endfunction

  // start i of the ring: 2 x line, plus 1 for entry offset 4
  function automatic pc_t ring_start(int b, int s, int g, int i);
    int c;
    c = region_ring[g][i % 8];
    return with_offset(region_line(b, s, g, c / 2), c % 2 == 0 ? 0 : 4);
  endfunction

  // fills of a group, then every start of its ring
  task automatic region_group(int b, int s, int g);
    for (int k = 0; k < 4; k++)
      single_window(region_line(b, s, g, k));
    tick(8);
    for (int i = 0; i < 8; i++)
      probe(ring_start(b, s, g, i));
  endtask

  // Every region bit of every first-level way, read by both lookups in each
  // slot, at 1 and at 0. Each set of each bank gets two groups of four
  // lines, with a branch at offset 3 in slot 0 and one at offset 7 in slot 1.
  // The branches of a group form a ring of eight starts, so that block A
  // reads each start once and block B each target once. In the first group
  // slot 0 targets lines of region R and slot 1 lines of region R', whose
  // pointer is the complement of R's. The second group swaps them, and its
  // fills replace the first group in every way. Each bank has its own pair
  // of regions, so the next block after a line is never a line.
  task automatic region_rows();
    branch_t   list [$];
    bit [33:0] base;
    int        done;
    int        missed;

    region_ring[0] = '{0, 1, 3, 2, 4, 5, 7, 6};
    region_ring[1] = '{2, 3, 1, 0, 6, 7, 5, 4};
    base = {10'h1d3, 8'(pick(0, 255)), 8'(pick(0, 255)), 8'(pick(0, 255))};
    for (int b = 0; b < BANKS; b++) begin
      pointer_regions[b][0] = base ^ 34'(b);
      pointer_regions[b][1] = base ^ 34'(b) ^ 34'hFF;
    end

    quiesce();
    flush(done);
    quiesce();
    wait_sweep();

    // Slot 0 of every line is trained first. The loops over all sets are
    // flat, since the simulator unrolls short nested loops into very long code.
    for (int slot = 0; slot < 2; slot++) begin
      list.delete();
      for (int j = 0; j < BANKS * L1_SETS * 2 * 8; j++) begin
        int b;
        int s;
        int g;
        int i;
        b = j % BANKS;
        i = (j / BANKS) % 8;
        g = (j / (BANKS * 8)) % 2;
        s = j / (BANKS * 16);
        if (region_ring[g][i] % 2 == slot) begin
          branch_t x;
          x.pc = with_offset(ring_start(b, s, g, i), slot == 0 ? 3 : 7);
          x.target = ring_start(b, s, g, i + 1);
          x.kind = 3'd1;
          list.push_back(x);
        end
      end
      train_branches(list);
    end

    for (int j = 0; j < BANKS * L1_SETS * 2; j++)
      region_group(j / (L1_SETS * 2), (j / 2) % L1_SETS, j % 2);
    quiesce();

    missed = 0;
    for (int j = 0; j < BANKS * L1_SETS * L1_WAYS * 4; j++) begin
      int b;
      int s;
      int w;
      int k;
      int n;
      n = j % 2;
      k = (j / 2) % 2;
      w = (j / 4) % L1_WAYS;
      s = (j / (4 * L1_WAYS)) % L1_SETS;
      b = j / (4 * L1_WAYS * L1_SETS);
      if (model.region_ones[b][s][w][k][n] != 8'hFF || model.region_zeros[b][s][w][k][n] != 8'hFF) begin
        if (missed == 0)
          fail($sformatf("region bits of bank %0d set %0d way %0d slot %0d not all read at 1 and at 0 by lookup %0d",
                         b, s, w, n, k));
        missed++;
      end
    end
    if (missed > 0)
      fail($sformatf("%0d first-level ways, lookups and slots without every region bit read at 1 and at 0", missed));
  endtask

  // control port

  task automatic test_ahb();
    bit [31:0] data;
    int        resp;
    bit [3:0]  ctrl_values [6];
    bit [11:0] unmapped [7];
    bit [2:0]  sizes [5];

    ctrl_values = '{4'h5, 4'hA, 4'h0, 4'h3, 4'hC, 4'hF};
    unmapped = '{12'h00C, 12'h040, 12'h07C, 12'h100, 12'h800, 12'hFFC, 12'h414};
    sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};

    power_up();
    ready_due = 0;
    tick(12);
    expect_read(A_STATUS, 32'h1, "STATUS during the sweep after reset");
    expect_read(A_CTRL, 32'hF, "CTRL after reset");
    expect_read(A_FLUSH, 32'h0, "FLUSH after reset");
    check_counters();
    wait_sweep();
    expect_read(A_STATUS, 32'h0, "STATUS after the sweep");

    foreach (ctrl_values[i]) begin
      bit [3:0] value;
      value = ctrl_values[i];
      expect_write(A_CTRL, {28'hFFFFFFF, value}, "CTRL");
      model.ctrl_write(value);
      expect_read(A_CTRL, {28'd0, value}, "CTRL");
    end
    expect_write(A_STATUS, 32'hFFFFFFFF, "STATUS");
    expect_read(A_STATUS, 32'h0, "STATUS after a write");
    expect_write(A_FLUSH, 32'hFFFFFFFE, "FLUSH without bit 0");
    expect_read(A_FLUSH, 32'h0, "FLUSH after a write of 0");
    expect_read(A_STATUS, 32'h0, "STATUS after a write of FLUSH without bit 0");

    // refused transfers
    foreach (unmapped[i]) begin
      bit [11:0] address;
      address = unmapped[i];
      ahb_read(address, data, resp);
      if (resp != ERROR)
        fail($sformatf("read of unmapped %h ended with response %0d", address, resp));
      ahb_write(address, 32'h0, resp);
      if (resp != ERROR)
        fail($sformatf("write of unmapped %h ended with response %0d", address, resp));
    end
    foreach (sizes[i]) begin
      bit [2:0] size;
      size = sizes[i];
      ahb_access(1'b1, A_CTRL, size, 32'h0, data, resp);
      if (resp != ERROR)
        fail($sformatf("write of CTRL with size %0d ended with response %0d", size, resp));
      ahb_access(1'b0, A_CTRL, size, 32'h0, data, resp);
      if (resp != ERROR)
        fail($sformatf("read of CTRL with size %0d ended with response %0d", size, resp));
      ahb_access(1'b1, A_FLUSH, size, 32'h1, data, resp);
      if (resp != ERROR)
        fail($sformatf("write of FLUSH with size %0d ended with response %0d", size, resp));
    end
    tick(200);
    expect_read(A_CTRL, 32'hF, "CTRL after refused writes");
    expect_read(A_STATUS, 32'h0, "STATUS after refused writes of FLUSH");

    // counters against the model, loaded with every bit at 1 and at 0
    start_program(6, 2);
    run(400);
    quiesce();
    check_counters();
    begin
      bit [31:0] patterns [COUNTERS];
      foreach (patterns[c])
        patterns[c] = $urandom;
      for (int pass = 0; pass < 2; pass++) begin
        for (int c = 0; c < COUNTERS; c++)
          load_counter(counter_t'(c), pass == 0 ? patterns[c] : ~patterns[c]);
        check_counters();
      end
    end
    redirect_to(code.entries[0]);
    run(100);
    quiesce();
    check_counters();

    // a few events short of the wrap, which the steps below pass
    load_near_wrap(WRAP_SHORT_BY);
    check_counters();

    // predictor off, table off, second level off, training off. After an
    // AHB access the test stands between clk edges, where a redirect would
    // miss the falling edge that applies it, so each waits for a rising edge.
    set_ctrl(4'hE);
    tick();
    redirect_to(code.entries[0]);
    run(120);
    quiesce();
    check_counters();
    set_ctrl(4'hD);
    tick();
    redirect_to(code.entries[0]);
    run(120);
    quiesce();
    set_ctrl(4'hF);
    tick();
    redirect_to(code.entries[0]);
    run(120);
    quiesce();
    begin
      branch_t list [$];
      new_program(1);
      code.loop(4, 1'b1);
      list = code.branches;
      set_ctrl(4'hB);
      train_branches(list);
      redirect_to(code.entries[0]);
      run(150);
      quiesce();
      set_ctrl(4'hF);
      tick();
      redirect_to(code.entries[0]);
      run(150);
      quiesce();
      train_branches(list, 4'hF);
      redirect_to(code.entries[0]);
      run(150);
      quiesce();
      foreach (list[i])
        if (i < 2)
          send_training(training_request(list[i].pc, list[i].target, list[i].kind, 2'd2, 4'd0));
      begin
        branch_t b;
        b = spare_branch(-1);
        b.target[45:12] = own_region();
        send_training(training_request(b.pc, b.target, b.kind, 2'd0, 4'd0));
      end
      settle();
    end
    check_counters();
    require_wrap();
    require("predictor_off_report", 50);

    // loads while the stream runs: each write wins over the events that
    // reach its counter at the load edge
    tick();
    redirect_to(code.entries[0]);
    for (int i = 0; i < 12; i++) begin
      counter_t c;
      c = i % 3 == 0 ? CNT_WINDOWS : i % 3 == 1 ? CNT_ZBT_HITS : CNT_AGREED;
      run(pick(20, 40));
      load_counter(c, 32'(-pick(1, 60)));
      run(pick(0, 20));
      quiesce();
      check_counter(c);
    end
    check_counters();
    require("counter_load_loses_event", 6);

    // loaded values that a core reset clears
    for (int c = 0; c < COUNTERS; c++)
      load_counter(counter_t'(c), ~32'(c));
    check_counters();

    // refused while the core is in reset, never performed later
    stim_fe_ready = 1'b1;
    fork
      core_reset(48);
      begin
        tick(10);
        ahb_write(A_CTRL, 32'h2, resp);
        if (resp != ERROR)
          fail($sformatf("write of CTRL during a core reset ended with response %0d", resp));
        ahb_write(A_COUNTERS + 12'(4 * int'(CNT_AGREED)), 32'hFFFFFFFF, resp);
        if (resp != ERROR)
          fail($sformatf("write of AGREED during a core reset ended with response %0d", resp));
        ahb_write(A_COUNTERS + 12'(4 * int'(CNT_HINT_L2)), 32'h7FFFFFFE, resp);
        if (resp != ERROR)
          fail($sformatf("write of HINT_L2 during a core reset ended with response %0d", resp));
        ahb_read(A_WINDOWS, data, resp);
        if (resp != ERROR)
          fail($sformatf("read during a core reset ended with response %0d", resp));
        ahb_write(A_FLUSH, 32'h1, resp);
        if (resp != ERROR)
          fail($sformatf("write of FLUSH during a core reset ended with response %0d", resp));
      end
    join
    redirect_to(code.entries[0]);
    run(60);
    expect_read(A_CTRL, 32'hF, "CTRL after a write refused during reset");
    expect_read(A_STATUS, 32'h1, "STATUS after a write of FLUSH refused during reset");
    wait_sweep();
    tick(100);
    expect_read(A_CTRL, 32'hF, "CTRL long after a write refused during reset");
    expect_read(A_STATUS, 32'h0, "STATUS long after reset");
    quiesce();
    check_counters();
  endtask

  // fourteen lines of one second-level set, first-level set and bank, visited
  // in turn: the replacement pointers of both levels and of the table move
  task automatic exercise_replacement(int bank = -1);
    branch_t list [$];
    pc_t     v;
    v = fresh_block(bank >= 0 ? bank : pick(0, 3));
    for (int i = 0; i < 14; i++) begin
      branch_t b;
      b.pc = v;
      b.pc[45:12] = code.regions[0] + 34'(4 * i + 1);
      b.pc[2:0] = pick(1, 7);
      b.target = code.branches[pick(0, code.branches.size() - 1)].target;
      b.kind = 3'd1;
      list.push_back(b);
      // a second branch in slot 1, below the first, whose target sets
      // target_lo bit 2
      b.pc[2:0] = 3'd0;
      b.target[11:0] = 12'(pick(0, 4095)) | 12'h004;
      b.kind = pick(0, 4);
      list.push_back(b);
    end
    train_branches(list);
    for (int pass = 0; pass < 3; pass++)
      for (int i = 0; i < list.size(); i += 2)
        visit(with_offset(list[i].pc, pass / 2), 24);
  endtask

  // lines in the first and last second-level sets of every bank, trained
  // before a sweep and looked up after it, when they must be gone
  function automatic void edge_set_lines(ref branch_t list [$]);
    int sets [6];
    sets = '{0, 1, 2, 3, 126, 127};
    list.delete();
    for (int b = 0; b < 4; b++)
      foreach (sets[k]) begin
        branch_t x;
        x.pc = place(code.regions[0] ^ 34'(k + 8 * b + 1), 0, 0);
        x.pc[11:5] = sets[k][6:0];
        x.pc[4:3] = b[1:0];
        x.pc[2:0] = 3'd2;
        x.target = code.branches[0].target;
        x.kind = 3'd1;
        list.push_back(x);
      end
  endfunction

  task automatic visit_lines(branch_t list [$]);
    foreach (list[i])
      visit(with_offset(list[i].pc, 0), 14);
  endtask

  // core reset alone, at each cycle of a training and of an AHB transfer

  task automatic test_reset_core();
    bit [31:0] data;
    int        resp;
    int        done;
    branch_t   b;

    power_up();
    ready_due = 0;
    start_program(6, 2);
    run(200);
    exercise_replacement();
    redirect_to(code.entries[0]);
    run(100);

    // the reset is first sampled low offset + 1 edges after the request
    // is presented (offset -1: the edge before it)
    for (int offset = -1; offset < 5; offset++) begin
      b = code.branches[pick(0, code.branches.size() - 1)];
      stim_fe_ready = 1'b1;
      tick(pick(3, 20));
      if (offset < 0) begin
        stim_rst_n = 1'b0;
        tick(1);
      end
      stim_trn_valid = 1'b1;
      stim_trn_data = training_request(with_offset(code.entries[0], 7), b.target, 3'd1, 2'd0, 4'hF);
      if (offset > 0) begin
        tick(offset);
        if (trn_accepted)
          stim_trn_valid = 1'b0;
      end
      stim_rst_n = 1'b0;
      tick(1);
      stim_trn_valid = 1'b0;
      core_reset(offset < 0 ? 14 : 15);

      // the first cycle after the reset: a redirect and a training request
      stim_trn_valid = 1'b1;
      stim_trn_data = code.request(0, 4'd0);
      redirect_to(code.entries[0]);
      run(40);
      quiesce();
      check_counters();
      expect_read(A_CTRL, 32'hF, "CTRL after a core reset");
      while (!trn_accepted)
        tick();
      stim_trn_valid = 1'b0;
      wait_sweep();
      train_program();
      if (offset == 2)
        exercise_replacement();
      redirect_to(code.entries[0]);
      run(120);
    end

    for (int offset = 0; offset < 26; offset++) begin
      stim_fe_ready = 1'b1;
      fork
        begin
          ahb_write(A_CTRL, 32'h7, resp);
        end
        begin
          while (ahb_state != AHB_DATA)
            tick();
          tick(offset);
          core_reset(16);
        end
      join
      // the first cycles after the reset: a redirect and an AHB read, which
      // may still see the reset
      fork
        redirect_to(code.entries[0]);
        begin
          ahb_read(A_CTRL, data, resp);
          if (resp == OKAY && data !== 32'hF)
            fail($sformatf("CTRL reads %h after a write cut by a core reset", data));
        end
      join
      run(20);
      expect_read(A_CTRL, 32'hF, "CTRL after a write cut by a core reset");
      quiesce();
      check_counters();
      if (offset % 5 == 4) begin
        wait_sweep();
        train_program();
        redirect_to(code.entries[0]);
        run(100);
      end
    end

    // the same for counter writes: the reset clears a value loaded before
    // it, and a write refused during it is never performed
    for (int offset = 0; offset < 26; offset++) begin
      counter_t c;
      longint   low;
      c = counter_t'(offset % COUNTERS);
      stim_fe_ready = 1'b1;
      fork
        ahb_write(A_COUNTERS + 12'(4 * int'(c)), ~32'(offset), resp);
        begin
          while (ahb_state != AHB_DATA)
            tick();
          tick(offset);
          core_reset(16);
        end
      join
      low = model.low[c];
      fork
        redirect_to(code.entries[0]);
        begin
          ahb_read(A_COUNTERS + 12'(4 * int'(c)), data, resp);
          if (resp == OKAY && !counter_within(data, low, model.high[c]))
            fail($sformatf("%s reads %h after a write cut by a core reset", c.name(), data));
        end
      join
      run(20);
      quiesce();
      check_counters();
    end

    // the sweep after reset empties every set
    begin
      branch_t lines [$];
      wait_sweep();
      edge_set_lines(lines);
      train_branches(lines);
      visit_lines(lines);
      core_reset(16);
      wait_sweep();
      visit_lines(lines);
    end

    // a reset while a flush is busy ends it
    wait_sweep();
    train_program();
    redirect_to(code.entries[0]);
    run(100);
    flush(done);
    tick(30);
    core_reset(16);
    tick(12);
    expect_read(A_FLUSH, 32'h0, "FLUSH after a reset during a flush");
    expect_read(A_STATUS, 32'h1, "STATUS after a reset during a flush");
    wait_sweep();
    expect_read(A_STATUS, 32'h0, "STATUS after the sweep");
    train_program();
    exercise_replacement();
    quiesce();
    check_counters();
  endtask

  // AHB reset alone, at each cycle of an AHB transfer, with the stream running

  task automatic test_reset_ahb();
    bit [31:0] data;
    int        resp;
    bit [3:0]  old_ctrl;
    bit [3:0]  new_ctrl;

    power_up();
    ready_due = 0;
    start_program(6, 2);
    run(300);
    stim_fe_ready = 1'b1;

    for (int offset = 0; offset < 16; offset++) begin
      old_ctrl = model.ctrl_value();
      new_ctrl = old_ctrl ^ 4'h8;
      fork
        ahb_write(A_CTRL, {28'd0, new_ctrl}, resp);
        begin
          while (ahb_state != AHB_DATA)
            @(negedge ahb_clk);
          repeat (offset) @(negedge ahb_clk);
          ahb_reset(16);
        end
      join
      ahb_read(A_CTRL, data, resp);
      if (resp != OKAY)
        fail($sformatf("first read after an AHB reset ended with response %0d", resp));
      else if (data !== {28'd0, old_ctrl} && data !== {28'd0, new_ctrl})
        fail($sformatf("CTRL reads %h after a write cut by an AHB reset, %h or %h expected", data, old_ctrl, new_ctrl));
      model.ctrl_write(data[3:0]);
      check_counter_running(CNT_WINDOWS);
      expect_write(A_CTRL, 32'hF, "CTRL");
      model.ctrl_write(4'hF);
      expect_read(A_CTRL, 32'hF, "CTRL");
    end

    // reset while idle, then a counter read in the first cycle
    ahb_reset(16);
    check_counter_running(CNT_AGREED);
    quiesce();
    check_counters();
    redirect_to(code.entries[0]);
    run(100);
    quiesce();
  endtask

  // both resets together

  task automatic test_reset_both();
    bit [31:0] data;
    int        resp;

    power_up();
    ready_due = 0;
    start_program(6, 2);
    run(200);
    for (int round = 0; round < 6; round++) begin
      stim_fe_ready = 1'b1;
      // the training races the loop's lookups until the reset
      model.loose_until = model.cycle + 1000000;
      fork
        ahb_write(A_CTRL, 32'h7, resp);
        send_training(code.request(pick(0, code.branches.size() - 1), 4'h3), 1'b1);
        begin
          tick(pick(0, 12));
          fork
            core_reset(16);
            begin
              repeat (pick(0, 3)) @(negedge ahb_clk);
              ahb_reset(16);
            end
          join
        end
      join
      redirect_to(code.entries[0]);
      expect_read(A_CTRL, 32'hF, "CTRL after both resets");
      run(20);
      quiesce();
      check_counters();
      wait_sweep();
      train_program();
      redirect_to(code.entries[0]);
      run(150);
    end
    quiesce();
  endtask

  // every first-level set of every bank: five lines of one set in a ring,
  // each with its own region, so every way and replacement pointer is used

  task automatic test_sets();
    bit [33:0] pool [$];
    branch_t   list [$];
    pc_t       ring [5];
    pc_t       link [5];

    power_up();
    ready_due = 0;
    new_program(16);
    pool = code.regions;
    wait_sweep();
    for (int s = 0; s < L1_SETS; s++) begin
      branch_t moved [$];
      branch_t closing [$];
      branch_t vacated [$];
      list.delete();
      for (int b = 0; b < 4; b++) begin
        pool.shuffle();
        for (int k = 0; k < 5; k++) begin
          ring[k] = place(pool[k], 0, pick(1, 3));
          ring[k][11:10] = pick(0, 3);
          ring[k][9:5] = s[4:0];
          ring[k][4:3] = b[1:0];
          do begin
            link[k] = code.free_block((b + 1) % 4);
            link[k][9:5] = s[4:0];
          end while (code.block_used(link[k]));
          code.use_block(link[k]);
        end
        // a ring line holds a branch below its entry offset in slot 0 and
        // its jump to a link block of the next bank in slot 1, so every
        // window looks its ring line up on lookup 0; the ring first closes
        // after four lines, which fit the set. A link block lies in the same
        // set of the next bank, and its line keeps the jump in slot 1 once
        // the branch in slot 0 is removed, so lookup 1 reads lines with an
        // invalid slot 0.
        for (int k = 0; k < 5; k++) begin
          branch_t x;
          x.pc = with_offset(ring[k], 0);
          x.target = place(pool[pick(5, 15)], pick(0, 511), pick(0, 7));
          x.kind = pick(0, 4);
          list.push_back(x);
          x.pc = with_offset(ring[k], pick(4, 6));
          x.target = link[k];
          x.kind = pick(0, 4);
          list.push_back(x);
          moved.push_back(x);
          x.pc = with_offset(link[k], pick(1, 6));
          x.target = ring[pick(0, 4)];
          x.kind = pick(0, 4);
          list.push_back(x);
          vacated.push_back(x);
          x.pc = with_offset(link[k], 7);
          x.target = ring[(k + 1) % 5];
          x.kind = 3'd1;
          if (k == 3) begin
            closing.push_back(x);
            x.target = ring[0];
          end
          list.push_back(x);
          code.entries.push_back(ring[k]);
        end
      end
      train_branches(list);
      foreach (vacated[i])
        send_training(training_request(vacated[i].pc, vacated[i].target, 3'd0, 2'd1, 4'd0));
      settle();
      for (int r = 0; r < 4; r++) begin
        redirect_to(code.entries[code.entries.size() - 20 + 5 * r]);
        run(100);
      end

      // five lines in the ring, one more than the ways: once its windows
      // come from the table back to back, every lookup misses and each
      // fill replaces the way that the same line's next lookup, five
      // windows later, reads in the cycle of the write
      train_branches(closing);
      for (int r = 0; r < 4; r++) begin
        redirect_to(code.entries[code.entries.size() - 20 + 5 * r]);
        run(200);
      end

      // one branch of each ring moves within its block: its line is
      // invalidated in the first level and filled again
      list.delete();
      for (int r = 0; r < 4; r++) begin
        branch_t x;
        x = moved[5 * r + pick(0, 4)];
        list.push_back(x);
        list[list.size() - 1].kind = 3'd7;
        x.pc[2:0] = 3'd7;
        list.push_back(x);
      end
      quiesce();
      foreach (list[i])
        send_training(training_request(list[i].pc, list[i].target, list[i].kind == 3'd7 ? 3'd0 : list[i].kind,
                                       list[i].kind == 3'd7 ? 2'd1 : 2'd0, 4'd0));
      settle();
      for (int r = 0; r < 4; r++) begin
        redirect_to(code.entries[code.entries.size() - 20 + 5 * r]);
        run(50);
      end

      // a flush, or a core reset, clears every way of the set
      quiesce();
      if (s % 2 == 0) begin
        int done;
        flush(done);
      end else
        core_reset(16);
      wait_sweep();
      for (int r = 0; r < 4; r++)
        visit(code.entries[code.entries.size() - 20 + 5 * r], 16);
    end
    test_rows();
    quiesce();
    check_counters();
    require("fill_round_robin", 50);
  endtask

  // every first-level row of every bank: four self-loop lines fill the
  // four ways of each set, and each is invalidated by a training of its own
  // branch and filled again while its loop hits the table and reads the set
  // in every cycle, so the write lands next to a read of the same row. Two
  // more lines then replace ways by each set's round-robin pointer. Last,
  // every way of every set is replaced while block A reads its old line in
  // the cycle before the write.
  localparam int ROW_LINES = 6;
  localparam int ROW_GROUP = 10;

  function automatic branch_t self_loop(pc_t pc);
    branch_t b;
    b.pc = with_offset(pc, 7);
    b.target = with_offset(pc, 0);
    b.kind = 3'd1;
    return b;
  endfunction

  task automatic test_rows();
    pc_t     lines [BANKS][L1_SETS][ROW_LINES];
    pc_t     order [$];
    branch_t list [$];
    int      done;

    // half of the regions have target VA[38] clear, which the other
    // programs' regions never have
    new_program(4);
    code.regions[0][24] = 1'b0;
    code.regions[1][24] = 1'b0;
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < L1_SETS; s++)
        for (int k = 0; k < ROW_LINES; k++) begin
          pc_t x;
          do begin
            x = code.free_block(b);
            x[9:5] = s[4:0];
          end while (code.block_used(x));
          code.use_block(x);
          lines[b][s][k] = with_offset(x, 0);
        end
    quiesce();
    flush(done);
    quiesce();
    wait_sweep();

    list.delete();
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < L1_SETS; s++)
        for (int k = 0; k < 4; k++)
          list.push_back(self_loop(lines[b][s][k]));
    train_branches(list);

    for (int k = 0; k < 4; k++) begin
      order.delete();
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < L1_SETS; s++)
          order.push_back(lines[b][s][k]);
      for (int g = 0; g < order.size(); g += ROW_GROUP) begin
        for (int i = g; i < g + ROW_GROUP && i < order.size(); i++) begin
          redirect_to(order[i]);
          run(14);
        end
        list.delete();
        for (int i = g; i < g + ROW_GROUP && i < order.size(); i++)
          list.push_back(self_loop(order[i]));
        train_branches(list);
        for (int i = g; i < g + ROW_GROUP && i < order.size(); i++) begin
          redirect_to(order[i]);
          run(14);
        end
      end
    end

    list.delete();
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < L1_SETS; s++)
        for (int k = 4; k < ROW_LINES; k++)
          list.push_back(self_loop(lines[b][s][k]));
    train_branches(list);
    for (int k = 4; k < ROW_LINES; k++)
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < L1_SETS; s++) begin
          redirect_to(lines[b][s][k]);
          run(14);
        end
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < L1_SETS; s++)
        for (int k = 0; k < ROW_LINES; k++) begin
          redirect_to(lines[b][s][k]);
          run(12);
        end
    quiesce();
    require("fill_round_robin", 2 * BANKS * L1_SETS);

    // one flat loop over the sets of all banks
    for (int i = 0; i < BANKS * L1_SETS; i++)
      replace_rows(lines[i / L1_SETS][i % L1_SETS]);
    quiesce();
    begin
      int missed;
      missed = 0;
      for (int i = 0; i < BANKS * L1_SETS; i++)
        if (!rows_replaced(i / L1_SETS, i % L1_SETS))
          missed++;
      if (missed > 0)
        fail($sformatf("%0d first-level sets with a way never replaced while block A read its old line", missed));
    end
  endtask

  function automatic bit rows_replaced(int b, int s);
    for (int w = 0; w < L1_WAYS; w++)
      if (model.replaced_read[b][s][w] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // A line that the full set lacks is looked up in cycle t, so its fill
  // replaces the way under the set's pointer at the edge after cycle t + 5.
  // The line in that way is looked up in cycle t + 5 and must still hit,
  // so that its window is reported on win_chk1 in cycle t + 11, the cycle of
  // the next step's front-end redirect. The next step takes the next way.
  task automatic replace_rows(pc_t set_lines [ROW_LINES]);
    int b;
    int s;
    b = bank_of(set_lines[0]);
    s = l1_set_of(set_lines[0]);
    for (int step = 0; step < 3 * L1_WAYS && !rows_replaced(b, s); step++) begin
      int missing;
      int evicted;
      bit full;
      missing = -1;
      evicted = -1;
      full = 1'b1;
      for (int w = 0; w < L1_WAYS; w++)
        if (!model.bank[b].first.valid[s][w])
          full = 1'b0;
      foreach (set_lines[k]) begin
        int w;
        w = model.bank[b].first.find(set_lines[k]);
        if (w < 0)
          missing = k;
        else if (w == model.bank[b].first.pointer[s])
          evicted = k;
      end
      if (missing < 0)
        break;
      if (!full || evicted < 0) begin
        single_window(set_lines[missing]);
        tick(10);
        continue;
      end
      single_window(set_lines[missing]);
      tick(3);
      single_window(set_lines[evicted]);
      tick(6);
    end
  endtask

  // a full table whose entries all name one region pointer, then a rewrite
  // of that pointer; once with the pointer and once with its complement
  task automatic clear_full_table(bit [33:0] region, bit block_b_only);
    bit [33:0] saved [$];
    bit [33:0] moved;
    branch_t   b;
    pc_t       tags [$];
    saved = code.regions;
    code = new();
    code.regions.push_back(region);
    // twelve window starts: with block_b_only each window's block A falls
    // through and block B jumps, otherwise block A jumps to a block that
    // falls through into the next one, which jumps on
    for (int i = 0; i < ZBT_ENTRIES; i++)
      code.entries.push_back(fresh_block(-1));
    foreach (code.entries[i]) begin
      pc_t c;
      pc_t d;
      c = code.entries[i];
      if (block_b_only) begin
        code.use_block(next_block(c));
        code.add(with_offset(next_block(c), 7), code.entries[(i + 1) % ZBT_ENTRIES], 3'd1);
      end else begin
        d = fresh_block(-1);
        code.add(with_offset(c, 7), d, 3'd1);
        code.add(with_offset(next_block(d), 7), code.entries[(i + 1) % ZBT_ENTRIES], 3'd1);
        code.use_block(next_block(d));
      end
    end
    train_program();
    redirect_to(code.entries[0]);
    run(400);
    for (int pass = 0; pass < 4 && model.zbt.valid_count() < ZBT_ENTRIES; pass++) begin
      redirect_to(code.entries[pick(0, ZBT_ENTRIES - 1)]);
      run(200);
    end
    redirect_to(code.entries[0]);
    run(100);    quiesce();
    tags.delete();
    for (int i = 0; i < ZBT_ENTRIES; i++)
      if (model.zbt.entry[i].used)
        tags.push_back(model.zbt.entry[i].tag);
    moved = region ^ 34'h101;
    b.pc = with_offset(code.free_block(-1), 3);
    b.target = {moved, 12'h123};
    train_one(b.pc, b.target, 2'd0);
    foreach (tags[i])
      visit(tags[i], 12);
    code.regions = saved;
  endtask

  // random programs, stalls, redirects, changes and flushes

  task automatic test_random();
    int done;
    power_up();
    ready_due = 0;
    new_program(pick(1, 4));
    code.chains(pick(6, 16), pick(0, 2), pick(0, 3));
    wait_sweep();
    train_program();
    for (int round = 0; round < 8; round++) begin
      redirect_to(code.entries[pick(0, code.entries.size() - 1)]);
      wander(pick(200, 600), pick(0, 40), pick(0, 6));
      if (round == 5) begin
        flush(done);
        wander(300, 10, 2);
        quiesce();
        wait_sweep();
        train_program();
      end else begin
        quiesce();
        check_counters();
        change_program(pick(1, 8));
      end
    end
    check_counters();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "checks": test_checks();
      "redirects": test_redirects();
      "training": test_training();
      "flush": test_flush();
      "region": test_region();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      "random": test_random();
      "sets": test_sets();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    failures = 0;
    judge = 1'b0;
    ahb_judge = 1'b0;
    ahb_state = AHB_IDLE;
    ahb_request = 1'b0;
    ahb_done = 1'b0;
    stim_random = 1'b0;
    stim_rst_n = 1'b1;
    stim_fe_ready = 1'b0;
    stim_fe_redirect = 1'b0;
    stim_trn_valid = 1'b0;
    stim_trn_racy = 1'b0;
    ahb_random = 1'b0;
    ahb_rst_n = 1'b1;
    flush_low_first = 1;
    flush_low_last = 0;
    flush_edge = -1;
    flush_steady = 1'b0;
    flush_gap_min = 1000.0;
    flush_gap_max = 0.0;
    ahb_address_ns = 0.0;
    ahb_complete_ns = 0.0;
    ready_due = 1 << 30;
    last_accept = -1000;
    counting = 1'b0;
    windows_seen = 0;
    cycles_counted = 0;
    trn_accepted = 1'b0;
    for (int level = 0; level < 2; level++)
      for (int b = 0; b < 4; b++) begin
        round_trip_count[level][b] = 0;
        round_trip_wrong[level][b] = 0;
        round_trip_seen[level][b] = 0;
      end
    for (int i = 0; i < 8; i++) begin
      transfer_cycle[i] = 0;
      transfer_bank[i] = 0;
    end
    stim_fe_pc = '0;
    stim_trn_data = '0;
    ahb_req_write = 1'b0;
    ahb_req_address = '0;
    ahb_req_size = 3'b010;
    ahb_req_wdata = '0;
    ahb_rdata = '0;
    ahb_resp = OKAY;
    ahb_waits = 0;
    model = new();
    trace = $test$plusargs("trace");
    model.debug = trace;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    ahb_drive_idle();
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    run_test(test);
    finish_run();
  end

  initial begin
    #200us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
