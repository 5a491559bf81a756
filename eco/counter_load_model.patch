--- a/model/btb_model_pkg.sv
+++ b/model/btb_model_pkg.sv
@@ -17,6 +17,11 @@
   // while the window stream is stopped
   localparam int TRAIN_SETTLE = 40;
 
+  // The events of cycle t reach their counter at edge t + 2, and a load at
+  // edge L loses those of cycle L - 2, as the Meander-BTB interface gives
+  // them under "Control registers".
+  localparam int COUNT_DELAY = 2;
+
   typedef bit [45:0] pc_t;
 
   typedef struct packed {
@@ -65,6 +70,14 @@
     COUNTERS
   } counter_t;
 
+  // a counter reads modulo 2^32 anywhere from low to high events after its
+  // last load
+  function automatic bit counter_within(bit [31:0] value, longint low, longint high);
+    bit [31:0] above;
+    above = value - low[31:0];
+    return longint'(above) <= high - low;
+  endfunction
+
   // address fields
 
   function automatic bit [1:0] bank_of(pc_t pc);
@@ -968,6 +981,12 @@
   } training_log_t;
 
   typedef struct {
+    counter_t counter;
+    int       cycle;
+    bit       surely;
+  } counter_event_t;
+
+  typedef struct {
     bit       win_valid;
     pc_t      win_pc;
     bit [2:0] win_a_end;
@@ -989,6 +1008,7 @@
     btb_region_table      region;
     longint               low [COUNTERS];
     longint               high [COUNTERS];
+    counter_event_t       recent [$];
 
     int                   cycle;
     bit                   in_reset;
@@ -1141,9 +1161,16 @@
     // counters: low counts what surely happened, high what may have
 
     function void bump(counter_t c, bit surely);
+      counter_event_t e;
       high[c]++;
       if (surely)
         low[c]++;
+      e.counter = c;
+      e.cycle = cycle;
+      e.surely = surely;
+      recent.push_back(e);
+      while (recent.size() > 0 && recent[0].cycle < cycle - 40)
+        void'(recent.pop_front());
     endfunction
 
     function void counter_clear(counter_t c);
@@ -1151,8 +1178,28 @@
       high[c] = 0;
     endfunction
 
+    // A write loads its counter at an edge and loses the events that the
+    // counter would add there, those of cycle load_edge - COUNT_DELAY. An
+    // unsure edge may be one later, which loses the next cycle's too.
+    function void counter_load(counter_t c, bit [31:0] value, int load_edge, bit unsure);
+      int lost;
+      lost = load_edge - COUNT_DELAY;
+      low[c] = longint'(value);
+      high[c] = longint'(value);
+      foreach (recent[i]) begin
+        if (recent[i].counter == c && recent[i].cycle > lost) begin
+          high[c]++;
+          if (recent[i].surely && !(unsure && recent[i].cycle == lost + 1))
+            low[c]++;
+        end
+        if (recent[i].counter == c && recent[i].cycle == lost)
+          count("counter_load_loses_event");
+      end
+      count("counter_load");
+    endfunction
+
     function bit counter_match(counter_t c, bit [31:0] value);
-      return value >= low[c][31:0] && value <= high[c][31:0];
+      return counter_within(value, low[c], high[c]);
     endfunction
 
     function void clear_state();
@@ -1176,6 +1223,7 @@
       ctl_train = 1'b1;
       for (int c = 0; c < COUNTERS; c++)
         counter_clear(counter_t'(c));
+      recent.delete();
       zbt.reset();
     endfunction
 
