--- a/tb/hre_model.sv
+++ b/tb/hre_model.sv
@@ -11,6 +11,7 @@
   localparam int COMPLETE_REACH = 168;
   localparam int LATE_FIRST = 172;
   localparam int LATE_LAST = 1781;
+  localparam int AHEAD_HELD = 7;
   localparam int COIN_REACH = 200;
   localparam int WRITE_DELAY = 11;
   localparam int STREAM_DELAY = RING_READ_DELAY;
@@ -240,6 +241,7 @@
     bit unaligned_either;
     bit may_partial;
     bit optional;
+    longint renumbered [$];
     string faults [$];
 
     function new();
@@ -380,6 +382,7 @@
       if (bcr) begin
         // a counter reset that renumbers the crossings sets every set mark anew
         renumbers = !numbered || number != BCID_LAST || phase != PHASES - 1;
+        if (renumbers) renumbered.push_back(cycle);
         numbered = 1;
         bcr_cycle = cycle;
         if (top_mark_pending) begin
@@ -413,20 +416,40 @@
       return orbit_mod(accept.number - window_start(accept, lane));
     endfunction
 
+    // crossings from the accept to the start of a window that lies ahead of it, else 0
+    function int window_ahead(accept_info accept, int lane);
+      int distance;
+      distance = window_distance(accept, lane);
+      return (distance > LATE_LAST) ? ORBIT - distance : 0;
+    endfunction
+
+    // the first renumbering counter reset from the accept's cycle on, -1 if none
+    // The accept of the counter reset's own cycle still sees the old numbering.
+    function longint renumbered_after(accept_info accept);
+      foreach (renumbered[k]) if (renumbered[k] >= accept.cycle) return renumbered[k];
+      return -1;
+    endfunction
+
     // records of the window that the stream had not read when the window opened at edge cut
+    // Crossings that begin after a renumbering counter reset have no records. Where a second one follows within 519
+    // cycles, the records written between the two are not specified, and none are taken.
     function lane_outcome fragment(accept_info accept, int lane, bit late, longint cut);
       lane_outcome outcome;
       int start;
       int distance;
       int first;
       int place;
+      longint renumbering;
       outcome = new();
       start = window_start(accept, lane);
       distance = window_distance(accept, lane);
+      if (distance > LATE_LAST) distance -= ORBIT;
       first = accept.crossing - PHASES * distance;
+      renumbering = renumbered_after(accept);
       outcome.late = late;
       for (int j = 0; j < accept.window_length[lane]; j++) begin
         place = first + PHASES * j;
+        if (renumbering >= 0 && place > renumbering) continue;
         if (lanes[lane].crossings.exists(place)) begin
           if (lanes[lane].crossings[place].number != orbit_mod(start + j))
             faults.push_back($sformatf("window of event %0d lane %0d spans a renumbering", accept.event_index, lane));
@@ -439,12 +462,20 @@
     endfunction
 
     // last stream read of the window, before which its fragment cannot be complete
+    // A window far ahead closes at once, and one that a renumbering counter reset overtakes when the stream has
+    // read the slots written before it.
     function longint window_end(accept_info accept, int lane);
       int distance;
+      longint last;
+      longint renumbering;
+      if (window_ahead(accept, lane) > AHEAD_HELD) return accept.cycle;
       distance = window_distance(accept, lane);
       if (distance > LATE_LAST) distance -= ORBIT;
-      return accept.crossing - PHASES * distance + PHASES * (accept.window_length[lane] - 1)
+      last = accept.crossing - PHASES * distance + PHASES * (accept.window_length[lane] - 1)
              + WRITE_DELAY + STREAM_DELAY + HITS_PER_CROSSING - 1;
+      renumbering = renumbered_after(accept);
+      if (renumbering >= 0 && renumbering + WRITE_DELAY + STREAM_DELAY < last) last = renumbering + WRITE_DELAY + STREAM_DELAY;
+      return last;
     endfunction
 
     // a lane holds up to WINDOWS admitted accepts until the top has read their fragments
@@ -499,7 +530,16 @@
             if (!known) out.push_back(outcome);
           end
         end
-        if (distance > LATE_LAST) out.push_back(fragment(accept, lane, 0, 0));
+        if (distance > LATE_LAST && ORBIT - distance <= AHEAD_HELD) out.push_back(fragment(accept, lane, 0, 0));
+        if (distance > LATE_LAST && ORBIT - distance > AHEAD_HELD) begin
+          outcome = new();
+          outcome.late = 1;
+          out.push_back(outcome);
+        end
+        // one crossing past the bound, a renumbering counter reset in the accept's cycle or the next may hold it
+        if (distance == ORBIT - AHEAD_HELD - 1 && renumbered_after(accept) >= 0
+            && renumbered_after(accept) <= accept.cycle + 1)
+          out.push_back(fragment(accept, lane, 0, 0));
       end
       if (!present || accept.lane_either[lane]) begin
         outcome = new();
--- a/tb/hre_tb.sv
+++ b/tb/hre_tb.sv
@@ -2122,6 +2122,502 @@
     for (int k = 0; k < 12; k++) plan_accept_at(crossing_start(200 + 30 * k), k % PHASES, 160, 6, 3);
   endtask
 
+  // accepts for crossings ahead
+  // Lanes 0 and 1 take their window from the accepted crossing and lanes 2 and 3 from the crossing after it, so each
+  // accept shows two distances ahead side by side. The frames are timed by their headers on ro_*.
+  localparam int FUTURE_LENGTH = 4;
+  localparam int FUTURE_LATENCY = 160;
+  localparam int FUTURE_HITS = 6;
+  localparam int WAIT_MARGIN = PHASES * 30;
+  localparam int CLOSE_MARGIN = PHASES * 5;
+  localparam int HELD_WAIT = 190;
+
+  longint header_cycle [int];
+  int future_windows = 0;
+  int future_held = 0;
+  int future_far = 0;
+  int future_wrong = 0;
+  int future_model_wrong = 0;
+  int held_seen [PHASES] = '{default: 0};
+  int held_right [PHASES] = '{default: 0};
+  int far_seen [PHASES] = '{default: 0};
+  int far_right [PHASES] = '{default: 0};
+  int normal_delay = 0;
+  int empty_build = 0;
+  real record_build = 0.0;
+  int close_after [PHASES] = '{default: -1};
+  int far_wait = 0;
+
+  task automatic watch_headers();
+    forever begin
+      @(frames_total);
+      header_cycle[board_next - 1] = cycle - longint'($floor(($realtime - header_time) / period_ns));
+    end
+  endtask
+
+  function automatic int event_at(longint at);
+    foreach (model.accepts[k]) if (model.accepts[k].cycle == at) return k;
+    return -1;
+  endfunction
+
+  // an accept whose window starts ahead crossings after its own crossing in lanes 0 and 1
+  function automatic longint plan_future(longint start, int phase, int ahead, int hits);
+    plan_accept_at(start, phase, -ahead, hits, HITS_PER_CROSSING);
+    return start + phase;
+  endfunction
+
+  function automatic longint plan_normal(longint start, int phase, int hits);
+    plan_accept_at(start, phase, FUTURE_LATENCY, hits, HITS_PER_CROSSING);
+    return start + phase;
+  endfunction
+
+  function automatic int phase_of(longint at);
+    return int'((at - grid_base - 1) % PHASES);
+  endfunction
+
+  function automatic int crossings_ahead(accept_info accept, int lane);
+    return orbit_mod(model.window_start(accept, lane) - accept.number);
+  endfunction
+
+  // recorded hits of a window's crossings, three at most a crossing, none from those that begin after a renumbering
+  // counter reset at cycle renumbering
+  function automatic int window_records(accept_info accept, int lane, longint renumbering);
+    int ahead;
+    int count;
+    int hits;
+    longint place;
+    ahead = crossings_ahead(accept, lane);
+    if (ahead > ORBIT / 2) ahead -= ORBIT;
+    count = 0;
+    for (int j = 0; j < accept.window_length[lane]; j++) begin
+      place = accept.crossing + PHASES * (ahead + j);
+      if (place > renumbering || !model.lanes[lane].crossings.exists(place)) continue;
+      hits = model.lanes[lane].crossings[place].strip.size();
+      count += (hits < HITS_PER_CROSSING) ? hits : HITS_PER_CROSSING;
+    end
+    return count;
+  endfunction
+
+  function automatic int frame_records(int index);
+    if (!kept_frames.exists(index)) return 0;
+    return kept_frames[index].size() - FRAME_FIXED_WORDS;
+  endfunction
+
+  // cycles from an accept to its frame's header, -1 without a frame
+  function automatic int frame_delay(int index);
+    if (index < 0 || !header_cycle.exists(index)) return -1;
+    return int'(header_cycle[index] - model.accepts[index].cycle);
+  endfunction
+
+  // the cycle after its accept in which a window closed, from its frame's header less the build of the frame
+  function automatic int close_delay(int index);
+    if (frame_delay(index) < 0) return -1;
+    return frame_delay(index) - empty_build - int'(record_build * frame_records(index));
+  endfunction
+
+  task automatic wait_frames(int limit);
+    int waited;
+    waited = 0;
+    while (board_next < model.accepts.size() && waited < limit) begin
+      wait_cycles(10);
+      waited += 10;
+    end
+  endtask
+
+  // one lane's window of an accept, against the interface's rule and against the model
+  // Up to AHEAD_HELD crossings ahead the window is complete with every record of its crossings, except those that
+  // begin after a renumbering counter reset. From there to half an orbit ahead it is late and empty, and so is one
+  // whose crossings the stream had all passed. One crossing past the bound it may also be held, and then has no
+  // records, when the renumbering counter reset came in the accept's cycle or the next.
+  task automatic check_window(string label, int index, int lane, longint renumbering = 64'h7FFF_FFFF_FFFF_FFFF);
+    accept_info accept;
+    lane_outcome options [$];
+    logic [31:0] words [$];
+    int ahead;
+    int phase;
+    int records;
+    int count;
+    bit absent;
+    bit late;
+    bit overflow;
+    bit held;
+    bit either;
+    bit agrees;
+    string place;
+    string rule;
+
+    if (index < 0) begin
+      fail($sformatf("%s: the accept was never sampled", label));
+      future_wrong++;
+      return;
+    end
+    accept = model.accepts[index];
+    ahead = crossings_ahead(accept, lane);
+    phase = int'(accept.cycle - accept.crossing);
+    place = (ahead <= ORBIT / 2) ? $sformatf("ahead %0d", ahead) : $sformatf("behind %0d", ORBIT - ahead);
+    held = ahead <= AHEAD_HELD;
+    either = ahead == AHEAD_HELD + 1 && renumbering >= accept.cycle && renumbering <= accept.cycle + 1;
+    records = held ? window_records(accept, lane, renumbering) : 0;
+    rule = held ? $sformatf("complete with %0d records", records) : "late with no records";
+    if (either) rule = "late with no records, or held with none after the counter reset";
+    future_windows++;
+    if (!kept_frames.exists(index)) begin
+      fail($sformatf("%s: event %0d lane %0d %s phase %0d: no frame, the interface gives %s", label, index, lane,
+                     place, phase, rule));
+      future_wrong++;
+      return;
+    end
+
+    words = kept_frames[index];
+    absent = words[1][16 + lane];
+    late = words[1][12 + lane];
+    overflow = words[1][8 + lane];
+    count = words[2][5 * lane +: 5];
+    model.lane_outcomes(accept, lane, options);
+    agrees = 1'b0;
+    foreach (options[k]) begin
+      if (options[k].absent == absent && options[k].late == late && options[k].overflow == overflow
+          && options[k].records.size() == count)
+        agrees = 1'b1;
+    end
+    if (!agrees) future_model_wrong++;
+    $display("%s: event %0d lane %0d %s phase %0d: absent %0d late %0d count %0d; interface: %s; model %s", label,
+             index, lane, place, phase, absent, late, count, rule, agrees ? "agrees" : "differs");
+
+    if (ahead == AHEAD_HELD) begin
+      held_seen[phase]++;
+      if (!absent && !late && count == records) held_right[phase]++;
+    end
+    if (ahead == AHEAD_HELD + 1 && !either) begin
+      far_seen[phase]++;
+      if (!absent && late && count == 0) far_right[phase]++;
+    end
+    if (absent || (late == held && !either) || count != records) begin
+      fail($sformatf("%s: event %0d lane %0d %s phase %0d: seen absent %0d late %0d count %0d, the interface gives %s",
+                     label, index, lane, place, phase, absent, late, count, rule));
+      future_wrong++;
+    end else if (!late) begin
+      future_held++;
+    end else begin
+      future_far++;
+    end
+  endtask
+
+  task automatic check_accept(string label, int index, longint renumbering = 64'h7FFF_FFFF_FFFF_FFFF);
+    for (int lane = 0; lane < LANES; lane++) check_window(label, index, lane, renumbering);
+  endtask
+
+  // an accept after a window that closed at once must not wait for it
+  task automatic check_no_wait(string label, int index);
+    int delay;
+    delay = frame_delay(index);
+    if (delay < 0) begin
+      fail($sformatf("%s: event %0d has no frame", label, index));
+      return;
+    end
+    if (delay > far_wait) far_wait = delay;
+    if (delay > normal_delay + WAIT_MARGIN)
+      fail($sformatf("%s: event %0d waited %0d cycles for its frame, normally %0d", label, index, delay, normal_delay));
+  endtask
+
+  // an accept behind a held window waits for it to close, at most about 190 crossings after its accept, and then
+  // only for its own frame
+  task automatic check_behind(string label, int held_index, int index);
+    int closed;
+    int delay;
+    if (held_index < 0 || frame_delay(held_index) < 0 || frame_delay(index) < 0) begin
+      fail($sformatf("%s: event %0d behind a held window, or the held window, has no frame", label, index));
+      return;
+    end
+    closed = close_delay(held_index);
+    delay = int'(header_cycle[index] - header_cycle[held_index]);
+    $display("%s: event %0d had its frame %0d cycles after the held window's accept, which closed about %0d cycles (%0d crossings) after it",
+             label, index, header_cycle[index] - model.accepts[held_index].cycle, closed, closed / PHASES);
+    if (closed > PHASES * HELD_WAIT + CLOSE_MARGIN)
+      fail($sformatf("%s: event %0d, a held window, closed %0d cycles after its accept", label, held_index, closed));
+    if (delay > normal_delay)
+      fail($sformatf("%s: event %0d had its frame %0d cycles after the held window's", label, index, delay));
+  endtask
+
+  task automatic check_close(string label, int index);
+    int delay;
+    delay = close_delay(index);
+    if (delay < 0) begin
+      fail($sformatf("%s: event %0d has no frame", label, index));
+    end else if (delay > OPEN_DELAY_MAX) begin
+      fail($sformatf("%s: event %0d closed about %0d cycles after its accept, not at once", label, index, delay));
+    end
+  endtask
+
+  // a window that a renumbering counter reset overtakes closes when the stream reaches the slots written after it
+  task automatic check_overtaken(string label, int index, longint renumbering);
+    int delay;
+    longint closed;
+    delay = close_delay(index);
+    if (delay < 0) begin
+      fail($sformatf("%s: event %0d has no frame", label, index));
+      return;
+    end
+    closed = model.accepts[index].cycle + delay;
+    $display("%s: event %0d closed about %0d cycles (%0d crossings) after the counter reset", label, index,
+             closed - renumbering, (closed - renumbering) / PHASES);
+    if (closed > renumbering + WRITE_DELAY + STREAM_DELAY + CLOSE_MARGIN)
+      fail($sformatf("%s: event %0d closed %0d cycles after the counter reset, later than the stream's first slot after it",
+                     label, index, closed - renumbering));
+  endtask
+
+  // windows ahead of their accepts at each distance and phase, each between normal accepts
+  task automatic test_future();
+    longint base;
+    longint renumbering;
+    longint next;
+    longint normal [6];
+    longint future [24];
+    longint after [24];
+    longint probe [PHASES][6];
+    longint probe_next [PHASES][6];
+    longint held;
+    longint behind [10];
+    longint recovery [2];
+    longint rejoin [2];
+    int aheads [24] = '{1, 1, 1, 7, 7, 7, 8, 8, 8, 1607, 1608, 1609, 1610, 1611, 1612, 1613, 1614, 1615, 1616, 1617,
+                        1781, 1782, 1782, 1782};
+    int reset_ahead [4] = '{3, AHEAD_HELD + 1, AHEAD_HELD + 1, 1000};
+    int reset_lead [4] = '{0, 0, 1, 0};
+    int index;
+    int empty_sum;
+    int record_sum;
+    int records;
+    int delay;
+    int number;
+    logic [31:0] lost_before;
+    logic [31:0] lost_after;
+    logic [31:0] header;
+
+    bring_up();
+    set_coin_latency(2);
+    for (int lane = 0; lane < LANES; lane++) begin
+      set_window(lane, lane / 2, FUTURE_LENGTH);
+      set_dead_time(lane, 0);
+    end
+    background_per_mille = 0;
+    coin_per_mille = 900;
+    width_min = 1;
+    width_max = 6;
+    guard_bins = 2;
+    keep_frames = 1'b1;
+    fork
+      watch_headers();
+    join_none
+    start_numbering(20);
+    wait_cycles(PHASES * 20);
+
+    // normal accepts: the frame delay, and the build of a frame with and without records
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 6; k++) normal[k] = plan_normal(crossing_start(200 + 30 * k), k % PHASES, (k < 3) ? FUTURE_HITS : 0);
+    wait_until(normal[5] + PHASES * 60);
+    wait_frames(3000);
+    empty_sum = 0;
+    record_sum = 0;
+    records = 0;
+    foreach (normal[k]) begin
+      index = event_at(normal[k]);
+      delay = frame_delay(index);
+      if (delay < 0) begin
+        fail($sformatf("future: normal event %0d has no frame", index));
+        continue;
+      end
+      // the frame's header follows the close of the window that ends last, lanes 2 and 3
+      delay = int'(header_cycle[index] - model.window_end(model.accepts[index], LANES - 1));
+      if (k < 3) begin
+        if (frame_delay(index) > normal_delay) normal_delay = frame_delay(index);
+        record_sum += delay;
+        records += frame_records(index);
+      end else begin
+        empty_sum += delay;
+      end
+    end
+    empty_build = empty_sum / 3;
+    if (records > 0) record_build = real'(record_sum - empty_sum) / real'(records);
+    $display("future: normal frames %0d cycles after their accepts; %0d cycles from a window's end to an empty frame, %0.2f more a record",
+             normal_delay, empty_build, record_build);
+
+    // each distance, twelve crossings ahead of a normal accept
+    // A window held open keeps the frames behind it for up to about 190 crossings, so each pair up to the bound has
+    // 230 crossings to itself.
+    base = crossing_start(crossing_number(cycle) + 200);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 24; k++) begin
+      future[k] = plan_future(base, k % PHASES, aheads[k], FUTURE_HITS);
+      after[k] = plan_normal(base + PHASES * 12, (k + 1) % PHASES, FUTURE_HITS);
+      base += PHASES * ((aheads[k] <= AHEAD_HELD + 1) ? 230 : 60);
+    end
+    wait_until(after[23] + PHASES * 200);
+    wait_frames(6000);
+    foreach (future[k]) begin
+      index = event_at(future[k]);
+      check_accept("future", index);
+      if (aheads[k] <= AHEAD_HELD) begin
+        check_behind("future", index, event_at(after[k]));
+        continue;
+      end
+      check_close("future", index);
+      delay = close_delay(index);
+      if (aheads[k] > AHEAD_HELD + 1 && delay >= 0 && (close_after[k % PHASES] < 0 || delay < close_after[k % PHASES]))
+        close_after[k % PHASES] = delay;
+      check_no_wait("future", event_at(after[k]));
+      $display("future: ahead %0d phase %0d closed about %0d cycles after its accept; the accept behind it had its frame after %0d cycles",
+               aheads[k], k % PHASES, delay, frame_delay(event_at(after[k])));
+    end
+
+    // the next accept in the first cycle after a window far ahead has closed, from a cycle before to four after
+    // The close is taken as the earliest of those measured at the phase, since the readout only adds to it.
+    // A crossing takes one accept at most, so one that would fall in the far accept's own crossing moves to the next.
+    base = crossing_start(crossing_number(cycle) + 200);
+    for (int phase = 0; phase < PHASES; phase++) begin
+      if (close_after[phase] < 0 || close_after[phase] > OPEN_DELAY_MAX) close_after[phase] = OPEN_DELAY_MAX;
+      for (int shift = 0; shift < 6; shift++) begin
+        probe[phase][shift] = plan_future(base, phase, 100, FUTURE_HITS);
+        next = probe[phase][shift] + close_after[phase] + shift;
+        if (next < base + PHASES) next = base + PHASES;
+        probe_next[phase][shift] = plan_normal(next - phase_of(next), phase_of(next), FUTURE_HITS);
+        base += PHASES * 80;
+      end
+    end
+    wait_until(base + PHASES * 60);
+    wait_frames(3000);
+    for (int phase = 0; phase < PHASES; phase++) begin
+      for (int shift = 0; shift < 6; shift++) begin
+        index = event_at(probe[phase][shift]);
+        check_accept("future close", index);
+        check_close("future close", index);
+        check_no_wait("future close", event_at(probe_next[phase][shift]));
+        $display("future close: phase %0d, closed about %0d cycles after its accept, next accept %0d cycles after it%s, its frame after %0d cycles",
+                 phase, close_delay(index), probe_next[phase][shift] - probe[phase][shift],
+                 (shift == 1) ? " (the first cycle after the close)" : "", frame_delay(event_at(probe_next[phase][shift])));
+      end
+    end
+
+    // all credits taken behind a held window: seven more accepts fill the lanes, the next three are lost
+    read_value(LOST_COUNT_ADDRESS, lost_before);
+    base = crossing_start(crossing_number(cycle) + 200);
+    held = plan_future(base, 0, AHEAD_HELD, FUTURE_HITS);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 7; k++) behind[k] = plan_normal(base + PHASES * (2 + 2 * k), k % PHASES, FUTURE_HITS);
+    /*verilator unroll_disable*/
+    for (int k = 7; k < 10; k++) behind[k] = plan_normal(base + PHASES * 40 * (k - 6), k % PHASES, FUTURE_HITS);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 2; k++) recovery[k] = plan_normal(base + PHASES * (260 + 30 * k), k % PHASES, FUTURE_HITS);
+    wait_until(recovery[1] + PHASES * 60);
+    wait_frames(3000);
+    read_value(LOST_COUNT_ADDRESS, lost_after);
+    index = event_at(held);
+    check_accept("future credits", index);
+    if (kept_frames.exists(index)) begin
+      header = kept_frames[index][0];
+      if (header[15:8] != 3) fail($sformatf("future credits: the held window's frame counts %0d lost, expected 3", header[15:8]));
+    end
+    foreach (behind[k]) begin
+      index = event_at(behind[k]);
+      if (index < 0) fail("future credits: an accept behind the held window was never sampled");
+      else if (model.accepts[index].received != (k < 7))
+        fail($sformatf("future credits: event %0d, accept %0d behind the held window, %s", index, k + 1,
+                       (k < 7) ? "was lost with a credit left" : "was sent with every credit taken"));
+    end
+    foreach (recovery[k]) begin
+      index = event_at(recovery[k]);
+      if (index < 0 || !model.accepts[index].received) fail("future credits: traffic did not recover after the held window");
+    end
+    if (lost_after - lost_before != 3) fail($sformatf("future credits: LOST_COUNT rose by %0d, expected 3", lost_after - lost_before));
+    $display("future credits: a held window and 7 accepts behind it, 3 more lost, LOST_COUNT %0d to %0d, frames again after %0d cycles",
+             lost_before, lost_after, frame_delay(event_at(recovery[0])));
+
+    // a held window queued when lane 1 stops keeps the lane; the accept behind it does not, and the lane rejoins
+    base = crossing_start(crossing_number(cycle) + 200);
+    held = plan_future(base, 1, 5, FUTURE_HITS);
+    behind[0] = plan_normal(base + PHASES * 20, 2, FUTURE_HITS);
+    wait_until(held + 200);
+    stop_lane(1, 1'b0);
+    wait_until(held + PHASES * 220);
+    wait_frames(3000);
+    check_accept("future stop", event_at(held));
+    index = event_at(behind[0]);
+    if (!kept_frames.exists(index) || !kept_frames[index][1][17])
+      fail("future stop: lane 1 is not absent from the accept queued behind the held window");
+    behind[1] = plan_normal(crossing_start(crossing_number(cycle) + 20), 0, FUTURE_HITS);
+    wait_until(behind[1] + PHASES * 60);
+    wait_frames(3000);
+    index = event_at(behind[1]);
+    if (!kept_frames.exists(index) || !kept_frames[index][1][17]) fail("future stop: lane 1 is not absent once stopped");
+    restart_lane(1);
+    renumbering = crossing_start(crossing_number(cycle) + 30) + 2;
+    bcr_plan[renumbering] = 1'b1;
+    wait_until(renumbering + 2);
+    lane_quiet[1] = 1'b0;
+    rejoin[0] = plan_future(crossing_start(40), 0, 2, FUTURE_HITS);
+    rejoin[1] = plan_normal(crossing_start(200), 1, FUTURE_HITS);
+    read_expect(STATUS_ADDRESS, 32'h0000_003F, '1);
+    wait_until(rejoin[1] + PHASES * 60);
+    wait_frames(3000);
+    check_accept("future rejoin", event_at(rejoin[0]));
+    index = event_at(rejoin[1]);
+    if (!kept_frames.exists(index) || kept_frames[index][1][19:16] != 4'h0)
+      fail("future rejoin: a lane is absent from a normal accept after the rejoin");
+
+    // a held window that a renumbering counter reset overtakes, its crossings numbered below half an orbit so that the
+    // new count comes to them only much later; an accept waits behind it
+    base = crossing_start(crossing_number(cycle) + 200);
+    while (crossing_number(base) < 400 || crossing_number(base) > 1700) base += PHASES;
+    number = crossing_number(base);
+    held = plan_future(base, 1, 1, 4 * HITS_PER_CROSSING);
+    behind[0] = plan_normal(base + PHASES, 0, FUTURE_HITS);
+    renumbering = base + PHASES * 2 + 2;
+    bcr_plan[renumbering] = 1'b1;
+    wait_until(renumbering + 1);
+    for (int n = number + 1; n <= number + FUTURE_LENGTH + 1; n++) want_hits[crossing_start(n)] = 32'h0303_0303;
+    wait_until(renumbering + PHASES * 200);
+    wait_frames(3000);
+    index = event_at(held);
+    check_accept("future renumbered", index, renumbering);
+    check_overtaken("future renumbered", index, renumbering);
+    check_behind("future renumbered", index, event_at(behind[0]));
+
+    // an accept and a renumbering counter reset in one cycle, or the reset in the next, its window held, one past the
+    // bound or far ahead; the new count comes to the window's crossings 400 or more crossings later
+    for (int k = 0; k < 4; k++) begin
+      base = crossing_start(crossing_number(cycle) + 200);
+      while (crossing_number(base) < 400 || crossing_number(base) > 1700) base += PHASES;
+      number = crossing_number(base);
+      renumbering = base + 2;
+      held = plan_future(base, 2 - reset_lead[k], reset_ahead[k], 4 * HITS_PER_CROSSING);
+      bcr_plan[renumbering] = 1'b1;
+      wait_until(renumbering + 1);
+      for (int n = number + 3; n <= number + AHEAD_HELD + FUTURE_LENGTH + 2; n++) want_hits[crossing_start(n)] = 32'h0303_0303;
+      behind[0] = plan_normal(crossing_start(12), 1, FUTURE_HITS);
+      wait_until(renumbering + PHASES * 200);
+      wait_frames(3000);
+      index = event_at(held);
+      check_accept("future with reset", index, renumbering);
+      if (kept_frames.exists(index) && !kept_frames[index][1][12]) begin
+        check_overtaken("future with reset", index, renumbering);
+        check_behind("future with reset", index, event_at(behind[0]));
+      end else begin
+        check_close("future with reset", index);
+        check_no_wait("future with reset", event_at(behind[0]));
+      end
+    end
+
+    quiet_lanes();
+    drain(8000);
+    account_epoch(1'b1);
+    for (int phase = 0; phase < PHASES; phase++) begin
+      $display("future: phase %0d, ahead %0d complete in %0d of %0d windows, ahead %0d late and empty in %0d of %0d",
+               phase, AHEAD_HELD, held_right[phase], held_seen[phase], AHEAD_HELD + 1, far_right[phase], far_seen[phase]);
+    end
+    $display("future: %0d windows, %0d held and complete, %0d closed late and empty, %0d against the interface, %0d against the model; longest frame after a far window %0d cycles, normally %0d; in %0d cycles",
+             future_windows, future_held, future_far, future_wrong, future_model_wrong, far_wait, normal_delay, cycle);
+  endtask
+
   int core_stops = 0;
   int readout_stops = 0;
   int lane_stops [LANES] = '{default: 0};
@@ -2918,6 +3414,97 @@
     end
   endfunction
 
+  // rate counters
+  // Every strip has a leading edge in every cycle of a burst before any counter reset, so no record is numbered and
+  // each counter counts the burst's edges. A burst of 4,095 edges sets the twelve low bits of every counter. A burst
+  // of 65,599 edges takes every counter to its saturation at 0xFFFF and 64 edges past it, and its run takes about
+  // 20 s of processor time.
+  localparam int RATE_BITS_EDGES = 4095;
+  localparam int RATE_SATURATION_EDGES = COUNTER_MAX + 64;
+
+  task automatic burst_every_strip(int edges);
+    foreach (burst_levels[i]) burst_levels[i] = '1;
+    burst_first = 2 * (cycle + 4);
+    burst_last = burst_first + 2 * (edges - 1);
+    burst_on = 1'b1;
+    wait_until(burst_last / 2 + RATE_LAG + 4);
+    foreach (burst_levels[i]) burst_levels[i] = '0;
+  endtask
+
+  task automatic test_rate_bits();
+    bring_up();
+    burst_every_strip(RATE_BITS_EDGES);
+    for (int lane = 0; lane < LANES; lane++) check_rates(lane, 0, STRIPS);
+  endtask
+
+  task automatic test_rate_saturation();
+    bring_up();
+    burst_every_strip(RATE_SATURATION_EDGES);
+    for (int lane = 0; lane < LANES; lane++) check_rates(lane, 0, STRIPS);
+  endtask
+
+  // two renumbering counter resets 30 cycles apart
+  // Windows opened before the first take the records of the crossings that began before it, also when the second
+  // follows within 519 cycles (Hit readout engine interface, History marks). The stream reads the four windows below
+  // after the second counter reset and before the first slot written after the first one. Two rounds put such a
+  // window in each of the eight window entries.
+  localparam int SECOND_RESET_CYCLES = 30;
+
+  task automatic windows_across_resets();
+    longint base;
+    base = crossing_start(crossing_number(cycle) + 260) - 1;
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 4; k++) plan_accept_at(base + 1 - PHASES * (22 - 5 * k), k % PHASES, 124 + 5 * k, 8, 3);
+    wait_until(base - 30);
+    anchor(base, 1'b1);
+    wait_until(base + 10);
+    anchor(base + SECOND_RESET_CYCLES, 1'b1);
+  endtask
+
+  task automatic test_counter_resets();
+    bring_up();
+    set_coin_latency(2);
+    configure_all(-8, 8, 0);
+    background_per_mille = 300;
+    coin_per_mille = 900;
+    width_min = 1;
+    width_max = 6;
+    start_numbering(20);
+    wait_cycles(PHASES * 300);
+    for (int round = 0; round < WINDOWS / 4; round++) begin
+      if (round > 0) wait_cycles(PHASES * 100);
+      windows_across_resets();
+    end
+    accepts_across_mark();
+    wait_until(crossing_start(600));
+    quiet_lanes();
+    drain(8000);
+    account_epoch(1'b1);
+  endtask
+
+  // a counter reset two cycles before the end of an orbit
+  // It renumbers the crossings (Hit readout engine interface, History marks). The windows after the new mark start
+  // on crossings without hits, at distances from 166 to 177 in every phase, so only the late flag tells where the
+  // stream was when each window opened (Accepts and windows).
+  task automatic test_early_reset();
+    longint base;
+    bring_up();
+    set_coin_latency(0);
+    configure_all(0, 1, 0);
+    background_per_mille = 0;
+    coin_per_mille = 0;
+    start_numbering(20);
+    base = grid_base + ORBIT_CYCLES - 2;
+    wait_until(base - 40);
+    anchor(base, 1'b1);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 36; k++) plan_accept_at(crossing_start(190 + 12 * k), k % PHASES, 166 + k / PHASES, 0, 0);
+    wait_until(crossing_start(190 + 12 * 36 + 10));
+    quiet_lanes();
+    drain(8000);
+    account_epoch(1'b1);
+  endtask
+
   // settings that a test may leave behind, back to their first values for the next test of a run
   task automatic clear_run_state();
     loss_windows = 0;
@@ -2948,6 +3535,7 @@
       "fine": fork test_fine(); join
       "registers": fork test_registers(); join
       "marks": fork test_marks(); join
+      "future": fork test_future(); join
       "stops": fork test_stops(); join
       "stop_restart": fork test_stop_restart(); join
       "random": fork test_random(); join
@@ -2956,6 +3544,10 @@
       "crowded": fork test_crowded(); join
       "rate_clears": fork test_rate_clears(); join
       "dead_times": fork test_dead_times(); join
+      "rate_bits": fork test_rate_bits(); join
+      "rate_saturation": fork test_rate_saturation(); join
+      "counter_resets": fork test_counter_resets(); join
+      "early_reset": fork test_early_reset(); join
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
