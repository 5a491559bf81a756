`timescale 1ns/1ps

// counts the cycles in which each output is unknown
module reset_x_monitor;

  string names [$];
  bit control [string];
  int samples [string];
  int unknown [string];
  int high [string];
  int first [string];
  logic [127:0] example [string];

  // a narrower value arrives padded with zeros
  task automatic sample(string name, bit is_control, logic [127:0] value, int cycle);
    if (!samples.exists(name)) begin
      names.push_back(name);
      control[name] = is_control;
      samples[name] = 0;
      unknown[name] = 0;
      high[name] = 0;
    end
    samples[name]++;
    if (value === 128'd1)
      high[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0) begin
        first[name] = cycle;
        example[name] = value;
      end
      unknown[name]++;
    end
  endtask

  // A run whose outputs are known before the first edge did not start from X.
  task automatic starting_state(logic [7:0] outputs);
    if (!$isunknown(outputs))
      $fatal(1, "reset x: the control outputs are known before the first clock edge");
  endtask

  // control outputs fail when unknown, data outputs are only listed
  function automatic int report();
    int failed;
    failed = 0;
    foreach (names[index]) begin
      string name;
      name = names[index];
      if (samples[name] == 0) begin
        $display("FAIL %s was never sampled", name);
        failed++;
      end else if (control[name] && unknown[name] > 0) begin
        $display("FAIL %s unknown in %0d of %0d cycles after reset, first in cycle %0d (%b)",
                 name, unknown[name], samples[name], first[name], example[name][0]);
        failed++;
      end else if (control[name]) begin
        $display("PASS %s known in all %0d cycles after reset, high in %0d", name, samples[name], high[name]);
      end else if (unknown[name] > 0) begin
        $display("     %s, data, unknown in %0d of %0d cycles, first in cycle %0d",
                 name, unknown[name], samples[name], first[name]);
      end
    end
    $display("FIGURE unknown_control_outputs %0d", failed);
    if (failed > 0)
      $display("%0d item(s) failed", failed);
    return failed;
  endfunction

endmodule

module reset_x_meander_btb;

  localparam real CORE_PERIOD = 0.851;
  localparam real FABRIC_PERIOD = 1.25;
  localparam int RESET_CYCLES = 16;

  int cycles;
  logic clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;

  wire         win_valid;
  wire [47:2]  win_pc;
  wire [2:0]   win_a_end;
  wire [47:2]  win_mid_pc;
  wire [2:0]   win_b_end;
  wire [47:2]  win_next_pc;
  wire         win_zbt_hit;
  wire [2:0]   win_id;
  wire         win_chk1_valid;
  wire [2:0]   win_chk1_id;
  wire         win_chk1_redirect;
  wire         win_chk1_block;
  wire         win_chk2_valid;
  wire [2:0]   win_chk2_id;
  wire         win_chk2_redirect;
  wire         win_chk2_block;
  wire         trn_ready;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [16:0]  scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;
  initial #0.3 forever #(FABRIC_PERIOD / 2) ahb_clk = ~ahb_clk;

  reset_x_monitor monitor ();

  // every input idle: fetch stalled, no training, AHB quiet, scan off
  meander_btb dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_ready(1'b0),
    .fe_redirect_valid(1'b0),
    .fe_redirect_pc('0),
    .win_valid(win_valid),
    .win_pc(win_pc),
    .win_a_end(win_a_end),
    .win_mid_pc(win_mid_pc),
    .win_b_end(win_b_end),
    .win_next_pc(win_next_pc),
    .win_zbt_hit(win_zbt_hit),
    .win_id(win_id),
    .win_chk1_valid(win_chk1_valid),
    .win_chk1_id(win_chk1_id),
    .win_chk1_redirect(win_chk1_redirect),
    .win_chk1_block(win_chk1_block),
    .win_chk2_valid(win_chk2_valid),
    .win_chk2_id(win_chk2_id),
    .win_chk2_redirect(win_chk2_redirect),
    .win_chk2_block(win_chk2_block),
    .trn_valid(1'b0),
    .trn_data('0),
    .trn_ready(trn_ready),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // each reset is low for exactly its minimum of 16 edges of its own clock
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ahb_clk);
    @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
  end

  // Outputs are sampled at the falling edge, half a cycle after the edge
  // that changes them, from the cycle that starts at the first edge that
  // samples the reset high.
  initial begin
    int failed;
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "reset x: no +cycles");
    #0.1;
    monitor.starting_state({win_valid, win_chk1_valid, win_chk2_valid, trn_ready, ahb_hreadyout, ahb_hresp});
    wait (rst_n);
    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      core_sample(cycle);
    end
    failed = monitor.report();
    $display("RESET X DONE %0d core cycles after reset", cycles);
    if (failed > 0)
      $error("reset x: %0d outputs unknown after reset", failed);
    $finish;
  end

  initial begin
    wait (ahb_rst_n);
    @(posedge ahb_clk);
    for (int cycle = 0; ; cycle++) begin
      @(negedge ahb_clk);
      monitor.sample("ahb_hreadyout", 1, ahb_hreadyout, cycle);
      monitor.sample("ahb_hresp", 1, ahb_hresp, cycle);
      monitor.sample("ahb_hrdata", 0, ahb_hrdata, cycle);
    end
  end

  // control outputs of the top, as the interface lists them
  task automatic core_sample(int cycle);
    monitor.sample("win_valid", 1, win_valid, cycle);
    monitor.sample("win_chk1_valid", 1, win_chk1_valid, cycle);
    monitor.sample("win_chk1_redirect", 1, win_chk1_redirect, cycle);
    monitor.sample("win_chk2_valid", 1, win_chk2_valid, cycle);
    monitor.sample("win_chk2_redirect", 1, win_chk2_redirect, cycle);
    monitor.sample("trn_ready", 1, trn_ready, cycle);
    monitor.sample("win_pc", 0, win_pc, cycle);
    monitor.sample("win_a_end", 0, win_a_end, cycle);
    monitor.sample("win_mid_pc", 0, win_mid_pc, cycle);
    monitor.sample("win_b_end", 0, win_b_end, cycle);
    monitor.sample("win_next_pc", 0, win_next_pc, cycle);
    monitor.sample("win_zbt_hit", 0, win_zbt_hit, cycle);
    monitor.sample("win_id", 0, win_id, cycle);
    monitor.sample("win_chk1_id", 0, win_chk1_id, cycle);
    monitor.sample("win_chk1_block", 0, win_chk1_block, cycle);
    monitor.sample("win_chk2_id", 0, win_chk2_id, cycle);
    monitor.sample("win_chk2_block", 0, win_chk2_block, cycle);
    bank_sample("u_bank0", dut.u_bank0.trn_done, dut.u_bank0.sts_sweep,
                {dut.u_bank0.rsp0_l1_hit, dut.u_bank0.rsp0_l2_checked, dut.u_bank0.rsp0_l2_hit},
                {dut.u_bank0.rsp1_l1_hit, dut.u_bank0.rsp1_l2_checked, dut.u_bank0.rsp1_l2_hit},
                {dut.u_bank0.rsp0_l1_line, dut.u_bank0.rsp0_l2_line},
                {dut.u_bank0.rsp1_l1_line, dut.u_bank0.rsp1_l2_line}, cycle);
    bank_sample("u_bank1", dut.u_bank1.trn_done, dut.u_bank1.sts_sweep,
                {dut.u_bank1.rsp0_l1_hit, dut.u_bank1.rsp0_l2_checked, dut.u_bank1.rsp0_l2_hit},
                {dut.u_bank1.rsp1_l1_hit, dut.u_bank1.rsp1_l2_checked, dut.u_bank1.rsp1_l2_hit},
                {dut.u_bank1.rsp0_l1_line, dut.u_bank1.rsp0_l2_line},
                {dut.u_bank1.rsp1_l1_line, dut.u_bank1.rsp1_l2_line}, cycle);
    bank_sample("u_bank2", dut.u_bank2.trn_done, dut.u_bank2.sts_sweep,
                {dut.u_bank2.rsp0_l1_hit, dut.u_bank2.rsp0_l2_checked, dut.u_bank2.rsp0_l2_hit},
                {dut.u_bank2.rsp1_l1_hit, dut.u_bank2.rsp1_l2_checked, dut.u_bank2.rsp1_l2_hit},
                {dut.u_bank2.rsp0_l1_line, dut.u_bank2.rsp0_l2_line},
                {dut.u_bank2.rsp1_l1_line, dut.u_bank2.rsp1_l2_line}, cycle);
    bank_sample("u_bank3", dut.u_bank3.trn_done, dut.u_bank3.sts_sweep,
                {dut.u_bank3.rsp0_l1_hit, dut.u_bank3.rsp0_l2_checked, dut.u_bank3.rsp0_l2_hit},
                {dut.u_bank3.rsp1_l1_hit, dut.u_bank3.rsp1_l2_checked, dut.u_bank3.rsp1_l2_hit},
                {dut.u_bank3.rsp0_l1_line, dut.u_bank3.rsp0_l2_line},
                {dut.u_bank3.rsp1_l1_line, dut.u_bank3.rsp1_l2_line}, cycle);
  endtask

  // control outputs of a bank at its boundary
  task automatic bank_sample(string bank, logic trn_done, logic sts_sweep, logic [2:0] response0,
                             logic [2:0] response1, logic [127:0] lines0, logic [127:0] lines1, int cycle);
    monitor.sample({bank, ".trn_done"}, 1, trn_done, cycle);
    monitor.sample({bank, ".sts_sweep"}, 1, sts_sweep, cycle);
    monitor.sample({bank, ".rsp0_l1_hit"}, 1, response0[2], cycle);
    monitor.sample({bank, ".rsp0_l2_checked"}, 1, response0[1], cycle);
    monitor.sample({bank, ".rsp0_l2_hit"}, 1, response0[0], cycle);
    monitor.sample({bank, ".rsp1_l1_hit"}, 1, response1[2], cycle);
    monitor.sample({bank, ".rsp1_l2_checked"}, 1, response1[1], cycle);
    monitor.sample({bank, ".rsp1_l2_hit"}, 1, response1[0], cycle);
    monitor.sample({bank, ".rsp0_lines"}, 0, lines0, cycle);
    monitor.sample({bank, ".rsp1_lines"}, 0, lines1, cycle);
  endtask

endmodule

module reset_x_btb_bank;

  localparam real PERIOD = 0.851;
  localparam int RESET_CYCLES = 16;

  int cycles;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire         trn_done;
  wire         rsp0_l1_hit;
  wire [63:0]  rsp0_l1_line;
  wire         rsp0_l2_checked;
  wire         rsp0_l2_hit;
  wire [63:0]  rsp0_l2_line;
  wire         rsp1_l1_hit;
  wire [63:0]  rsp1_l1_line;
  wire         rsp1_l2_checked;
  wire         rsp1_l2_hit;
  wire [63:0]  rsp1_l2_line;
  wire         sts_sweep;
  wire [15:0]  scan_out;

  always #(PERIOD / 2) clk = ~clk;

  reset_x_monitor monitor ();

  // no lookup, training or flush; the second level enabled as after reset
  btb_bank dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .trn_done(trn_done),
    .rsp0_l1_hit(rsp0_l1_hit),
    .rsp0_l1_line(rsp0_l1_line),
    .rsp0_l2_checked(rsp0_l2_checked),
    .rsp0_l2_hit(rsp0_l2_hit),
    .rsp0_l2_line(rsp0_l2_line),
    .rsp1_l1_hit(rsp1_l1_hit),
    .rsp1_l1_line(rsp1_l1_line),
    .rsp1_l2_checked(rsp1_l2_checked),
    .rsp1_l2_hit(rsp1_l2_hit),
    .rsp1_l2_line(rsp1_l2_line),
    .ctl_flush(1'b0),
    .ctl_l2_enable(1'b1),
    .sts_sweep(sts_sweep),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  initial begin
    int failed;
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "reset x: no +cycles");
    #0.1;
    monitor.starting_state({trn_done, sts_sweep, rsp0_l1_hit, rsp1_l1_hit});
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      monitor.sample("trn_done", 1, trn_done, cycle);
      monitor.sample("sts_sweep", 1, sts_sweep, cycle);
      monitor.sample("rsp0_l1_hit", 1, rsp0_l1_hit, cycle);
      monitor.sample("rsp0_l2_checked", 1, rsp0_l2_checked, cycle);
      monitor.sample("rsp0_l2_hit", 1, rsp0_l2_hit, cycle);
      monitor.sample("rsp1_l1_hit", 1, rsp1_l1_hit, cycle);
      monitor.sample("rsp1_l2_checked", 1, rsp1_l2_checked, cycle);
      monitor.sample("rsp1_l2_hit", 1, rsp1_l2_hit, cycle);
      monitor.sample("rsp0_lines", 0, {rsp0_l1_line, rsp0_l2_line}, cycle);
      monitor.sample("rsp1_lines", 0, {rsp1_l1_line, rsp1_l2_line}, cycle);
    end
    failed = monitor.report();
    $display("RESET X DONE %0d cycles after reset", cycles);
    if (failed > 0)
      $error("reset x: %0d outputs unknown after reset", failed);
    $finish;
  end

endmodule
