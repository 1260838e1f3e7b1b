`timescale 1ns/1ps

package hre_model;

  import hre_pkg::*;

  localparam int ORBIT = BCID_LAST + 1;
  localparam int ORBIT_CYCLES = ORBIT * PHASES;
  localparam int BINS = 2 * PHASES;
  localparam int WIDTH_MAX = BINS;
  localparam int COMPLETE_REACH = 168;
  localparam int LATE_FIRST = 172;
  localparam int LATE_LAST = 1781;
  localparam int AHEAD_HELD = 7;
  localparam int COIN_REACH = 200;
  localparam int WRITE_DELAY = 11;
  localparam int STREAM_DELAY = RING_READ_DELAY;
  localparam int OPEN_DELAY_MAX = 14;
  localparam int JOIN_SURE = 24;
  localparam int JOIN_NEVER = 8;
  // After the release of rst_lhc_n or the fall of stop_lhc_req inside the cycle after edge c, a counter reset sampled
  // at c + 11 or earlier comes less than 11 periods after it and joins no lane, one at c + 13 or later comes at least
  // 12 periods after it and joins, and one at c + 12 may do either.
  localparam int RELEASE_JOIN_NEVER = 12;
  localparam int RELEASE_JOIN_SURE = 13;
  localparam int COUNTER_MAX = 16'hFFFF;
  // Chained renumbering counter resets: the stream reads the first slot of a crossing 520 cycles after the crossing
  // begins. A third one less than 520 cycles after the one two before it cuts the windows opened before the middle
  // one that would close at a slot read 3 or more cycles after it is sampled. A cut window keeps the records read up
  // to 1 cycle after that edge, is flagged incomplete and is closed within 3 cycles. A window that closes at the slot
  // read 2 cycles after that edge has read all its records by then and is not cut.
  localparam int CHAIN_REACH = WRITE_DELAY + STREAM_DELAY;
  localparam int CHAIN_TAKEN = 1;
  localparam int CHAIN_WHOLE = 2;
  localparam int CHAIN_CLOSE = 3;

  function automatic int orbit_mod(int value);
    int result;
    result = value % ORBIT;
    if (result < 0) result += ORBIT;
    return result;
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] word);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  // trailer over words 1 to count-2, then word 0
  function automatic logic [31:0] frame_crc(logic [31:0] words[$], int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 1; i < count - 1; i++) crc = crc_step(crc, words[i]);
    crc = crc_step(crc, words[0]);
    return crc;
  endfunction

  function automatic logic [31:0] hit_record(bit overflow, int bcid, int strip, int fine, int width);
    logic [31:0] word;
    word = '0;
    word[31] = 1'b1;
    word[30] = overflow;
    word[29:18] = 12'(bcid);
    word[17:11] = 7'(strip);
    word[10:8] = 3'(fine);
    word[7:5] = 3'(width);
    return word;
  endfunction

  function automatic bit same_records(logic [31:0] first[$], logic [31:0] second[$]);
    if (first.size() != second.size()) return 0;
    foreach (first[k]) if (first[k] !== second[k]) return 0;
    return 1;
  endfunction

  class crossing_hits;
    int number;
    int phases;
    int strip[$];
    int fine[$];
    int width[$];

    function new(int number, int phases);
      this.number = number;
      this.phases = phases;
    endfunction

    // one hit a phase in strip order, overflow on the last; the stream reads record k at first_read + k, and only
    // the records read from cut on and before stop are taken
    function void records(ref logic [31:0] out[$], input longint first_read = 0, input longint cut = 0,
                          input longint stop = 64'h7FFF_FFFF_FFFF_FFFF);
      int order[$];
      int position;
      for (int i = 0; i < strip.size(); i++) begin
        position = order.size();
        while (position > 0 && strip[order[position - 1]] > strip[i]) position--;
        order.insert(position, i);
      end
      for (int k = 0; k < order.size() && k < phases; k++) begin
        if (first_read + k < cut || first_read + k >= stop) continue;
        out.push_back(hit_record(k == phases - 1 && order.size() > phases,
                                 number, strip[order[k]], fine[order[k]], width[order[k]]));
      end
    endfunction
  endclass

  class lane_model;
    bit [STRIPS-1:0] level_prev;
    bit [STRIPS-1:0] open;
    bit [STRIPS-1:0] mask;
    int dead_time;
    longint dead_until [STRIPS];
    int width [STRIPS];
    int open_crossing [STRIPS];
    int open_index [STRIPS];
    int rate [STRIPS];
    int hit_overflow;
    int ignored_masked;
    int ignored_dead;
    int window_offset;
    int window_length;
    crossing_hits crossings [int];
    int short_phases [int];

    function new();
      clear_state();
      mask = '0;
      dead_time = 0;
      window_offset = 0;
      window_length = 1;
    endfunction

    function void clear_state();
      level_prev = '0;
      open = '0;
      for (int s = 0; s < STRIPS; s++) begin
        dead_until[s] = -1000;
        width[s] = 0;
        rate[s] = 0;
      end
      hit_overflow = 0;
      ignored_masked = 0;
      ignored_dead = 0;
    endfunction

    function void clear_config();
      mask = '0;
      dead_time = 0;
      window_offset = 0;
      window_length = 1;
    endfunction

    // a counter reset in phase 0 or 1 ends the crossing after that phase
    function void shorten(int crossing, int phases);
      crossing_hits hits;
      short_phases[crossing] = phases;
      if (!crossings.exists(crossing)) return;
      hits = crossings[crossing];
      if (hits.strip.size() > phases && hits.strip.size() <= hits.phases && hit_overflow < COUNTER_MAX) hit_overflow++;
      hits.phases = phases;
    endfunction

    function void close_hit(int s, longint bin);
      if (open_crossing[s] >= 0) crossings[open_crossing[s]].width[open_index[s]] = width[s];
      open[s] = 1'b0;
      dead_until[s] = bin + dead_time;
    endfunction

    // one bin of every strip; crossing -1 while the numbering is unknown
    function void sample(longint bin, bit [STRIPS-1:0] level, int crossing, int number, int fine);
      bit [STRIPS-1:0] active;
      crossing_hits hits;
      active = level | level_prev | open;
      if (active != '0) begin
        for (int s = 0; s < STRIPS; s++) begin
          if (!active[s]) continue;
          if (open[s]) begin
            if (level[s]) begin
              width[s]++;
              if (width[s] == WIDTH_MAX) close_hit(s, bin);
            end else begin
              close_hit(s, bin);
            end
          end else if (level[s] && !level_prev[s] && mask[s]) begin
            ignored_masked++;
          end else if (level[s] && !level_prev[s] && bin <= dead_until[s]) begin
            ignored_dead++;
          end else if (level[s] && !level_prev[s]) begin
            open[s] = 1'b1;
            width[s] = 1;
            if (rate[s] < COUNTER_MAX) rate[s]++;
            open_crossing[s] = crossing;
            if (crossing >= 0) begin
              if (!crossings.exists(crossing))
                crossings[crossing] = new(number, short_phases.exists(crossing) ? short_phases[crossing] : PHASES);
              hits = crossings[crossing];
              open_index[s] = hits.strip.size();
              hits.strip.push_back(s);
              hits.fine.push_back(fine);
              hits.width.push_back(0);
              if (hits.strip.size() == hits.phases + 1 && hit_overflow < COUNTER_MAX) hit_overflow++;
            end
          end
        end
      end
      level_prev = level;
    endfunction
  endclass

  class lane_outcome;
    bit absent;
    bit late;
    bit incomplete;
    bit overflow;
    logic [31:0] records[$];
  endclass

  class accept_info;
    int epoch;
    int event_index;
    longint cycle;
    longint time_ps;
    bit numbered;
    int crossing;
    int number;
    int bcid;
    int coin_latency;
    int window_offset [LANES];
    int window_length [LANES];
    int top_mark;
    int lane_mark [LANES];
    bit lane_joined [LANES];
    bit lane_either [LANES];
    bit unaligned_either;
    bit must_lose;
    bit may_lose;
    bit may_partial;
    bit optional;
    bit received;
    bit seen_partial;
    bit seen_absent [LANES];
    bit seen_wrong;
  endclass

  class hre_ref;
    lane_model lanes [LANES];
    bit numbered;
    longint bcr_cycle;
    int crossing;
    int number;
    int phase;
    int top_mark;
    bit top_mark_pending;
    int lane_mark [LANES];
    bit lane_mark_pending [LANES];
    longint lane_armed [LANES];
    int lane_join_never [LANES];
    int lane_join_sure [LANES];
    bit lane_joined [LANES];
    bit lane_either [LANES];
    int coin_latency;
    // every result stored for a crossing, by the crossing's first cycle, with the crossing in which it was sampled
    logic [31:0] coin_word [int][$];
    int coin_sampled_in [int][$];
    int coin_last_target;
    int epoch;
    accept_info accepts [$];
    accept_info previous [$];
    int admission;
    bit may_lose;
    bit unaligned_either;
    bit may_partial;
    bit optional;
    longint renumbered [$];
    longint chain_third [$];
    longint chain_middle [$];
    string faults [$];

    function new();
      for (int i = 0; i < LANES; i++) lanes[i] = new();
      epoch = 0;
      reset();
    endfunction

    // rst_lhc_n asserted: registers, marks and counters cleared
    function void reset();
      numbered = 0;
      bcr_cycle = 0;
      crossing = -1;
      number = -1;
      phase = 0;
      top_mark = -1;
      top_mark_pending = 1;
      coin_latency = 0;
      for (int i = 0; i < LANES; i++) begin
        lanes[i].clear_state();
        lanes[i].clear_config();
        lane_mark[i] = -1;
        lane_mark_pending[i] = 1;
        lane_armed[i] = -1000;
        lane_join_never[i] = JOIN_NEVER;
        lane_join_sure[i] = JOIN_SURE;
        lane_joined[i] = 1;
        lane_either[i] = 0;
      end
      admission = 0;
      may_lose = 0;
      unaligned_either = 0;
      may_partial = 0;
      optional = 0;
    endfunction

    function void new_epoch();
      previous = accepts;
      accepts = {};
      epoch++;
    endfunction

    // clk_lhc stop request: marks cleared until the next counter reset
    function void clear_marks();
      top_mark = -1;
      top_mark_pending = 1;
      for (int i = 0; i < LANES; i++) begin
        if (lane_joined[i]) begin
          lane_mark[i] = -1;
          lane_mark_pending[i] = 1;
        end
      end
    endfunction

    function void lane_stop(int lane);
      lane_joined[lane] = 0;
      lane_mark[lane] = -1;
      lane_mark_pending[lane] = 0;
    endfunction

    // the first counter reset at least 8 cycles after the gate opens joins the lane; the default bounds are those of a
    // lane's stop request falling in the cycle after edge cycle
    function void lane_arm(int lane, longint cycle, int never = JOIN_NEVER, int sure = JOIN_SURE);
      lane_mark_pending[lane] = 1;
      lane_armed[lane] = cycle;
      lane_join_never[lane] = never;
      lane_join_sure[lane] = sure;
    endfunction

    // an accept sampled while the release was still in progress did not count
    function void drop_optional();
      accept_info kept [$];
      foreach (accepts[k]) begin
        if (!accepts[k].optional) begin
          accepts[k].event_index = kept.size();
          kept.push_back(accepts[k]);
        end
      end
      accepts = kept;
    endfunction

    function void keep_optional();
      foreach (accepts[k]) if (accepts[k].optional) accepts[k].may_lose = 1;
    endfunction

    function void locate(longint cycle);
      longint relative;
      if (!numbered) begin
        crossing = -1;
        number = -1;
        phase = 0;
        return;
      end
      relative = cycle - bcr_cycle - 1;
      phase = int'(relative % PHASES);
      number = int'((relative / PHASES) % ORBIT);
      crossing = int'(cycle - phase);
    endfunction

    function void rising(longint cycle, longint time_ps, bit strobe, int bcid, bit bcr,
                         bit coin_valid, logic [31:0] coin_data, bit [STRIPS-1:0] level [LANES]);
      accept_info accept;
      int target;
      bit renumbers;
      locate(cycle);

      if (strobe) begin
        accept = new();
        accept.epoch = epoch;
        accept.event_index = accepts.size();
        accept.cycle = cycle;
        accept.time_ps = time_ps;
        accept.numbered = numbered;
        accept.crossing = crossing;
        accept.number = number;
        accept.bcid = bcid;
        accept.coin_latency = coin_latency;
        accept.top_mark = top_mark;
        for (int i = 0; i < LANES; i++) begin
          accept.window_offset[i] = lanes[i].window_offset;
          accept.window_length[i] = lanes[i].window_length;
          accept.lane_mark[i] = lane_mark[i];
          accept.lane_joined[i] = lane_joined[i];
          accept.lane_either[i] = lane_either[i];
        end
        accept.unaligned_either = unaligned_either;
        accept.must_lose = (admission == 1);
        accept.may_lose = (admission != 0) || may_lose;
        accept.may_partial = may_partial;
        accept.optional = optional;
        admission_bounds(accept);
        accepts.push_back(accept);
      end

      if (coin_valid && numbered) begin
        target = crossing - PHASES * coin_latency;
        coin_word[target].push_back(coin_data);
        coin_sampled_in[target].push_back(crossing);
        coin_last_target = target;
      end

      for (int i = 0; i < LANES; i++) lanes[i].sample(2 * cycle, level[i], crossing, number, 2 * phase);

      if (bcr) begin
        // a counter reset that renumbers the crossings sets every set mark anew
        renumbers = !numbered || number != BCID_LAST || phase != PHASES - 1;
        // a third less than 520 cycles after the one two before it cuts the windows opened before the middle one
        if (renumbers && renumbered.size() >= 2 && cycle - renumbered[renumbered.size() - 2] < CHAIN_REACH) begin
          chain_third.push_back(cycle);
          chain_middle.push_back(renumbered[renumbered.size() - 1]);
        end
        if (renumbers) renumbered.push_back(cycle);
        if (numbered && phase < PHASES - 1) begin
          for (int i = 0; i < LANES; i++) lanes[i].shorten(crossing, phase + 1);
          // a crossing ended before its phase 2 stores no result
          if (coin_sampled_in.exists(coin_last_target) && coin_sampled_in[coin_last_target].size() > 0
              && coin_sampled_in[coin_last_target][$] == crossing) begin
            void'(coin_word[coin_last_target].pop_back());
            void'(coin_sampled_in[coin_last_target].pop_back());
          end
        end
        numbered = 1;
        bcr_cycle = cycle;
        if (top_mark_pending) begin
          top_mark = int'(cycle + 1);
          top_mark_pending = 0;
        end else if (renumbers && top_mark >= 0) begin
          top_mark = int'(cycle + 1);
        end
        for (int i = 0; i < LANES; i++) begin
          if (renumbers && !lane_mark_pending[i] && lane_mark[i] >= 0) lane_mark[i] = int'(cycle + 1);
          if (lane_mark_pending[i] && cycle >= lane_armed[i] + lane_join_sure[i]) begin
            lane_mark[i] = int'(cycle + 1);
            lane_mark_pending[i] = 0;
            lane_joined[i] = 1;
          end else if (lane_mark_pending[i] && cycle >= lane_armed[i] + lane_join_never[i]) begin
            faults.push_back($sformatf("counter reset at cycle %0d too close to the restart of lane %0d", cycle, i));
          end
        end
      end
    endfunction

    function void falling(longint cycle, bit [STRIPS-1:0] level [LANES]);
      for (int i = 0; i < LANES; i++) lanes[i].sample(2 * cycle + 1, level[i], crossing, number, 2 * phase + 1);
    endfunction

    function int window_start(accept_info accept, int lane);
      return orbit_mod(accept.bcid + accept.window_offset[lane]);
    endfunction

    function int window_distance(accept_info accept, int lane);
      return orbit_mod(accept.number - window_start(accept, lane));
    endfunction

    // crossings from the accept to the start of a window that lies ahead of it, else 0
    function int window_ahead(accept_info accept, int lane);
      int distance;
      distance = window_distance(accept, lane);
      return (distance > LATE_LAST) ? ORBIT - distance : 0;
    endfunction

    // the first renumbering counter reset from the accept's cycle on, -1 if none
    // The accept of the counter reset's own cycle still sees the old numbering.
    function longint renumbered_after(accept_info accept);
      foreach (renumbered[k]) if (renumbered[k] >= accept.cycle) return renumbered[k];
      return -1;
    endfunction

    // the third of a chain that closes the window, the first whose middle one is sampled in the accept's cycle or
    // later, -1 if none
    function longint chain_cut_after(accept_info accept);
      foreach (chain_third[k]) if (chain_middle[k] >= accept.cycle) return chain_third[k];
      return -1;
    endfunction

    // stream read of the slot at which the window closes: the first slot written after its last crossing, or after
    // the first renumbering counter reset from the accept's cycle on, whichever is written first
    function longint window_closing(accept_info accept, int lane);
      int distance;
      longint last;
      longint next;
      longint renumbering;
      distance = window_distance(accept, lane);
      if (distance > LATE_LAST) distance -= ORBIT;
      last = accept.crossing - PHASES * distance + PHASES * (accept.window_length[lane] - 1);
      next = last + PHASES;
      foreach (renumbered[k]) if (renumbered[k] >= last && renumbered[k] < last + PHASES) next = renumbered[k] + 1;
      renumbering = renumbered_after(accept);
      if (renumbering >= 0 && renumbering + 1 < next) next = renumbering + 1;
      return next + CHAIN_REACH;
    endfunction

    // the third of a chain that cuts the window, -1 when the window closes on its own by 2 cycles after it
    function longint window_cut(accept_info accept, int lane);
      longint third;
      third = chain_cut_after(accept);
      if (third >= 0 && window_closing(accept, lane) <= third + CHAIN_WHOLE) return -1;
      return third;
    endfunction

    // records of the window that the stream had not read when the window opened at edge cut, and read before stop
    // Crossings that begin after the first renumbering counter reset from the accept's cycle on have no records,
    // whatever counter resets follow.
    function lane_outcome fragment(accept_info accept, int lane, bit late, longint cut,
                                   longint stop = 64'h7FFF_FFFF_FFFF_FFFF);
      lane_outcome outcome;
      int start;
      int distance;
      int first;
      int place;
      longint renumbering;
      outcome = new();
      start = window_start(accept, lane);
      distance = window_distance(accept, lane);
      if (distance > LATE_LAST) distance -= ORBIT;
      first = accept.crossing - PHASES * distance;
      renumbering = renumbered_after(accept);
      outcome.late = late;
      for (int j = 0; j < accept.window_length[lane]; j++) begin
        place = first + PHASES * j;
        if (renumbering >= 0 && place > renumbering) continue;
        if (lanes[lane].crossings.exists(place)) begin
          if (lanes[lane].crossings[place].number != orbit_mod(start + j))
            faults.push_back($sformatf("window of event %0d lane %0d spans a renumbering", accept.event_index, lane));
          lanes[lane].crossings[place].records(outcome.records, place + WRITE_DELAY + STREAM_DELAY, late ? cut : 0,
                                               stop);
        end
      end
      outcome.overflow = 0;
      foreach (outcome.records[k]) if (outcome.records[k][30]) outcome.overflow = 1;
      return outcome;
    endfunction

    // last stream read of the window, before which its fragment cannot be complete
    // A window far ahead closes at once, one that a renumbering counter reset overtakes when the stream has read the
    // slots written before it, and one that the third of a chain cuts when that third is sampled.
    function longint window_end(accept_info accept, int lane);
      int distance;
      longint last;
      longint renumbering;
      longint third;
      if (window_ahead(accept, lane) > AHEAD_HELD) return accept.cycle;
      distance = window_distance(accept, lane);
      if (distance > LATE_LAST) distance -= ORBIT;
      last = accept.crossing - PHASES * distance + PHASES * (accept.window_length[lane] - 1)
             + WRITE_DELAY + STREAM_DELAY + HITS_PER_CROSSING - 1;
      renumbering = renumbered_after(accept);
      if (renumbering >= 0 && renumbering + WRITE_DELAY + STREAM_DELAY < last) last = renumbering + WRITE_DELAY + STREAM_DELAY;
      third = window_cut(accept, lane);
      if (third >= 0 && third < last) last = third;
      return last;
    endfunction

    // a lane holds up to WINDOWS admitted accepts until the top has read their fragments
    function void admission_bounds(accept_info accept);
      int certain [LANES];
      int possible [LANES];
      for (int i = 0; i < LANES; i++) begin
        certain[i] = 0;
        possible[i] = 0;
      end
      foreach (accepts[k]) begin
        if (accepts[k].must_lose || accepts[k].received) continue;
        for (int i = 0; i < LANES; i++) begin
          if (!accepts[k].lane_joined[i]) continue;
          possible[i]++;
          if (!accepts[k].may_lose && !accepts[k].lane_either[i] && lane_present(accepts[k], i)
              && window_end(accepts[k], i) >= accept.cycle)
            certain[i]++;
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if (!accept.lane_joined[i]) continue;
        if (certain[i] >= WINDOWS) accept.must_lose = 1;
        if (possible[i] >= WINDOWS) accept.may_lose = 1;
      end
      if (accept.must_lose) accept.may_lose = 1;
    endfunction

    function bit lane_present(accept_info accept, int lane);
      int distance;
      if (!accept.numbered || !accept.lane_joined[lane] || accept.lane_mark[lane] < 0) return 0;
      distance = window_distance(accept, lane);
      if (distance > LATE_LAST) return 1;
      return accept.crossing - PHASES * distance >= accept.lane_mark[lane];
    endfunction

    // an outcome once, however many choices give it
    function void add_outcome(ref lane_outcome out[$], input lane_outcome outcome);
      foreach (out[k])
        if (out[k].absent == outcome.absent && out[k].late == outcome.late && out[k].incomplete == outcome.incomplete
            && same_records(out[k].records, outcome.records))
          return;
      out.push_back(outcome);
    endfunction

    // every outcome the specification allows for one lane
    function void lane_outcomes(accept_info accept, int lane, ref lane_outcome out[$]);
      lane_outcome outcome;
      bit present;
      int distance;
      longint third;
      longint stop;
      int held_from;
      present = lane_present(accept, lane);
      distance = accept.numbered ? window_distance(accept, lane) : 0;
      third = present ? window_cut(accept, lane) : -1;
      stop = (third < 0) ? 64'h7FFF_FFFF_FFFF_FFFF : third + CHAIN_TAKEN + 1;
      if (present) begin
        if (distance > LATE_LAST && ORBIT - distance > AHEAD_HELD) begin
          outcome = new();
          outcome.late = 1;
          out.push_back(outcome);
        end
        held_from = out.size();
        if (distance <= LATE_LAST && distance < LATE_FIRST) add_outcome(out, fragment(accept, lane, 0, 0, stop));
        if (distance <= LATE_LAST && distance > COMPLETE_REACH) begin
          for (int delay = 1; delay <= OPEN_DELAY_MAX; delay++)
            add_outcome(out, fragment(accept, lane, 1, accept.cycle + delay, stop));
        end
        if (distance > LATE_LAST && ORBIT - distance <= AHEAD_HELD) add_outcome(out, fragment(accept, lane, 0, 0, stop));
        // one crossing past the bound, a renumbering counter reset in the accept's cycle or the next may hold it
        if (distance == ORBIT - AHEAD_HELD - 1 && renumbered_after(accept) >= 0
            && renumbered_after(accept) <= accept.cycle + 1)
          add_outcome(out, fragment(accept, lane, 0, 0, stop));
      end
      // a window closed at once is never cut; a cut one is flagged incomplete, and then not late
      if (present && third >= 0) begin
        for (int k = held_from; k < out.size(); k++) begin
          out[k].incomplete = 1;
          out[k].late = 0;
        end
      end
      if (!present || accept.lane_either[lane]) begin
        outcome = new();
        outcome.absent = 1;
        out.push_back(outcome);
      end
    endfunction

    function bit coin_invalid(accept_info accept, output logic [31:0] word);
      int distance;
      int target;
      word = '0;
      if (!accept.numbered || accept.top_mark < 0) return 1;
      distance = orbit_mod(accept.number - accept.bcid);
      target = accept.crossing - PHASES * distance;
      if (distance < accept.coin_latency || distance > COIN_REACH) return 1;
      if (target < accept.top_mark) return 1;
      if (!coin_word.exists(target)) return 1;
      // the result sampled last up to the end of the accept's crossing
      for (int k = coin_word[target].size() - 1; k >= 0; k--) begin
        if (coin_sampled_in[target][k] <= accept.crossing) begin
          word = coin_word[target][k];
          return 0;
        end
      end
      return 1;
    endfunction

    function bit unaligned(accept_info accept);
      return accept.top_mark < 0;
    endfunction

    // whole frame for one choice of lane outcomes
    function void frame(accept_info accept, int lost, bit unaligned_flag, lane_outcome outcome [LANES],
                        ref logic [31:0] words[$]);
      logic [31:0] coin;
      bit invalid;
      int count;
      words = {};
      invalid = coin_invalid(accept, coin);
      count = FRAME_FIXED_WORDS;
      for (int i = 0; i < LANES; i++) count += outcome[i].records.size();
      words.push_back({4'hA, 12'(accept.bcid), 8'(lost), 1'b0, 7'(count)});
      words.push_back('0);
      words[1][31:20] = 12'(accept.event_index);
      for (int i = 0; i < LANES; i++) begin
        words[1][16 + i] = outcome[i].absent;
        words[1][12 + i] = outcome[i].late;
        words[1][8 + i] = outcome[i].overflow;
        words[1][i] = outcome[i].incomplete;
      end
      words[1][7] = invalid;
      words[1][6] = unaligned_flag;
      words.push_back('0);
      for (int i = 0; i < LANES; i++) words[2][5 * i +: 5] = 5'(outcome[i].records.size());
      words.push_back(coin);
      for (int i = 0; i < LANES; i++) foreach (outcome[i].records[k]) words.push_back(outcome[i].records[k]);
      words.push_back(frame_crc(words, count));
    endfunction

    function int hit_overflow(int lane);
      return lanes[lane].hit_overflow;
    endfunction

    function int rate(int lane, int strip);
      return lanes[lane].rate[strip];
    endfunction
  endclass

endpackage
