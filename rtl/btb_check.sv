module btb_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fe_redirect,
  input  logic             fe_redirect_report,
  input  logic             ctl_predictor,
  input  logic             ctl_zbt,
  input  logic             flush_start,
  input  logic             flush_active,
  input  logic             table_blocked,
  input  logic             region_written,

  input  logic             lookup_go,
  input  logic [47:2]      lookup_start,
  input  logic [47:2]      lookup_mid,
  input  logic [13:2]      lookup_next_low,
  input  logic             lookup_a_taken,
  input  logic             lookup_a_slot,
  input  logic [2:0]       lookup_a_end,
  input  logic [7:0]       lookup_a_region,
  input  logic             lookup_b_taken,
  input  logic             lookup_b_slot,
  input  logic [2:0]       lookup_b_end,
  input  logic [7:0]       lookup_b_region,
  input  logic             lookup_stale,
  input  logic [2:0]       lookup_id,

  input  logic             first_hit0,
  input  logic [47:0]      first_slots0,
  input  logic             first_hit1,
  input  logic [47:0]      first_slots1,
  input  logic             second_checked0,
  input  logic             second_hit0,
  input  logic [47:0]      second_slots0,
  input  logic             second_checked1,
  input  logic             second_hit1,
  input  logic [47:0]      second_slots1,

  output logic             region_read0,
  output logic             region_read1,
  output logic [7:0]       region_address0,
  output logic [7:0]       region_address1,
  input  logic [33:0]      region_data0,
  input  logic [33:0]      region_data1,

  output logic             redirect_valid,
  output logic [47:2]      corrected_start,
  output logic             corrected_a_taken,
  output logic             corrected_a_slot,
  output logic [2:0]       corrected_a_end,
  output logic [7:0]       corrected_a_region,
  output logic [47:2]      corrected_mid,
  output logic             corrected_b_taken,
  output logic             corrected_b_slot,
  output logic [2:0]       corrected_b_end,
  output logic [7:0]       corrected_b_region,
  output logic [47:2]      corrected_next,

  input  logic [11:0]      table_valid,
  input  logic [11:0][47:2] table_tag,
  output logic [11:0]      table_write,
  output logic [11:0]      table_clear,
  output logic [47:2]      write_tag,
  output logic             write_a_taken,
  output logic             write_a_slot,
  output logic [2:0]       write_a_end,
  output logic [7:0]       write_a_region,
  output logic [47:2]      write_mid,
  output logic             write_b_taken,
  output logic             write_b_slot,
  output logic [2:0]       write_b_end,
  output logic [7:0]       write_b_region,
  output logic [47:2]      write_next,

  output logic             win_chk1_valid,
  output logic [2:0]       win_chk1_id,
  output logic             win_chk1_redirect,
  output logic             win_chk1_block,
  output logic             win_chk2_valid,
  output logic [2:0]       win_chk2_id,
  output logic             win_chk2_redirect,
  output logic             win_chk2_block,

  output logic [1:0]       ev_agreed,
  output logic             ev_redirect_l1,
  output logic             ev_redirect_l2
);

  localparam int ENTRIES = 12;

  // prediction {taken, slot, exit offset[2:0], region[7:0], target_lo[11:0]}
  localparam logic [24:0] FALL_THROUGH = {2'b00, 3'd7, 20'd0};

  // slot {valid, offset[2:0], region[7:0], target_lo[11:0]}, slot 1 above slot 0
  function automatic logic [24:0] predict(input logic [47:0] slots, input logic [2:0] entry);
    logic first;
    logic second;
    logic pick_second;
    first = slots[23] & (slots[22:20] >= entry);
    second = slots[47] & (slots[46:44] >= entry);
    pick_second = second & (~first | (slots[46:44] < slots[22:20]));
    if (pick_second)
      predict = {2'b11, slots[46:24]};
    else if (first)
      predict = {2'b10, slots[22:0]};
    else
      predict = FALL_THROUGH;
  endfunction

  function automatic logic agree(input logic [24:0] prediction, input logic [24:0] issued);
    agree = (prediction[24] == issued[24]) & (~prediction[24] | (prediction[23:0] == issued[23:0]));
  endfunction

  // delay line: stage k holds the window transferred k cycles ago
  logic [5:1]       stage_valid;
  logic [4:1]       stage_bypass;
  logic [5:1]       stage_flushed;
  logic [5:1]       stage_stale;
  logic [5:1][2:0]  stage_id;
  logic [5:1][47:2] stage_start;
  logic [5:1][47:2] stage_mid;
  logic [5:1][13:2] stage_next_low;
  logic [5:1]       stage_a_taken;
  logic [5:1]       stage_a_slot;
  logic [5:1][2:0]  stage_a_end;
  logic [5:1][7:0]  stage_a_region;
  logic [5:1]       stage_b_taken;
  logic [5:1]       stage_b_slot;
  logic [5:1][2:0]  stage_b_end;
  logic [5:1][7:0]  stage_b_region;

  // first-level results carried to the second-level check
  logic             carried_a_hit;
  logic             carried_b_hit;
  logic             carried_b_agree;
  logic [24:0]      carried_b_prediction;

  // A redirect in its acting cycle squashes every younger window, and a
  // front-end redirect squashes every window in flight.
  logic kill;

  assign kill = fe_redirect | redirect_valid;

  // first-level check, block A first
  logic [24:0] issued_a4;
  logic [24:0] issued_b4;
  logic        first_force;
  logic        first_candidate;
  logic [24:0] first_a_prediction;
  logic [24:0] first_b_prediction;
  logic        first_a_hit;
  logic        first_b_hit;
  logic        first_a_agree;
  logic        first_b_agree;
  logic        first_a_redirect;
  logic        first_b_redirect;
  logic        first_decided;

  assign issued_a4 = {stage_a_taken[4], stage_a_slot[4], stage_a_end[4], stage_a_region[4], stage_mid[4][13:2]};
  assign issued_b4 = {stage_b_taken[4], stage_b_slot[4], stage_b_end[4], stage_b_region[4], stage_next_low[4]};

  assign first_force = stage_bypass[4] | stage_flushed[4] | flush_start | flush_active;
  assign first_candidate = stage_valid[4] & ~kill;
  assign first_a_prediction = predict(first_slots0, stage_start[4][4:2]);
  assign first_b_prediction = predict(first_slots1, stage_mid[4][4:2]);
  assign first_a_hit = first_hit0 & ~first_force;
  assign first_b_hit = first_hit1 & ~first_force;
  assign first_a_agree = agree(first_a_prediction, issued_a4);
  assign first_b_agree = agree(first_b_prediction, issued_b4);
  assign first_a_redirect = first_a_hit & ~first_a_agree;
  assign first_b_redirect = first_a_hit & first_a_agree & first_b_hit & ~first_b_agree;
  assign first_decided = first_force | first_a_redirect | (first_a_hit & first_b_hit);

  // second-level check; a block that hit the first level keeps that result
  logic [24:0] issued_a5;
  logic [24:0] issued_b5;
  logic        second_force;
  logic        second_candidate;
  logic [24:0] second_a_prediction;
  logic [24:0] second_b_prediction;
  logic        second_a_agree;
  logic        second_b_agree;
  logic        second_a_redirect;
  logic        second_b_redirect;
  logic        second_redirect;

  assign issued_a5 = {stage_a_taken[5], stage_a_slot[5], stage_a_end[5], stage_a_region[5], stage_mid[5][13:2]};
  assign issued_b5 = {stage_b_taken[5], stage_b_slot[5], stage_b_end[5], stage_b_region[5], stage_next_low[5]};

  assign second_force = stage_flushed[5] | flush_start | flush_active;
  assign second_candidate = stage_valid[5] & ~kill;
  assign second_a_prediction = second_hit0 ? predict(second_slots0, stage_start[5][4:2]) : FALL_THROUGH;
  assign second_b_prediction = carried_b_hit ? carried_b_prediction
                             : second_hit1 ? predict(second_slots1, stage_mid[5][4:2]) : FALL_THROUGH;

  assign second_a_agree = second_force | carried_a_hit | ~second_checked0
                        | agree(second_a_prediction, issued_a5);
  assign second_b_agree = second_force
                        | (carried_b_hit ? carried_b_agree
                                         : (~second_checked1 | agree(second_b_prediction, issued_b5)));

  assign second_a_redirect = ~second_a_agree;
  assign second_b_redirect = second_a_agree & ~second_b_agree;
  assign second_redirect = second_candidate & (second_a_redirect | second_b_redirect);

  // The older window wins, so a second-level redirect squashes the younger
  // window's first-level result of the same cycle.
  logic        first_report;
  logic        first_redirect;
  logic        redirect_next;
  logic        redirect_block;
  logic [24:0] redirect_prediction;

  assign first_report = first_candidate & first_decided & ~second_redirect;
  assign first_redirect = first_report & (first_a_redirect | first_b_redirect);
  assign redirect_next = second_redirect | first_redirect;
  assign redirect_block = second_redirect ? second_b_redirect : first_b_redirect;

  always_comb
    if (second_redirect)
      redirect_prediction = second_b_redirect ? second_b_prediction : second_a_prediction;
    else
      redirect_prediction = first_b_redirect ? first_b_prediction : first_a_prediction;

  // region table read, only for a taken target
  assign region_read0 = redirect_next & ~redirect_block & redirect_prediction[24];
  assign region_read1 = redirect_next & redirect_block & redirect_prediction[24];
  assign region_address0 = (second_candidate & second_a_redirect) ? second_a_prediction[19:12]
                                                                   : first_a_prediction[19:12];
  assign region_address1 = (second_candidate & second_b_redirect) ? second_b_prediction[19:12]
                                                                   : first_b_prediction[19:12];

  // Synthesis keeps these enables as multiplexers on the free clock, so
  // each stage is gated by the valid bit of the stage before it, and the
  // valid bits and flags by a gate of their own at the end. Every term of
  // these enables is a register.
  logic       control_clk;
  logic [5:1] stage_enable;

  assign stage_enable = {stage_valid[4:1], lookup_go};

  always_ff @(posedge control_clk)
    if (!rst_n)
      stage_valid <= '0;
    else begin
      stage_valid[1] <= lookup_go & ~kill;
      stage_valid[2] <= stage_valid[1] & ~kill;
      stage_valid[3] <= stage_valid[2] & ~kill;
      stage_valid[4] <= stage_valid[3] & ~kill;
      stage_valid[5] <= first_candidate & ~first_decided & ~second_redirect;
    end

  // delay line, one gate for each stage
  for (genvar k = 1; k <= 5; k++) begin : stage
    logic        gated_clk;
    logic        flushed;
    logic        stale;
    logic [2:0]  id;
    logic [47:2] start;
    logic [47:2] mid;
    logic [13:2] next_low;
    logic        a_taken;
    logic        a_slot;
    logic [2:0]  a_end;
    logic [7:0]  a_region;
    logic        b_taken;
    logic        b_slot;
    logic [2:0]  b_end;
    logic [7:0]  b_region;

    btb_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // the gate gives an edge only where the enable is high
    if (k == 1) begin : load
      always_ff @(posedge gated_clk) begin
        flushed <= flush_active;
        stale <= lookup_stale | region_written;
        id <= lookup_id;
        start <= lookup_start;
        mid <= lookup_mid;
        next_low <= lookup_next_low;
        a_taken <= lookup_a_taken;
        a_slot <= lookup_a_slot;
        a_end <= lookup_a_end;
        a_region <= lookup_a_region;
        b_taken <= lookup_b_taken;
        b_slot <= lookup_b_slot;
        b_end <= lookup_b_end;
        b_region <= lookup_b_region;
      end
    end else begin : shift
      always_ff @(posedge gated_clk) begin
        flushed <= stage_flushed[k-1] | flush_active;
        stale <= stage_stale[k-1] | region_written;
        id <= stage_id[k-1];
        start <= stage_start[k-1];
        mid <= stage_mid[k-1];
        next_low <= stage_next_low[k-1];
        a_taken <= stage_a_taken[k-1];
        a_slot <= stage_a_slot[k-1];
        a_end <= stage_a_end[k-1];
        a_region <= stage_a_region[k-1];
        b_taken <= stage_b_taken[k-1];
        b_slot <= stage_b_slot[k-1];
        b_end <= stage_b_end[k-1];
        b_region <= stage_b_region[k-1];
      end
    end

    // the bypass bit is read up to stage 4
    if (k == 1) begin : bypass_load
      logic bypass;

      always_ff @(posedge gated_clk)
        bypass <= ~ctl_predictor;

      assign stage_bypass[k] = bypass;
    end else if (k < 5) begin : bypass_shift
      logic bypass;

      always_ff @(posedge gated_clk)
        bypass <= stage_bypass[k-1];

      assign stage_bypass[k] = bypass;
    end else begin : carried
      always_ff @(posedge gated_clk) begin
        carried_a_hit <= first_a_hit;
        carried_b_hit <= first_b_hit;
        carried_b_agree <= first_b_agree;
        carried_b_prediction <= first_b_prediction;
      end
    end

    assign stage_flushed[k] = flushed;
    assign stage_stale[k] = stale;
    assign stage_id[k] = id;
    assign stage_start[k] = start;
    assign stage_mid[k] = mid;
    assign stage_next_low[k] = next_low;
    assign stage_a_taken[k] = a_taken;
    assign stage_a_slot[k] = a_slot;
    assign stage_a_end[k] = a_end;
    assign stage_a_region[k] = a_region;
    assign stage_b_taken[k] = b_taken;
    assign stage_b_slot[k] = b_slot;
    assign stage_b_end[k] = b_end;
    assign stage_b_region[k] = b_region;
  end

  // check registers
  logic       check1_valid;
  logic [2:0] check1_id;
  logic       check1_redirect;
  logic       check1_block;
  logic       check2_valid;
  logic [2:0] check2_id;
  logic       check2_redirect;
  logic       check2_block;

  always_ff @(posedge control_clk)
    if (!rst_n) begin
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
    end else begin
      check1_valid <= first_report;
      check2_valid <= second_candidate;
    end

  always_ff @(posedge clk) begin
    if (first_report) begin
      check1_id <= stage_id[4];
      check1_redirect <= first_a_redirect | first_b_redirect;
      check1_block <= first_b_redirect;
    end
    if (second_candidate) begin
      check2_id <= stage_id[5];
      check2_redirect <= second_a_redirect | second_b_redirect;
      check2_block <= second_b_redirect;
    end
  end

  // The window data of a redirect is taken from the delay line in its
  // acting cycle, where a first-level redirect's window has just moved to
  // stage 5 and a second-level one's to the checked stage below. Only the
  // select is registered, which keeps the decision off a wide mux.
  logic        checked_stale;
  logic [47:2] checked_start;
  logic [47:2] checked_mid;
  logic        checked_a_taken;
  logic        checked_a_slot;
  logic [2:0]  checked_a_end;
  logic [7:0]  checked_a_region;

  always_ff @(posedge clk)
    if (stage_valid[5]) begin
      checked_stale <= stage_stale[5] | region_written;
      checked_start <= stage_start[5];
      checked_mid <= stage_mid[5];
      checked_a_taken <= stage_a_taken[5];
      checked_a_slot <= stage_a_slot[5];
      checked_a_end <= stage_a_end[5];
      checked_a_region <= stage_a_region[5];
    end

  // redirect register
  logic        redirect_second;
  logic        redirect_block_q;
  logic [24:0] redirect_prediction_q;

  always_ff @(posedge control_clk)
    if (!rst_n)
      redirect_valid <= 1'b0;
    else
      redirect_valid <= redirect_next;

  // one-hot copy of the two selects for the corrected start
  logic [3:0]  redirect_from;

  always_ff @(posedge clk)
    if (redirect_next) begin
      redirect_second <= second_redirect;
      redirect_block_q <= redirect_block;
      redirect_prediction_q <= redirect_prediction;
      redirect_from <= {second_redirect & redirect_block, second_redirect & ~redirect_block,
                        ~second_redirect & redirect_block, ~second_redirect & ~redirect_block};
    end

  logic        redirect_stale;
  logic [47:2] redirect_start;
  logic [47:2] redirect_mid;
  logic        redirect_a_taken;
  logic        redirect_a_slot;
  logic [2:0]  redirect_a_end;
  logic [7:0]  redirect_a_region;

  assign redirect_stale = redirect_second ? checked_stale : stage_stale[5];
  assign redirect_start = redirect_second ? checked_start : stage_start[5];
  assign redirect_mid = redirect_second ? checked_mid : stage_mid[5];
  assign redirect_a_taken = redirect_second ? checked_a_taken : stage_a_taken[5];
  assign redirect_a_slot = redirect_second ? checked_a_slot : stage_a_slot[5];
  assign redirect_a_end = redirect_second ? checked_a_end : stage_a_end[5];
  assign redirect_a_region = redirect_second ? checked_a_region : stage_a_region[5];

  // The corrected window restarts at the window's start, so that it equals
  // the table entry that the redirect writes. A block that was redirected
  // takes the bank's prediction and the blocks after it fall through.
  logic [33:0] region_upper;
  logic        fix_taken;
  logic        fix_slot;
  logic [2:0]  fix_end;
  logic [7:0]  fix_region;
  logic [47:2] fix_target;
  logic [47:5] start_plus_one;
  logic [47:5] start_plus_two;
  logic [47:5] mid_plus_one;
  logic [47:5] target_plus_one;

  assign region_upper = redirect_block_q ? region_data1 : region_data0;
  assign fix_taken = redirect_prediction_q[24];
  assign fix_slot = redirect_prediction_q[23];
  assign fix_end = redirect_prediction_q[22:20];
  assign fix_region = redirect_prediction_q[19:12];
  assign fix_target = {region_upper, redirect_prediction_q[11:0]};
  assign start_plus_one = redirect_start[47:5] + 43'd1;
  assign start_plus_two = redirect_start[47:5] + 43'd2;
  assign mid_plus_one = redirect_mid[47:5] + 43'd1;
  assign target_plus_one = fix_target[47:5] + 43'd1;

  assign corrected_start = ({46{redirect_from[3] | redirect_from[2]}} & checked_start)
                         | ({46{redirect_from[1] | redirect_from[0]}} & stage_start[5]);

  // a redirect at B keeps block A as issued
  always_comb
    if (redirect_block_q) begin
      corrected_a_taken = redirect_a_taken;
      corrected_a_slot = redirect_a_slot;
      corrected_a_end = redirect_a_end;
      corrected_a_region = redirect_a_region;
      corrected_mid = redirect_mid;
      corrected_b_taken = fix_taken;
      corrected_b_slot = fix_slot;
      corrected_b_end = fix_end;
      corrected_b_region = fix_region;
      corrected_next = fix_taken ? fix_target : {mid_plus_one, 3'd0};
    end else begin
      corrected_a_taken = fix_taken;
      corrected_a_slot = fix_slot;
      corrected_a_end = fix_end;
      corrected_a_region = fix_region;
      corrected_mid = fix_taken ? fix_target : {start_plus_one, 3'd0};
      corrected_b_taken = 1'b0;
      corrected_b_slot = 1'b0;
      corrected_b_end = 3'd7;
      corrected_b_region = 8'd0;
      corrected_next = fix_taken ? {target_plus_one, 3'd0} : {start_plus_two, 3'd0};
    end

  // The zero-bubble write is made one cycle after the redirect is
  // reported, and its entry is chosen in the acting cycle. The table cannot
  // change between the two, since writes are a redirect apart and a region
  // write or a flush drops the write.
  logic               stage_write;
  logic               staged;
  logic               staged_clear;
  logic [47:2]        staged_mid;
  logic [47:2]        staged_next;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] victim;
  logic [ENTRIES-1:0] staged_match;
  logic [ENTRIES-1:0] staged_choice;
  logic               staged_round_robin;
  logic [3:0]         round_robin;
  logic               write_go;

  assign stage_write = redirect_valid & ~fe_redirect & ctl_predictor & ctl_zbt & ~table_blocked
                     & ~redirect_stale & ~region_written & ~flush_start;

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      match[i] = table_valid[i] & (table_tag[i] == redirect_start);

  assign free = ~table_valid;
  assign victim = 12'(1) << round_robin;

  // lowest invalid entry, each bit from all the bits below it at once
  always_comb
    for (int i = 0; i < ENTRIES; i++)
      lowest_free[i] = free[i] & ((free & ((12'd1 << i) - 12'd1)) == 12'd0);

  always_ff @(posedge control_clk)
    if (!rst_n)
      staged <= 1'b0;
    else
      staged <= stage_write;

  // stage_write is too deep for a gate, so the write is gated by the
  // redirect that it follows and keeps its multiplexer
  logic write_clk;

  btb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (redirect_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk)
    if (stage_write) begin
      staged_match <= match;
      staged_choice <= (|match) ? match : (|free) ? lowest_free : victim;
      staged_round_robin <= ~(|match) & ~(|free);
      write_tag <= redirect_start;
      write_a_taken <= corrected_a_taken;
      write_a_slot <= corrected_a_slot;
      write_a_end <= corrected_a_end;
      write_a_region <= corrected_a_region;
      staged_mid <= corrected_mid;
      write_b_taken <= corrected_b_taken;
      write_b_slot <= corrected_b_slot;
      write_b_end <= corrected_b_end;
      write_b_region <= corrected_b_region;
      staged_next <= corrected_next;
      staged_clear <= ~corrected_a_taken & ~corrected_b_taken;
    end

  assign write_mid = staged_mid;
  assign write_next = staged_next;

  assign write_go = staged & ~fe_redirect & ~region_written & ~flush_start & ~table_blocked;

  assign table_write = {ENTRIES{write_go & ~staged_clear}} & staged_choice;
  assign table_clear = {ENTRIES{write_go & staged_clear}} & staged_match;

  // a flush returns the pointer to its reset value, so that the table after
  // F does not depend on replacements made between the command and F
  always_ff @(posedge clk)
    if (!rst_n || flush_start)
      round_robin <= 4'd0;
    else if (write_go && !staged_clear && staged_round_robin)
      round_robin <= (round_robin == 4'(ENTRIES - 1)) ? 4'd0 : round_robin + 4'd1;

  // report registers
  logic report1_valid;
  logic report2_valid;

  always_ff @(posedge control_clk)
    if (!rst_n) begin
      report1_valid <= 1'b0;
      report2_valid <= 1'b0;
    end else begin
      report1_valid <= check1_valid & ~fe_redirect;
      report2_valid <= check2_valid & ~fe_redirect;
    end

  always_ff @(posedge clk) begin
    if (check1_valid) begin
      win_chk1_id <= check1_id;
      win_chk1_block <= check1_block;
    end
    if (check2_valid) begin
      win_chk2_id <= check2_id;
      win_chk2_block <= check2_block;
    end
  end

  // the redirect flags are control outputs, known from reset on
  always_ff @(posedge control_clk)
    if (!rst_n) begin
      win_chk1_redirect <= 1'b0;
      win_chk2_redirect <= 1'b0;
    end else begin
      if (check1_valid)
        win_chk1_redirect <= check1_redirect;
      if (check2_valid)
        win_chk2_redirect <= check2_redirect;
    end

  assign win_chk1_valid = report1_valid & ~fe_redirect_report;
  assign win_chk2_valid = report2_valid & ~fe_redirect_report;

  // counter events
  logic agreed1;
  logic agreed2;

  assign agreed1 = win_chk1_valid & ~win_chk1_redirect;
  assign agreed2 = win_chk2_valid & ~win_chk2_redirect;

  always_ff @(posedge control_clk)
    if (!rst_n) begin
      ev_agreed <= 2'd0;
      ev_redirect_l1 <= 1'b0;
      ev_redirect_l2 <= 1'b0;
    end else begin
      ev_agreed <= {1'b0, agreed1} + {1'b0, agreed2};
      ev_redirect_l1 <= win_chk1_valid & win_chk1_redirect;
      ev_redirect_l2 <= win_chk2_valid & win_chk2_redirect;
    end

  // valid bits and flags
  logic control_enable;

  assign control_enable = ~rst_n | lookup_go | (|stage_valid) | redirect_valid | staged
                        | check1_valid | check2_valid | report1_valid | report2_valid
                        | (|ev_agreed) | ev_redirect_l1 | ev_redirect_l2;

  btb_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

endmodule
