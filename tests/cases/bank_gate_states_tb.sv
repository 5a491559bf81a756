`timescale 1ns/1ps

module bank_gate_states_tb;

  localparam real CORE_HIGH = 0.425;
  localparam real CORE_LOW = 0.426;
  localparam real AHB_HALF = 0.625;
  localparam int RESET_CYCLES = 20;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int SWEEP_POLLS = 100;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;

  // fetch addresses of the front-end redirects
  localparam logic [47:0] FIRST_START = 48'h0000_1000_0400;
  localparam logic [47:0] SECOND_START = 48'h0000_2345_6788;
  localparam logic [47:0] THIRD_START = 48'h0000_0777_00e4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fe_ready = 1'b1;
  logic         fe_redirect_valid = 1'b0;
  logic [47:2]  fe_redirect_pc = '0;
  logic         win_valid;
  logic [47:2]  win_pc;
  logic [2:0]   win_a_end;
  logic [47:2]  win_mid_pc;
  logic [2:0]   win_b_end;
  logic [47:2]  win_next_pc;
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
  logic         trn_valid = 1'b0;
  logic [111:0] trn_data = '0;
  logic         trn_ready;
  logic         ahb_clk = 1'b0;
  logic         ahb_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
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

  assign ahb_hready = ahb_hreadyout;

  // clocks
  initial
    forever begin
      #(CORE_LOW) clk = 1'b1;
      #(CORE_HIGH) clk = 1'b0;
    end

  // ahb_clk starts at a phase that is no multiple of the core period
  initial begin
    #0.2;
    forever
      #(AHB_HALF) ahb_clk = ~ahb_clk;
  end

  // bank ports, as the banks see them
  logic [3:0] bank_clock;
  logic [3:0] bank_sweep;
  logic [3:0] bank_lookup0;
  logic [3:0] bank_lookup1;

  assign bank_clock = {dut.u_bank3.clk, dut.u_bank2.clk, dut.u_bank1.clk, dut.u_bank0.clk};
  assign bank_sweep = {dut.u_bank3.sts_sweep, dut.u_bank2.sts_sweep, dut.u_bank1.sts_sweep, dut.u_bank0.sts_sweep};
  assign bank_lookup0 = {dut.u_bank3.lk0_valid, dut.u_bank2.lk0_valid, dut.u_bank1.lk0_valid, dut.u_bank0.lk0_valid};
  assign bank_lookup1 = {dut.u_bank3.lk1_valid, dut.u_bank2.lk1_valid, dut.u_bank1.lk1_valid, dut.u_bank0.lk1_valid};

  int edges [4];

  for (genvar b = 0; b < 4; b++) begin : g_edges
    always @(posedge bank_clock[b])
      edges[b]++;
  end

  // failures
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // per-cycle rules at the ports
  // A window is transferred in cycle t exactly when the issue register holds
  // one (a front-end redirect in cycle t-2 or earlier since reset), fe_ready
  // was high in cycle t-1 and no redirect came in cycle t-1. With the tables
  // empty every window is sequential and agrees.
  logic        ready_last = 1'b0;
  logic        redirect_last = 1'b0;
  logic        issue_loaded = 1'b0;
  logic        start_pending = 1'b0;
  logic [47:2] start_expected;
  logic [3:0]  lookup_banks = '0;
  int          edges_last [4];
  bit          judging = 1'b0;

  always @(posedge clk) begin
    ready_last <= fe_ready;
    redirect_last <= fe_redirect_valid;
    issue_loaded <= rst_n & (issue_loaded | redirect_last);
    if (fe_redirect_valid) begin
      start_pending <= 1'b1;
      start_expected <= fe_redirect_pc;
    end
  end

  function automatic logic [47:2] block_after(logic [47:2] pc, int blocks);
    return {pc[47:5] + 43'(blocks), 3'b000};
  endfunction

  always @(negedge clk)
    if (judging) begin
      if (win_valid !== (issue_loaded & ready_last & ~redirect_last))
        fail($sformatf("win_valid %b where the issue rule gives %b", win_valid, issue_loaded & ready_last & ~redirect_last));

      if (win_valid === 1'b1) begin
        if (win_pc !== start_expected)
          fail($sformatf("window starts at %h, not at %h, %s", win_pc, start_expected,
                         start_pending ? "the redirect's start" : "the last window's next start"));
        start_pending <= 1'b0;
        start_expected <= win_next_pc;
        if (win_mid_pc !== block_after(win_pc, 1) || win_next_pc !== block_after(win_pc, 2) || win_zbt_hit !== 1'b0)
          fail($sformatf("window at %h is not sequential (mid %h, next %h, table hit %b)", win_pc, win_mid_pc, win_next_pc,
                         win_zbt_hit));
      end

      if ((|bank_lookup0 || |bank_lookup1) && win_valid !== 1'b1)
        fail($sformatf("lookups %b %b without a window", bank_lookup0, bank_lookup1));
      if (|bank_lookup0 && bank_lookup0 !== 4'(1 << win_pc[6:5]))
        fail($sformatf("lookup 0 goes to banks %b for a window at %h", bank_lookup0, win_pc));
      if (|bank_lookup1 && bank_lookup1 !== 4'(1 << win_mid_pc[6:5]))
        fail($sformatf("lookup 1 goes to banks %b for block B at %h", bank_lookup1, win_mid_pc));

      if ((win_chk1_valid === 1'b1 && win_chk1_redirect !== 1'b0) || (win_chk2_valid === 1'b1 && win_chk2_redirect !== 1'b0))
        fail("a redirect is reported while every table is empty");
      if ($isunknown({win_valid, win_chk1_valid, win_chk2_valid, bank_lookup0, bank_lookup1, bank_clock}))
        fail("a window, report, lookup or bank clock is unknown");

      // a lookup sent in cycle t needs its bank's clock at edge t+1
      for (int b = 0; b < 4; b++)
        if (lookup_banks[b] && edges[b] == edges_last[b])
          fail($sformatf("bank %0d had a lookup but no clock edge to take it", b));
      lookup_banks <= bank_lookup0 | bank_lookup1;
      edges_last <= edges;
    end

  // control port
  // Every transfer is a single word. A signal is driven at the falling edge
  // of ahb_clk and sampled at the next rising edge.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits;
    @(negedge ahb_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    ahb_haddr = address;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (++waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB address phase to %h not taken", address));
        return;
      end
      @(negedge ahb_clk);
    end

    @(negedge ahb_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = write ? wdata : '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (++waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB transfer to %h never completes", address));
        return;
      end
      @(negedge ahb_clk);
    end
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("AHB %s of %h ends in ERROR", write ? "write" : "read", address));
    @(posedge ahb_clk);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, '0, data);
  endtask

  // core inputs change at the falling edge of clk
  task automatic cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic redirect(logic [47:2] pc);
    @(negedge clk);
    fe_redirect_valid = 1'b1;
    fe_redirect_pc = pc;
    @(negedge clk);
    fe_redirect_valid = 1'b0;
  endtask

  // spans
  int    span_cycles;
  int    settle_cycles;
  string stopped;
  string dump_state;
  string dump_file;
  bit    dump_done = 1'b0;

  function automatic bit is_stopped(string name);
    string list;
    list = {",", stopped, ","};
    for (int i = 0; i + name.len() + 2 <= list.len(); i++)
      if (list.substr(i, i + name.len() + 1) == {",", name, ","})
        return 1'b1;
    return 1'b0;
  endfunction

  // One span runs from a falling edge of clk for the given number of
  // cycles, so that it holds exactly that many rising edges. A dump covers
  // exactly one span and the run ends with it, because $dumpoff would add a
  // change to X on every signal.
  task automatic measure(string name, bit lookups_expected, bit windows_expected);
    realtime start_ns;
    int      start_edges [4];
    int      windows;
    int      lookups0;
    int      lookups1;
    int      reports1;
    int      reports2;
    int      count;

    @(negedge clk);
    start_ns = $realtime;
    start_edges = edges;
    if (name == dump_state) begin
      $dumpfile(dump_file);
      $dumpvars(2, dut);
      $dumpvars(2, dut.u_bank0, dut.u_bank1, dut.u_bank2, dut.u_bank3);
    end

    windows = 0;
    lookups0 = 0;
    lookups1 = 0;
    reports1 = 0;
    reports2 = 0;
    repeat (span_cycles) begin
      @(negedge clk);
      windows += int'(win_valid === 1'b1);
      lookups0 += int'(|bank_lookup0);
      lookups1 += int'(|bank_lookup1);
      reports1 += int'(win_chk1_valid === 1'b1);
      reports2 += int'(win_chk2_valid === 1'b1);
    end

    $display("STATE %s start_ns %0.3f end_ns %0.3f cycles %0d", name, start_ns, $realtime, span_cycles);
    for (int b = 0; b < 4; b++)
      $display("EDGES %s bank%0d %0d", name, b, edges[b] - start_edges[b]);
    $display("ACTIVITY %s windows %0d lookups0 %0d lookups1 %0d reports1 %0d reports2 %0d", name, windows, lookups0,
             lookups1, reports1, reports2);

    // expectations
    if (windows != (windows_expected ? span_cycles : 0))
      fail($sformatf("%s: %0d windows in %0d cycles", name, windows, span_cycles));
    if (lookups0 != (lookups_expected ? span_cycles : 0) || lookups1 != lookups0)
      fail($sformatf("%s: lookups in %0d and %0d of %0d cycles", name, lookups0, lookups1, span_cycles));
    if (!lookups_expected && windows_expected && (reports1 != span_cycles || reports2 != 0))
      fail($sformatf("%s: %0d first-level and %0d second-level reports of %0d windows without lookups", name, reports1,
                     reports2, span_cycles));
    for (int b = 0; b < 4; b++) begin
      count = edges[b] - start_edges[b];
      if (is_stopped(name) && count != 0)
        fail($sformatf("%s: bank %0d clocked %0d times where it must stand still", name, b, count));
      if (!is_stopped(name) && count != span_cycles)
        fail($sformatf("%s: bank %0d clocked %0d times in %0d cycles", name, b, count, span_cycles));
    end

    if (name == dump_state) begin
      $dumpflush;
      $display("STATES DUMPED %s to %s", name, dump_file);
      dump_done = 1'b1;
    end
  endtask

  // a dump run ends with its span, and only the whole run gives the verdict
  task automatic verdict(bit last);
    if (!last && dump_done) begin
      $display("STATES STOPPED after %s, %0d failed expectation(s)", dump_state, failures);
      $finish;
    end else if (last) begin
      if (failures == 0)
        $display("STATES PASS");
      else
        $display("STATES FAIL %0d failed expectation(s)", failures);
      $finish;
    end
  endtask

  // sequence
  logic [31:0] status;
  int          polls;
  int          count;
  realtime     start_ns;
  int          start_edges [4];

  initial begin
    if (!$value$plusargs("span_cycles=%d", span_cycles))
      span_cycles = 300;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles))
      settle_cycles = 40;
    if (!$value$plusargs("stopped=%s", stopped))
      stopped = "idle";
    if (!$value$plusargs("dump_state=%s", dump_state))
      dump_state = "";
    if (dump_state != "" && !$value$plusargs("dump_vcd=%s", dump_file))
      $fatal(1, "bank_gate_states_tb: +dump_state without +dump_vcd");
    $display("SETUP banks stopped in %s, spans of %0d cycles after %0d settling cycles", stopped, span_cycles, settle_cycles);

    // both resets together, each longer than its minimum of 16 cycles
    fork
      begin
        cycles(RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES)
          @(negedge ahb_clk);
        ahb_rst_n = 1'b1;
      end
    join
    @(negedge clk);
    judging = 1'b1;

    // The sweep after reset keeps every gate open. An access started four
    // ahb_clk cycles after the core reset is taken normally.
    repeat (6)
      @(negedge ahb_clk);
    polls = 0;
    do begin
      ahb_read(STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < SWEEP_POLLS);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS still shows the sweep after %0d reads", polls));
    cycles(settle_cycles);
    if (bank_sweep !== 4'b0000)
      fail($sformatf("sts_sweep %b after the sweep", bank_sweep));
    measure("reset_wait", 1'b0, 1'b0);
    verdict(1'b0);

    // a stream with every enable at its reset value
    redirect(FIRST_START[47:2]);
    cycles(settle_cycles);
    measure("full", 1'b1, 1'b1);
    verdict(1'b0);

    // stall, long enough for the gates to close, and resume
    fe_ready = 1'b0;
    cycles(30);
    count = edges[0] + edges[1] + edges[2] + edges[3];
    cycles(8);
    if (edges[0] + edges[1] + edges[2] + edges[3] != count)
      fail("a bank is still clocked late in a stall");
    fe_ready = 1'b1;
    cycles(40);

    // redirect in mid-stream
    redirect(SECOND_START[47:2]);
    cycles(40);

    ahb_write(CTRL, 32'he);
    cycles(settle_cycles);
    measure("predictor_off", 1'b0, 1'b1);
    verdict(1'b0);

    // the predictor enabled again in mid-stream, then the table alone off
    ahb_write(CTRL, 32'hf);
    count = 0;
    while (!(|bank_lookup0) && count < 20) begin
      @(negedge clk);
      count++;
    end
    if (!(|bank_lookup0))
      fail("no lookup within 20 cycles after the predictor is enabled again");
    cycles(20);
    redirect(THIRD_START[47:2]);
    ahb_write(CTRL, 32'hd);
    cycles(settle_cycles);
    measure("zbt_off", 1'b1, 1'b1);
    verdict(1'b0);

    // the front end stalls with the fetch queue full and AHB quiet
    fe_ready = 1'b0;
    cycles(settle_cycles);
    measure("idle", 1'b0, 1'b0);

    // With +redirect_stall, a front-end redirect comes in the one cycle of
    // a stall in which fetch is ready, so no lookup is sent. The span is
    // printed as a state of its own. A dump run leaves it out, since its
    // dump ends with its span.
    if ($test$plusargs("redirect_stall") && dump_state == "") begin
      @(negedge clk);
      start_ns = $realtime;
      start_edges = edges;
      fe_ready = 1'b1;
      fe_redirect_valid = 1'b1;
      fe_redirect_pc = FIRST_START[47:2];
      @(negedge clk);
      fe_ready = 1'b0;
      fe_redirect_valid = 1'b0;
      cycles(settle_cycles);
      $display("STATE redirect_stall start_ns %0.3f end_ns %0.3f cycles %0d", start_ns, $realtime, settle_cycles + 1);
      for (int b = 0; b < 4; b++) begin
        count = edges[b] - start_edges[b];
        $display("EDGES redirect_stall bank%0d %0d", b, count);
        if (is_stopped("redirect_stall") && count != 0)
          fail($sformatf("redirect_stall: bank %0d clocked %0d times with no lookup sent", b, count));
      end
    end
    verdict(1'b1);
  end

  // A run that hangs is a failure.
  initial begin
    #20us;
    $display("STATES FAIL time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
