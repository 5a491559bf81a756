module bank_l1 #(
  parameter int L1_WAYS = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             sweep,

  input  logic [1:0]       read_valid,
  input  logic [1:0][4:0]  read_set,
  input  logic [1:0][9:0]  read_tag,
  output logic [1:0]       read_active,
  output logic [1:0]       read_hit,
  output logic [1:0][63:0] read_line,

  input  logic             fill_valid,
  input  logic [4:0]       fill_set,
  input  logic [63:0]      fill_line,

  input  logic             match_load,
  input  logic [4:0]       match_set,
  input  logic [9:0]       match_tag,
  input  logic             invalidate,
  input  logic [4:0]       invalidate_set,
  input  logic             block,
  input  logic [4:0]       block_set
);

  localparam int SETS = 32;
  localparam int WAY_BITS = (L1_WAYS > 1) ? $clog2(L1_WAYS) : 1;
  localparam logic [WAY_BITS-1:0] LAST_WAY = WAY_BITS'(L1_WAYS - 1);

  logic [SETS-1:0][L1_WAYS-1:0][63:0]    row_line;
  logic [SETS-1:0][L1_WAYS-1:0]          row_write;
  logic [SETS-1:0][L1_WAYS-1:0]          valid;
  logic [SETS-1:0][WAY_BITS-1:0]         pointer;

  // The assertions judge from the first edge of the first reset on, since a
  // simulation may start from any state. Nothing else reads this flag.
  logic checked = 1'b0;

  always_ff @(posedge clk)
    if (!reset_n)
      checked <= 1'b1;

  logic                 write_valid;
  logic                 write_enable;
  logic [4:0]           write_set;
  logic [L1_WAYS-1:0]   write_way;
  logic [63:0]          write_line;
  logic [L1_WAYS-1:0]   invalidate_way;

  // line rows, one clock gate each
  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar w = 0; w < L1_WAYS; w++) begin : g_way
      logic        row_clk;
      logic [63:0] line;

      assign row_write[s][w] = write_enable & (write_set == 5'(s)) & write_way[w];

      btb_clock_gate u_gate (
        .clk         (clk),
        .enable      (row_write[s][w]),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk)
        line <= write_line;

      assign row_line[s][w] = line;

      // The row clock rises only at an edge of clk before which the gate
      // latched a high write enable or scan_en. An unknown enable is not
      // judged.
      assert property (@(posedge row_clk) disable iff (!checked) row_write[s][w] !== 1'b0 || scan_en !== 1'b0)
        else $error("first-level row clock of set %0d way %0d rose with its write enable low", s, w);
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < L1_WAYS; w++) begin
        if (!reset_n)
          valid[s][w] <= 1'b0;
        else if (flush || (invalidate && invalidate_set == 5'(s) && invalidate_way[w]))
          valid[s][w] <= 1'b0;
        else if (row_write[s][w])
          valid[s][w] <= 1'b1;
      end
    end
  end

  // a flush clears every valid bit, also one written in its cycle
  assert property (@(posedge clk) disable iff (!checked) flush |=> valid == '0)
    else $error("first-level valid bit set after a flush");

  // read ports
  for (genvar p = 0; p < 2; p++) begin : g_read
    logic [SETS-1:0]                select;
    logic [L1_WAYS-1:0][63:0]       set_line;
    logic [L1_WAYS-1:0]             set_valid;
    logic [L1_WAYS-1:0][63:0]       stored_line;
    logic [L1_WAYS-1:0]             stored_valid;
    logic [9:0]                     stored_tag;
    logic [L1_WAYS-1:0]             way_hit;
    logic [63:0]                    hit_line;

    // one-hot select from the request register, then an or tree
    assign select = SETS'(1) << read_set[p];

    always_comb begin
      set_line = '0;
      set_valid = '0;
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < L1_WAYS; w++) begin
          set_line[w] = set_line[w] | ({64{select[s]}} & row_line[s][w]);
          set_valid[w] = set_valid[w] | (select[s] & valid[s][w]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n)
        read_active[p] <= 1'b0;
      else
        read_active[p] <= read_valid[p];
    end

    always_ff @(posedge clk) begin
      if (read_valid[p]) begin
        stored_line <= set_line;
        stored_valid <= set_valid;
        stored_tag <= read_tag[p];
      end
    end

    always_comb begin
      hit_line = 64'd0;
      for (int w = 0; w < L1_WAYS; w++) begin
        way_hit[w] = read_active[p] & stored_valid[w] & (stored_line[w][63:54] == stored_tag);
        hit_line = hit_line | ({64{way_hit[w]}} & stored_line[w]);
      end
    end

    assign read_hit[p] = |way_hit;
    assign read_line[p] = hit_line;
  end

  // tag match stage, shared by fills and training
  logic             choice_valid;
  logic             choice_match;
  logic [4:0]       choice_set;
  logic [SETS-1:0]  choice_select;
  logic [9:0]       choice_tag;
  logic [53:0]      choice_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      choice_valid <= 1'b0;
      choice_match <= 1'b0;
    end else begin
      choice_valid <= fill_valid & ~match_load;
      choice_match <= match_load;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid || match_load) begin
      choice_set <= match_load ? match_set : fill_set;
      choice_select <= SETS'(1) << (match_load ? match_set : fill_set);
      choice_tag <= match_load ? match_tag : fill_line[63:54];
    end
    if (fill_valid)
      choice_data <= fill_line[53:0];
  end

  logic [L1_WAYS-1:0]       tag_valid;
  logic [L1_WAYS-1:0][9:0]  tag_row;
  logic [WAY_BITS-1:0]      choice_pointer;
  logic [L1_WAYS-1:0]       tag_match;

  always_comb begin
    tag_valid = '0;
    tag_row = '0;
    choice_pointer = '0;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < L1_WAYS; w++) begin
        tag_valid[w] = tag_valid[w] | (choice_select[s] & valid[s][w]);
        tag_row[w] = tag_row[w] | ({10{choice_select[s]}} & row_line[s][w][63:54]);
      end
      choice_pointer = choice_pointer | ({WAY_BITS{choice_select[s]}} & pointer[s]);
    end
    for (int w = 0; w < L1_WAYS; w++)
      tag_match[w] = tag_valid[w] & (tag_row[w] == choice_tag);
  end

  // training match, cleared two edges later
  always_ff @(posedge clk) begin
    if (choice_match)
      invalidate_way <= tag_match;
  end

  // fill way choice
  logic                 ahead;
  logic                 duplicate;
  logic                 blocked;
  logic [L1_WAYS-1:0]   free_way;
  logic [L1_WAYS-1:0]   lowest_free;
  logic [L1_WAYS-1:0]   pointer_way;
  logic                 use_pointer;
  logic                 accept;

  assign ahead = write_enable & (write_set == choice_set);
  assign duplicate = (|tag_match) | (ahead & (write_line[63:54] == choice_tag));
  assign blocked = block & (block_set == choice_set);
  assign free_way = ~tag_valid & ~({L1_WAYS{ahead}} & write_way);
  assign lowest_free = free_way & (~free_way + L1_WAYS'(1));
  assign pointer_way = L1_WAYS'(1) << choice_pointer;
  assign use_pointer = ~(|free_way);
  assign accept = choice_valid & ~duplicate & ~blocked & ~flush & ~sweep;

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_set <= choice_set;
      write_way <= use_pointer ? pointer_way : lowest_free;
      write_line <= {choice_tag, choice_data};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!reset_n)
        pointer[s] <= '0;
      else if (accept && use_pointer && choice_set == 5'(s))
        pointer[s] <= (pointer[s] == LAST_WAY) ? '0 : pointer[s] + WAY_BITS'(1);
    end
  end

  // an invalidation holds the write port, and the fill in that cycle is lost
  assign write_enable = write_valid & ~invalidate & ~flush & ~sweep;

endmodule
