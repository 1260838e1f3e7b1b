module lane_window
  import hre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 acc_valid,
  input  logic [BCID_BITS-1:0] acc_bcid,
  input  logic                 acc_bcr,
  input  logic                 acc_clear,
  input  logic [3:0]           window_offset,
  input  logic [2:0]           window_last,
  input  logic [BCID_BITS-1:0] sample_crossing,
  input  logic [1:0]           sample_phase,
  input  record_t              stream,
  output logic                 stream_request,
  input  logic                 frag_take,
  input  logic                 read_busy,
  output logic                 store_write,
  output logic [7:0]           store_addr,
  output record_t              store_data,
  output logic [7:0]           read_start,
  output logic [4:0]           read_count,
  output logic                 frag_ready,
  output logic [4:0]           frag_count,
  output logic [2:0]           frag_flags,
  output logic                 aligned,
  output logic                 incomplete_closed,
  input  logic                 scan_en
);

  localparam int ORBIT = BCID_LAST + 1;
  localparam int HALF_ORBIT = ORBIT / 2;
  localparam int INDEX_BITS = $clog2(WINDOWS);
  localparam int MARK_CROSSINGS_MAX = 2047;
  localparam logic signed [BCID_BITS:0] ORBIT_WIDE = (BCID_BITS+1)'(ORBIT);

  // The first slot of crossing 0 is written 9 cycles after the mark is set
  // and reaches the stream RING_READ_DELAY + 1 cycles later.
  localparam int STREAM_LAG = 9 + RING_READ_DELAY + 1;

  typedef enum logic [1:0] {
    FREE,
    PENDING,
    OPEN,
    CLOSED
  } state_t;

  function automatic logic [BCID_BITS-1:0] distance(input logic [BCID_BITS-1:0] to,
                                                   input logic [BCID_BITS-1:0] from);
    logic [BCID_BITS:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    if (difference[BCID_BITS]) begin
      return difference[BCID_BITS-1:0] + BCID_BITS'(ORBIT);
    end
    return difference[BCID_BITS-1:0];
  endfunction

  // history mark
  // A counter reset that finds the count elsewhere than phase 1 of crossing 0
  // renumbers the crossings, so the history starts again from it. Windows
  // opened before that keep reading the older slots; later ones take only
  // slots written after the mark.
  logic        stream_enable;
  logic        stream_fresh;
  logic        renumber;
  logic [9:0]  mark_cycles;
  logic [10:0] mark_crossings;
  logic [9:0]  previous_cycles;
  logic        previous_fresh;

  assign renumber = acc_bcr && !(sample_crossing == '0 && sample_phase == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned        <= 1'b0;
      mark_cycles    <= '0;
      mark_crossings <= '0;
    end else if (acc_clear) begin
      aligned        <= 1'b0;
      mark_cycles    <= '0;
      mark_crossings <= '0;
    end else begin
      if (acc_bcr) begin
        aligned <= 1'b1;
      end
      if (!aligned || renumber) begin
        mark_cycles    <= '0;
        mark_crossings <= '0;
      end else begin
        if (mark_cycles != 10'(STREAM_LAG)) begin
          mark_cycles <= mark_cycles + 10'd1;
        end
        if (sample_phase == 2'd2 && !acc_bcr && mark_crossings != 11'(MARK_CROSSINGS_MAX)) begin
          mark_crossings <= mark_crossings + 11'd1;
        end
      end
    end
  end

  assign stream_fresh  = mark_cycles == 10'(STREAM_LAG);

  // previous mark
  // Windows opened under the mark that a renumbering counter reset replaces
  // keep waiting for the stream to reach that older mark, which this count
  // follows on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_cycles <= '0;
    end else if (acc_clear || !aligned) begin
      previous_cycles <= '0;
    end else if (renumber) begin
      previous_cycles <= stream_fresh ? mark_cycles : mark_cycles + 10'd1;
    end else if (!previous_fresh) begin
      previous_cycles <= previous_cycles + 10'd1;
    end
  end

  assign previous_fresh = previous_cycles == 10'(STREAM_LAG);
  assign stream_enable = aligned;

  // chained counter resets
  // A renumbering counter reset that comes before the stream has reached the
  // slots after the one before it leaves the stream two marks behind. Windows
  // opened before the older mark stop taking records at it, which the
  // previous mark's count finds. A third one before the older mark is reached
  // takes that count away, and the windows opened before the middle one close
  // at once.
  logic chain;
  logic lost;
  logic older_cut;
  logic lost_cut;
  logic lost_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= 1'b0;
      lost  <= 1'b0;
    end else if (acc_clear || !aligned) begin
      chain <= 1'b0;
      lost  <= 1'b0;
    end else if (renumber) begin
      chain <= !stream_fresh;
      lost  <= !previous_fresh;
    end
  end

  assign older_cut = chain && !stream_fresh && (previous_fresh || lost);

  // With lost the cut comes before the windows' own end, so the windows that
  // it closes are flagged incomplete.
  assign lost_cut   = chain && !stream_fresh && lost;
  assign lost_start = renumber && !previous_fresh;

  // accept pipeline
  // The offset is added with the orbit wrap chosen ahead from the crossing
  // alone, so the start needs a single adder.
  logic signed [BCID_BITS:0] crossing_wide;
  logic signed [BCID_BITS:0] offset_wide;
  logic [BCID_BITS-1:0]      offset_addend;
  logic [BCID_BITS-1:0]      first_crossing;

  assign crossing_wide = $signed({1'b0, acc_bcid});
  assign offset_wide   = $signed({{(BCID_BITS-3){window_offset[3]}}, window_offset});

  always_comb begin
    if (crossing_wide < -offset_wide) begin
      offset_addend = BCID_BITS'(offset_wide + ORBIT_WIDE);
    end else if (crossing_wide >= ORBIT_WIDE - offset_wide) begin
      offset_addend = BCID_BITS'(offset_wide - ORBIT_WIDE);
    end else begin
      offset_addend = BCID_BITS'(offset_wide);
    end
  end

  assign first_crossing = acc_bcid + offset_addend;

  logic                 start_valid;
  logic [BCID_BITS-1:0] start_crossing;
  logic [2:0]           start_last;
  logic                 age_valid;
  logic [BCID_BITS-1:0] age_crossing;
  logic [2:0]           age_last;
  logic [BCID_BITS-1:0] age;
  logic [10:0]          age_mark;
  logic                 aligned_at_age;
  logic                 check_absent;
  logic [BCID_BITS-1:0] start_now;
  logic [10:0]          start_mark;
  logic                 start_fresh;
  logic                 start_aligned;
  logic                 age_fresh;
  logic                 start_previous;
  logic                 age_previous;
  logic                 age_twice;

  // The count, mark and stream state are taken in the cycle that sees the
  // accept, before a counter reset of that same cycle renumbers them. The
  // data registers load on every cycle and count only with their valid bit.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      age_valid   <= 1'b0;
    end else if (acc_clear) begin
      start_valid <= 1'b0;
      age_valid   <= 1'b0;
    end else begin
      start_valid <= acc_valid;
      age_valid   <= start_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_crossing <= '0;
      start_last     <= '0;
      age_crossing   <= '0;
      age_last       <= '0;
      age            <= '0;
      age_mark       <= '0;
      aligned_at_age <= 1'b0;
      start_now      <= '0;
      start_mark     <= '0;
      start_fresh    <= 1'b0;
      start_aligned  <= 1'b0;
      age_fresh      <= 1'b0;
      start_previous <= 1'b0;
      age_previous   <= 1'b0;
      age_twice      <= 1'b0;
    end else begin
      start_crossing <= first_crossing;
      start_last     <= window_last;
      start_now      <= sample_crossing;
      start_mark     <= mark_crossings;
      start_fresh    <= stream_fresh;
      start_aligned  <= aligned;
      age_crossing   <= start_crossing;
      age_last       <= start_last;
      age            <= distance(start_now, start_crossing);
      age_mark       <= start_mark;
      aligned_at_age <= start_aligned;
      age_fresh      <= start_fresh;
      start_previous <= renumber;
      age_previous   <= start_previous || renumber;
      age_twice      <= start_previous && renumber;
    end
  end

  // count ahead of the accept
  // The lane's count reads the accept's own crossing only when the accept
  // came in the count's phase 2, which is phase 1 by the age stage; otherwise
  // it reads one crossing on. A renumbering counter reset in those two cycles
  // moves the phase, and the age is then taken as exact. The mark's age is
  // read from the same count, so only the fixed bounds move with it.
  logic count_ahead;

  assign count_ahead = !age_previous && sample_phase != 2'd1;

  // a start that lies before the mark, within half an orbit back, is absent
  assign check_absent = !aligned_at_age
                     || (age < BCID_BITS'(HALF_ORBIT) + BCID_BITS'(count_ahead) && age > {1'b0, age_mark});

  // far ahead
  // Within the offset range a window starts at most AHEAD_MAX crossings after
  // its accept. One further ahead comes from an accept for a future crossing
  // and closes at once, late and empty, so that it never holds the fragments
  // behind it.
  localparam int AHEAD_MAX = 7;

  logic far_ahead;

  assign far_ahead = age >= BCID_BITS'(HALF_ORBIT) + BCID_BITS'(count_ahead)
                  && age < BCID_BITS'(ORBIT - AHEAD_MAX) + BCID_BITS'(count_ahead);

  // window table
  state_t [WINDOWS-1:0]                window_state;
  logic   [WINDOWS-1:0][BCID_BITS-1:0] window_crossing;
  logic   [WINDOWS-1:0][2:0]           window_span;
  logic   [WINDOWS-1:0][7:0]           window_first;
  logic   [WINDOWS-1:0][4:0]           window_count;
  logic   [WINDOWS-1:0]                window_absent;
  logic   [WINDOWS-1:0]                window_late;
  logic   [WINDOWS-1:0]                window_fresh;
  logic   [WINDOWS-1:0]                window_previous;
  logic   [WINDOWS-1:0]                window_overflow;
  logic   [WINDOWS-1:0]                window_incomplete;
  logic   [INDEX_BITS-1:0]             head;
  logic   [INDEX_BITS-1:0]             tail;
  logic   [7:0]                        write_pointer;

  // stream match, first stage
  logic [WINDOWS-1:0] in_range;
  logic [WINDOWS-1:0] past;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      logic [BCID_BITS-1:0] position;
      position    = distance(stream.bcid, window_crossing[w]);
      in_range[w] = position <= BCID_BITS'(window_span[w]);
      past[w]     = !in_range[w] && position < BCID_BITS'(HALF_ORBIT);
    end
  end

  record_t            stage_record;
  logic               stage_enable;
  logic               stage_fresh;
  logic               stage_previous_fresh;
  logic [WINDOWS-1:0] stage_in_range;
  logic [WINDOWS-1:0] stage_past;
  logic [WINDOWS-1:0] stage_lost;
  logic [WINDOWS-1:0] stage_keep;
  logic [WINDOWS-1:0] stage_open;
  logic [WINDOWS-1:0] stage_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable         <= 1'b0;
      stage_fresh          <= 1'b0;
      stage_previous_fresh <= 1'b0;
      stage_open           <= '0;
      stage_pending        <= '0;
    end else if (acc_clear) begin
      stage_enable         <= 1'b0;
      stage_fresh          <= 1'b0;
      stage_previous_fresh <= 1'b0;
      stage_open           <= '0;
      stage_pending        <= '0;
    end else begin
      stage_enable         <= stream_enable;
      stage_fresh          <= stream_fresh;
      stage_previous_fresh <= renumber ? stream_fresh : previous_fresh;
      for (int w = 0; w < WINDOWS; w++) begin
        stage_open[w]    <= window_state[w] == OPEN;
        stage_pending[w] <= window_state[w] == PENDING;
      end
    end
  end

  // slots after a counter reset
  // Once the stream reaches the slots written after a renumbering counter
  // reset, their crossing numbers mean other crossings. A window opened before
  // that reset takes none of them and closes at the first, since every slot
  // it can use has gone by. The reset's own cycle still streams older slots.
  logic               stream_renumbered;
  logic [WINDOWS-1:0] lost_now;
  logic [WINDOWS-1:0] cut;
  logic [WINDOWS-1:0] whole;

  assign stream_renumbered = stream_fresh && !renumber;

  // the slot itself counts only with stage_enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_record   <= '0;
      stage_in_range <= '0;
      stage_past     <= '0;
      stage_lost     <= '0;
      stage_keep     <= '0;
    end else begin
      stage_record   <= stream;
      stage_in_range <= in_range & ~cut;
      stage_past     <= past | cut;
      stage_lost     <= lost_now;
      stage_keep     <= ~whole;
    end
  end

  // stream match, second stage
  // A window still pending when the slot was classified only learns from it
  // whether the stream had already reached its range. A full fragment takes
  // no more records, which only a counter reset that repeats crossings in the
  // stream can offer.
  logic [WINDOWS-1:0] match;
  logic [WINDOWS-1:0] close;
  logic [WINDOWS-1:0] passed;
  logic [WINDOWS-1:0] reached;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      reached[w] = !window_fresh[w] || (window_previous[w] ? stage_previous_fresh : stage_fresh);
      match[w]  = stage_enable && reached[w] && stage_record.valid && stage_open[w] && stage_in_range[w]
               && window_state[w] == OPEN && window_count[w] != 5'(FRAGMENT_WORDS_MAX);
      close[w]  = stage_enable && reached[w] && stage_open[w] && stage_past[w] && window_state[w] == OPEN;
      passed[w] = stage_enable && reached[w] && stage_pending[w] && (stage_in_range[w] || stage_past[w]);
    end
  end

  // stream reads
  // A window that is pending or open uses the stream two cycles after the
  // read is asked for, and an accept becomes a pending window within three.
  logic [WINDOWS-1:0] window_active;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      window_active[w] = window_state[w] == PENDING || window_state[w] == OPEN;
    end
  end

  assign stream_request = acc_valid || start_valid || age_valid || (|window_active);

  assign store_write = |match;

  // a window closed with the incomplete flag, for the lane status
  assign incomplete_closed = !acc_clear && |(close & stage_lost & stage_keep);
  assign store_addr  = write_pointer;
  assign store_data  = stage_record;

  // table next state
  state_t [WINDOWS-1:0]                window_state_next;
  logic   [WINDOWS-1:0][BCID_BITS-1:0] window_crossing_next;
  logic   [WINDOWS-1:0][2:0]           window_span_next;
  logic   [WINDOWS-1:0][7:0]           window_first_next;
  logic   [WINDOWS-1:0][4:0]           window_count_next;
  logic   [WINDOWS-1:0]                window_absent_next;
  logic   [WINDOWS-1:0]                window_late_next;
  logic   [WINDOWS-1:0]                window_fresh_next;
  logic   [WINDOWS-1:0]                window_previous_next;
  logic   [WINDOWS-1:0]                window_overflow_next;
  logic   [WINDOWS-1:0]                window_incomplete_next;

  always_comb begin
    window_state_next    = window_state;
    window_crossing_next = window_crossing;
    window_span_next     = window_span;
    window_first_next    = window_first;
    window_count_next    = window_count;
    window_absent_next   = window_absent;
    window_late_next     = window_late;
    window_fresh_next    = window_fresh;
    window_previous_next = window_previous;
    window_overflow_next = window_overflow;
    window_incomplete_next = window_incomplete;
    // past its second counter reset a window ends at the older mark
    for (int w = 0; w < WINDOWS; w++) begin
      if (renumber && window_previous[w]) begin
        window_fresh_next[w] = 1'b0;
      end
    end
    if (acc_clear) begin
      window_state_next = {WINDOWS{FREE}};
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (renumber) begin
          window_previous_next[w] = 1'b1;
        end
        if (match[w]) begin
          window_count_next[w] = window_count[w] + 5'd1;
          if (window_count[w] == 5'd0) begin
            window_first_next[w] = write_pointer;
          end
          if (stage_record.overflow) begin
            window_overflow_next[w] = 1'b1;
          end
        end
        if (close[w]) begin
          window_state_next[w] = CLOSED;
        end
        if (close[w] && stage_lost[w] && stage_keep[w]) begin
          window_incomplete_next[w] = 1'b1;
        end
        if (passed[w]) begin
          window_late_next[w] = 1'b1;
        end
        if (window_state[w] == PENDING) begin
          window_state_next[w] = OPEN;
        end
      end

      // an absent window, or one far ahead, closes at once with no records
      if (age_valid) begin
        window_state_next[tail]    = (check_absent || far_ahead) ? CLOSED : PENDING;
        window_crossing_next[tail] = age_crossing;
        window_span_next[tail]     = age_last;
        window_count_next[tail]    = 5'd0;
        window_absent_next[tail]   = check_absent;
        window_late_next[tail]     = far_ahead && !check_absent;
        // two counter resets in the accept's pipeline count as a second one
        window_fresh_next[tail]    = !age_fresh && !(age_twice || (age_previous && renumber));
        window_previous_next[tail] = age_previous || renumber;
        window_overflow_next[tail] = 1'b0;
        window_incomplete_next[tail] = 1'b0;
      end

      if (frag_take) begin
        window_state_next[head] = FREE;
      end
    end
  end

  // closing slot at the cut
  // The cut first reaches the slot that the stream reads at E3 + 2. A window
  // that this slot closes on its own has taken every record and is not
  // flagged: past its range, which the stage keeps beside the lost flag, or
  // at the first slot after the oldest counter reset, which the count shows
  // one cycle ahead and which holds the lost cut off. A window still fresh
  // there was opened after the first counter reset, and one whose lost flag
  // is already set was cut in the third's own cycle, pending then, with its
  // fresh flag cleared since; both keep their flag.
  logic older_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_due <= 1'b0;
    end else begin
      older_due <= renumber && previous_cycles == 10'(STREAM_LAG - 1);
    end
  end

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      whole[w] = start_previous && past[w] && !window_fresh[w] && !stage_lost[w];
    end
  end

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      // The third counter reset clears the fresh flag of a window still
      // waiting for the previous mark one cycle before the cut reaches the
      // stage, which would then take or close on a slot of an older
      // numbering. The cut takes such a window in the counter reset's cycle.
      lost_now[w] = window_fresh[w] ? lost_start && window_previous[w]
                                     : lost_cut && !(older_due && !stage_lost[w]);
      cut[w]      = (window_previous_next[w] && stream_renumbered) || (!window_fresh[w] && older_cut)
                 || lost_now[w];
    end
  end

  // table entries, a clock gate for each
  // A pending entry opens on the next edge, so its gate stays open for it.
  logic [WINDOWS-1:0] window_enable;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_entry
    logic                 entry_clk;
    state_t               state;
    logic [BCID_BITS-1:0] crossing;
    logic [2:0]           span;
    logic [7:0]           first;
    logic [4:0]           count;
    logic                 absent;
    logic                 late;
    logic                 fresh;
    logic                 previous;
    logic                 overflow;
    logic                 incomplete;

    assign window_enable[w] = acc_clear
                           || (age_valid && tail == INDEX_BITS'(w))
                           || window_state[w] == PENDING
                           || renumber
                           || match[w]
                           || close[w]
                           || passed[w]
                           || (frag_take && head == INDEX_BITS'(w));

    hre_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        state      <= FREE;
        count      <= '0;
        late       <= 1'b0;
        fresh      <= 1'b0;
        previous   <= 1'b0;
        overflow   <= 1'b0;
        incomplete <= 1'b0;
      end else begin
        state      <= window_state_next[w];
        count      <= window_count_next[w];
        late       <= window_late_next[w];
        fresh      <= window_fresh_next[w];
        previous   <= window_previous_next[w];
        overflow   <= window_overflow_next[w];
        incomplete <= window_incomplete_next[w];
      end
    end

    // fields written once
    // The window's range and absent flag load only when the accept writes the
    // entry, and its first record's place only at its first match, each on a
    // gate of its own so that the flops load without a hold path.
    logic setup_enable;
    logic setup_clk;
    logic first_enable;
    logic first_clk;

    assign setup_enable = !acc_clear && age_valid && tail == INDEX_BITS'(w);
    assign first_enable = !acc_clear && match[w] && window_count[w] == 5'd0;

    hre_clock_gate u_setup_gate (
      .clk         (clk),
      .enable      (setup_enable),
      .test_enable (scan_en),
      .gated_clk   (setup_clk)
    );

    hre_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_enable),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge setup_clk or negedge rst_n) begin
      if (!rst_n) begin
        crossing <= '0;
        span     <= '0;
        absent   <= 1'b0;
      end else begin
        crossing <= age_crossing;
        span     <= age_last;
        absent   <= check_absent;
      end
    end

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first <= '0;
      end else begin
        first <= write_pointer;
      end
    end


    assign window_state[w]    = state;
    assign window_crossing[w] = crossing;
    assign window_span[w]     = span;
    assign window_first[w]    = first;
    assign window_count[w]    = count;
    assign window_absent[w]   = absent;
    assign window_late[w]     = late;
    assign window_fresh[w]    = fresh;
    assign window_previous[w] = previous;
    assign window_overflow[w] = overflow;
    assign window_incomplete[w] = incomplete;
  end

  // table pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head          <= '0;
      tail          <= '0;
      write_pointer <= '0;
    end else if (acc_clear) begin
      head          <= '0;
      tail          <= '0;
      write_pointer <= '0;
    end else begin
      if (age_valid) begin
        tail <= tail + 1'b1;
      end
      if (frag_take) begin
        head <= head + 1'b1;
      end
      if (store_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  // oldest fragment
  assign read_start = window_first[head];
  assign read_count = window_count[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_ready <= 1'b0;
      frag_count <= '0;
      frag_flags <= '0;
    end else if (acc_clear) begin
      frag_ready <= 1'b0;
    end else begin
      frag_ready <= !frag_take && window_state[head] == CLOSED && !read_busy;
      frag_count <= window_count[head];
      // an absent window has no other flag, so 11 in the upper bits is free for an incomplete one
      frag_flags <= {window_absent[head] || window_incomplete[head],
                     window_late[head] || window_incomplete[head],
                     window_overflow[head]};
    end
  end

`ifndef SYNTHESIS
  // checks start once a reset has been seen, since the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // fields written once
  for (genvar w = 0; w < WINDOWS; w++) begin : g_field_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      {window_crossing_next[w], window_span_next[w], window_absent_next[w]}
      == (g_entry[w].setup_enable ? {age_crossing, age_last, check_absent}
                                  : {window_crossing[w], window_span[w], window_absent[w]}))
      else $error("window %0d range loaded outside its accept", w);

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      window_first_next[w] == (g_entry[w].first_enable ? write_pointer : window_first[w]))
      else $error("window %0d first record place loaded outside its first match", w);
  end

  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // store and table checks
  for (genvar w = 0; w < WINDOWS; w++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || !checking || acc_clear)
      store_write && window_state[w] != FREE && window_count[w] != 5'd0
      |-> write_pointer != window_first[w])
      else $error("record store write at %0d overtakes the fragment of window %0d",
                  write_pointer, w);

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !window_enable[w]
      |-> {window_state_next[w], window_count_next[w], window_late_next[w], window_fresh_next[w],
           window_previous_next[w], window_overflow_next[w], window_incomplete_next[w]}
       == {window_state[w], window_count[w], window_late[w], window_fresh[w],
           window_previous[w], window_overflow[w], window_incomplete[w]})
      else $error("window %0d changed with its clock gated", w);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || !checking || acc_clear)
    age_valid |-> window_state[tail] == FREE)
    else $error("accept reached a full window table");

  assert property (@(posedge clk) disable iff (!reset_seen || !checking || acc_clear)
    frag_take |-> window_state[head] == CLOSED)
    else $error("fragment taken before it was complete");
`endif

endmodule
