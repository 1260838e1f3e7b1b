--- a/rtl/lane/lane_window.sv
+++ b/rtl/lane/lane_window.sv
@@ -117,6 +117,32 @@
   assign previous_fresh = previous_cycles == 10'(STREAM_LAG);
   assign stream_enable = aligned;
 
+  // chained counter resets
+  // A renumbering counter reset that comes before the stream has reached the
+  // slots after the one before it leaves the stream two marks behind. Windows
+  // opened before the older mark stop taking records at it, which the
+  // previous mark's count finds. A third one before the older mark is reached
+  // takes that count away, and the windows opened before the middle one close
+  // at once.
+  logic chain;
+  logic lost;
+  logic older_cut;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      chain <= 1'b0;
+      lost  <= 1'b0;
+    end else if (acc_clear || !aligned) begin
+      chain <= 1'b0;
+      lost  <= 1'b0;
+    end else if (renumber) begin
+      chain <= !stream_fresh;
+      lost  <= !previous_fresh;
+    end
+  end
+
+  assign older_cut = chain && !stream_fresh && (previous_fresh || lost);
+
   // accept pipeline
   // The offset is added with the orbit wrap chosen ahead from the crossing
   // alone, so the start needs a single adder.
@@ -157,6 +183,7 @@
   logic                 age_fresh;
   logic                 start_previous;
   logic                 age_previous;
+  logic                 age_twice;
 
   // The count, mark and stream state are taken in the cycle that sees the
   // accept, before a counter reset of that same cycle renumbers them. The
@@ -191,6 +218,7 @@
       age_fresh      <= 1'b0;
       start_previous <= 1'b0;
       age_previous   <= 1'b0;
+      age_twice      <= 1'b0;
     end else begin
       start_crossing <= first_crossing;
       start_last     <= window_last;
@@ -206,6 +234,7 @@
       age_fresh      <= start_fresh;
       start_previous <= renumber;
       age_previous   <= start_previous || renumber;
+      age_twice      <= start_previous && renumber;
     end
   end
 
@@ -374,6 +403,12 @@
     window_fresh_next    = window_fresh;
     window_previous_next = window_previous;
     window_overflow_next = window_overflow;
+    // past its second counter reset a window ends at the older mark
+    for (int w = 0; w < WINDOWS; w++) begin
+      if (renumber && window_previous[w]) begin
+        window_fresh_next[w] = 1'b0;
+      end
+    end
     if (acc_clear) begin
       window_state_next = {WINDOWS{FREE}};
     end else begin
@@ -409,7 +444,8 @@
         window_count_next[tail]    = 5'd0;
         window_absent_next[tail]   = check_absent;
         window_late_next[tail]     = far_ahead && !check_absent;
-        window_fresh_next[tail]    = !age_fresh;
+        // two counter resets in the accept's pipeline count as a second one
+        window_fresh_next[tail]    = !age_fresh && !(age_twice || (age_previous && renumber));
         window_previous_next[tail] = age_previous || renumber;
         window_overflow_next[tail] = 1'b0;
       end
@@ -422,7 +458,7 @@
 
   always_comb begin
     for (int w = 0; w < WINDOWS; w++) begin
-      cut[w] = window_previous_next[w] && stream_renumbered;
+      cut[w] = (window_previous_next[w] && stream_renumbered) || (!window_fresh[w] && older_cut);
     end
   end
 
@@ -464,19 +500,21 @@
         state    <= FREE;
         count    <= '0;
         late     <= 1'b0;
+        fresh    <= 1'b0;
         previous <= 1'b0;
         overflow <= 1'b0;
       end else begin
         state    <= window_state_next[w];
         count    <= window_count_next[w];
         late     <= window_late_next[w];
+        fresh    <= window_fresh_next[w];
         previous <= window_previous_next[w];
         overflow <= window_overflow_next[w];
       end
     end
 
     // fields written once
-    // The window's range and flags load only when the accept writes the
+    // The window's range and absent flag load only when the accept writes the
     // entry, and its first record's place only at its first match, each on a
     // gate of its own so that the flops load without a hold path.
     logic setup_enable;
@@ -506,12 +544,10 @@
         crossing <= '0;
         span     <= '0;
         absent   <= 1'b0;
-        fresh    <= 1'b0;
       end else begin
         crossing <= age_crossing;
         span     <= age_last;
         absent   <= check_absent;
-        fresh    <= !age_fresh;
       end
     end
 
@@ -590,9 +626,9 @@
   // fields written once
   for (genvar w = 0; w < WINDOWS; w++) begin : g_field_check
     assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
-      {window_crossing_next[w], window_span_next[w], window_absent_next[w], window_fresh_next[w]}
-      == (g_entry[w].setup_enable ? {age_crossing, age_last, check_absent, !age_fresh}
-                                  : {window_crossing[w], window_span[w], window_absent[w], window_fresh[w]}))
+      {window_crossing_next[w], window_span_next[w], window_absent_next[w]}
+      == (g_entry[w].setup_enable ? {age_crossing, age_last, check_absent}
+                                  : {window_crossing[w], window_span[w], window_absent[w]}))
       else $error("window %0d range loaded outside its accept", w);
 
     assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
@@ -620,9 +656,9 @@
 
     assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
       !window_enable[w]
-      |-> {window_state_next[w], window_count_next[w], window_late_next[w],
+      |-> {window_state_next[w], window_count_next[w], window_late_next[w], window_fresh_next[w],
            window_previous_next[w], window_overflow_next[w]}
-       == {window_state[w], window_count[w], window_late[w],
+       == {window_state[w], window_count[w], window_late[w], window_fresh[w],
            window_previous[w], window_overflow[w]})
       else $error("window %0d changed with its clock gated", w);
   end
