module btb_region (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush_active,

  input  logic        redirect_read0,
  input  logic        redirect_read1,
  input  logic [7:0]  redirect_address0,
  input  logic [7:0]  redirect_address1,
  output logic [33:0] read_data0,
  output logic [33:0] read_data1,

  input  logic        train_request,
  input  logic [7:0]  train_pointer,
  input  logic [33:0] train_upper,
  output logic        train_done,

  output logic        region_written,
  output logic [7:0]  region_pointer,
  output logic        ev_region_write
);

  typedef enum logic [1:0] {
    IDLE,
    COMPARE,
    WRITE,
    DONE
  } state_t;

  state_t state;

  // Training takes an SRAM cycle only when no redirect reads the table,
  // because the redirect reads are on the fixed-latency path.
  logic busy;
  logic train_read;
  logic train_write;
  logic same;

  assign busy = redirect_read0 | redirect_read1;
  assign train_read = (state == IDLE) & train_request & ~busy & ~flush_active;
  assign train_write = (state == WRITE) & ~busy & ~flush_active;

  // SRAM 0 serves block A and SRAM 1 block B. A training reads both copies
  // and writes both when either differs. An entry never written reads as
  // unknown in simulation and is then rewritten.
  assign same = (read_data0 == train_upper) & (read_data1 == train_upper);

  always_ff @(posedge clk)
    if (!rst_n || flush_active)
      state <= IDLE;
    else
      case (state)
        IDLE:
          if (train_read)
            state <= COMPARE;
        COMPARE:
          if (same)
            state <= DONE;
          else
            state <= WRITE;
        WRITE:
          if (train_write)
            state <= DONE;
        default:
          state <= IDLE;
      endcase

  assign train_done = state == DONE;

  btb_sram_256x34 u_sram0 (
    .clk        (clk),
    .enable     (redirect_read0 | train_read | train_write),
    .write      (train_write),
    .address    (redirect_read0 ? redirect_address0 : train_pointer),
    .write_data (train_upper),
    .read_data  (read_data0)
  );

  btb_sram_256x34 u_sram1 (
    .clk        (clk),
    .enable     (redirect_read1 | train_read | train_write),
    .write      (train_write),
    .address    (redirect_read1 ? redirect_address1 : train_pointer),
    .write_data (train_upper),
    .read_data  (read_data1)
  );

  // The notice is registered, so the zero-bubble table and the windows in
  // flight take the write one edge after the SRAMs. No redirect reads at
  // the write edge itself, so each redirect sees the old or the new entry
  // exactly as the table does.
  always_ff @(posedge clk)
    if (!rst_n)
      region_written <= 1'b0;
    else
      region_written <= train_write;

  always_ff @(posedge clk)
    if (state == WRITE)
      region_pointer <= train_pointer;

  assign ev_region_write = region_written;

endmodule
