diff -ruN a/rtl/lane/hre_lane.sv b/rtl/lane/hre_lane.sv
--- a/rtl/lane/hre_lane.sv
+++ b/rtl/lane/hre_lane.sv
@@ -93,6 +93,7 @@
   logic [3:0]              window_offset;
   logic [2:0]              window_last;
   logic                    overflow_crossing;
+  logic                    incomplete_closed;
   logic [STRIPS-1:0][15:0] rate;
   logic [STRIPS-1:0]       rate_clear;
 
@@ -112,6 +113,7 @@
     .window_last       (window_last),
     .aligned           (stat_aligned),
     .overflow_crossing (overflow_crossing),
+    .incomplete_closed (incomplete_closed),
     .rate              (rate),
     .rate_clear        (rate_clear),
     .scan_en           (scan_en)
@@ -200,8 +202,9 @@
     .frag_ready      (frag_ready),
     .frag_count      (frag_count),
     .frag_flags      (frag_flags),
-    .aligned         (stat_aligned),
-    .scan_en         (scan_en)
+    .aligned           (stat_aligned),
+    .incomplete_closed (incomplete_closed),
+    .scan_en           (scan_en)
   );
 
   lane_buffer u_buffer (
diff -ruN a/rtl/lane/lane_regs.sv b/rtl/lane/lane_regs.sv
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -16,6 +16,7 @@
   output logic [2:0]              window_last,
   input  logic                    aligned,
   input  logic                    overflow_crossing,
+  input  logic                    incomplete_closed,
   input  logic [STRIPS-1:0][15:0] rate,
   output logic [STRIPS-1:0]       rate_clear,
   input  logic                    scan_en
@@ -177,6 +178,20 @@
   logic [GROUPS*GROUP_SIZE-1:0][15:0] rate_padded;
   logic [GROUPS-1:0][15:0]            rate_group;
   logic [31:0]                        small_data;
+  // incomplete seen, cleared by a write to the status word; a close in the
+  // cycle of the write leaves it set, as for the overflow count
+  logic incomplete_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      incomplete_seen <= 1'b0;
+    end else if (incomplete_closed) begin
+      incomplete_seen <= 1'b1;
+    end else if (write && cfg_addr == STATUS_WORD) begin
+      incomplete_seen <= 1'b0;
+    end
+  end
+
   logic                               first_valid;
   logic                               first_write;
   logic                               first_error;
@@ -201,7 +216,7 @@
     case (cfg_addr)
       DEAD_TIME_WORD: small_data = {28'd0, dead_time};
       WINDOW_WORD:    small_data = {25'd0, window_last, window_offset};
-      STATUS_WORD:    small_data = {31'd0, aligned};
+      STATUS_WORD:    small_data = {30'd0, incomplete_seen, aligned};
       OVERFLOW_WORD:  small_data = {16'd0, hit_overflow};
       default:        ;
     endcase
diff -ruN a/rtl/lane/lane_window.sv b/rtl/lane/lane_window.sv
--- a/rtl/lane/lane_window.sv
+++ b/rtl/lane/lane_window.sv
@@ -24,6 +24,7 @@
   output logic [4:0]           frag_count,
   output logic [2:0]           frag_flags,
   output logic                 aligned,
+  output logic                 incomplete_closed,
   input  logic                 scan_en
 );
 
@@ -302,6 +303,7 @@
   logic [WINDOWS-1:0] stage_in_range;
   logic [WINDOWS-1:0] stage_past;
   logic [WINDOWS-1:0] stage_lost;
+  logic [WINDOWS-1:0] stage_keep;
   logic [WINDOWS-1:0] stage_open;
   logic [WINDOWS-1:0] stage_pending;
 
@@ -337,6 +339,7 @@
   logic               stream_renumbered;
   logic [WINDOWS-1:0] lost_now;
   logic [WINDOWS-1:0] cut;
+  logic [WINDOWS-1:0] whole;
 
   assign stream_renumbered = stream_fresh && !renumber;
 
@@ -347,11 +350,13 @@
       stage_in_range <= '0;
       stage_past     <= '0;
       stage_lost     <= '0;
+      stage_keep     <= '0;
     end else begin
       stage_record   <= stream;
       stage_in_range <= in_range & ~cut;
       stage_past     <= past | cut;
       stage_lost     <= lost_now;
+      stage_keep     <= ~whole;
     end
   end
 
@@ -389,6 +394,9 @@
   assign stream_request = acc_valid || start_valid || age_valid || (|window_active);
 
   assign store_write = |match;
+
+  // a window closed with the incomplete flag, for the lane status
+  assign incomplete_closed = !acc_clear && |(close & stage_lost & stage_keep);
   assign store_addr  = write_pointer;
   assign store_data  = stage_record;
 
@@ -442,7 +450,7 @@
         if (close[w]) begin
           window_state_next[w] = CLOSED;
         end
-        if (close[w] && stage_lost[w]) begin
+        if (close[w] && stage_lost[w] && stage_keep[w]) begin
           window_incomplete_next[w] = 1'b1;
         end
         if (passed[w]) begin
@@ -474,13 +482,39 @@
     end
   end
 
+  // closing slot at the cut
+  // The cut first reaches the slot that the stream reads at E3 + 2. A window
+  // that this slot closes on its own has taken every record and is not
+  // flagged: past its range, which the stage keeps beside the lost flag, or
+  // at the first slot after the oldest counter reset, which the count shows
+  // one cycle ahead and which holds the lost cut off. A window still fresh
+  // there was opened after the first counter reset, and one whose lost flag
+  // is already set was cut in the third's own cycle, pending then, with its
+  // fresh flag cleared since; both keep their flag.
+  logic older_due;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      older_due <= 1'b0;
+    end else begin
+      older_due <= renumber && previous_cycles == 10'(STREAM_LAG - 1);
+    end
+  end
+
+  always_comb begin
+    for (int w = 0; w < WINDOWS; w++) begin
+      whole[w] = start_previous && past[w] && !window_fresh[w] && !stage_lost[w];
+    end
+  end
+
   always_comb begin
     for (int w = 0; w < WINDOWS; w++) begin
       // The third counter reset clears the fresh flag of a window still
       // waiting for the previous mark one cycle before the cut reaches the
       // stage, which would then take or close on a slot of an older
       // numbering. The cut takes such a window in the counter reset's cycle.
-      lost_now[w] = window_fresh[w] ? lost_start && window_previous[w] : lost_cut;
+      lost_now[w] = window_fresh[w] ? lost_start && window_previous[w]
+                                     : lost_cut && !(older_due && !stage_lost[w]);
       cut[w]      = (window_previous_next[w] && stream_renumbered) || (!window_fresh[w] && older_cut)
                  || lost_now[w];
     end
