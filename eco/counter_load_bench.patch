--- a/tb/meander_btb_tb.sv
+++ b/tb/meander_btb_tb.sv
@@ -17,6 +17,9 @@
 
   localparam realtime AHB_HALF_NS = 0.625;
 
+  // events short of the wrap at which the ahb run loads each counter
+  localparam int WRAP_SHORT_BY [COUNTERS] = '{16, 16, 16, 4, 2, 8, 2, 2, 4, 4, 4, 4};
+
   // ports
 
   bit           clk;
@@ -473,16 +476,19 @@
   endfunction
 
   // counters read while nothing counts
-  task automatic check_counters();
+  task automatic check_counter(counter_t c);
     bit [31:0] data;
     int        resp;
-    for (int c = 0; c < COUNTERS; c++) begin
-      ahb_read(A_COUNTERS + 12'(4 * c), data, resp);
-      if (resp != OKAY)
-        fail($sformatf("read of %s ended with response %0d", counter_name(c), resp));
-      else if (!model.counter_match(counter_t'(c), data))
-        fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(c), data, model.low[c], model.high[c]));
-    end
+    ahb_read(A_COUNTERS + 12'(4 * int'(c)), data, resp);
+    if (resp != OKAY)
+      fail($sformatf("read of %s ended with response %0d", c.name(), resp));
+    else if (!model.counter_match(c, data))
+      fail($sformatf("%s reads %0d, expected %0d to %0d", c.name(), data, model.low[c], model.high[c]));
+  endtask
+
+  task automatic check_counters();
+    for (int c = 0; c < COUNTERS; c++)
+      check_counter(counter_t'(c));
   endtask
 
   // a counter read while the stream runs lies between the counts at its
@@ -495,15 +501,55 @@
     ahb_read(A_COUNTERS + 12'(4 * int'(c)), data, resp);
     if (resp != OKAY)
       fail($sformatf("read of %s ended with response %0d", c.name(), resp));
-    else if (data < low[31:0] || data > model.high[c][31:0])
-      fail($sformatf("%s reads %0d while counting, expected %0d to %0d", c.name(), data, low, model.high[c]));
+    else if (!counter_within(data, low, model.high[c]))
+      fail($sformatf("%s reads %0d while counting, expected %0d to %0d", c.name(), data, low[31:0], model.high[c][31:0]));
   endtask
 
-  task automatic clear_counters();
-    for (int c = 0; c < COUNTERS; c++) begin
-      expect_write(A_COUNTERS + 12'(4 * c), $urandom, counter_name(c));
-      model.counter_clear(counter_t'(c));
+  // A counter write loads at the clk edge before F, the edge that the same
+  // write to FLUSH would have (see follow_flush_edge). A clk edge at the
+  // same instant as the ahb_clk edge that starts the count leaves the load
+  // edge open by one cycle.
+  task automatic follow_load_edge(output int load_edge, output bit unsure);
+    realtime request_ns;
+    wait (ahb_state == AHB_DATA);
+    @(posedge ahb_clk);
+    @(posedge ahb_clk);
+    request_ns = $realtime;
+    unsure = clk_edge_ns[model.cycle % HISTORY] == request_ns;
+    if (!unsure) begin
+      @(posedge clk);
+      unsure = $realtime == request_ns;
     end
+    load_edge = model.cycle + 2;
+  endtask
+
+  // a counter write, while the stream runs or not
+  task automatic load_counter(counter_t c, bit [31:0] value);
+    int resp;
+    int load_edge;
+    bit unsure;
+    while ($realtime < ahb_complete_ns + 8.0 * AHB_HALF_NS)
+      tick();
+    fork
+      ahb_write(A_COUNTERS + 12'(4 * int'(c)), value, resp);
+      follow_load_edge(load_edge, unsure);
+    join
+    if (resp != OKAY)
+      fail($sformatf("write of %s ended with response %0d", c.name(), resp));
+    else
+      model.counter_load(c, value, load_edge, unsure);
+  endtask
+
+  // every counter a few events short of the wrap
+  task automatic load_near_wrap(int short_by [COUNTERS]);
+    for (int c = 0; c < COUNTERS; c++)
+      load_counter(counter_t'(c), 32'(-short_by[c]));
+  endtask
+
+  task automatic require_wrap();
+    for (int c = 0; c < COUNTERS; c++)
+      if (model.low[c] < 64'h1_0000_0000)
+        fail($sformatf("%s has not passed its wrap (%0d events short)", counter_name(c), 64'h1_0000_0000 - model.low[c]));
   endtask
 
   // core sequences
@@ -1717,29 +1763,46 @@
     expect_read(A_CTRL, 32'hF, "CTRL after refused writes");
     expect_read(A_STATUS, 32'h0, "STATUS after refused writes of FLUSH");
 
-    // counters against the model, and their clearing
+    // counters against the model, loaded with every bit at 1 and at 0
     start_program(6, 2);
     run(400);
     quiesce();
     check_counters();
-    clear_counters();
-    check_counters();
+    begin
+      bit [31:0] patterns [COUNTERS];
+      foreach (patterns[c])
+        patterns[c] = $urandom;
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int c = 0; c < COUNTERS; c++)
+          load_counter(counter_t'(c), pass == 0 ? patterns[c] : ~patterns[c]);
+        check_counters();
+      end
+    end
     redirect_to(code.entries[0]);
     run(100);
     quiesce();
     check_counters();
 
-    // predictor off, table off, second level off, training off
+    // a few events short of the wrap, which the steps below pass
+    load_near_wrap(WRAP_SHORT_BY);
+    check_counters();
+
+    // predictor off, table off, second level off, training off. After an
+    // AHB access the test stands between clk edges, where a redirect would
+    // miss the falling edge that applies it, so each waits for a rising edge.
     set_ctrl(4'hE);
+    tick();
     redirect_to(code.entries[0]);
     run(120);
     quiesce();
     check_counters();
     set_ctrl(4'hD);
+    tick();
     redirect_to(code.entries[0]);
     run(120);
     quiesce();
     set_ctrl(4'hF);
+    tick();
     redirect_to(code.entries[0]);
     run(120);
     quiesce();
@@ -1754,22 +1817,65 @@
       run(150);
       quiesce();
       set_ctrl(4'hF);
+      tick();
+      redirect_to(code.entries[0]);
+      run(150);
+      quiesce();
+      train_branches(list, 4'hF);
       redirect_to(code.entries[0]);
       run(150);
       quiesce();
+      foreach (list[i])
+        if (i < 2)
+          send_training(training_request(list[i].pc, list[i].target, list[i].kind, 2'd2, 4'd0));
+      begin
+        branch_t b;
+        b = spare_branch(-1);
+        b.target[45:12] = own_region();
+        send_training(training_request(b.pc, b.target, b.kind, 2'd0, 4'd0));
+      end
+      settle();
     end
     check_counters();
+    require_wrap();
     require("predictor_off_report", 50);
 
+    // loads while the stream runs: each write wins over the events that
+    // reach its counter at the load edge
+    tick();
+    redirect_to(code.entries[0]);
+    for (int i = 0; i < 12; i++) begin
+      counter_t c;
+      c = i % 3 == 0 ? CNT_WINDOWS : i % 3 == 1 ? CNT_ZBT_HITS : CNT_AGREED;
+      run(pick(20, 40));
+      load_counter(c, 32'(-pick(1, 60)));
+      run(pick(0, 20));
+      quiesce();
+      check_counter(c);
+    end
+    check_counters();
+    require("counter_load_loses_event", 6);
+
+    // loaded values that a core reset clears
+    for (int c = 0; c < COUNTERS; c++)
+      load_counter(counter_t'(c), ~32'(c));
+    check_counters();
+
     // refused while the core is in reset, never performed later
     stim_fe_ready = 1'b1;
     fork
-      core_reset(40);
+      core_reset(48);
       begin
         tick(10);
         ahb_write(A_CTRL, 32'h2, resp);
         if (resp != ERROR)
           fail($sformatf("write of CTRL during a core reset ended with response %0d", resp));
+        ahb_write(A_COUNTERS + 12'(4 * int'(CNT_AGREED)), 32'hFFFFFFFF, resp);
+        if (resp != ERROR)
+          fail($sformatf("write of AGREED during a core reset ended with response %0d", resp));
+        ahb_write(A_COUNTERS + 12'(4 * int'(CNT_HINT_L2)), 32'h7FFFFFFE, resp);
+        if (resp != ERROR)
+          fail($sformatf("write of HINT_L2 during a core reset ended with response %0d", resp));
         ahb_read(A_WINDOWS, data, resp);
         if (resp != ERROR)
           fail($sformatf("read during a core reset ended with response %0d", resp));
@@ -1933,6 +2039,36 @@
       end
     end
 
+    // the same for counter writes: the reset clears a value loaded before
+    // it, and a write refused during it is never performed
+    for (int offset = 0; offset < 26; offset++) begin
+      counter_t c;
+      longint   low;
+      c = counter_t'(offset % COUNTERS);
+      stim_fe_ready = 1'b1;
+      fork
+        ahb_write(A_COUNTERS + 12'(4 * int'(c)), ~32'(offset), resp);
+        begin
+          while (ahb_state != AHB_DATA)
+            tick();
+          tick(offset);
+          core_reset(16);
+        end
+      join
+      low = model.low[c];
+      fork
+        redirect_to(code.entries[0]);
+        begin
+          ahb_read(A_COUNTERS + 12'(4 * int'(c)), data, resp);
+          if (resp == OKAY && !counter_within(data, low, model.high[c]))
+            fail($sformatf("%s reads %h after a write cut by a core reset", c.name(), data));
+        end
+      join
+      run(20);
+      quiesce();
+      check_counters();
+    end
+
     // the sweep after reset empties every set
     begin
       branch_t lines [$];
