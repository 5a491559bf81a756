module meander_btb #(
  // sizing of the banks' first level; the banks take their own default
  /* verilator lint_off UNUSEDPARAM */
  parameter int L1_WAYS = 4
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fe_ready,
  input  logic         fe_redirect_valid,
  input  logic [47:2]  fe_redirect_pc,

  output logic         win_valid,
  output logic [47:2]  win_pc,
  output logic [2:0]   win_a_end,
  output logic [47:2]  win_mid_pc,
  output logic [2:0]   win_b_end,
  output logic [47:2]  win_next_pc,
  output logic         win_zbt_hit,
  output logic [2:0]   win_id,
  output logic         win_chk1_valid,
  output logic [2:0]   win_chk1_id,
  output logic         win_chk1_redirect,
  output logic         win_chk1_block,
  output logic         win_chk2_valid,
  output logic [2:0]   win_chk2_id,
  output logic         win_chk2_redirect,
  output logic         win_chk2_block,

  input  logic         trn_valid,
  input  logic [111:0] trn_data,
  output logic         trn_ready,

  input  logic         ahb_clk,
  input  logic         ahb_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  // chain 16 is stitched with the top's own segments
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // core reset register and the reset pipeline to the banks
  logic       reset_n;
  logic [3:0] bank_reset_first;
  logic [3:0] bank_reset_mirror;
  logic [3:0] bank_reset_busy;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // the mirror follows the bank's own reset register
  always_ff @(posedge clk) begin
    bank_reset_first <= {4{reset_n}};
    bank_reset_mirror <= bank_reset_first;
  end

  assign bank_reset_busy = ~({4{reset_n}} & bank_reset_first & bank_reset_mirror);

  // control port
  logic        req;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ctl_predictor;
  logic        ctl_predictor_next;
  logic        ctl_zbt;
  logic        ctl_l2;
  logic        ctl_train;
  logic        flush_start;
  logic        sweep_any;
  logic        flush_busy;
  logic [3:0]  train_busy;
  logic        ev_window;
  logic        ev_zbt_hit;
  logic [1:0]  ev_agreed;
  logic        ev_redirect_l1;
  logic        ev_redirect_l2;
  logic        ev_trained;
  logic        ev_train_dropped;
  logic        ev_region_write;
  logic        ev_hint_mispredict;
  logic        ev_hint_zbt;
  logic        ev_hint_l1;
  logic        ev_hint_l2;

  btb_ahb u_ahb (
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_rst_n    (reset_n),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  btb_csr u_csr (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack                (ack),
    .ack_rdata          (ack_rdata),
    .ctl_predictor      (ctl_predictor),
    .ctl_predictor_next (ctl_predictor_next),
    .ctl_zbt            (ctl_zbt),
    .ctl_l2             (ctl_l2),
    .ctl_train          (ctl_train),
    .flush_start        (flush_start),
    .sts_sweep          (sweep_any),
    .sts_flush_busy     (flush_busy),
    .sts_train_busy     (train_busy),
    .ev_window          (ev_window),
    .ev_zbt_hit         (ev_zbt_hit),
    .ev_agreed          (ev_agreed),
    .ev_redirect_l1     (ev_redirect_l1),
    .ev_redirect_l2     (ev_redirect_l2),
    .ev_trained         (ev_trained),
    .ev_train_dropped   (ev_train_dropped),
    .ev_region_write    (ev_region_write),
    .ev_hint_mispredict (ev_hint_mispredict),
    .ev_hint_zbt        (ev_hint_zbt),
    .ev_hint_l1         (ev_hint_l1),
    .ev_hint_l2         (ev_hint_l2)
  );

  // issue unit and zero-bubble table
  logic              region_written;
  logic [7:0]        region_pointer;
  logic              redirect_valid;
  logic [47:2]       corrected_start;
  logic              corrected_a_taken;
  logic              corrected_a_slot;
  logic [2:0]        corrected_a_end;
  logic [7:0]        corrected_a_region;
  logic [47:2]       corrected_mid;
  logic              corrected_b_taken;
  logic              corrected_b_slot;
  logic [2:0]        corrected_b_end;
  logic [7:0]        corrected_b_region;
  logic [47:2]       corrected_next;
  logic [11:0]       table_write;
  logic [11:0]       table_clear;
  logic [47:2]       write_tag;
  logic              write_a_taken;
  logic              write_a_slot;
  logic [2:0]        write_a_end;
  logic [7:0]        write_a_region;
  logic [47:2]       write_mid;
  logic              write_b_taken;
  logic              write_b_slot;
  logic [2:0]        write_b_end;
  logic [7:0]        write_b_region;
  logic [47:2]       write_next;
  logic [11:0]       table_valid;
  logic [11:0][47:2] table_tag;
  logic              lookup_go;
  logic [47:2]       lookup_start;
  logic [47:2]       lookup_mid;
  logic [13:2]       lookup_next_low;
  logic              lookup_a_taken;
  logic              lookup_a_slot;
  logic [2:0]        lookup_a_end;
  logic [7:0]        lookup_a_region;
  logic              lookup_b_taken;
  logic              lookup_b_slot;
  logic [2:0]        lookup_b_end;
  logic [7:0]        lookup_b_region;
  logic              lookup_stale;
  logic [2:0]        lookup_id;
  logic              fe_redirect_check;
  logic              fe_redirect_report;
  logic              fe_ready_gate_next;

  btb_issue u_issue (
    .clk                (clk),
    .rst_n              (reset_n),
    .reset_pin_n        (rst_n),
    .scan_en            (scan_en),
    .fe_ready           (fe_ready),
    .fe_redirect_valid  (fe_redirect_valid),
    .fe_redirect_pc     (fe_redirect_pc),
    .ctl_predictor      (ctl_predictor),
    .ctl_predictor_next (ctl_predictor_next),
    .ctl_zbt            (ctl_zbt),
    .flush_start        (flush_start),
    .region_written     (region_written),
    .region_pointer     (region_pointer),
    .redirect_valid     (redirect_valid),
    .corrected_start    (corrected_start),
    .corrected_a_taken   (corrected_a_taken),
    .corrected_a_slot     (corrected_a_slot),
    .corrected_a_end      (corrected_a_end),
    .corrected_a_region   (corrected_a_region),
    .corrected_mid      (corrected_mid),
    .corrected_b_taken  (corrected_b_taken),
    .corrected_b_slot   (corrected_b_slot),
    .corrected_b_end    (corrected_b_end),
    .corrected_b_region (corrected_b_region),
    .corrected_next     (corrected_next),
    .table_write        (table_write),
    .table_clear        (table_clear),
    .write_tag          (write_tag),
    .write_a_taken      (write_a_taken),
    .write_a_slot       (write_a_slot),
    .write_a_end        (write_a_end),
    .write_a_region     (write_a_region),
    .write_mid          (write_mid),
    .write_b_taken      (write_b_taken),
    .write_b_slot       (write_b_slot),
    .write_b_end        (write_b_end),
    .write_b_region     (write_b_region),
    .write_next         (write_next),
    .table_valid        (table_valid),
    .table_tag          (table_tag),
    .win_valid          (win_valid),
    .win_pc             (win_pc),
    .win_a_end          (win_a_end),
    .win_mid_pc         (win_mid_pc),
    .win_b_end          (win_b_end),
    .win_next_pc        (win_next_pc),
    .win_zbt_hit        (win_zbt_hit),
    .win_id             (win_id),
    .lookup_go          (lookup_go),
    .lookup_start       (lookup_start),
    .lookup_mid         (lookup_mid),
    .lookup_next_low    (lookup_next_low),
    .lookup_a_taken     (lookup_a_taken),
    .lookup_a_slot      (lookup_a_slot),
    .lookup_a_end       (lookup_a_end),
    .lookup_a_region    (lookup_a_region),
    .lookup_b_taken     (lookup_b_taken),
    .lookup_b_slot      (lookup_b_slot),
    .lookup_b_end       (lookup_b_end),
    .lookup_b_region    (lookup_b_region),
    .lookup_stale       (lookup_stale),
    .lookup_id          (lookup_id),
    .fe_redirect_check  (fe_redirect_check),
    .fe_redirect_report (fe_redirect_report),
    .fe_ready_gate_next (fe_ready_gate_next),
    .ev_window          (ev_window),
    .ev_zbt_hit         (ev_zbt_hit)
  );

  // crossbar
  logic [3:0]       lk0_valid;
  logic [47:7]      lk0_block;
  logic [2:0]       lk0_offset;
  logic [3:0]       lk1_valid;
  logic [47:7]      lk1_block;
  logic [2:0]       lk1_offset;
  logic [3:0]       rsp0_l1_hit;
  logic [3:0][63:0] rsp0_l1_line;
  logic [3:0]       rsp0_l2_checked;
  logic [3:0]       rsp0_l2_hit;
  logic [3:0][63:0] rsp0_l2_line;
  logic [3:0]       rsp1_l1_hit;
  logic [3:0][63:0] rsp1_l1_line;
  logic [3:0]       rsp1_l2_checked;
  logic [3:0]       rsp1_l2_hit;
  logic [3:0][63:0] rsp1_l2_line;
  logic             first_hit0;
  logic [47:0]      first_slots0;
  logic             first_hit1;
  logic [47:0]      first_slots1;
  logic             second_checked0;
  logic             second_hit0;
  logic [47:0]      second_slots0;
  logic             second_checked1;
  logic             second_hit1;
  logic [47:0]      second_slots1;
  logic [3:0]       ctl_flush;
  logic [3:0]       ctl_l2_enable;
  logic [3:0]       sts_sweep;
  logic             flush_active;
  logic             table_blocked;
  logic [3:0]       train_active;
  logic [3:0]       bank_clk;

  btb_xbar u_xbar (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .lookup_go       (lookup_go),
    .ctl_predictor   (ctl_predictor),
    .lookup_start    (lookup_start),
    .lookup_mid      (lookup_mid),
    .lk0_valid       (lk0_valid),
    .lk0_block       (lk0_block),
    .lk0_offset      (lk0_offset),
    .lk1_valid       (lk1_valid),
    .lk1_block       (lk1_block),
    .lk1_offset      (lk1_offset),
    .rsp0_l1_hit     (rsp0_l1_hit),
    .rsp0_l1_line    (rsp0_l1_line),
    .rsp0_l2_checked (rsp0_l2_checked),
    .rsp0_l2_hit     (rsp0_l2_hit),
    .rsp0_l2_line    (rsp0_l2_line),
    .rsp1_l1_hit     (rsp1_l1_hit),
    .rsp1_l1_line    (rsp1_l1_line),
    .rsp1_l2_checked (rsp1_l2_checked),
    .rsp1_l2_hit     (rsp1_l2_hit),
    .rsp1_l2_line    (rsp1_l2_line),
    .first_hit0      (first_hit0),
    .first_slots0     (first_slots0),
    .first_hit1      (first_hit1),
    .first_slots1     (first_slots1),
    .second_checked0 (second_checked0),
    .second_hit0     (second_hit0),
    .second_slots0    (second_slots0),
    .second_checked1 (second_checked1),
    .second_hit1     (second_hit1),
    .second_slots1    (second_slots1),
    .ctl_l2          (ctl_l2),
    .flush_start     (flush_start),
    .sts_sweep       (sts_sweep),
    .ctl_flush       (ctl_flush),
    .ctl_l2_enable   (ctl_l2_enable),
    .sweep_any       (sweep_any),
    .flush_active    (flush_active),
    .flush_busy      (flush_busy),
    .table_blocked   (table_blocked),
    .ready_gate_next (fe_ready_gate_next),
    .train_active    (train_active),
    .bank_reset_busy (bank_reset_busy),
    .bank_reset_done (bank_reset_mirror),
    .bank_clk        (bank_clk)
  );

  // checks
  logic        region_read0;
  logic        region_read1;
  logic [7:0]  region_address0;
  logic [7:0]  region_address1;
  logic [33:0] region_data0;
  logic [33:0] region_data1;

  btb_check u_check (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .fe_redirect        (fe_redirect_check),
    .fe_redirect_report (fe_redirect_report),
    .ctl_predictor      (ctl_predictor),
    .ctl_zbt            (ctl_zbt),
    .flush_start        (flush_start),
    .flush_active       (flush_active),
    .table_blocked      (table_blocked),
    .region_written     (region_written),
    .lookup_go          (lookup_go),
    .lookup_start       (lookup_start),
    .lookup_mid         (lookup_mid),
    .lookup_next_low    (lookup_next_low),
    .lookup_a_taken     (lookup_a_taken),
    .lookup_a_slot      (lookup_a_slot),
    .lookup_a_end       (lookup_a_end),
    .lookup_a_region    (lookup_a_region),
    .lookup_b_taken     (lookup_b_taken),
    .lookup_b_slot      (lookup_b_slot),
    .lookup_b_end       (lookup_b_end),
    .lookup_b_region    (lookup_b_region),
    .lookup_stale       (lookup_stale),
    .lookup_id          (lookup_id),
    .first_hit0         (first_hit0),
    .first_slots0        (first_slots0),
    .first_hit1         (first_hit1),
    .first_slots1        (first_slots1),
    .second_checked0    (second_checked0),
    .second_hit0        (second_hit0),
    .second_slots0       (second_slots0),
    .second_checked1    (second_checked1),
    .second_hit1        (second_hit1),
    .second_slots1       (second_slots1),
    .region_read0       (region_read0),
    .region_read1       (region_read1),
    .region_address0    (region_address0),
    .region_address1    (region_address1),
    .region_data0       (region_data0),
    .region_data1       (region_data1),
    .redirect_valid     (redirect_valid),
    .corrected_start    (corrected_start),
    .corrected_a_taken   (corrected_a_taken),
    .corrected_a_slot     (corrected_a_slot),
    .corrected_a_end      (corrected_a_end),
    .corrected_a_region   (corrected_a_region),
    .corrected_mid      (corrected_mid),
    .corrected_b_taken  (corrected_b_taken),
    .corrected_b_slot   (corrected_b_slot),
    .corrected_b_end    (corrected_b_end),
    .corrected_b_region (corrected_b_region),
    .corrected_next     (corrected_next),
    .table_valid        (table_valid),
    .table_tag          (table_tag),
    .table_write        (table_write),
    .table_clear        (table_clear),
    .write_tag          (write_tag),
    .write_a_taken      (write_a_taken),
    .write_a_slot       (write_a_slot),
    .write_a_end        (write_a_end),
    .write_a_region     (write_a_region),
    .write_mid          (write_mid),
    .write_b_taken      (write_b_taken),
    .write_b_slot       (write_b_slot),
    .write_b_end        (write_b_end),
    .write_b_region     (write_b_region),
    .write_next         (write_next),
    .win_chk1_valid     (win_chk1_valid),
    .win_chk1_id        (win_chk1_id),
    .win_chk1_redirect  (win_chk1_redirect),
    .win_chk1_block     (win_chk1_block),
    .win_chk2_valid     (win_chk2_valid),
    .win_chk2_id        (win_chk2_id),
    .win_chk2_redirect  (win_chk2_redirect),
    .win_chk2_block     (win_chk2_block),
    .ev_agreed          (ev_agreed),
    .ev_redirect_l1     (ev_redirect_l1),
    .ev_redirect_l2     (ev_redirect_l2)
  );

  // region table
  logic        region_request;
  logic [7:0]  train_pointer;
  logic [33:0] train_upper;
  logic        region_done;

  btb_region u_region (
    .clk               (clk),
    .rst_n             (reset_n),
    .flush_active      (flush_active),
    .redirect_read0    (region_read0),
    .redirect_read1    (region_read1),
    .redirect_address0 (region_address0),
    .redirect_address1 (region_address1),
    .read_data0        (region_data0),
    .read_data1        (region_data1),
    .train_request     (region_request),
    .train_pointer     (train_pointer),
    .train_upper       (train_upper),
    .train_done        (region_done),
    .region_written    (region_written),
    .region_pointer    (region_pointer),
    .ev_region_write   (ev_region_write)
  );

  // training
  logic [3:0]  bank_trn_valid;
  logic [1:0]  bank_trn_op;
  logic [47:2] bank_trn_pc;
  logic [2:0]  bank_trn_type;
  logic [7:0]  bank_trn_region;
  logic [11:0] bank_trn_target_lo;
  logic [3:0]  bank_trn_done;

  btb_train u_train (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .trn_valid          (trn_valid),
    .trn_data           (trn_data),
    .trn_ready          (trn_ready),
    .ctl_train          (ctl_train),
    .sweep_any          (sweep_any),
    .flush_busy         (flush_busy),
    .flush_start        (flush_start),
    .flush_active       (flush_active),
    .region_request     (region_request),
    .region_pointer     (train_pointer),
    .region_upper       (train_upper),
    .region_done        (region_done),
    .bank_valid         (bank_trn_valid),
    .bank_op            (bank_trn_op),
    .bank_pc            (bank_trn_pc),
    .bank_type          (bank_trn_type),
    .bank_region        (bank_trn_region),
    .bank_target_lo     (bank_trn_target_lo),
    .bank_done          (bank_trn_done),
    .train_busy         (train_busy),
    .train_active       (train_active),
    .ev_trained         (ev_trained),
    .ev_train_dropped   (ev_train_dropped),
    .ev_hint_mispredict (ev_hint_mispredict),
    .ev_hint_zbt        (ev_hint_zbt),
    .ev_hint_l1         (ev_hint_l1),
    .ev_hint_l2         (ev_hint_l2)
  );

  // bank partitions; every chain below 16 runs through the four banks in turn
  logic [3:0][15:0] bank_scan_in;
  logic [3:0][15:0] bank_scan_out;

  assign bank_scan_in[0] = scan_in[15:0];
  assign bank_scan_in[1] = bank_scan_out[0];
  assign bank_scan_in[2] = bank_scan_out[1];
  assign bank_scan_in[3] = bank_scan_out[2];
  assign scan_out[15:0] = bank_scan_out[3];
  assign scan_out[16] = 1'b0;

  btb_bank u_bank0 (
    .clk             (bank_clk[0]),
    .rst_n           (bank_reset_first[0]),
    .lk0_valid       (lk0_valid[0]),
    .lk0_block       (lk0_block),
    .lk0_offset      (lk0_offset),
    .lk1_valid       (lk1_valid[0]),
    .lk1_block       (lk1_block),
    .lk1_offset      (lk1_offset),
    .trn_valid       (bank_trn_valid[0]),
    .trn_op          (bank_trn_op),
    .trn_pc          (bank_trn_pc),
    .trn_type        (bank_trn_type),
    .trn_region      (bank_trn_region),
    .trn_target_lo   (bank_trn_target_lo),
    .trn_done        (bank_trn_done[0]),
    .rsp0_l1_hit     (rsp0_l1_hit[0]),
    .rsp0_l1_line    (rsp0_l1_line[0]),
    .rsp0_l2_checked (rsp0_l2_checked[0]),
    .rsp0_l2_hit     (rsp0_l2_hit[0]),
    .rsp0_l2_line    (rsp0_l2_line[0]),
    .rsp1_l1_hit     (rsp1_l1_hit[0]),
    .rsp1_l1_line    (rsp1_l1_line[0]),
    .rsp1_l2_checked (rsp1_l2_checked[0]),
    .rsp1_l2_hit     (rsp1_l2_hit[0]),
    .rsp1_l2_line    (rsp1_l2_line[0]),
    .ctl_flush       (ctl_flush[0]),
    .ctl_l2_enable   (ctl_l2_enable[0]),
    .sts_sweep       (sts_sweep[0]),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_in[0]),
    .scan_out        (bank_scan_out[0])
  );

  btb_bank u_bank1 (
    .clk             (bank_clk[1]),
    .rst_n           (bank_reset_first[1]),
    .lk0_valid       (lk0_valid[1]),
    .lk0_block       (lk0_block),
    .lk0_offset      (lk0_offset),
    .lk1_valid       (lk1_valid[1]),
    .lk1_block       (lk1_block),
    .lk1_offset      (lk1_offset),
    .trn_valid       (bank_trn_valid[1]),
    .trn_op          (bank_trn_op),
    .trn_pc          (bank_trn_pc),
    .trn_type        (bank_trn_type),
    .trn_region      (bank_trn_region),
    .trn_target_lo   (bank_trn_target_lo),
    .trn_done        (bank_trn_done[1]),
    .rsp0_l1_hit     (rsp0_l1_hit[1]),
    .rsp0_l1_line    (rsp0_l1_line[1]),
    .rsp0_l2_checked (rsp0_l2_checked[1]),
    .rsp0_l2_hit     (rsp0_l2_hit[1]),
    .rsp0_l2_line    (rsp0_l2_line[1]),
    .rsp1_l1_hit     (rsp1_l1_hit[1]),
    .rsp1_l1_line    (rsp1_l1_line[1]),
    .rsp1_l2_checked (rsp1_l2_checked[1]),
    .rsp1_l2_hit     (rsp1_l2_hit[1]),
    .rsp1_l2_line    (rsp1_l2_line[1]),
    .ctl_flush       (ctl_flush[1]),
    .ctl_l2_enable   (ctl_l2_enable[1]),
    .sts_sweep       (sts_sweep[1]),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_in[1]),
    .scan_out        (bank_scan_out[1])
  );

  btb_bank u_bank2 (
    .clk             (bank_clk[2]),
    .rst_n           (bank_reset_first[2]),
    .lk0_valid       (lk0_valid[2]),
    .lk0_block       (lk0_block),
    .lk0_offset      (lk0_offset),
    .lk1_valid       (lk1_valid[2]),
    .lk1_block       (lk1_block),
    .lk1_offset      (lk1_offset),
    .trn_valid       (bank_trn_valid[2]),
    .trn_op          (bank_trn_op),
    .trn_pc          (bank_trn_pc),
    .trn_type        (bank_trn_type),
    .trn_region      (bank_trn_region),
    .trn_target_lo   (bank_trn_target_lo),
    .trn_done        (bank_trn_done[2]),
    .rsp0_l1_hit     (rsp0_l1_hit[2]),
    .rsp0_l1_line    (rsp0_l1_line[2]),
    .rsp0_l2_checked (rsp0_l2_checked[2]),
    .rsp0_l2_hit     (rsp0_l2_hit[2]),
    .rsp0_l2_line    (rsp0_l2_line[2]),
    .rsp1_l1_hit     (rsp1_l1_hit[2]),
    .rsp1_l1_line    (rsp1_l1_line[2]),
    .rsp1_l2_checked (rsp1_l2_checked[2]),
    .rsp1_l2_hit     (rsp1_l2_hit[2]),
    .rsp1_l2_line    (rsp1_l2_line[2]),
    .ctl_flush       (ctl_flush[2]),
    .ctl_l2_enable   (ctl_l2_enable[2]),
    .sts_sweep       (sts_sweep[2]),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_in[2]),
    .scan_out        (bank_scan_out[2])
  );

  btb_bank u_bank3 (
    .clk             (bank_clk[3]),
    .rst_n           (bank_reset_first[3]),
    .lk0_valid       (lk0_valid[3]),
    .lk0_block       (lk0_block),
    .lk0_offset      (lk0_offset),
    .lk1_valid       (lk1_valid[3]),
    .lk1_block       (lk1_block),
    .lk1_offset      (lk1_offset),
    .trn_valid       (bank_trn_valid[3]),
    .trn_op          (bank_trn_op),
    .trn_pc          (bank_trn_pc),
    .trn_type        (bank_trn_type),
    .trn_region      (bank_trn_region),
    .trn_target_lo   (bank_trn_target_lo),
    .trn_done        (bank_trn_done[3]),
    .rsp0_l1_hit     (rsp0_l1_hit[3]),
    .rsp0_l1_line    (rsp0_l1_line[3]),
    .rsp0_l2_checked (rsp0_l2_checked[3]),
    .rsp0_l2_hit     (rsp0_l2_hit[3]),
    .rsp0_l2_line    (rsp0_l2_line[3]),
    .rsp1_l1_hit     (rsp1_l1_hit[3]),
    .rsp1_l1_line    (rsp1_l1_line[3]),
    .rsp1_l2_checked (rsp1_l2_checked[3]),
    .rsp1_l2_hit     (rsp1_l2_hit[3]),
    .rsp1_l2_line    (rsp1_l2_line[3]),
    .ctl_flush       (ctl_flush[3]),
    .ctl_l2_enable   (ctl_l2_enable[3]),
    .sts_sweep       (sts_sweep[3]),
    .scan_en         (scan_en),
    .scan_in         (bank_scan_in[3]),
    .scan_out        (bank_scan_out[3])
  );

  // bank clock gates
  // With scan off, a bank's clock may rise at edge e only for one of the
  // reasons of *Meander-BTB specification*, "Clock gating", held in cycles
  // e-15 to e+3. Each edge is judged four cycles late, once the cycles after
  // it are known. A bank that is sent a lookup must also be clocked at the
  // next edge, so that a gate held shut in error is seen as well.
  localparam int GATE_AFTER = 15;
  localparam int GATE_AHEAD = 4;

  // The assertions judge from the first edge of the first reset on, since a
  // simulation may start from any state. Nothing else reads this flag.
  logic checked = 1'b0;

  always_ff @(posedge clk)
    if (!reset_n)
      checked <= 1'b1;

  logic                                  lookup_sent;
  logic [3:0]                            training_outstanding;
  logic [3:0]                            gate_reason;
  logic [3:0]                            gate_toggle;
  logic [3:0]                            gate_toggle_seen;
  logic [3:0]                            gate_opened;
  logic [3:0][GATE_AHEAD-1:0]            opened_history;
  logic [3:0][GATE_AFTER+GATE_AHEAD-1:0] reason_history;

  assign lookup_sent = lookup_go & ctl_predictor;

  // the second-level bit of CTRL counts in the first cycle in which it is set
  logic ctl_l2_seen;
  logic l2_set;

  always_ff @(posedge clk)
    ctl_l2_seen <= ctl_l2;

  assign l2_set = ctl_l2 & ~ctl_l2_seen;

  always_ff @(posedge clk)
    training_outstanding <= (training_outstanding | bank_trn_valid) & ~bank_trn_done & ~{4{flush_start}} & {4{reset_n}};

  always_comb
    for (int b = 0; b < 4; b++)
      gate_reason[b] = lookup_sent | bank_trn_valid[b] | training_outstanding[b] | sts_sweep[b] | flush_start | flush_busy
                     | l2_set | ~reset_n | ~bank_reset_first[b] | ~bank_reset_mirror[b] | scan_en;

  // a bank's clock rose at the last edge when its toggle moved
  for (genvar b = 0; b < 4; b++) begin : g_gate
    logic toggle = 1'b0;

    always_ff @(posedge bank_clk[b])
      toggle <= ~toggle;

    assign gate_toggle[b] = toggle;
  end

  always_ff @(posedge clk)
    gate_toggle_seen <= gate_toggle;

  assign gate_opened = gate_toggle ^ gate_toggle_seen;

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++) begin
      opened_history[b] <= {opened_history[b][GATE_AHEAD-2:0], gate_opened[b]};
      reason_history[b] <= {reason_history[b][GATE_AFTER+GATE_AHEAD-2:0], gate_reason[b]};
    end

  for (genvar b = 0; b < 4; b++) begin : g_gate_check
    assert property (@(posedge clk) disable iff (!checked) opened_history[b][GATE_AHEAD-1] !== 1'b1 || (|reason_history[b]) !== 1'b0)
      else $error("bank %0d clock rose with no reason to open its gate", b);

    assert property (@(posedge clk) disable iff (!checked) (lk0_valid[b] | lk1_valid[b]) === 1'b1 |=> gate_opened[b] === 1'b1)
      else $error("bank %0d clock did not rise for the lookup sent to it", b);
  end

endmodule
