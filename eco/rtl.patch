--- a/rtl/lane/lane_window.sv
+++ b/rtl/lane/lane_window.sv
@@ -213,6 +213,23 @@
   assign check_absent = !aligned_at_age
                      || (age < BCID_BITS'(HALF_ORBIT) && age > {1'b0, age_mark});
 
+  // far ahead
+  // Within the offset range a window starts at most AHEAD_MAX crossings after
+  // its accept. One further ahead comes from an accept for a future crossing
+  // and closes at once, late and empty, so that it never holds the fragments
+  // behind it. The lane's count reads the accept's own crossing only when the
+  // accept came in the count's phase 2, which is phase 1 by the age stage;
+  // otherwise it reads one crossing on. A renumbering counter reset in those
+  // two cycles moves the phase, and the age is then taken as exact.
+  localparam int AHEAD_MAX = 7;
+
+  logic count_ahead;
+  logic far_ahead;
+
+  assign count_ahead = !age_previous && sample_phase != 2'd1;
+  assign far_ahead   = age >= BCID_BITS'(HALF_ORBIT) + BCID_BITS'(count_ahead)
+                    && age < BCID_BITS'(ORBIT - AHEAD_MAX) + BCID_BITS'(count_ahead);
+
   // window table
   state_t [WINDOWS-1:0]                window_state;
   logic   [WINDOWS-1:0][BCID_BITS-1:0] window_crossing;
@@ -274,6 +291,16 @@
     end
   end
 
+  // slots after a counter reset
+  // Once the stream reaches the slots written after a renumbering counter
+  // reset, their crossing numbers mean other crossings. A window opened before
+  // that reset takes none of them and closes at the first, since every slot
+  // it can use has gone by. The reset's own cycle still streams older slots.
+  logic               stream_renumbered;
+  logic [WINDOWS-1:0] cut;
+
+  assign stream_renumbered = stream_fresh && !renumber;
+
   // the slot itself counts only with stage_enable
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -282,8 +309,8 @@
       stage_past     <= '0;
     end else begin
       stage_record   <= stream;
-      stage_in_range <= in_range;
-      stage_past     <= past;
+      stage_in_range <= in_range & ~cut;
+      stage_past     <= past | cut;
     end
   end
 
@@ -374,14 +401,14 @@
         end
       end
 
-      // an absent window closes at once with no records
+      // an absent window, or one far ahead, closes at once with no records
       if (age_valid) begin
-        window_state_next[tail]    = check_absent ? CLOSED : PENDING;
+        window_state_next[tail]    = (check_absent || far_ahead) ? CLOSED : PENDING;
         window_crossing_next[tail] = age_crossing;
         window_span_next[tail]     = age_last;
         window_count_next[tail]    = 5'd0;
         window_absent_next[tail]   = check_absent;
-        window_late_next[tail]     = 1'b0;
+        window_late_next[tail]     = far_ahead && !check_absent;
         window_fresh_next[tail]    = !age_fresh;
         window_previous_next[tail] = age_previous || renumber;
         window_overflow_next[tail] = 1'b0;
@@ -393,6 +420,12 @@
     end
   end
 
+  always_comb begin
+    for (int w = 0; w < WINDOWS; w++) begin
+      cut[w] = window_previous_next[w] && stream_renumbered;
+    end
+  end
+
   // table entries, a clock gate for each
   // A pending entry opens on the next edge, so its gate stays open for it.
   logic [WINDOWS-1:0] window_enable;
