module btb_issue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_pin_n,
  input  logic             scan_en,

  input  logic             fe_ready,
  input  logic             fe_redirect_valid,
  input  logic [47:2]      fe_redirect_pc,

  input  logic             ctl_predictor,
  input  logic             ctl_predictor_next,
  input  logic             ctl_zbt,
  input  logic             flush_start,

  input  logic             region_written,
  input  logic [7:0]       region_pointer,

  input  logic             redirect_valid,
  input  logic [47:2]      corrected_start,
  input  logic             corrected_a_taken,
  input  logic             corrected_a_slot,
  input  logic [2:0]       corrected_a_end,
  input  logic [7:0]       corrected_a_region,
  input  logic [47:2]      corrected_mid,
  input  logic             corrected_b_taken,
  input  logic             corrected_b_slot,
  input  logic [2:0]       corrected_b_end,
  input  logic [7:0]       corrected_b_region,
  input  logic [47:2]      corrected_next,

  input  logic [11:0]      table_write,
  input  logic [11:0]      table_clear,
  input  logic [47:2]      write_tag,
  input  logic             write_a_taken,
  input  logic             write_a_slot,
  input  logic [2:0]       write_a_end,
  input  logic [7:0]       write_a_region,
  input  logic [47:2]      write_mid,
  input  logic             write_b_taken,
  input  logic             write_b_slot,
  input  logic [2:0]       write_b_end,
  input  logic [7:0]       write_b_region,
  input  logic [47:2]      write_next,
  output logic [11:0]      table_valid,
  output logic [11:0][47:2] table_tag,

  output logic             win_valid,
  output logic [47:2]      win_pc,
  output logic [2:0]       win_a_end,
  output logic [47:2]      win_mid_pc,
  output logic [2:0]       win_b_end,
  output logic [47:2]      win_next_pc,
  output logic             win_zbt_hit,
  output logic [2:0]       win_id,

  output logic             lookup_go,
  output logic [47:2]      lookup_start,
  output logic [47:2]      lookup_mid,
  output logic [13:2]      lookup_next_low,
  output logic             lookup_a_taken,
  output logic             lookup_a_slot,
  output logic [2:0]       lookup_a_end,
  output logic [7:0]       lookup_a_region,
  output logic             lookup_b_taken,
  output logic             lookup_b_slot,
  output logic [2:0]       lookup_b_end,
  output logic [7:0]       lookup_b_region,
  output logic             lookup_stale,
  output logic [2:0]       lookup_id,

  output logic             fe_redirect_check,
  output logic             fe_redirect_report,
  output logic             fe_ready_gate_next,

  output logic             ev_window,
  output logic             ev_zbt_hit
);

  localparam int ENTRIES = 12;

  // Adds 2**step to a block address. Every carry is formed at once from
  // the bits below it, since these adders sit in the one-cycle loop.
  function automatic logic [42:0] add_block(input logic [42:0] value, input int step);
    logic [42:0] below;
    for (int k = 0; k < 43; k++) begin
      below = ((43'd1 << k) - 43'd1) & ~((43'd1 << step) - 43'd1);
      if (k < step)
        add_block[k] = value[k];
      else
        add_block[k] = value[k] ^ ((value & below) == below);
    end
  endfunction

  // Pin registers, one copy for each load. The reset pin is folded in, so
  // that the window and check ports are quiet from the first edge that
  // samples it low.
  logic        fe_redirect_loop;
  logic [3:0]  fe_redirect_start;
  logic [3:0]  fe_redirect_sequential;
  logic        fe_redirect_lookup;
  logic        fe_redirect_output;
  logic        fe_redirect_kill;
  logic        fe_ready_loop;
  logic        fe_ready_lookup;
  logic        fe_ready_output;
  logic [47:2] fe_pc;

  always_ff @(posedge clk) begin
    fe_redirect_loop <= fe_redirect_valid | ~reset_pin_n;
    fe_redirect_start <= {4{fe_redirect_valid | ~reset_pin_n}};
    fe_redirect_sequential <= {4{fe_redirect_valid | ~reset_pin_n}};
    fe_redirect_lookup <= fe_redirect_valid | ~reset_pin_n;
    fe_redirect_output <= fe_redirect_valid | ~reset_pin_n;
    fe_redirect_kill <= fe_redirect_valid | ~reset_pin_n;
    fe_ready_loop <= fe_ready & reset_pin_n;
    fe_ready_lookup <= fe_ready & reset_pin_n;
    fe_ready_output <= fe_ready & reset_pin_n;
  end

  always_ff @(posedge clk)
    if (fe_redirect_valid)
      fe_pc <= fe_redirect_pc;

  assign fe_redirect_check = fe_redirect_kill;
  assign fe_redirect_report = fe_redirect_output;

  logic table_enable;
  logic control_clk;

  always_ff @(posedge clk)
    if (!rst_n)
      table_enable <= 1'b0;
    else
      table_enable <= ctl_predictor & ctl_zbt;

  // zero-bubble table
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][47:2]  entry_tag;
  logic [ENTRIES-1:0]        entry_a_taken;
  logic [ENTRIES-1:0]        entry_a_slot;
  logic [ENTRIES-1:0][2:0]   entry_a_end;
  logic [ENTRIES-1:0][7:0]   entry_a_region;
  logic [ENTRIES-1:0][47:2]  entry_mid;
  logic [ENTRIES-1:0]        entry_b_taken;
  logic [ENTRIES-1:0]        entry_b_slot;
  logic [ENTRIES-1:0][2:0]   entry_b_end;
  logic [ENTRIES-1:0][7:0]   entry_b_region;
  logic [ENTRIES-1:0][47:2]  entry_next;
  logic [ENTRIES-1:0]        entry_stale;

  // a rewritten region entry clears every entry whose taken block names it
  always_comb
    for (int i = 0; i < ENTRIES; i++)
      entry_stale[i] = region_written
                     & ((entry_a_taken[i] & (entry_a_region[i] == region_pointer))
                      | (entry_b_taken[i] & (entry_b_region[i] == region_pointer)));

  always_ff @(posedge control_clk)
    for (int i = 0; i < ENTRIES; i++)
      if (!rst_n || flush_start)
        entry_valid[i] <= 1'b0;
      else if (entry_stale[i] || table_clear[i])
        entry_valid[i] <= 1'b0;
      else if (table_write[i])
        entry_valid[i] <= 1'b1;

  always_ff @(posedge clk)
    for (int i = 0; i < ENTRIES; i++)
      if (table_write[i]) begin
        entry_tag[i] <= write_tag;
        entry_a_taken[i] <= write_a_taken;
        entry_a_slot[i] <= write_a_slot;
        entry_a_end[i] <= write_a_end;
        entry_a_region[i] <= write_a_region;
        entry_mid[i] <= write_mid;
        entry_b_taken[i] <= write_b_taken;
        entry_b_slot[i] <= write_b_slot;
        entry_b_end[i] <= write_b_end;
        entry_b_region[i] <= write_b_region;
        entry_next[i] <= write_next;
      end

  assign table_valid = entry_valid;
  assign table_tag = entry_tag;

  // issue register copies
  logic        loop_valid;
  logic [47:2] loop_next;

  logic        lookup_valid;

  logic        output_valid;
  logic [47:2] output_start;
  logic [2:0]  output_a_end;
  logic [47:2] output_mid;
  logic [2:0]  output_b_end;
  logic [47:2] output_next;
  logic        output_zbt_hit;
  logic [2:0]  output_id;

  // next start, muxed ahead of the compare
  logic        transfer;
  logic [47:2] start;

  assign transfer = loop_valid & fe_ready_loop & ~fe_redirect_loop;

  // each copy of a select drives a quarter of its mux
  always_comb
    for (int i = 2; i < 48; i++)
      start[i] = fe_redirect_start[(i - 2) / 12] ? fe_pc[i] : loop_next[i];

  // table lookup
  logic [ENTRIES-1:0] hit;
  logic               hit_any;

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      hit[i] = entry_valid[i] & table_enable & (entry_tag[i] == start);

  assign hit_any = |hit;

  // The sequential window is added up from both candidate starts and
  // selected after, so the increments do not wait for the start mux.
  logic [47:5] fe_plus_one;
  logic [47:5] fe_plus_two;
  logic [47:5] next_plus_one;
  logic [47:5] next_plus_two;
  logic [47:5] sequential_mid;
  logic [47:5] sequential_next;

  assign fe_plus_one = add_block(fe_pc[47:5], 0);
  assign fe_plus_two = add_block(fe_pc[47:5], 1);
  assign next_plus_one = add_block(loop_next[47:5], 0);
  assign next_plus_two = add_block(loop_next[47:5], 1);

  always_comb
    for (int i = 5; i < 48; i++) begin
      sequential_mid[i] = fe_redirect_sequential[(i - 5) / 11] ? fe_plus_one[i] : next_plus_one[i];
      sequential_next[i] = fe_redirect_sequential[(i - 5) / 11] ? fe_plus_two[i] : next_plus_two[i];
    end

  // The next window is the corrected window from the check unit, which
  // bypasses the table, a table entry, or the sequential window. All three
  // are one AND-OR, so the loop ends in a single select.
  logic               take_corrected;
  logic [ENTRIES-1:0] take_entry;
  logic               take_sequential;
  logic [47:2]        next_start;
  logic               next_a_taken;
  logic               next_a_slot;
  logic [2:0]         next_a_end;
  logic [7:0]         next_a_region;
  logic [47:2]        next_mid;
  logic               next_b_taken;
  logic               next_b_slot;
  logic [2:0]         next_b_end;
  logic [7:0]         next_b_region;
  logic [47:2]        next_next;
  logic               next_zbt_hit;

  assign take_corrected = redirect_valid & ~fe_redirect_loop;
  assign take_entry = hit & {ENTRIES{~take_corrected}};
  assign take_sequential = ~hit_any & ~take_corrected;

  assign next_start = take_corrected ? corrected_start : start;
  assign next_zbt_hit = hit_any & ~take_corrected;

  always_comb begin
    next_a_taken = take_corrected & corrected_a_taken;
    next_a_slot = take_corrected & corrected_a_slot;
    next_a_end = ({3{take_corrected}} & corrected_a_end) | {3{take_sequential}};
    next_a_region = {8{take_corrected}} & corrected_a_region;
    next_mid = ({46{take_corrected}} & corrected_mid) | ({46{take_sequential}} & {sequential_mid, 3'd0});
    next_b_taken = take_corrected & corrected_b_taken;
    next_b_slot = take_corrected & corrected_b_slot;
    next_b_end = ({3{take_corrected}} & corrected_b_end) | {3{take_sequential}};
    next_b_region = {8{take_corrected}} & corrected_b_region;
    next_next = ({46{take_corrected}} & corrected_next) | ({46{take_sequential}} & {sequential_next, 3'd0});
    for (int i = 0; i < ENTRIES; i++) begin
      next_a_taken = next_a_taken | (take_entry[i] & entry_a_taken[i]);
      next_a_slot = next_a_slot | (take_entry[i] & entry_a_slot[i]);
      next_a_end = next_a_end | ({3{take_entry[i]}} & entry_a_end[i]);
      next_a_region = next_a_region | ({8{take_entry[i]}} & entry_a_region[i]);
      next_mid = next_mid | ({46{take_entry[i]}} & entry_mid[i]);
      next_b_taken = next_b_taken | (take_entry[i] & entry_b_taken[i]);
      next_b_slot = next_b_slot | (take_entry[i] & entry_b_slot[i]);
      next_b_end = next_b_end | ({3{take_entry[i]}} & entry_b_end[i]);
      next_b_region = next_b_region | ({8{take_entry[i]}} & entry_b_region[i]);
      next_next = next_next | ({46{take_entry[i]}} & entry_next[i]);
    end
  end

  // Every copy is loaded from the same next state. Each uses its own pin
  // register copies for its load, so no one copy drives all three loads.
  logic load_loop;
  logic load_lookup;
  logic load_output;

  assign load_loop = fe_redirect_loop | redirect_valid | transfer;
  assign load_lookup = fe_redirect_lookup | redirect_valid | lookup_go;
  assign load_output = fe_redirect_output | redirect_valid | win_valid;

  // Synthesis keeps these enables as multiplexers on the free clock, so
  // the crossbar copy and the valid bits and counters get gates of their
  // own. Every term of both enables is a register.
  logic lookup_clk;
  logic control_enable;

  btb_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (load_lookup),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  assign control_enable = ~rst_n | load_loop | load_lookup | load_output | ev_window | region_written
                        | flush_start | (|table_write) | (|table_clear);

  btb_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // loop copy
  always_ff @(posedge control_clk)
    if (!rst_n)
      loop_valid <= 1'b0;
    else if (load_loop)
      loop_valid <= 1'b1;

  always_ff @(posedge clk)
    if (load_loop)
      loop_next <= next_next;

  // crossbar copy
  logic [2:0] lookup_number;

  assign lookup_go = lookup_valid & fe_ready_lookup & ~fe_redirect_lookup;

  // The early term of the bank clock gates is a register beside the gates,
  // in the crossbar, loaded at the edge that loads the pin registers with
  // the value that lookup_go & ctl_predictor, a sent lookup, takes in the
  // next cycle: fetch ready, no front-end redirect and the reset pin high,
  // taken at the pins as the pin registers take them, and the crossbar
  // copy's valid bit and the predictor bit as that edge loads them.
  assign fe_ready_gate_next = fe_ready & reset_pin_n & ~fe_redirect_valid
                            & rst_n & (lookup_valid | load_lookup) & ctl_predictor_next;

  always_ff @(posedge control_clk)
    if (!rst_n)
      lookup_valid <= 1'b0;
    else if (load_lookup)
      lookup_valid <= 1'b1;

  // the gate gives an edge only where load_lookup is high
  always_ff @(posedge lookup_clk) begin
    lookup_start <= next_start;
    lookup_mid <= next_mid;
    lookup_next_low <= next_next[13:2];
    lookup_a_taken <= next_a_taken;
    lookup_a_slot <= next_a_slot;
    lookup_a_end <= next_a_end;
    lookup_a_region <= next_a_region;
    lookup_b_taken <= next_b_taken;
    lookup_b_slot <= next_b_slot;
    lookup_b_end <= next_b_end;
    lookup_b_region <= next_b_region;
  end

  // A window that waits keeps collecting region writes, since its
  // zero-bubble write must be dropped after any of them.
  always_ff @(posedge control_clk)
    if (load_lookup)
      lookup_stale <= region_written;
    else
      lookup_stale <= lookup_stale | region_written;

  always_ff @(posedge control_clk)
    if (!rst_n)
      lookup_number <= 3'd0;
    else if (lookup_go)
      lookup_number <= lookup_number + 3'd1;

  assign lookup_id = lookup_number;

  // window output copy
  assign win_valid = output_valid & fe_ready_output & ~fe_redirect_output;

  always_ff @(posedge control_clk)
    if (!rst_n)
      output_valid <= 1'b0;
    else if (load_output)
      output_valid <= 1'b1;

  always_ff @(posedge clk)
    if (load_output) begin
      output_start <= next_start;
      output_a_end <= next_a_end;
      output_mid <= next_mid;
      output_b_end <= next_b_end;
      output_next <= next_next;
      output_zbt_hit <= next_zbt_hit;
    end

  always_ff @(posedge control_clk)
    if (!rst_n)
      output_id <= 3'd0;
    else if (win_valid)
      output_id <= output_id + 3'd1;

  assign win_pc = output_start;
  assign win_a_end = output_a_end;
  assign win_mid_pc = output_mid;
  assign win_b_end = output_b_end;
  assign win_next_pc = output_next;
  assign win_zbt_hit = output_zbt_hit;
  assign win_id = output_id;

  // counter events
  always_ff @(posedge control_clk)
    if (!rst_n) begin
      ev_window <= 1'b0;
      ev_zbt_hit <= 1'b0;
    end else begin
      ev_window <= win_valid;
      ev_zbt_hit <= win_valid & output_zbt_hit;
    end

endmodule
