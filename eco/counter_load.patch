--- a/rtl/btb_csr.sv
+++ b/rtl/btb_csr.sv
@@ -42,7 +42,7 @@
   logic                       ctrl_write;
   logic                       flush_write;
   logic [LAST:FIRST][1:0]     increment;
-  logic [LAST:FIRST]          clear;
+  logic [LAST:FIRST]          load;
   logic [LAST:FIRST]          count_enable;
   logic [LAST:FIRST][31:0]    count_next;
   logic [LAST:FIRST][31:0]    count;
@@ -107,12 +107,12 @@
   assign increment[14] = {1'b0, ev_hint_l1};
   assign increment[15] = {1'b0, ev_hint_l2};
 
-  // A write clears its counter and drops the events of that cycle.
+  // A write loads its counter and drops the events of that cycle.
   always_comb
     for (int i = FIRST; i <= LAST; i++) begin
-      clear[i] = write & (register == 4'(i));
-      count_enable[i] = clear[i] | (increment[i] != 2'd0);
-      count_next[i] = clear[i] ? 32'd0 : count[i] + 32'(increment[i]);
+      load[i] = write & (register == 4'(i));
+      count_enable[i] = load[i] | (increment[i] != 2'd0);
+      count_next[i] = load[i] ? req_wdata : count[i] + 32'(increment[i]);
     end
 
   // Synthesis leaves the counters' enables as multiplexers on the free
