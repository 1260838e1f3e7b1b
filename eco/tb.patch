diff -ruN a/tb/hre_model.sv b/tb/hre_model.sv
--- a/tb/hre_model.sv
+++ b/tb/hre_model.sv
@@ -21,10 +21,12 @@
   localparam int COUNTER_MAX = 16'hFFFF;
   // Chained renumbering counter resets: the stream reads the first slot of a crossing 520 cycles after the crossing
   // begins. A third one less than 520 cycles after the one two before it cuts the windows opened before the middle
-  // one that would close at a slot read 2 or more cycles after it is sampled. A cut window keeps the records read up
-  // to 1 cycle after that edge, is flagged incomplete and is closed within 3 cycles.
+  // one that would close at a slot read 3 or more cycles after it is sampled. A cut window keeps the records read up
+  // to 1 cycle after that edge, is flagged incomplete and is closed within 3 cycles. A window that closes at the slot
+  // read 2 cycles after that edge has read all its records by then and is not cut.
   localparam int CHAIN_REACH = WRITE_DELAY + STREAM_DELAY;
   localparam int CHAIN_TAKEN = 1;
+  localparam int CHAIN_WHOLE = 2;
   localparam int CHAIN_CLOSE = 3;
 
   function automatic int orbit_mod(int value);
@@ -486,11 +488,11 @@
       return next + CHAIN_REACH;
     endfunction
 
-    // the third of a chain that cuts the window, -1 when the window closes on its own by 1 cycle after it
+    // the third of a chain that cuts the window, -1 when the window closes on its own by 2 cycles after it
     function longint window_cut(accept_info accept, int lane);
       longint third;
       third = chain_cut_after(accept);
-      if (third >= 0 && window_closing(accept, lane) <= third + CHAIN_TAKEN) return -1;
+      if (third >= 0 && window_closing(accept, lane) <= third + CHAIN_WHOLE) return -1;
       return third;
     endfunction
 
diff -ruN a/tb/hre_tb.sv b/tb/hre_tb.sv
--- a/tb/hre_tb.sv
+++ b/tb/hre_tb.sv
@@ -3670,12 +3670,26 @@
     end
   endtask
 
+  // the cycle in which the stream reads the slot at which the window closes: the first slot written after its last
+  // crossing, or after the first renumbering counter reset from the accept's cycle on, whichever is written first
+  function automatic longint chain_closing(accept_info accept, int lane);
+    int ahead;
+    longint closing;
+    longint renumbering;
+    ahead = crossings_ahead(accept, lane);
+    if (ahead > ORBIT / 2) ahead -= ORBIT;
+    closing = chain_next_start(accept.crossing + PHASES * (ahead + accept.window_length[lane] - 1));
+    renumbering = chain_reset_from(accept.cycle);
+    if (renumbering >= 0 && renumbering + 1 < closing) closing = renumbering + 1;
+    return closing + CHAIN_REACH;
+  endfunction
+
   // one lane's window by the interface's table: its row, whether it is absent or incomplete, the records it may hold,
   // from low to high, and the cycle by which it is closed
   // The window belongs to the numbering of its accept's cycle. The first renumbering counter reset from that cycle on
   // ends its records, and the stream reaches the first slot written after it 521 cycles after it is sampled at the
   // pins. A third counter reset less than 520 cycles after the one two before it cuts a window opened before the
-  // middle one when the slot at which the window closes is read 2 or more cycles after the third is sampled. The cut
+  // middle one when the slot at which the window closes is read 3 or more cycles after the third is sampled. The cut
   // window holds the records read up to 1 cycle after that edge, is flagged incomplete and closes within 3 cycles.
   function automatic int chain_rule(accept_info accept, int lane, output bit absent, output bit far,
                                     output bit incomplete, output int low, output int high, output longint closed_by);
@@ -3709,11 +3723,9 @@
     renumbering = chain_reset_from(accept.cycle);
     closed_by = last_read;
     if (renumbering >= 0 && renumbering + CHAIN_REACH < closed_by) closed_by = renumbering + CHAIN_REACH;
-    closing = chain_next_start(first + PHASES * (accept.window_length[lane] - 1));
-    if (renumbering >= 0 && renumbering + 1 < closing) closing = renumbering + 1;
-    closing += CHAIN_REACH;
+    closing = chain_closing(accept, lane);
     third = chain_third(accept.cycle);
-    if (third >= 0 && closing <= third + CHAIN_TAKEN) third = -1;
+    if (third >= 0 && closing <= third + CHAIN_WHOLE) third = -1;
     incomplete = third >= 0;
     if (third >= 0) closed_by = third + CHAIN_CLOSE;
     for (int j = 0; j < accept.window_length[lane]; j++) begin
@@ -4086,8 +4098,8 @@
 
   // third counter resets that cut windows (Hit readout engine interface, History marks)
   // The first three cases put the third 400, 399 and 398 cycles after the first, so that the window of lane 0 for
-  // the accept 134 cycles before the first closes at a slot read 1, 2 and 3 cycles after the third: complete, then
-  // incomplete with every record, then incomplete with its last record missing. Its neighbours 3 cycles earlier and
+  // the accept 134 cycles before the first closes at a slot read 1, 2 and 3 cycles after the third: complete twice,
+  // then incomplete with its last record missing. Its neighbours 3 cycles earlier and
   // later, and the other lanes, close on each side of that boundary. Windows opened between the first and the
   // middle one have only records that the stream had not read, and those opened in the middle one's cycle count as
   // before it. A late window opened before the middle one is cut and shows incomplete and not late. In a chain of
@@ -4171,6 +4183,665 @@
     chain_end("chain join");
   endtask
 
+  // closing slot at the third counter reset (Hit readout engine interface, History marks)
+  // Each case opens windows before the first of three counter resets whose closing slot the stream reads 1, 2 or 3
+  // cycles after the third is sampled, with no flag at 1 and 2 and the incomplete flag at 3. In the first kind the
+  // closing slot is the first one after the window's last crossing, which ends before the first counter reset. In the
+  // second kind the windows reach past the first counter reset, so they close at the first slot written after it,
+  // and the third comes 518, 519 or 520 cycles after the first; at 520 the three are no chain. Lanes 0, 1 and 2 end
+  // windows of 4, 8 and 1 crossings on one crossing and lane 3 ends its window of 6 one crossing later, so every case
+  // also has windows 3 cycles on either side of the one it aims at. The middle counter reset puts the third in each
+  // phase of the crossing that it numbers, and the first counter reset of the second kind comes in each phase of its
+  // crossing, once with crossing numbers from 0 and once near the end of the orbit. A few cases put the middle one 1
+  // to 3 cycles before the third. Every case opens a window between the first and the middle one, which is flagged
+  // whatever its closing slot, and most open one between the middle and the third.
+  localparam int CLOSING_WAYS = 2;
+  localparam int CLOSING_CLASSES = 6;
+
+  int closing_offsets [LANES] = '{1, -3, 4, 0};
+  int closing_lengths [LANES] = '{4, 8, 1, 6};
+  string closing_class_names [CLOSING_CLASSES] = '{"E3 or earlier", "E3 + 1", "E3 + 2", "E3 + 3", "E3 + 4 or later",
+                                                  "opened between the first and the middle one"};
+  string closing_way_names [CLOSING_WAYS] = '{"past the last crossing", "first slot after the first"};
+  int closing_seen [CLOSING_WAYS][PHASES][CLOSING_CLASSES];
+
+  // every window of a case against the row of its chain, where one has a third no more than 520 cycles after the
+  // first and a middle one from the accept's cycle on
+  task automatic closing_tally(string label, longint base, int accepts[$]);
+    accept_info accept;
+    longint first;
+    longint third;
+    longint closing;
+    int index;
+    int found;
+    int way;
+    int phase;
+    int class_index;
+    int low;
+    int high;
+    bit absent;
+    bit far;
+    bit incomplete;
+    bit seen;
+    longint closed_by;
+    foreach (accepts[a]) begin
+      index = event_at(base + accepts[a]);
+      if (index < 0 || !kept_frames.exists(index)) continue;
+      accept = model.accepts[index];
+      found = -1;
+      for (int k = 2; k < chain_resets.size() && found < 0; k++)
+        if (chain_resets[k] - chain_resets[k - 2] <= CHAIN_REACH && chain_resets[k - 1] >= accept.cycle) found = k;
+      if (found < 0) continue;
+      first = chain_resets[found - 2];
+      third = chain_resets[found];
+      phase = int'((third - chain_resets[found - 1] - 1) % PHASES);
+      for (int lane = 0; lane < LANES; lane++) begin
+        void'(chain_rule(accept, lane, absent, far, incomplete, low, high, closed_by));
+        if (absent || far) continue;
+        closing = chain_closing(accept, lane);
+        way = (closing == first + 1 + CHAIN_REACH) ? 1 : 0;
+        if (accept.cycle > first) class_index = CLOSING_CLASSES - 1;
+        else if (closing <= third) class_index = 0;
+        else if (closing >= third + 4) class_index = 4;
+        else class_index = int'(closing - third);
+        closing_seen[way][phase][class_index]++;
+        seen = kept_frames[index][1][lane];
+        if (seen != (class_index >= 3 && third - first < CHAIN_REACH))
+          fail($sformatf("closing slot %s: event %0d lane %0d, closing slot read at cycle %0d, third at %0d (%s, %s): incomplete %0d",
+                         label, index, lane, closing, third, closing_class_names[class_index], closing_way_names[way],
+                         seen));
+      end
+    end
+  endtask
+
+  // the first kind: the closing slot of lane's window for the accept at acc is read read_at cycles after the third,
+  // which comes spread crossings and phase + 1 cycles after the middle one
+  task automatic closing_case_last(int lane, int read_at, int phase, int acc, int spread = 90);
+    longint base;
+    longint closing;
+    int third;
+    int middle;
+    int resets [$];
+    int accepts [$];
+    int backs [$];
+    base = chain_base(CHAIN_LEAD);
+    closing = chain_start(base + acc) + PHASES * (model.lanes[lane].window_offset + model.lanes[lane].window_length)
+              + CHAIN_REACH;
+    third = int'(closing - read_at - base);
+    middle = third - 1 - phase - PHASES * spread;
+    resets = '{0, middle, third};
+    accepts = '{acc - 45, acc, middle / 2, middle + 10, third + 20};
+    backs = '{0, 0, 0, 1, 0};
+    chain_case($sformatf("lane %0d closing slot at E3 + %0d, third in phase %0d, %0d cycles after the middle one", lane,
+                         read_at, phase, third - middle), base, resets, accepts, backs);
+    closing_tally("past the last crossing", base, accepts);
+  endtask
+
+  // the second kind: the first counter reset in phase first_phase of its crossing and the third after it
+  task automatic closing_case_first(longint base, int first_phase, int after, int phase, int acc_phase,
+                                    int spread = 90);
+    int first;
+    int middle;
+    int resets [$];
+    int accepts [$];
+    int backs [$];
+    first = first_phase - (PHASES - 1);
+    middle = first + after - 1 - phase - PHASES * spread;
+    resets = '{first, middle, first + after};
+    accepts = '{first - 45, first - 4 - acc_phase, middle / 2, middle + 10, first + after + 20};
+    backs = '{0, 0, 0, 1, 0};
+    chain_case($sformatf("first in phase %0d, third %0d cycles after it in phase %0d, %0d cycles after the middle one",
+                         first_phase, after, phase, first + after - middle), base, resets, accepts, backs);
+    closing_tally("first slot after the first", base, accepts);
+  endtask
+
+  task automatic test_closing_slot();
+    int targets [2] = '{0, 3};
+    int missing;
+    int between;
+    string text;
+    chain_begin();
+    for (int lane = 0; lane < LANES; lane++) set_window(lane, closing_offsets[lane], closing_lengths[lane]);
+    foreach (closing_seen[way, phase, class_index]) closing_seen[way][phase][class_index] = 0;
+
+    // past the last crossing, aimed at lanes 0 to 2 and then at lane 3
+    foreach (targets[t])
+      for (int read_at = 1; read_at <= 3; read_at++)
+        for (int phase = 0; phase < PHASES; phase++)
+          closing_case_last(targets[t], read_at, phase, -60 - (read_at + phase) % PHASES);
+
+    // the first slot after the first counter reset
+    for (int first_phase = 0; first_phase < PHASES; first_phase++)
+      for (int after = CHAIN_REACH - 2; after <= CHAIN_REACH; after++)
+        closing_case_first(chain_base(CHAIN_LEAD), first_phase, after, (first_phase + after) % PHASES, after % PHASES);
+
+    // the same at the end of an orbit, where crossing 0 of the new numbering follows the windows' crossings
+    for (int after = CHAIN_REACH - 2; after <= CHAIN_REACH; after++)
+      closing_case_first(crossing_start(BCID_LAST - 20) + PHASES - 1, PHASES - 1, after, (after + 1) % PHASES, 0);
+
+    // the middle counter reset 1 to 3 cycles before the third
+    for (int phase = 0; phase < PHASES; phase++) begin
+      closing_case_last(0, 2, phase, -60 - phase, 0);
+      closing_case_first(chain_base(CHAIN_LEAD), phase, CHAIN_REACH - 1, phase, 0, 0);
+    end
+
+    // each way at E3 + 2 with E3 + 1 and E3 + 3 beside it, in every phase
+    missing = 0;
+    between = 0;
+    for (int way = 0; way < CLOSING_WAYS; way++) begin
+      for (int phase = 0; phase < PHASES; phase++) begin
+        text = "";
+        for (int k = 0; k < CLOSING_CLASSES; k++)
+          text = {text, $sformatf("%s%s %0d", (k > 0) ? ", " : "", closing_class_names[k], closing_seen[way][phase][k])};
+        $display("closing slot %s, third in phase %0d: %s", closing_way_names[way], phase, text);
+        for (int k = 1; k <= 3; k++) if (closing_seen[way][phase][k] == 0) missing++;
+        between += closing_seen[way][phase][CLOSING_CLASSES - 1];
+      end
+    end
+    if (missing > 0)
+      fail($sformatf("closing slot: %0d of the 18 ways, phases and reads from E3 + 1 to E3 + 3 had no window", missing));
+    if (between == 0) fail("closing slot: no window opened between the first and the middle counter reset");
+    chain_end("closing slot");
+  endtask
+
+  // incomplete seen, bit 1 of LANE_STATUS (Hit readout engine interface, Registers and Access order)
+  // The bit is set in the lanes whose windows a chain cuts, by the interface's table, and read back in every lane
+  // with the lane's history mark in bit 0. Reads, writes to the lane's other registers and writes with a partial
+  // strobe leave it, and every write that gets OKAY clears it in its own lane only, whatever the data. Lanes 2 and 3
+  // are stopped around a chain, accessed while stopped, released and joined, while lanes 0 and 1 take the chain:
+  // bit 1 holds through the stop, acc_clear and the join, and a window that acc_clear drops never sets it. The bit
+  // holds through rst_cfg_n and rst_ro_n and is cleared by rst_lhc_n in traffic, each read in the first cycle that
+  // the slave takes after the reset.
+  localparam int STATUS_SWEEP_FIRST = -4;
+  localparam int STATUS_SWEEP_LAST = 14;
+  localparam int OVERFLOW_SWEEP_FIRST = -16;
+  localparam int OVERFLOW_SWEEP_LAST = 16;
+  localparam int OVERFLOW_HITS = 4;
+
+  bit status_seen [LANES];
+  longint aim_read [2];
+  longint aim_write [2];
+  int edge_parity = 0;
+
+  task automatic status_expect(string label, int lane, bit aligned);
+    logic [31:0] value;
+    read_value(lane_address(lane, LANE_STATUS_OFFSET), value);
+    if (value !== {30'd0, status_seen[lane], aligned})
+      fail($sformatf("incomplete status %s: lane %0d LANE_STATUS %h, expected %h", label, lane, value,
+                     {30'd0, status_seen[lane], aligned}));
+  endtask
+
+  task automatic status_expect_all(string label);
+    for (int lane = 0; lane < LANES; lane++) status_expect(label, lane, 1'b1);
+  endtask
+
+  task automatic status_clear(int lane, logic [31:0] data);
+    write_ok(lane_address(lane, LANE_STATUS_OFFSET), data);
+    status_seen[lane] = 1'b0;
+  endtask
+
+  // the lanes whose windows of a case the interface's table flags incomplete
+  task automatic status_from_case(longint base, int accepts[$], bit [LANES-1:0] lanes = '1);
+    int index;
+    int low;
+    int high;
+    bit absent;
+    bit far;
+    bit incomplete;
+    longint closed_by;
+    foreach (accepts[k]) begin
+      index = event_at(base + accepts[k]);
+      if (index < 0) continue;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (!lanes[lane]) continue;
+        void'(chain_rule(model.accepts[index], lane, absent, far, incomplete, low, high, closed_by));
+        if (incomplete) status_seen[lane] = 1'b1;
+      end
+    end
+  endtask
+
+  // cycles from the start of an access to the clk_cfg edge that takes it, by the parity of the start
+  task automatic aim_calibrate();
+    logic [31:0] value;
+    longint from;
+    for (int parity = 0; parity < 2; parity++) begin
+      from = cycle + 20;
+      if (from % 2 != parity) from++;
+      wait_until(from);
+      read_value(ID_ADDRESS, value);
+      aim_read[parity] = axi_read_lhc - from;
+      from = cycle + 20;
+      if (from % 2 != parity) from++;
+      wait_until(from);
+      write_ok(COIN_LATENCY_ADDRESS, model.coin_latency);
+      aim_write[parity] = axi_write_lhc - from;
+    end
+    edge_parity = int'(axi_write_lhc % 2);
+    $display("incomplete status: reads taken %0d or %0d cycles after their start, writes %0d or %0d", aim_read[0],
+             aim_read[1], aim_write[0], aim_write[1]);
+  endtask
+
+  // the start of an access that is taken at cycle taken, -1 if none
+  function automatic longint aim_from(longint taken, bit write);
+    for (longint from = taken - 8; from <= taken; from++)
+      if (from + (write ? aim_write[from % 2] : aim_read[from % 2]) == taken) return from;
+    return -1;
+  endfunction
+
+  // one sweep point on LANE_STATUS of lane 0: the third of a chain sampled offset cycles after a read or a clearing
+  // write is taken; the outcome is what the read saw, or the bit after the write
+  task automatic status_point(bit write, int offset, output bit outcome);
+    longint base;
+    longint third;
+    longint from;
+    longint taken;
+    longint done;
+    int shift;
+    int resets [$];
+    int accepts [$];
+    int backs [$];
+    logic [31:0] value;
+    logic [31:0] after;
+    logic [1:0] response;
+    base = chain_base(CHAIN_LEAD);
+    shift = int'(((base + 120 - offset - edge_parity) % 2 + 2) % 2);
+    third = base + 120 + shift;
+    from = aim_from(third - offset, write);
+    resets = '{shift, 60 + shift, 120 + shift};
+    accepts = '{-30};
+    backs = '{0};
+    fork
+      chain_case($sformatf("%s sweep, third %0d cycles after the access", write ? "write" : "read", offset), base,
+                 resets, accepts, backs);
+      begin
+        wait_until(from);
+        if (write) axi_write(lane_address(0, LANE_STATUS_OFFSET), $urandom, 4'hF, response);
+        else axi_read(lane_address(0, LANE_STATUS_OFFSET), value, response);
+        taken = write ? axi_write_lhc : axi_read_lhc;
+        done = cycle;
+      end
+    join
+    status_from_case(base, accepts, 4'b1110);
+    read_value(lane_address(0, LANE_STATUS_OFFSET), after);
+    if (response !== OKAY || taken != third - offset)
+      fail($sformatf("incomplete status %s sweep: access taken at cycle %0d with response %b, aimed at %0d",
+                     write ? "write" : "read", taken, response, third - offset));
+    outcome = write ? after[1] : value[1];
+    if (verbose)
+      $display("incomplete status %s sweep: third at cycle %0d, access taken at %0d and done at %0d, outcome %0d",
+               write ? "write" : "read", third, taken, done, outcome);
+
+    // a close within 3 cycles after the third, against an access that takes effect from its acceptance to its
+    // response
+    if (third + CHAIN_CLOSE < taken && outcome != !write)
+      fail($sformatf("incomplete status %s sweep: third at cycle %0d, access taken at %0d: bit 1 %0d", write ? "write"
+                     : "read", third, taken, outcome));
+    if (third + 1 > done && outcome != write)
+      fail($sformatf("incomplete status %s sweep: third at cycle %0d, access done at %0d: bit 1 %0d", write ? "write"
+                     : "read", third, done, outcome));
+    if (after !== {30'd0, write ? outcome : 1'b1, 1'b1})
+      fail($sformatf("incomplete status %s sweep: LANE_STATUS %h after the close", write ? "write" : "read", after));
+    status_clear(0, $urandom);
+  endtask
+
+  // one sweep point on HIT_OVERFLOW of lane 0: a crossing with more hits than records starts offset cycles after a
+  // read or a clearing write is taken; the outcome is whether the read counted it, or the count after the write
+  task automatic overflow_point(bit write, int offset, output bit outcome);
+    longint start;
+    longint from;
+    longint taken;
+    logic [31:0] value;
+    logic [31:0] after;
+    logic [1:0] response;
+    write_ok(lane_address(0, HIT_OVERFLOW_OFFSET), 0);
+    model.lanes[0].hit_overflow = 0;
+    start = chain_start(cycle + PHASES * 12);
+    if ((start - offset - edge_parity) % 2 != 0) start += PHASES;
+    from = aim_from(start - offset, write);
+    for (int strip = 0; strip < OVERFLOW_HITS; strip++) begin
+      if (!strip_free(0, strip, 2 * start)) fail($sformatf("incomplete status: strip %0d of lane 0 is busy", strip));
+      schedule_pulse(0, strip, 2 * start, 1, 1'b0, 1'b0);
+    end
+    wait_until(from);
+    if (write) axi_write(lane_address(0, HIT_OVERFLOW_OFFSET), 0, 4'hF, response);
+    else axi_read(lane_address(0, HIT_OVERFLOW_OFFSET), value, response);
+    taken = write ? axi_write_lhc : axi_read_lhc;
+    wait_until(start + PHASES * 10);
+    read_value(lane_address(0, HIT_OVERFLOW_OFFSET), after);
+    if (response !== OKAY || taken != start - offset)
+      fail($sformatf("incomplete status overflow %s sweep: access taken at cycle %0d with response %b, aimed at %0d",
+                     write ? "write" : "read", taken, response, start - offset));
+    outcome = write ? (after != 0) : (value != 0);
+    if (after > 1 || (!write && after != 1) || (!write && value > 1))
+      fail($sformatf("incomplete status overflow %s sweep: HIT_OVERFLOW read %0d, then %0d", write ? "write" : "read",
+                     value, after));
+    model.lanes[0].hit_overflow = int'(after);
+  endtask
+
+  // the offset from which a sweep shows after, every offset before it showing the other outcome
+  // The offsets are walked in order, since simulators differ in the order in which they walk the negative keys
+  // of an associative array.
+  task automatic sweep_turn(string name, bit outcomes[int], int first, int last, bit after, output int turn,
+                            inout bit turned);
+    bit found;
+    bit wrong;
+    string text;
+    found = 1'b0;
+    wrong = 1'b0;
+    turn = 0;
+    text = "";
+    for (int offset = first; offset <= last; offset++) begin
+      if (!outcomes.exists(offset)) fail($sformatf("incomplete status: the %s sweep has no outcome at %0d", name, offset));
+      text = {text, $sformatf("%0d", outcomes[offset])};
+      if (outcomes[offset] == after && !found) begin
+        found = 1'b1;
+        turn = offset;
+      end else if (outcomes[offset] != after && found) begin
+        wrong = 1'b1;
+      end
+    end
+    $display("incomplete status %s sweep from offset %0d: %s, turns at %0d", name, first, text, turn);
+    if (!found || wrong || turn == first) begin
+      fail($sformatf("incomplete status: the %s sweep does not turn once inside its offsets", name));
+      turned = 1'b0;
+    end
+  endtask
+
+  // set and clear in one cycle
+  // The pins place a register clear only between the write's acceptance and its response, so the same cycle is found
+  // against HIT_OVERFLOW, whose count behaves the same. Four sweeps step an event over an access to lane 0 one cycle
+  // at a time: a close against a read of LANE_STATUS and against a clearing write, and an overflow crossing against
+  // a read of HIT_OVERFLOW and against its clearing write. Each sweep must turn once. The write sweep must then turn
+  // as many cycles after the read sweep on both registers, and a clear that wins over a close in one cycle turns it
+  // one cycle later. The comparison takes the read and the write of both registers to reach the lane alike, which
+  // the interface does not state.
+  task automatic status_sweeps();
+    bit outcomes [int];
+    bit outcome;
+    int status_read;
+    int status_write;
+    int overflow_read;
+    int overflow_write;
+    bit turned;
+    turned = 1'b1;
+    aim_calibrate();
+    for (int write = 0; write < 2; write++) begin
+      outcomes.delete();
+      for (int offset = STATUS_SWEEP_FIRST; offset <= STATUS_SWEEP_LAST; offset++) begin
+        status_point(write, offset, outcome);
+        outcomes[offset] = outcome;
+      end
+      if (write) sweep_turn("LANE_STATUS write", outcomes, STATUS_SWEEP_FIRST, STATUS_SWEEP_LAST, 1'b1, status_write,
+                            turned);
+      else sweep_turn("LANE_STATUS read", outcomes, STATUS_SWEEP_FIRST, STATUS_SWEEP_LAST, 1'b0, status_read, turned);
+    end
+    for (int write = 0; write < 2; write++) begin
+      outcomes.delete();
+      for (int offset = OVERFLOW_SWEEP_FIRST; offset <= OVERFLOW_SWEEP_LAST; offset++) begin
+        overflow_point(write, offset, outcome);
+        outcomes[offset] = outcome;
+      end
+      if (write) sweep_turn("HIT_OVERFLOW write", outcomes, OVERFLOW_SWEEP_FIRST, OVERFLOW_SWEEP_LAST, 1'b1,
+                            overflow_write, turned);
+      else sweep_turn("HIT_OVERFLOW read", outcomes, OVERFLOW_SWEEP_FIRST, OVERFLOW_SWEEP_LAST, 1'b0, overflow_read,
+                      turned);
+    end
+    if (turned)
+      $display("incomplete status: the write sweep turns %0d cycles after the read sweep on LANE_STATUS, %0d on HIT_OVERFLOW; close and clear fall in one cycle at offset %0d",
+               status_write - status_read, overflow_write - overflow_read, status_write);
+    if (turned && status_write - status_read != overflow_write - overflow_read)
+      fail($sformatf("incomplete status: a close and a clear in one cycle leave bit 1 clear (the write sweep turns %0d cycles after the read sweep, %0d for HIT_OVERFLOW)",
+                     status_write - status_read, overflow_write - overflow_read));
+    write_ok(lane_address(0, HIT_OVERFLOW_OFFSET), 0);
+    model.lanes[0].hit_overflow = 0;
+  endtask
+
+  task automatic test_incomplete_status();
+    logic [31:0] value;
+    logic [31:0] old_value;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    longint base;
+    longint older;
+    longint held;
+    longint joined;
+    logic [31:0] in_flight;
+    int frames_before;
+    int bad_before;
+    int resets [$];
+    int accepts [$];
+    int backs [$];
+    chain_begin();
+    status_seen = '{default: 1'b0};
+    status_expect_all("after the calibration");
+
+    // the third aimed so that lane 3 closes at E3 + 2 and lane 0 at E3 - 1, lanes 1 and 2 flagged
+    base = chain_base(CHAIN_LEAD);
+    resets = '{0, 200, int'(chain_start(base - 100) + PHASES * (chain_offsets[3] + chain_lengths[3]) + CHAIN_REACH - 2
+                            - base)};
+    accepts = '{-100, resets[2] + 30};
+    backs = '{0, 0};
+    chain_case("lanes 1 and 2 cut", base, resets, accepts, backs);
+    status_from_case(base, accepts);
+    if (status_seen[0] || !status_seen[1] || !status_seen[2] || status_seen[3])
+      fail("incomplete status: the first case does not flag exactly lanes 1 and 2");
+    status_expect_all("after a chain");
+    status_expect_all("read again");
+
+    // other registers of lane 1, a partial strobe, another lane's clear and the top's registers leave it
+    write_ok(lane_address(1, WINDOW_OFFSET), window_value(chain_offsets[1], chain_lengths[1]));
+    write_ok(lane_address(1, DEAD_TIME_OFFSET), 0);
+    write_ok(lane_address(1, MASK_OFFSET), 0);
+    write_ok(lane_address(1, HIT_OVERFLOW_OFFSET), '1);
+    model.lanes[1].hit_overflow = 0;
+    write_ok(lane_address(1, RATE_OFFSET + 16'(4 * 5)), '1);
+    model.lanes[1].rate[5] = 0;
+    write_ok(STATUS_ADDRESS, '1);
+    expect_error_write(lane_address(1, LANE_STATUS_OFFSET), 0, 4'h7);
+    expect_error_write(lane_address(1, LANE_STATUS_OFFSET), 0, 4'h0);
+    status_clear(2, '1);
+    status_expect_all("after writes elsewhere");
+
+    // a read and a clearing write presented together
+    axi_access(1'b1, lane_address(1, LANE_STATUS_OFFSET), 32'h0000_0002, 4'hF, 1'b1,
+               lane_address(1, LANE_STATUS_OFFSET), 1'b0, write_response, value, read_response);
+    if (write_response !== OKAY || read_response !== OKAY)
+      fail($sformatf("incomplete status: read and write of LANE_STATUS together: responses %b and %b", write_response,
+                     read_response));
+    if (axi_ar_cycle <= axi_aw_cycle && axi_ar_cycle <= axi_w_cycle) old_value = 32'h0000_0003;
+    else old_value = 32'h0000_0001;
+    if (value !== old_value)
+      fail($sformatf("incomplete status: read of LANE_STATUS beside its clear returned %h, expected %h", value,
+                     old_value));
+    status_seen[1] = 1'b0;
+    status_expect_all("after the clears");
+
+    // set and clear in one cycle
+    status_sweeps();
+    status_expect_all("after the sweeps");
+
+    // lanes 2 and 3 stopped behind an older accept while they hold a window that the chain would cut
+    status_clear(3, 32'hFFFF_FFFD);
+    status_expect("before the stop", 3, 1'b1);
+    // the sweeps may have run for more than an orbit since the last counter reset, so the base is taken from the
+    // counter resets the test has sampled, not from the planner's crossing numbers
+    base = chain_start(cycle + PHASES * (CHAIN_LEAD + 100)) + PHASES - 1;
+    older = base - 300;
+    held = base - 280;
+    joined = base + 700;
+    resets = '{0, 60, 120, 700};
+    foreach (resets[k]) begin
+      chain_resets.push_back(base + resets[k]);
+      bcr_plan[base + resets[k]] = 1'b1;
+    end
+    chain_accept(older, 130);
+    chain_accept(held, 0);
+    chain_accept(base + 30, 0);
+    chain_accept(base + 180, 0);
+    chain_accept(base + 420, 1);
+    chain_accept(joined + 20, 0);
+    chain_hits(older - PHASES * 3, joined + PHASES * CHAIN_HITS_AFTER);
+    $display("incomplete status: lanes 2 and 3 stop after the accept at cycle %0d, counter resets at cycles %0d, %0d, %0d and %0d",
+             held, base, base + 60, base + 120, joined);
+    wait_until(held + 20);
+    stop_lane(2, 1'b0);
+    stop_lane(3, 1'b0);
+    wait_until(base + 200);
+    for (int lane = 2; lane < LANES; lane++) begin
+      expect_error_read(lane_address(lane, LANE_STATUS_OFFSET));
+      expect_error_write(lane_address(lane, LANE_STATUS_OFFSET), '1, 4'hF);
+    end
+    read_expect(STATUS_ADDRESS, 32'h0000_0003, 32'h0000_000F);
+    restart_lane(2);
+    restart_lane(3);
+    wait_cycles(40);
+    status_expect("while rejoining", 2, 1'b0);
+    status_expect("while rejoining", 3, 1'b0);
+    status_clear(3, '1);
+    status_expect("after a clear while rejoining", 3, 1'b0);
+    chain_joined_from[2] = joined;
+    chain_joined_from[3] = joined;
+    wait_until(joined + 40);
+    read_expect(STATUS_ADDRESS, 32'h0000_000F, 32'h0000_000F);
+    accepts = '{-300, -280, 30, 180, 420, 720};
+    status_from_case(base, accepts, 4'b0011);
+    wait_until(joined + CHAIN_REACH + CHAIN_TAIL);
+    wait_frames(3000);
+    status_expect_all("after the join");
+
+    // rst_cfg_n and rst_ro_n, each followed by a read in the first cycle after it
+    pulse_resets(1'b0, 1'b0, 1'b1, 1'b0);
+    axi_access(1'b0, '0, '0, '0, 1'b1, lane_address(1, LANE_STATUS_OFFSET), 1'b1, write_response, value, read_response);
+    if (read_response !== OKAY || value !== {30'd0, status_seen[1], 1'b1})
+      fail($sformatf("incomplete status: read of lane 1 in the first cycle after rst_cfg_n: response %b data %h",
+                     read_response, value));
+    pulse_resets(1'b0, 1'b1, 1'b0, 1'b0);
+    axi_access(1'b0, '0, '0, '0, 1'b1, lane_address(2, LANE_STATUS_OFFSET), 1'b1, write_response, value, read_response);
+    if (read_response !== OKAY || value !== {30'd0, status_seen[2], 1'b1})
+      fail($sformatf("incomplete status: read of lane 2 in the first cycle after rst_ro_n: response %b data %h",
+                     read_response, value));
+    status_expect_all("after rst_cfg_n and rst_ro_n");
+
+    // every lane cut, then rst_lhc_n with frames held, one on ro_* and a read of lane 2 waiting
+    base = chain_base(CHAIN_LEAD);
+    resets = '{0, 60, 120};
+    accepts = '{-30};
+    backs = '{0};
+    chain_case("every lane cut", base, resets, accepts, backs);
+    status_from_case(base, accepts);
+    status_expect_all("before rst_lhc_n");
+    foreach (status_seen[lane]) if (!status_seen[lane]) fail($sformatf("incomplete status: lane %0d not cut", lane));
+    moderate_traffic();
+    resume_lanes();
+    next_accept = accept_cursor;
+    accepts_on = 1'b1;
+    wait_cycles(1500);
+    build_backlog(600);
+    wait_frame_word(4, 12);
+    in_flight = frame_words[0];
+    frames_before = frames_total;
+    bad_before = frames_bad;
+    fork
+      pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
+      begin
+        #(20.0);
+        read_expect(lane_address(2, LANE_STATUS_OFFSET), 0, '1);
+      end
+    join
+    expect_frame_end(in_flight, frames_before, bad_before);
+    settle_after_lhc_reset();
+    check_reset_values();
+    chain_end("incomplete status");
+  endtask
+
+  // windows opened between the first and the middle counter reset that enter the table, pending, in the third's
+  // cycle: the third cuts them at once, and they must stay flagged incomplete, also with the third 519 cycles after
+  // the first and with a fourth back to back
+  task automatic test_pending_cut();
+    longint base;
+    int resets [$];
+    int accepts [$];
+    int backs [$];
+    int thirds [3] = '{400, 519, 300};
+    chain_begin();
+    foreach (thirds[t])
+      for (int back = 1; back <= 3; back++) begin
+        base = chain_base(CHAIN_LEAD);
+        resets = '{0, thirds[t] - back, thirds[t]};
+        accepts = '{-45, thirds[t] - 3};
+        backs = '{0, 0};
+        chain_case($sformatf("pending cut, third %0d, middle %0d before it, accept 3 before it", thirds[t], back),
+                   base, resets, accepts, backs);
+      end
+    for (int k = 0; k < 3; k++) begin
+      base = chain_base(CHAIN_LEAD + 200 * k);
+      resets = '{0, 200, 400, 401};
+      accepts = '{-45, 100, 398};
+      backs = '{0, 0, 0};
+      chain_case($sformatf("pending cut, a fourth back to back, accept 3 before the fourth, run %0d", k), base, resets, accepts,
+                 backs);
+    end
+    chain_end("pending cut");
+  endtask
+
+
+  // closing slot at E3 + 1 to E3 + 3 with acc_bcr high two cycles: the third and a fourth, or the first and the middle
+  task automatic reset_pair_last(int lane, int read_at, int mode, int acc);
+    longint base;
+    longint closing;
+    int third;
+    int middle;
+    int resets [$];
+    int accepts [$];
+    int backs [$];
+    base = chain_base(CHAIN_LEAD);
+    closing = chain_start(base + acc) + PHASES * (model.lanes[lane].window_offset + model.lanes[lane].window_length)
+              + CHAIN_REACH;
+    third = int'(closing - read_at - base);
+    middle = (mode == 0) ? third - 1 - PHASES * 90 : 1;
+    if (mode == 0) resets = '{0, middle, third, third + 1};
+    else resets = '{0, 1, third};
+    accepts = '{acc - 45, acc, third + 20};
+    backs = '{0, 0, 0};
+    chain_case($sformatf("reset pair %s, lane %0d closing slot at E3 + %0d", mode == 0 ? "third and fourth" : "first and middle",
+                         lane, read_at), base, resets, accepts, backs);
+    closing_tally("reset pair", base, accepts);
+  endtask
+
+  task automatic reset_pair_first(int after, int mode);
+    longint base;
+    int resets [$];
+    int accepts [$];
+    int backs [$];
+    base = chain_base(CHAIN_LEAD);
+    if (mode == 0) resets = '{0, after - 271, after, after + 1};
+    else resets = '{0, 1, after};
+    accepts = '{-45, -4, after + 20};
+    backs = '{0, 0, 0};
+    chain_case($sformatf("reset pair %s, third %0d after the first", mode == 0 ? "third and fourth" : "first and middle", after),
+               base, resets, accepts, backs);
+    closing_tally("reset pair first", base, accepts);
+  endtask
+
+  // the closing slot at E3 + 1 to E3 + 3 with acc_bcr high for two cycles: the third and a fourth, or the first
+  // and the middle
+  task automatic test_reset_pairs();
+    chain_begin();
+    for (int lane = 0; lane < LANES; lane++) set_window(lane, closing_offsets[lane], closing_lengths[lane]);
+    foreach (closing_seen[way, phase, class_index]) closing_seen[way][phase][class_index] = 0;
+    for (int mode = 0; mode < 2; mode++) begin
+      for (int read_at = 1; read_at <= 3; read_at++)
+        for (int phase = 0; phase < PHASES; phase++)
+          reset_pair_last(0, read_at, mode, -60 - phase);
+      for (int after = CHAIN_REACH - 2; after <= CHAIN_REACH; after++) reset_pair_first(after, mode);
+    end
+    for (int way = 0; way < CLOSING_WAYS; way++)
+      for (int phase = 0; phase < PHASES; phase++)
+        $display("reset pairs %s, third in phase %0d: E3+1 %0d, E3+2 %0d, E3+3 %0d, between %0d", closing_way_names[way], phase,
+                 closing_seen[way][phase][1], closing_seen[way][phase][2], closing_seen[way][phase][3], closing_seen[way][phase][5]);
+    chain_end("reset pairs");
+  endtask
+
   // crossings ended early (Hit readout engine interface, Crossings ended early)
   // Each case puts a counter reset, or two close ones, in one phase of crossing X, with hits in X-2, X-1, X and the
   // first crossings after it, more than a crossing keeps in some lanes. An accept in X-1 reads X-3 to X, one in the
@@ -4466,6 +5137,10 @@
       "incomplete": fork test_incomplete(); join
       "chain_join": fork test_chain_join(); join
       "early_crossings": fork test_early_crossings(); join
+      "closing_slot": fork test_closing_slot(); join
+      "pending_cut": fork test_pending_cut(); join
+      "reset_pairs": fork test_reset_pairs(); join
+      "incomplete_status": fork test_incomplete_status(); join
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
