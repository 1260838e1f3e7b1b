--- a/tb/hre_model.sv
+++ b/tb/hre_model.sv
@@ -19,6 +19,13 @@
   localparam int JOIN_SURE = 24;
   localparam int JOIN_NEVER = 8;
   localparam int COUNTER_MAX = 16'hFFFF;
+  // Chained renumbering counter resets: the stream reaches the first slot written after a counter reset 520 cycles
+  // after it is sampled at the pins. A third one less than 520 cycles after the one two before it closes the windows
+  // opened before the middle one within 3 cycles after it is sampled, with the records that the stream has read by
+  // then; those read 1 or 2 cycles after it may be taken or not.
+  localparam int CHAIN_REACH = WRITE_DELAY + STREAM_DELAY;
+  localparam int CHAIN_EITHER = 2;
+  localparam int CHAIN_CLOSE = 3;
 
   function automatic int orbit_mod(int value);
     int result;
@@ -74,8 +81,10 @@
       this.number = number;
     endfunction
 
-    // up to three hits in strip order, overflow on the third; the stream reads record k at first_read + k
-    function void records(ref logic [31:0] out[$], input longint first_read = 0, input longint cut = 0);
+    // up to three hits in strip order, overflow on the third; the stream reads record k at first_read + k, and only
+    // the records read from cut on and before stop are taken
+    function void records(ref logic [31:0] out[$], input longint first_read = 0, input longint cut = 0,
+                          input longint stop = 64'h7FFF_FFFF_FFFF_FFFF);
       int order[$];
       int position;
       for (int i = 0; i < strip.size(); i++) begin
@@ -84,7 +93,7 @@
         order.insert(position, i);
       end
       for (int k = 0; k < order.size() && k < HITS_PER_CROSSING; k++) begin
-        if (first_read + k < cut) continue;
+        if (first_read + k < cut || first_read + k >= stop) continue;
         out.push_back(hit_record(k == HITS_PER_CROSSING - 1 && order.size() > HITS_PER_CROSSING,
                                  number, strip[order[k]], fine[order[k]], width[order[k]]));
       end
@@ -242,6 +251,8 @@
     bit may_partial;
     bit optional;
     longint renumbered [$];
+    longint chain_third [$];
+    longint chain_middle [$];
     string faults [$];
 
     function new();
@@ -382,6 +393,11 @@
       if (bcr) begin
         // a counter reset that renumbers the crossings sets every set mark anew
         renumbers = !numbered || number != BCID_LAST || phase != PHASES - 1;
+        // a third less than 520 cycles after the one two before it cuts the windows opened before the middle one
+        if (renumbers && renumbered.size() >= 2 && cycle - renumbered[renumbered.size() - 2] < CHAIN_REACH) begin
+          chain_third.push_back(cycle);
+          chain_middle.push_back(renumbered[renumbered.size() - 1]);
+        end
         if (renumbers) renumbered.push_back(cycle);
         numbered = 1;
         bcr_cycle = cycle;
@@ -430,10 +446,18 @@
       return -1;
     endfunction
 
-    // records of the window that the stream had not read when the window opened at edge cut
-    // Crossings that begin after a renumbering counter reset have no records. Where a second one follows within 519
-    // cycles, the records written between the two are not specified, and none are taken.
-    function lane_outcome fragment(accept_info accept, int lane, bit late, longint cut);
+    // the third of a chain that closes the window, the first whose middle one is sampled in the accept's cycle or
+    // later, -1 if none
+    function longint chain_cut_after(accept_info accept);
+      foreach (chain_third[k]) if (chain_middle[k] >= accept.cycle) return chain_third[k];
+      return -1;
+    endfunction
+
+    // records of the window that the stream had not read when the window opened at edge cut, and read before stop
+    // Crossings that begin after the first renumbering counter reset from the accept's cycle on have no records,
+    // whatever counter resets follow (release 1.5).
+    function lane_outcome fragment(accept_info accept, int lane, bit late, longint cut,
+                                   longint stop = 64'h7FFF_FFFF_FFFF_FFFF);
       lane_outcome outcome;
       int start;
       int distance;
@@ -453,7 +477,8 @@
         if (lanes[lane].crossings.exists(place)) begin
           if (lanes[lane].crossings[place].number != orbit_mod(start + j))
             faults.push_back($sformatf("window of event %0d lane %0d spans a renumbering", accept.event_index, lane));
-          lanes[lane].crossings[place].records(outcome.records, place + WRITE_DELAY + STREAM_DELAY, late ? cut : 0);
+          lanes[lane].crossings[place].records(outcome.records, place + WRITE_DELAY + STREAM_DELAY, late ? cut : 0,
+                                               stop);
         end
       end
       outcome.overflow = 0;
@@ -462,12 +487,13 @@
     endfunction
 
     // last stream read of the window, before which its fragment cannot be complete
-    // A window far ahead closes at once, and one that a renumbering counter reset overtakes when the stream has
-    // read the slots written before it.
+    // A window far ahead closes at once, one that a renumbering counter reset overtakes when the stream has read the
+    // slots written before it, and one that the third of a chain cuts when that third is sampled.
     function longint window_end(accept_info accept, int lane);
       int distance;
       longint last;
       longint renumbering;
+      longint third;
       if (window_ahead(accept, lane) > AHEAD_HELD) return accept.cycle;
       distance = window_distance(accept, lane);
       if (distance > LATE_LAST) distance -= ORBIT;
@@ -475,6 +501,8 @@
              + WRITE_DELAY + STREAM_DELAY + HITS_PER_CROSSING - 1;
       renumbering = renumbered_after(accept);
       if (renumbering >= 0 && renumbering + WRITE_DELAY + STREAM_DELAY < last) last = renumbering + WRITE_DELAY + STREAM_DELAY;
+      third = chain_cut_after(accept);
+      if (third >= 0 && third < last) last = third;
       return last;
     endfunction
 
@@ -512,34 +540,48 @@
       return accept.crossing - PHASES * distance >= accept.lane_mark[lane];
     endfunction
 
+    // an outcome once, however many choices give it
+    function void add_outcome(ref lane_outcome out[$], input lane_outcome outcome);
+      foreach (out[k])
+        if (out[k].absent == outcome.absent && out[k].late == outcome.late
+            && same_records(out[k].records, outcome.records))
+          return;
+      out.push_back(outcome);
+    endfunction
+
     // every outcome the specification allows for one lane
+    // The third of a chain closes a window opened before the middle one with the records that the stream has read by
+    // the cycle in which it is sampled, and those read 1 or 2 cycles later either way.
     function void lane_outcomes(accept_info accept, int lane, ref lane_outcome out[$]);
       lane_outcome outcome;
       bit present;
-      bit known;
       int distance;
+      longint third;
+      longint stops [$];
       present = lane_present(accept, lane);
       distance = accept.numbered ? window_distance(accept, lane) : 0;
+      third = chain_cut_after(accept);
+      if (third < 0) stops.push_back(64'h7FFF_FFFF_FFFF_FFFF);
+      else for (int e = 0; e <= CHAIN_EITHER; e++) stops.push_back(third + 1 + e);
       if (present) begin
-        if (distance <= LATE_LAST && distance < LATE_FIRST) out.push_back(fragment(accept, lane, 0, 0));
-        if (distance <= LATE_LAST && distance > COMPLETE_REACH) begin
-          for (int delay = 1; delay <= OPEN_DELAY_MAX; delay++) begin
-            outcome = fragment(accept, lane, 1, accept.cycle + delay);
-            known = 0;
-            foreach (out[k]) if (out[k].late == outcome.late && same_records(out[k].records, outcome.records)) known = 1;
-            if (!known) out.push_back(outcome);
-          end
-        end
-        if (distance > LATE_LAST && ORBIT - distance <= AHEAD_HELD) out.push_back(fragment(accept, lane, 0, 0));
         if (distance > LATE_LAST && ORBIT - distance > AHEAD_HELD) begin
           outcome = new();
           outcome.late = 1;
           out.push_back(outcome);
         end
-        // one crossing past the bound, a renumbering counter reset in the accept's cycle or the next may hold it
-        if (distance == ORBIT - AHEAD_HELD - 1 && renumbered_after(accept) >= 0
-            && renumbered_after(accept) <= accept.cycle + 1)
-          out.push_back(fragment(accept, lane, 0, 0));
+        foreach (stops[s]) begin
+          if (distance <= LATE_LAST && distance < LATE_FIRST) add_outcome(out, fragment(accept, lane, 0, 0, stops[s]));
+          if (distance <= LATE_LAST && distance > COMPLETE_REACH) begin
+            for (int delay = 1; delay <= OPEN_DELAY_MAX; delay++)
+              add_outcome(out, fragment(accept, lane, 1, accept.cycle + delay, stops[s]));
+          end
+          if (distance > LATE_LAST && ORBIT - distance <= AHEAD_HELD)
+            add_outcome(out, fragment(accept, lane, 0, 0, stops[s]));
+          // one crossing past the bound, a renumbering counter reset in the accept's cycle or the next may hold it
+          if (distance == ORBIT - AHEAD_HELD - 1 && renumbered_after(accept) >= 0
+              && renumbered_after(accept) <= accept.cycle + 1)
+            add_outcome(out, fragment(accept, lane, 0, 0, stops[s]));
+        end
       end
       if (!present || accept.lane_either[lane]) begin
         outcome = new();
--- a/tb/hre_tb.sv
+++ b/tb/hre_tb.sv
@@ -3505,6 +3505,536 @@
     account_epoch(1'b1);
   endtask
 
+  // chained renumbering counter resets (Hit readout engine interface, History marks, release 1.5)
+  // Every window reaches past its accept: lanes 0, 1 and 2 start 1, 3 and 7 (the bound F) crossings after the
+  // accepted crossing and are held, lane 3 starts 2 crossings before it. Each accept asks for its own crossing or one
+  // or two before it. Every crossing of a case has hits, up to four a lane, except those near a counter reset that
+  // ends a crossing before its phase 2. Each case plans its counter resets and accepts around a base cycle, phase 2 of
+  // a crossing, and runs until its frames are in. Each lane's window is held against the table of outcomes by case,
+  // from the test's own list of counter resets and the hits that the model saw, and against the model. Each frame's
+  // header must come no later than the build of its records after the latest close that the table allows, or after
+  // the frame before it, with a margin of 10 crossings for the spread of the build.
+  localparam int CHAIN_LEAD = 130;
+  localparam int CHAIN_HITS_AFTER = 16;
+  localparam int CHAIN_TAIL = PHASES * 20;
+  localparam int CHAIN_CALIBRATION = 6;
+  localparam int CHAIN_MARGIN = PHASES * 10;
+  localparam int ROW_NONE = 0;
+  localparam int ROW_ONE = 1;
+  localparam int ROW_TWO_FIRST = 2;
+  localparam int ROW_TWO_BETWEEN = 3;
+  localparam int ROW_CHAIN = 4;
+  localparam int ROW_THIRD_BEFORE = 5;
+  localparam int ROW_THIRD_BETWEEN = 6;
+  localparam int ROW_ABSENT = 7;
+  localparam int CHAIN_ROWS = 8;
+
+  int chain_offsets [LANES] = '{1, 3, 7, -2};
+  int chain_lengths [LANES] = '{4, 8, 3, 8};
+  string chain_row_names [CHAIN_ROWS] = '{"no counter reset", "one", "two before the first", "two between",
+                                          "chain", "third before the middle", "third between the middle and the third",
+                                          "absent"};
+  int chain_row_windows [CHAIN_ROWS] = '{default: 0};
+  longint chain_resets [$];
+  bit chain_crossings [longint];
+  int chain_cases = 0;
+  int chain_windows = 0;
+  int chain_records = 0;
+  int chain_wrong = 0;
+  int chain_model_wrong = 0;
+  int chain_late = 0;
+
+  // the last counter reset sampled before edge at, which sets the numbering of that cycle
+  function automatic longint chain_reset_before(longint at);
+    longint found;
+    found = -1;
+    foreach (chain_resets[k]) if (chain_resets[k] < at) found = chain_resets[k];
+    return found;
+  endfunction
+
+  // the first counter reset sampled at edge at or later, -1 if none
+  function automatic longint chain_reset_from(longint at);
+    foreach (chain_resets[k]) if (chain_resets[k] >= at) return chain_resets[k];
+    return -1;
+  endfunction
+
+  function automatic int chain_number(longint at);
+    return orbit_mod(int'((at - chain_reset_before(at) - 1) / PHASES));
+  endfunction
+
+  // the first edge of the crossing in progress at edge at, and of the crossing after the one that starts at start
+  function automatic longint chain_start(longint at);
+    return at - (at - chain_reset_before(at) - 1) % PHASES;
+  endfunction
+
+  function automatic longint chain_next_start(longint start);
+    foreach (chain_resets[k])
+      if (chain_resets[k] >= start && chain_resets[k] < start + PHASES) return chain_resets[k] + 1;
+    return start + PHASES;
+  endfunction
+
+  // a crossing that a counter reset ends before its phase 2, or one of the three crossings before or two after it
+  // The interface does not say how the lane records hits close before such a counter reset, and the lane was seen to
+  // give the fourth hit of the crossing two before it a record numbered one crossing later.
+  function automatic bit chain_near_early(longint start);
+    foreach (chain_resets[k])
+      if (chain_resets[k] >= start - 2 * PHASES && chain_resets[k] <= start + 4 * PHASES
+          && (chain_resets[k] - chain_reset_before(chain_resets[k]) - 1) % PHASES != PHASES - 1)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // hits in every crossing that starts from first to last: none, one, two, three or four (an overflow) a lane
+  function automatic void chain_hits(longint first, longint last);
+    longint start;
+    int pick;
+    int count;
+    start = chain_start(first);
+    /*verilator unroll_disable*/
+    while (start <= last) begin
+      if (!chain_near_early(start)) begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          pick = $urandom_range(99);
+          count = (pick < 15) ? 0 : (pick < 35) ? 1 : (pick < 60) ? 2 : (pick < 92) ? 3 : 4;
+          for (int k = 0; k < count; k++) void'(place_hit(lane, start));
+        end
+      end
+      start = chain_next_start(start);
+    end
+  endfunction
+
+  // an accept at edge at for its own crossing, or back crossings before it
+  task automatic chain_accept(longint at, int back);
+    if (chain_crossings.exists(chain_start(at)))
+      fail($sformatf("chains: two accepts planned in the crossing of cycle %0d", at));
+    chain_crossings[chain_start(at)] = 1'b1;
+    accept_plan[at] = orbit_mod(chain_number(at) - back);
+  endtask
+
+  // the third counter reset of the first chain whose middle one comes in the accept's cycle or later and whose third
+  // comes less than 520 cycles after its first, -1 if none
+  function automatic longint chain_third(longint accept_cycle);
+    for (int k = 2; k < chain_resets.size(); k++)
+      if (chain_resets[k] - chain_resets[k - 2] < CHAIN_REACH && chain_resets[k - 1] >= accept_cycle)
+        return chain_resets[k];
+    return -1;
+  endfunction
+
+  // the cycle in which the stream reads the window's record n in stream order, of the crossings that begin before
+  // the first renumbering counter reset from the accept's cycle on; -1 past the last
+  function automatic longint chain_read(accept_info accept, int lane, int n);
+    int ahead;
+    int hits;
+    longint first;
+    longint place;
+    longint renumbering;
+    ahead = crossings_ahead(accept, lane);
+    if (ahead > ORBIT / 2) ahead -= ORBIT;
+    first = accept.crossing + PHASES * ahead;
+    renumbering = chain_reset_from(accept.cycle);
+    for (int j = 0; j < accept.window_length[lane]; j++) begin
+      place = first + PHASES * j;
+      if ((renumbering >= 0 && place > renumbering) || !model.lanes[lane].crossings.exists(int'(place))) continue;
+      hits = model.lanes[lane].crossings[int'(place)].strip.size();
+      if (hits > HITS_PER_CROSSING) hits = HITS_PER_CROSSING;
+      if (n < hits) return place + CHAIN_REACH + n;
+      n -= hits;
+    end
+    return -1;
+  endfunction
+
+  // the hits that the model saw in the window's crossings, for a window that disagrees
+  task automatic chain_show_hits(accept_info accept, int lane);
+    int ahead;
+    longint place;
+    string text;
+    crossing_hits hits;
+    ahead = crossings_ahead(accept, lane);
+    if (ahead > ORBIT / 2) ahead -= ORBIT;
+    for (int j = -1; j <= accept.window_length[lane]; j++) begin
+      place = accept.crossing + PHASES * (ahead + j);
+      text = "";
+      if (model.lanes[lane].crossings.exists(int'(place))) begin
+        hits = model.lanes[lane].crossings[int'(place)];
+        foreach (hits.strip[k]) text = {text, $sformatf(" strip %0d fine %0d", hits.strip[k], hits.fine[k])};
+        $display("  crossing %0d from cycle %0d, read from cycle %0d:%s", hits.number, place, place + CHAIN_REACH,
+                 text);
+      end else begin
+        $display("  no hits in the crossing from cycle %0d", place);
+      end
+    end
+  endtask
+
+  // one lane's window by the interface's table: its row, whether it is absent, the records it may hold, from low to
+  // high, and the cycle by which it is closed
+  // The window belongs to the numbering of its accept's cycle. The first renumbering counter reset from that cycle on
+  // ends its records, and the stream reaches the first slot written after it 520 cycles after it is sampled at the
+  // pins. A third counter reset less than 520 cycles after the one two before it closes a window opened before the
+  // middle one, if it is still open, within 3 cycles after it is sampled, with the records that the stream has read by
+  // then; those read 1 or 2 cycles after it may be there or not.
+  function automatic int chain_rule(accept_info accept, int lane, output bit absent, output int low, output int high,
+                                    output longint closed_by);
+    int ahead;
+    int hits;
+    int at;
+    longint first;
+    longint last_read;
+    longint renumbering;
+    longint third;
+    longint place;
+    longint read;
+    bit near_before;
+    bit near_after;
+    ahead = crossings_ahead(accept, lane);
+    if (ahead > ORBIT / 2) ahead -= ORBIT;
+    first = accept.crossing + PHASES * ahead;
+    last_read = first + PHASES * (accept.window_length[lane] - 1) + CHAIN_REACH + HITS_PER_CROSSING - 1;
+    // a window that starts at or before its accept must start at or after the lane's mark
+    absent = ahead <= 0 && first <= chain_reset_before(accept.cycle);
+    low = 0;
+    high = 0;
+    closed_by = accept.cycle;
+    if (absent) return ROW_ABSENT;
+    renumbering = chain_reset_from(accept.cycle);
+    closed_by = last_read;
+    if (renumbering >= 0 && renumbering + CHAIN_REACH < closed_by) closed_by = renumbering + CHAIN_REACH;
+    third = chain_third(accept.cycle);
+    if (third >= 0 && third >= closed_by) third = -1;
+    if (third >= 0) closed_by = third + CHAIN_CLOSE;
+    for (int j = 0; j < accept.window_length[lane]; j++) begin
+      place = first + PHASES * j;
+      if ((renumbering >= 0 && place > renumbering) || !model.lanes[lane].crossings.exists(int'(place))) continue;
+      hits = model.lanes[lane].crossings[int'(place)].strip.size();
+      if (hits > HITS_PER_CROSSING) hits = HITS_PER_CROSSING;
+      for (int k = 0; k < hits; k++) begin
+        read = place + CHAIN_REACH + k;
+        if (third < 0 || read <= third) begin
+          low++;
+          high++;
+        end else if (read <= third + CHAIN_EITHER) begin
+          high++;
+        end
+      end
+    end
+    if (renumbering < 0 || renumbering > last_read) return ROW_NONE;
+    if (third >= 0) return ROW_THIRD_BEFORE;
+    at = 0;
+    foreach (chain_resets[k]) if (chain_resets[k] == renumbering) at = k;
+    if (at >= 2 && renumbering - chain_resets[at - 2] < CHAIN_REACH) return ROW_THIRD_BETWEEN;
+    // a chain when the counter reset before it or after it has a neighbour less than 520 cycles away on its far side
+    near_before = at >= 1 && renumbering - chain_resets[at - 1] < CHAIN_REACH;
+    near_after = at + 1 < chain_resets.size() && chain_resets[at + 1] - renumbering < CHAIN_REACH;
+    if (near_before && at >= 2 && chain_resets[at - 1] - chain_resets[at - 2] < CHAIN_REACH) return ROW_CHAIN;
+    if (near_after && at + 2 < chain_resets.size() && chain_resets[at + 2] - chain_resets[at + 1] < CHAIN_REACH)
+      return ROW_CHAIN;
+    if (near_before && near_after) return ROW_CHAIN;
+    if (near_after) return ROW_TWO_FIRST;
+    if (near_before) return ROW_TWO_BETWEEN;
+    return ROW_ONE;
+  endfunction
+
+  // every lane's window of one accept, and the time of its frame
+  task automatic chain_check_accept(string label, int index);
+    accept_info accept;
+    lane_outcome options [$];
+    logic [31:0] words [$];
+    int row;
+    int low;
+    int high;
+    int count;
+    int build;
+    bit absent;
+    bit seen_absent;
+    bit late;
+    bit overflow;
+    bit agrees;
+    longint closed_by;
+    longint frame_closed_by;
+    longint latest;
+    longint previous;
+    longint third;
+    string rule;
+    string taken;
+    string left;
+
+    if (index < 0) begin
+      fail($sformatf("chains %s: an accept was never sampled", label));
+      chain_wrong++;
+      return;
+    end
+    accept = model.accepts[index];
+    if (!kept_frames.exists(index) || !header_cycle.exists(index)) begin
+      fail($sformatf("chains %s: event %0d, accept at cycle %0d, has no frame", label, index, accept.cycle));
+      chain_wrong++;
+      return;
+    end
+    words = kept_frames[index];
+    frame_closed_by = accept.cycle;
+    for (int lane = 0; lane < LANES; lane++) begin
+      row = chain_rule(accept, lane, absent, low, high, closed_by);
+      if (closed_by > frame_closed_by) frame_closed_by = closed_by;
+      seen_absent = words[1][16 + lane];
+      late = words[1][12 + lane];
+      overflow = words[1][8 + lane];
+      count = words[2][5 * lane +: 5];
+      options = {};
+      model.lane_outcomes(accept, lane, options);
+      agrees = 1'b0;
+      foreach (options[k]) begin
+        if (options[k].absent == seen_absent && options[k].late == late && options[k].overflow == overflow
+            && options[k].records.size() == count)
+          agrees = 1'b1;
+      end
+      if (!agrees) chain_model_wrong++;
+      chain_windows++;
+      chain_row_windows[row]++;
+      chain_records += count;
+      if (absent) rule = "absent";
+      else if (low == high) rule = $sformatf("%0d records, closed by cycle %0d", low, closed_by);
+      else rule = $sformatf("%0d to %0d records, closed by cycle %0d", low, high, closed_by);
+      $display("chain %s: event %0d lane %0d (%s), accept at cycle %0d phase %0d: absent %0d late %0d count %0d; interface: %s; model %s",
+               label, index, lane, chain_row_names[row], accept.cycle, accept.cycle - accept.crossing, seen_absent,
+               late, count, rule, agrees ? "agrees" : "differs");
+      // where the stream was when a chain closed the window: its last record taken and the first one left
+      if (row == ROW_THIRD_BEFORE) begin
+        third = chain_third(accept.cycle);
+        taken = (count > 0) ? $sformatf("%0d cycles after it", chain_read(accept, lane, count - 1) - third) : "none";
+        left = (chain_read(accept, lane, count) >= 0)
+               ? $sformatf("%0d cycles after it", chain_read(accept, lane, count) - third) : "none";
+        $display("chain %s: event %0d lane %0d closed by the counter reset at cycle %0d: last record taken read %s, first left %s",
+                 label, index, lane, third, taken, left);
+      end
+      if (seen_absent != absent || late || count < low || count > high || !agrees) chain_show_hits(accept, lane);
+      if (seen_absent != absent || late || count < low || count > high) begin
+        fail($sformatf("chains %s: event %0d lane %0d (%s), accept at cycle %0d: seen absent %0d late %0d count %0d, the interface gives %s",
+                       label, index, lane, chain_row_names[row], accept.cycle, seen_absent, late, count, rule));
+        chain_wrong++;
+      end
+    end
+
+    // the header follows the latest close by the frame's build, or the frame before it by its words on ro_*
+    build = empty_build + int'(record_build * (words.size() - FRAME_FIXED_WORDS));
+    latest = frame_closed_by + build;
+    if (index > 0 && header_cycle.exists(index - 1) && kept_frames.exists(index - 1)) begin
+      previous = header_cycle[index - 1];
+      if (previous + build > latest) latest = previous + build;
+      previous += longint'($ceil(kept_frames[index - 1].size() * ro_period_ns / period_ns)) + 4;
+      if (previous > latest) latest = previous;
+    end
+    latest += CHAIN_MARGIN;
+    $display("chain %s: event %0d, accept at cycle %0d: header at cycle %0d; the windows close by cycle %0d, the header is due by cycle %0d",
+             label, index, accept.cycle, header_cycle[index], frame_closed_by, latest);
+    if (header_cycle[index] > latest) begin
+      fail($sformatf("chains %s: event %0d, accept at cycle %0d: frame header at cycle %0d, %0d cycles after the latest the table allows (windows closed by cycle %0d)",
+                     label, index, accept.cycle, header_cycle[index], header_cycle[index] - latest, frame_closed_by));
+      chain_late++;
+    end
+  endtask
+
+  // one case: counter resets and accepts at offsets from base, with the crossing that each accept asks back from its
+  // own, and hits over all of their crossings
+  task automatic chain_case(string label, longint base, int resets[$], int accepts[$], int backs[$]);
+    longint first;
+    longint last;
+    longint last_reset;
+    string text;
+    chain_cases++;
+    if (chain_reset_before(base + resets[0] + 1) > base + resets[0] - CHAIN_REACH - CHAIN_TAIL)
+      fail($sformatf("chains %s: the first counter reset is too close to the one before", label));
+    text = "";
+    foreach (resets[k]) begin
+      chain_resets.push_back(base + resets[k]);
+      bcr_plan[base + resets[k]] = 1'b1;
+      text = {text, $sformatf(" %0d", base + resets[k])};
+    end
+    last_reset = base + resets[resets.size() - 1];
+    first = base + accepts[0];
+    last = last_reset;
+    /*verilator unroll_disable*/
+    foreach (accepts[k]) begin
+      chain_accept(base + accepts[k], backs[k]);
+      if (base + accepts[k] < first) first = base + accepts[k];
+      if (base + accepts[k] > last) last = base + accepts[k];
+    end
+    if (first < cycle + HIT_LEAD + PHASES * 5) fail($sformatf("chains %s: planned too late", label));
+    chain_hits(first - PHASES * 3, last + PHASES * CHAIN_HITS_AFTER);
+    $display("chain case %s: counter resets at cycles%s, %0d accepts from cycle %0d", label, text, accepts.size(),
+             first);
+    wait_until(last + CHAIN_REACH + CHAIN_TAIL);
+    wait_frames(3000);
+    foreach (accepts[k]) chain_check_accept(label, event_at(base + accepts[k]));
+  endtask
+
+  // a base for the next case: phase 2 of a crossing, lead crossings ahead
+  function automatic longint chain_base(int lead);
+    return crossing_start(crossing_number(cycle) + lead) + PHASES - 1;
+  endfunction
+
+  task automatic test_chains();
+    longint base;
+    longint first_cycle;
+    int errors_before;
+    longint calibration [CHAIN_CALIBRATION];
+    longint end_read;
+    int index;
+    int delay;
+    int empty_sum;
+    int record_sum;
+    int records;
+    int resets [$];
+    int accepts [$];
+    int backs [$];
+    first_cycle = cycle;
+    errors_before = errors;
+    bring_up();
+    set_coin_latency(2);
+    for (int lane = 0; lane < LANES; lane++) begin
+      set_window(lane, chain_offsets[lane], chain_lengths[lane]);
+      set_dead_time(lane, 0);
+    end
+    background_per_mille = 0;
+    coin_per_mille = 0;
+    width_min = 1;
+    width_max = 6;
+    guard_bins = 0;
+    orbit_on = 1'b0;
+    keep_frames = 1'b1;
+    kept_frames.delete();
+    header_cycle.delete();
+    chain_resets = {};
+    chain_crossings.delete();
+    chain_row_windows = '{default: 0};
+    chain_cases = 0;
+    chain_windows = 0;
+    chain_records = 0;
+    chain_wrong = 0;
+    chain_model_wrong = 0;
+    chain_late = 0;
+    fork
+      watch_headers();
+    join_none
+    start_numbering(20);
+    chain_resets.push_back(grid_base);
+
+    // the build of a frame from the end of its last window, with and without records
+    base = chain_base(60);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < CHAIN_CALIBRATION; k++) begin
+      calibration[k] = base + PHASES * 60 * k + k % PHASES;
+      chain_accept(calibration[k], 2);
+      if (k < CHAIN_CALIBRATION / 2) chain_hits(calibration[k] - PHASES * 5, calibration[k] + PHASES * 12);
+    end
+    wait_until(calibration[CHAIN_CALIBRATION - 1] + CHAIN_REACH + CHAIN_TAIL);
+    wait_frames(3000);
+    empty_sum = 0;
+    record_sum = 0;
+    records = 0;
+    foreach (calibration[k]) begin
+      index = event_at(calibration[k]);
+      if (index < 0 || !header_cycle.exists(index)) begin
+        fail($sformatf("chains: calibration accept at cycle %0d has no frame", calibration[k]));
+        continue;
+      end
+      end_read = 0;
+      for (int lane = 0; lane < LANES; lane++)
+        if (model.window_end(model.accepts[index], lane) > end_read)
+          end_read = model.window_end(model.accepts[index], lane);
+      delay = int'(header_cycle[index] - end_read);
+      if (k < CHAIN_CALIBRATION / 2) begin
+        record_sum += delay;
+        records += frame_records(index);
+      end else begin
+        empty_sum += delay;
+      end
+    end
+    empty_build = empty_sum / (CHAIN_CALIBRATION / 2);
+    if (records > 0) record_build = real'(record_sum - empty_sum) / real'(records);
+    $display("chain calibration: %0d cycles from a window's end to an empty frame's header, %0.2f more a record",
+             empty_build, record_build);
+
+    // two less than 520 cycles apart; windows before the first, in its cycle, in the next, between and after
+    resets = '{0, 303};
+    accepts = '{-45, -7, 0, 1, 150, 295, 320};
+    backs = '{0, 1, 2, 0, 1, 0, 0};
+    chain_case("two", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    // a chain, each less than 520 cycles after the one before and 600 after the one two before
+    resets = '{0, 300, 600};
+    accepts = '{-20, 30, 290, 301, 450, 600, 640};
+    backs = '{0, 1, 0, 0, 2, 0, 1};
+    chain_case("chain", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    // a chain with the third exactly 520 cycles after the first, a crossing that the third ends after its phase 0
+    resets = '{0, 258, 520};
+    accepts = '{-6, 7, 100, 258, 259, 520, 533};
+    backs = '{0, 0, 1, 0, 0, 0, 0};
+    chain_case("chain at 520", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    // the third 330 cycles after the first: the windows opened before the middle one close at the third with the
+    // records read by then, those opened from the cycle after the middle one wait for the slots after the third
+    resets = '{0, 150, 330};
+    accepts = '{-208, -20, 0, 60, 150, 151, 300};
+    backs = '{0, 1, 0, 0, 2, 0, 1};
+    chain_case("third", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    resets = '{0, 60, 120};
+    accepts = '{-30, -1, 1, 60, 61, 120, 121};
+    backs = '{2, 0, 1, 0, 0, 1, 0};
+    chain_case("third close", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    // the third 519 cycles after the first, so the stream has read the first slot written after the first by then
+    resets = '{0, 258, 519};
+    accepts = '{-6, 7, 100, 258, 259, 519, 530};
+    backs = '{0, 0, 1, 0, 0, 0, 0};
+    chain_case("third at 519", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    // a fourth 450 cycles after the second closes the windows opened before the third
+    resets = '{0, 300, 600, 750};
+    accepts = '{-15, 150, 222, 450, 690, 760};
+    backs = '{0, 0, 0, 1, 0, 0};
+    chain_case("fourth", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    // windows opened before the stream reaches the slots after a counter reset, then two more less than 520 apart:
+    // the first of them 525 cycles after it, 450 cycles after it with the next 450 later, and 198 with the next 201
+    // later
+    resets = '{0, 525, 825};
+    accepts = '{-10, 100, 300, 513, 540};
+    backs = '{0, 0, 1, 0, 0};
+    chain_case("opened fresh, two", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    resets = '{0, 450, 900};
+    accepts = '{-20, 100, 440, 460, 905};
+    backs = '{0, 0, 0, 1, 0};
+    chain_case("opened fresh, chain", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    resets = '{0, 198, 399};
+    accepts = '{100, 190, 210, 390, 410};
+    backs = '{0, 0, 0, 0, 0};
+    chain_case("opened fresh, third", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    // counter resets while the accept is on its way to the lanes: in its cycle and the next, then a third; in the
+    // next cycle and 3 cycles later; 3, 6 and 9 cycles after it
+    resets = '{0, 1, 202};
+    accepts = '{-30, 0, 30};
+    backs = '{0, 0, 1};
+    chain_case("in the accept's cycle and the next", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    resets = '{1, 4};
+    accepts = '{-15, 0, 12};
+    backs = '{0, 0, 0};
+    chain_case("in the accept's next cycle", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    resets = '{3, 6, 9};
+    accepts = '{-30, 0, 12};
+    backs = '{0, 0, 0};
+    chain_case("three after the accept", chain_base(CHAIN_LEAD), resets, accepts, backs);
+    // at the end of an orbit, where windows opened before the first of two reach past crossing 3563 into the new
+    // crossing numbers 0 to 3, which the crossings after the counter reset carry
+    base = crossing_start(BCID_LAST - 6) + PHASES - 1;
+    resets = '{0, 300};
+    accepts = '{-23, -10, -5, 0, 1, 270};
+    backs = '{0, 0, 0, 0, 0, 1};
+    chain_case("orbit end", base, resets, accepts, backs);
+
+    quiet_lanes();
+    drain(8000);
+    account_epoch(1'b1);
+    $display("chains: %0d cases, %0d windows: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d; %0d records; %0d against the interface, %0d against the model, %0d frames later than the table; errors %0d; in %0d cycles",
+             chain_cases, chain_windows, chain_row_names[0], chain_row_windows[0], chain_row_names[1],
+             chain_row_windows[1], chain_row_names[2], chain_row_windows[2], chain_row_names[3], chain_row_windows[3],
+             chain_row_names[4], chain_row_windows[4], chain_row_names[5], chain_row_windows[5], chain_row_names[6],
+             chain_row_windows[6], chain_row_names[7], chain_row_windows[7], chain_records, chain_wrong,
+             chain_model_wrong, chain_late, errors - errors_before, cycle - first_cycle);
+  endtask
+
   // settings that a test may leave behind, back to their first values for the next test of a run
   task automatic clear_run_state();
     loss_windows = 0;
@@ -3548,6 +4078,7 @@
       "rate_saturation": fork test_rate_saturation(); join
       "counter_resets": fork test_counter_resets(); join
       "early_reset": fork test_early_reset(); join
+      "chains": fork test_chains(); join
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
