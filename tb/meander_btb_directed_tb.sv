`timescale 1ns / 1ps

module meander_btb_directed_tb;

  import btb_model_pkg::*;

  localparam bit [11:0] A_CTRL = 12'h000;
  localparam bit [11:0] A_FLUSH = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_TRAINED = 12'h024;
  localparam bit [11:0] A_TRAIN_DROPPED = 12'h028;
  localparam bit [11:0] A_HINT_MISPREDICT = 12'h030;
  localparam bit [11:0] A_HINT_ZBT = 12'h034;
  localparam bit [11:0] A_HINT_L1 = 12'h038;
  localparam bit [11:0] A_HINT_L2 = 12'h03C;

  localparam realtime CLK_LOW_NS = 0.426;
  localparam realtime CLK_HIGH_NS = 0.425;
  localparam realtime AHB_HALF_NS = 0.625;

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

  // clocks, ahb_clk with a phase that is not a multiple of the core period
  initial
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end

  initial begin
    #0.314;
    forever begin
      #(AHB_HALF_NS);
      ahb_clk = ~ahb_clk;
    end
  end

  // case results

  string case_name = "start";
  int    case_errors;
  int    failed_cases;
  int    passed_cases;

  task automatic begin_case(string name);
    case_name = name;
    case_errors = 0;
  endtask

  function automatic void case_error(string text);
    case_errors++;
    $display("ERROR %0.3f ns %s: %s", $realtime, case_name, text);
  endfunction

  task automatic end_case();
    if (case_errors == 0) begin
      passed_cases++;
      $display("PASS %s", case_name);
    end else begin
      failed_cases++;
      $display("FAIL %s", case_name);
    end
  endtask

  // clk edges and the flush as the core domain sees them
  // Each block runs at a rising edge of clk and so reads the values of the
  // cycle that the edge ends: a value sampled at edge e is that of cycle e-1.

  int      edge_number;
  realtime edge_time [int];
  int      accepted_edges [$];
  int      flush_edge;
  int      flush_start_edge;
  int      acknowledge_edge;
  logic    acknowledge_before;
  logic    flush_active_before;

  always @(posedge clk) begin
    edge_number++;
    edge_time[edge_number] = $realtime;
    if (trn_valid === 1'b1 && trn_ready === 1'b1)
      accepted_edges.push_back(edge_number);
    // flush_start is high in cycle L = F-1 and flush_active in cycle F. A
    // case clears these before its FLUSH write, so each holds that write's
    // own edge and no later access moves it.
    if (dut.flush_start === 1'b1 && flush_start_edge < 0)
      flush_start_edge = edge_number;
    if (dut.flush_active === 1'b1 && flush_active_before !== 1'b1 && flush_edge < 0)
      flush_edge = edge_number - 1;
    if (dut.ack === 1'b1 && acknowledge_before !== 1'b1 && acknowledge_edge < 0)
      acknowledge_edge = edge_number - 1;
    acknowledge_before = dut.ack;
    flush_active_before = dut.flush_active;
  end

  // the first window from a start and the report of that window

  bit       watch_armed;
  pc_t      watch_start;
  bit       watch_seen;
  bit [2:0] watch_id;
  bit       watch_zbt_hit;
  pc_t      watch_mid;
  int       watch_cycles;
  bit       watch_reported;
  int       report_level;
  int       report_cycle;
  bit       report_redirect;
  bit       report_block;
  bit       corrected_valid;
  pc_t      corrected_pc;
  bit [2:0] corrected_a_end;
  pc_t      corrected_mid;
  bit [2:0] corrected_b_end;
  pc_t      corrected_next;

  // report_cycle is k for a report in cycle t+k of a window transferred in
  // cycle t
  always @(posedge clk)
    if (watch_armed && !watch_reported) begin
      if (watch_seen)
        watch_cycles++;
      if (watch_seen && win_chk1_valid === 1'b1 && win_chk1_id === watch_id) begin
        watch_reported = 1'b1;
        report_level = 1;
        report_redirect = win_chk1_redirect === 1'b1;
        report_block = win_chk1_block === 1'b1;
      end else if (watch_seen && win_chk2_valid === 1'b1 && win_chk2_id === watch_id) begin
        watch_reported = 1'b1;
        report_level = 2;
        report_redirect = win_chk2_redirect === 1'b1;
        report_block = win_chk2_block === 1'b1;
      end
      if (watch_reported) begin
        report_cycle = watch_cycles;
        corrected_valid = win_valid === 1'b1;
        corrected_pc = win_pc;
        corrected_a_end = win_a_end;
        corrected_mid = win_mid_pc;
        corrected_b_end = win_b_end;
        corrected_next = win_next_pc;
      end
      if (!watch_seen && win_valid === 1'b1 && win_pc === watch_start) begin
        watch_seen = 1'b1;
        watch_id = win_id;
        watch_zbt_hit = win_zbt_hit === 1'b1;
        watch_mid = win_mid_pc;
        watch_cycles = 0;
      end
    end

  int windows_transferred;

  always @(posedge clk)
    if (win_valid === 1'b1)
      windows_transferred++;

  // AHB master, one transfer at a time, driven at the falling edge

  realtime address_end_ns;

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_haddr = '0;
  endtask

  // A few idle cycles go first, so that the acknowledge of the last access
  // has fallen before the request of this one rises.
  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] write_data, output bit [31:0] read_data,
                              output bit okay);
    int waits;
    repeat (4) @(negedge ahb_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    ahb_haddr = address;
    do
      @(posedge ahb_clk);
    while (ahb_hreadyout !== 1'b1);
    address_end_ns = $realtime;
    @(negedge ahb_clk);
    ahb_drive_idle();
    ahb_hwdata = write_data;
    waits = 0;
    do begin
      @(posedge ahb_clk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 400);
    read_data = ahb_hrdata;
    okay = ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0;
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit        okay;
    ahb_transfer(1'b1, address, data, unused, okay);
    if (!okay)
      case_error($sformatf("write of %h to offset %h did not end with OKAY", data, address));
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    bit okay;
    ahb_transfer(1'b0, address, 32'd0, data, okay);
    if (!okay)
      case_error($sformatf("read of offset %h did not end with OKAY", address));
  endtask

  task automatic expect_register(bit [11:0] address, string name, bit [31:0] expected);
    bit [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      case_error($sformatf("%s reads %0d, expected %0d", name, data, expected));
  endtask

  task automatic clear_counters(bit [11:0] addresses [$]);
    foreach (addresses[i])
      ahb_write(addresses[i], 32'd0);
  endtask

  // core sequences

  task automatic wait_sweep();
    bit [31:0] status;
    int        reads;
    reads = 0;
    do begin
      ahb_read(A_STATUS, status);
      reads++;
    end while (status[0] !== 1'b0 && reads < 100);
    if (status[0] !== 1'b0)
      case_error("STATUS still shows a sweep");
  endtask

  task automatic wait_flush_done();
    bit [31:0] flush;
    int        reads;
    reads = 0;
    do begin
      ahb_read(A_FLUSH, flush);
      reads++;
    end while (flush[0] !== 1'b0 && reads < 100);
    if (flush[0] !== 1'b0)
      case_error("FLUSH.busy never reads 0");
  endtask

  task automatic send_training(bit [111:0] request);
    int waited;
    @(negedge clk);
    trn_valid = 1'b1;
    trn_data = request;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (trn_ready !== 1'b1 && waited < 400);
    @(negedge clk);
    trn_valid = 1'b0;
    if (waited >= 400)
      case_error("training request never accepted");
  endtask

  // the training has left the queue and its bank has answered
  task automatic wait_trained(int count);
    bit [31:0] trained;
    bit [31:0] status;
    int        reads;
    reads = 0;
    do begin
      ahb_read(A_TRAINED, trained);
      reads++;
    end while (trained < count && reads < 100);
    if (trained != count)
      case_error($sformatf("TRAINED reads %0d, expected %0d", trained, count));
    reads = 0;
    do begin
      ahb_read(A_STATUS, status);
      reads++;
    end while (status[5:2] !== 4'd0 && reads < 100);
    if (status[5:2] !== 4'd0)
      case_error("training still busy in STATUS");
  endtask

  task automatic redirect_to(pc_t pc);
    @(negedge clk);
    fe_redirect_valid = 1'b1;
    fe_redirect_pc = pc;
    @(negedge clk);
    fe_redirect_valid = 1'b0;
  endtask

  task automatic watch_from(pc_t start);
    watch_start = start;
    watch_seen = 1'b0;
    watch_reported = 1'b0;
    watch_armed = 1'b1;
  endtask

  // one pass from start, fetch ready until the first window is reported.
  // with ready_at_redirect, fe_ready rises in the redirect's own cycle, so
  // the window that waits in the issue register sends no lookup.
  task automatic fetch_from(pc_t start, bit ready_at_redirect = 1'b0);
    int waited;
    watch_from(start);
    @(negedge clk);
    fe_ready = !ready_at_redirect;
    @(negedge clk);
    fe_ready = 1'b1;
    fe_redirect_valid = 1'b1;
    fe_redirect_pc = start;
    @(negedge clk);
    fe_redirect_valid = 1'b0;
    waited = 0;
    while (!watch_reported && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    fe_ready = 1'b0;
    watch_armed = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  // region copies

  function automatic bit [33:0] region_copy(int copy, bit [7:0] pointer);
    return copy == 0 ? dut.u_region.u_sram0.u_macro.mem[pointer] : dut.u_region.u_sram1.u_macro.mem[pointer];
  endfunction

  // A branch in block B of the window at start is trained with its target
  // in a region whose pointer has not been trained before. Each region SRAM
  // may first be given a value of its own at that pointer, as a table that
  // is not cleared at reset may hold. The window's first visit misses the
  // first level, so block B is redirected on win_chk2_* and the corrected
  // window carries B's target, expanded through region copy 1, as T2.
  task automatic region_case(string name, pc_t start, bit [2:0] offset, pc_t target, bit preload,
                             bit [33:0] copy0_before, bit [33:0] copy1_before);
    pc_t       branch;
    bit [7:0]  pointer;
    bit [33:0] upper;

    begin_case(name);
    branch = next_block(start);
    branch[2:0] = offset;
    upper = target[45:12];
    pointer = region_pointer_of(target);

    $display("  %s: branch %h, target %h, pointer %h", name, branch, target, pointer);
    if (preload) begin
      dut.u_region.u_sram0.u_macro.mem[pointer] = copy0_before;
      dut.u_region.u_sram1.u_macro.mem[pointer] = copy1_before;
    end

    clear_counters('{A_TRAINED});
    send_training(training_request(branch, target, 3'd1, 2'd0, 4'd0));
    wait_trained(1);
    repeat (20) @(negedge clk);

    for (int copy = 0; copy < 2; copy++)
      if (region_copy(copy, pointer) !== upper)
        case_error($sformatf("region copy %0d holds %h at pointer %h after the training, expected %h",
                             copy, region_copy(copy, pointer), pointer, upper));

    fetch_from(start);

    if (!watch_seen)
      case_error($sformatf("no window transferred from start %h", start));
    else if (!watch_reported)
      case_error($sformatf("window id %0d from start %h never reported", watch_id, start));
    else if (report_level != 2 || !report_redirect || !report_block)
      case_error($sformatf("window from %h reported on win_chk%0d with redirect %0d block %0d, expected a redirect at B on win_chk2",
                           start, report_level, report_redirect, report_block));
    else if (!corrected_valid)
      case_error("no corrected window transferred in the cycle of the redirect");
    else begin
      if (corrected_pc !== start || corrected_a_end !== 3'd7 || corrected_mid !== next_block(start))
        case_error($sformatf("corrected window pc %h a_end %0d mid %h, expected pc %h a_end 7 mid %h",
                             corrected_pc, corrected_a_end, corrected_mid, start, next_block(start)));
      if (corrected_b_end !== offset)
        case_error($sformatf("corrected window b_end %0d, expected %0d", corrected_b_end, offset));
      if (corrected_next !== target)
        case_error($sformatf("corrected window next %h with VA[47:14] %h, expected %h with VA[47:14] %h",
                             corrected_next, corrected_next[45:12], target, upper));
    end
    end_case();
  endtask

  // training at a flush

  // The FLUSH write is seen in the core domain in cycle L-1, where L is the
  // edge at which its acknowledge is registered and F = L+1. The request is
  // presented in cycle F-1+shift and so meets edge F+shift.
  task automatic present_at_flush(bit [111:0] request, int shift);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (dut.u_csr.flush_write !== 1'b1 && waited < 400);
    if (waited >= 400) begin
      case_error("the FLUSH write never reached the core domain");
      return;
    end
    repeat (shift + 1) @(negedge clk);
    trn_valid = 1'b1;
    trn_data = request;
    @(negedge clk);
    trn_valid = 1'b0;
  endtask

  // Edge F as the interface counts it from the port: the fourth rising
  // edge of clk after the first rising edge of ahb_clk that follows the
  // address phase. A clk edge at the same instant leaves it open, and -1 is
  // returned.
  function automatic int counted_flush_edge(realtime address_end);
    realtime request_ns;
    request_ns = address_end + 2.0 * AHB_HALF_NS;
    for (int e = edge_number; e > 0 && edge_time[e] >= request_ns; e--) begin
      if (edge_time[e] == request_ns)
        return -1;
      if (edge_time[e - 1] < request_ns)
        return e + 3;
    end
    return -1;
  endfunction

  task automatic flush_case(string name, int shift, bit [111:0] request, bit [31:0] hints, bit [31:0] dropped);
    string   edges;
    realtime flush_address_ns;
    int      counted_edge;

    begin_case(name);
    clear_counters('{A_TRAINED, A_TRAIN_DROPPED, A_HINT_MISPREDICT, A_HINT_ZBT, A_HINT_L1, A_HINT_L2});
    accepted_edges.delete();
    flush_edge = -1;
    flush_start_edge = -1;
    acknowledge_edge = -1;

    fork
      ahb_write(A_FLUSH, 32'd1);
      present_at_flush(request, shift);
    join
    flush_address_ns = address_end_ns;
    wait_flush_done();

    // edge F from the acknowledge, the flush signals and the port count
    counted_edge = counted_flush_edge(flush_address_ns);
    edges = "";
    foreach (accepted_edges[i])
      edges = {edges, $sformatf(" %0d", accepted_edges[i])};
    $display("  %s: acknowledge at edge L %0d, F %0d, flush_start seen at %0d, counted from the port %0d, request accepted at%s",
             name, acknowledge_edge, flush_edge, flush_start_edge, counted_edge, edges);
    if (flush_edge < 0 || flush_start_edge != flush_edge || acknowledge_edge + 1 != flush_edge)
      case_error($sformatf("edge F %0d from flush_active, %0d from flush_start, acknowledge at %0d",
                           flush_edge, flush_start_edge, acknowledge_edge));
    if (counted_edge >= 0 && counted_edge != flush_edge)
      case_error($sformatf("edge F %0d from flush_active, %0d counted from the FLUSH write's address phase",
                           flush_edge, counted_edge));
    if (accepted_edges.size() != 1 || accepted_edges[0] != flush_edge + shift)
      case_error($sformatf("request accepted at edges%s, expected once at F%s = %0d", edges,
                           shift < 0 ? $sformatf("%0d", shift) : "", flush_edge + shift));

    expect_register(A_HINT_MISPREDICT, "HINT_MISPREDICT", hints);
    expect_register(A_HINT_ZBT, "HINT_ZBT", hints);
    expect_register(A_HINT_L1, "HINT_L1", hints);
    expect_register(A_HINT_L2, "HINT_L2", hints);
    expect_register(A_TRAIN_DROPPED, "TRAIN_DROPPED", dropped);
    expect_register(A_TRAINED, "TRAINED", 32'd0);
    end_case();
  endtask

  function automatic bit [111:0] with_reserved(bit [111:0] request, int position);
    bit [111:0] result;
    result = request;
    result[position] = 1'b1;
    return result;
  endfunction

  // deferred read across a stall

  // x and y are blocks of one bank in different sets. lookup 1 of the window
  // x -> y enters the deferred register while the second level is disabled,
  // and the stream then stops. once the second level is enabled again, the
  // deferred read fills y's line into the first level (*Meander-BTB
  // interface*, "Bank timing"), so the sequential window at y is redirected
  // at A on win_chk1_*.
  task automatic l2_enable_case(string name, pc_t x, pc_t y, pc_t y_target);
    pc_t branch_x;
    pc_t branch_y;
    bit  settled;
    int  passes;
    int  windows_before;
    int  windows_stalled;

    begin_case(name);
    branch_x = x;
    branch_x[2:0] = 3'd5;
    branch_y = y;
    branch_y[2:0] = 3'd6;
    $display("  %s: x %h, y %h, target of y %h", name, x, y, y_target);

    clear_counters('{A_TRAINED});
    send_training(training_request(branch_x, y, 3'd1, 2'd0, 4'd0));
    send_training(training_request(branch_y, y_target, 3'd1, 2'd0, 4'd0));
    wait_trained(2);
    repeat (20) @(negedge clk);

    // x -> y from the table, both lines in the first level
    settled = 1'b0;
    passes = 0;
    while (!settled && passes < 5) begin
      fetch_from(x);
      passes++;
      settled = watch_reported && watch_zbt_hit && watch_mid === y && report_level == 1 && !report_redirect;
    end
    if (!settled) begin
      case_error($sformatf("no window %h -> %h from the table reported agreeing on win_chk1 in %0d passes", x, y, passes));
      end_case();
      return;
    end

    // y's line leaves the first level
    clear_counters('{A_TRAINED});
    send_training(training_request(branch_y, y_target, 3'd1, 2'd0, 4'd0));
    wait_trained(1);
    repeat (20) @(negedge clk);

    ahb_write(A_CTRL, 32'hB);

    // one window x -> y, then a stall
    windows_before = windows_transferred;
    watch_from(x);
    @(negedge clk);
    fe_redirect_valid = 1'b1;
    fe_redirect_pc = x;
    @(negedge clk);
    fe_redirect_valid = 1'b0;
    fe_ready = 1'b1;
    @(negedge clk);
    fe_ready = 1'b0;
    repeat (60) @(negedge clk);
    watch_armed = 1'b0;

    ahb_write(A_CTRL, 32'hF);
    repeat (40) @(negedge clk);
    windows_stalled = windows_transferred - windows_before;

    if (windows_stalled != 1)
      case_error($sformatf("%0d windows transferred for one cycle of fe_ready, expected 1", windows_stalled));
    if (!watch_seen || !watch_zbt_hit || watch_mid !== y)
      case_error($sformatf("no window %h -> %h transferred from the table with the second level disabled", x, y));
    else if (!watch_reported || report_level != 2 || report_cycle != 7 || report_redirect)
      case_error($sformatf("window %h -> %h reported on win_chk%0d in cycle t+%0d with redirect %0d, expected agreeing on win_chk2 in t+7",
                           x, y, report_level, report_cycle, report_redirect));

    // the sequential window at y, the first lookup since the stall
    fetch_from(y, 1'b1);
    if (!watch_seen)
      case_error($sformatf("no window transferred from start %h", y));
    else if (watch_zbt_hit)
      case_error($sformatf("window from %h taken from the table, expected a sequential window", y));
    else if (!watch_reported)
      case_error($sformatf("window id %0d from start %h never reported", watch_id, y));
    else if (report_level == 2 && !report_redirect)
      case_error($sformatf("window from %h reported agreeing on win_chk2 in cycle t+%0d: the deferred read did not fill its line",
                           y, report_cycle));
    else if (report_level != 1 || report_cycle != 6 || !report_redirect || report_block)
      case_error($sformatf("window from %h reported on win_chk%0d in cycle t+%0d with redirect %0d block %0d, expected a redirect at A on win_chk1 in t+6",
                           y, report_level, report_cycle, report_redirect, report_block));
    else if (!corrected_valid)
      case_error("no corrected window transferred in the cycle of the redirect");
    else if (corrected_pc !== y || corrected_a_end !== 3'd6 || corrected_mid !== y_target || corrected_b_end !== 3'd7
             || corrected_next !== next_block(y_target))
      case_error($sformatf("corrected window pc %h a_end %0d mid %h b_end %0d next %h, expected pc %h a_end 6 mid %h b_end 7 next %h",
                           corrected_pc, corrected_a_end, corrected_mid, corrected_b_end, corrected_next,
                           y, y_target, next_block(y_target)));
    end_case();
  endtask

  // run

  initial begin
    // the run stops here if a wait never ends
    #100us;
    $display("FAIL %s", case_name);
    $display("DIRECTED FAIL the run did not finish");
    $fatal(1, "directed testbench timed out");
  end

  initial begin
    pc_t        flush_branch;
    pc_t        flush_target;
    bit [111:0] update;

    rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    fe_ready = 1'b0;
    fe_redirect_valid = 1'b0;
    fe_redirect_pc = '0;
    trn_valid = 1'b0;
    trn_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hwdata = '0;
    ahb_drive_idle();

    // both resets, longer than their 16 cycles
    repeat (20) @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge ahb_clk);

    begin_case("sweep_after_reset");
    wait_sweep();
    end_case();

    // region entries: untouched in both copies, then one copy holding other bits
    region_case("region_entry_unwritten", {34'h0_ABCD_0123, 9'd80, 3'd0}, 3'd6,
                {34'h1_3C3C_5678, 9'd17, 3'd4}, 1'b0, '0, '0);
    region_case("region_copy0_differs", {34'h0_ABCD_0123, 9'd120, 3'd0}, 3'd3,
                {34'h3_0F0F_9ABC, 9'd55, 3'd7}, 1'b1, 34'h3_0F0F_9ABC ^ 34'h0_0000_0300, 34'h3_0F0F_9ABC);
    region_case("region_copy1_differs", {34'h0_ABCD_0123, 9'd40, 3'd0}, 3'd5,
                {34'h2_5A5A_1234, 9'd300, 3'd2}, 1'b1, 34'h2_5A5A_1234, 34'h2_5A5A_1234 ^ 34'h0_0F00_0000);

    // an update with every hint set, met by a flush one edge before F and at F
    flush_branch = {34'h0_0DEF_4567, 9'd12, 3'd3};
    flush_target = {34'h0_0DEF_4567, 9'd90, 3'd1};
    update = training_request(flush_branch, flush_target, 3'd0, 2'd0, 4'hF);
    flush_case("hint_before_flush_edge", -1, update, 32'd1, 32'd0);
    flush_case("hint_at_flush_edge", 0, update, 32'd1, 32'd0);
    flush_case("reserved_before_flush_edge", -1, with_reserved(update, 111), 32'd0, 32'd1);
    flush_case("reserved_at_flush_edge", 0, with_reserved(update, 101), 32'd0, 32'd1);

    // x and y in bank 2, sets 9 and 20, and y's branch taken to bank 1
    l2_enable_case("l2_enable_deferred_fill", {34'h0_2468_ACE0, 9'd38, 3'd0}, {34'h0_2468_ACE0, 9'd82, 3'd0},
                   {34'h1_3579_BDF1, 9'd201, 3'd2});

    if (failed_cases == 0) begin
      $display("DIRECTED PASS %0d cases", passed_cases);
      $finish;
    end else begin
      $display("DIRECTED FAIL %0d of %0d cases", failed_cases, failed_cases + passed_cases);
      $fatal(1, "directed cases failed");
    end
  end

endmodule
