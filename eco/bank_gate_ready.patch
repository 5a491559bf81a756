--- a/rtl/btb_issue.sv
+++ b/rtl/btb_issue.sv
@@ -125,7 +125,6 @@
 
   assign fe_redirect_check = fe_redirect_kill;
   assign fe_redirect_report = fe_redirect_output;
-  assign fe_ready_gate = fe_ready_clock;
 
   logic table_enable;
   logic control_clk;
@@ -342,6 +341,11 @@
 
   assign lookup_go = lookup_valid & fe_ready_lookup & ~fe_redirect_lookup;
 
+  // The early bank gate term is qualified by a lookup that can be sent,
+  // because fetch is ready with nothing to look up after a reset and while
+  // the predictor is off. All three terms are registers.
+  assign fe_ready_gate = fe_ready_clock & lookup_valid & ctl_predictor;
+
   always_ff @(posedge control_clk)
     if (!rst_n)
       lookup_valid <= 1'b0;
--- a/rtl/meander_btb.sv
+++ b/rtl/meander_btb.sv
@@ -662,11 +662,12 @@
   // With scan off, a bank's clock may rise at edge e only for one of the
   // reasons of *Meander-BTB specification*, "Clock gating", held in cycles
   // e-15 to e+3. Each edge is judged four cycles late, once the cycles after
-  // it are known.
+  // it are known. A bank that is sent a lookup must also be clocked at the
+  // next edge, so that a gate held shut in error is seen as well.
   localparam int GATE_AFTER = 15;
   localparam int GATE_AHEAD = 4;
 
-  // The assertion judges from the first edge of the first reset on, since a
+  // The assertions judge from the first edge of the first reset on, since a
   // simulation may start from any state. Nothing else reads this flag.
   logic checked = 1'b0;
 
@@ -674,7 +675,7 @@
     if (!reset_n)
       checked <= 1'b1;
 
-  logic                                  fetch_ready;
+  logic                                  lookup_sent;
   logic [3:0]                            training_outstanding;
   logic [3:0]                            gate_reason;
   logic [3:0]                            gate_toggle;
@@ -683,14 +684,14 @@
   logic [3:0][GATE_AHEAD-1:0]            opened_history;
   logic [3:0][GATE_AFTER+GATE_AHEAD-1:0] reason_history;
 
-  always_ff @(posedge clk) begin
-    fetch_ready <= fe_ready;
+  assign lookup_sent = lookup_go & ctl_predictor;
+
+  always_ff @(posedge clk)
     training_outstanding <= (training_outstanding | bank_trn_valid) & ~bank_trn_done & ~{4{flush_start}} & {4{reset_n}};
-  end
 
   always_comb
     for (int b = 0; b < 4; b++)
-      gate_reason[b] = fetch_ready | bank_trn_valid[b] | training_outstanding[b] | sts_sweep[b] | flush_start | flush_busy
+      gate_reason[b] = lookup_sent | bank_trn_valid[b] | training_outstanding[b] | sts_sweep[b] | flush_start | flush_busy
                      | ~reset_n | ~bank_reset_first[b] | ~bank_reset_mirror[b] | scan_en;
 
   // a bank's clock rose at the last edge when its toggle moved
@@ -717,6 +718,9 @@
   for (genvar b = 0; b < 4; b++) begin : g_gate_check
     assert property (@(posedge clk) disable iff (!checked) opened_history[b][GATE_AHEAD-1] !== 1'b1 || (|reason_history[b]) !== 1'b0)
       else $error("bank %0d clock rose with no reason to open its gate", b);
+
+    assert property (@(posedge clk) disable iff (!checked) (lk0_valid[b] | lk1_valid[b]) === 1'b1 |=> gate_opened[b] === 1'b1)
+      else $error("bank %0d clock did not rise for the lookup sent to it", b);
   end
 
 endmodule
