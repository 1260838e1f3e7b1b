module top_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stop_req,

  input  logic         event_valid,
  input  logic [11:0]  event_bcid,
  input  logic [11:0]  event_number,
  input  logic [3:0]   event_lanes,
  input  logic [31:0]  event_coin,
  input  logic         event_coin_invalid,
  input  logic         event_unaligned,
  output logic         event_pop,
  input  logic         lost_pulse,

  input  logic [3:0]   lane_frag_ready,
  input  logic [19:0]  lane_frag_count,
  input  logic [11:0]  lane_frag_flags,
  input  logic [3:0]   lane_frag_valid,
  input  logic [127:0] lane_frag_data,
  output logic [3:0]   lane_frag_take,
  output logic [3:0]   lane_busy,

  output logic [9:0]   derand_wr_addr,
  output logic [31:0]  derand_wr_data,
  output logic         derand_wr_enable,
  output logic         derand_commit,
  output logic [6:0]   derand_commit_words,
  input  logic [9:0]   derand_wr_ptr,
  input  logic [10:0]  derand_wr_free,
  input  logic         derand_wr_ready,
  input  logic         derand_dropped_valid,
  input  logic [7:0]   derand_dropped_count
);

  localparam int LANES = hre_pkg::LANES;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  // frag_ready is ignored for four cycles after a take: the lane drops it two
  // cycles after our take flop, our input flop adds one, and one is margin
  localparam logic [2:0] READY_BLIND = 3'd4;
  // the queue shows its next head a cycle after the pop, and the start check is registered
  localparam logic [1:0] POP_GUARD = 2'd2;

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      value = {value[30:0], 1'b0} ^ ((value[31] ^ word[i]) ? CRC_POLY : 32'd0);
    end
    return value;
  endfunction

  // lane inputs
  logic [LANES-1:0] ready_q;
  logic [4:0]       count_q [LANES];
  logic [2:0]       flags_q [LANES];
  logic [LANES-1:0] valid_q;
  logic [31:0]      data_q [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      valid_q <= '0;
      for (int i = 0; i < LANES; i++) begin
        count_q[i] <= '0;
        flags_q[i] <= '0;
        data_q[i]  <= '0;
      end
    end else begin
      ready_q <= lane_frag_ready;
      valid_q <= lane_frag_valid;
      for (int i = 0; i < LANES; i++) begin
        count_q[i] <= lane_frag_count[5*i +: 5];
        flags_q[i] <= lane_frag_flags[3*i +: 3];
        data_q[i]  <= lane_frag_data[32*i +: 32];
      end
    end
  end

  typedef enum logic [3:0] {
    S_IDLE,
    S_CONFIRM,
    S_COUNTS,
    S_COIN,
    S_LANES,
    S_SEAL,
    S_TRAILER,
    S_HEAD,
    S_COMMIT,
    S_DRAIN
  } state_t;

  state_t           state;
  logic [1:0]       lane;
  logic [6:0]       offset;
  logic [6:0]       missing;
  logic             partial;
  logic [31:0]      crc;
  logic [31:0]      crc_word;
  logic             crc_feed;
  logic [31:0]      head_word;
  logic [7:0]       lost;
  logic [1:0]       pop_guard;

  logic [LANES-1:0] member;
  logic [LANES-1:0] taken;
  logic [4:0]       count [LANES];
  logic [LANES-1:0] absent;
  logic [LANES-1:0] late;
  logic [LANES-1:0] overflow;
  logic [LANES-1:0] incomplete;
  logic [4:0]       remaining [LANES];
  logic [2:0]       blind [LANES];

  logic [LANES-1:0] take_q;
  logic             write_q;
  logic [9:0]       addr_q;
  logic [31:0]      data_out_q;
  logic             commit_q;
  logic [6:0]       words_q;
  logic             pop_q;

  // start check, prepared a cycle ahead
  logic [LANES-1:0] ready_ok;
  logic [6:0]       need_sum;
  logic [6:0]       need;
  logic [LANES-1:0] lanes;
  logic             lanes_ready;
  logic             start;
  logic             confirm;

  always_comb begin
    need_sum = 7'd5;
    for (int i = 0; i < LANES; i++) begin
      ready_ok[i] = ready_q[i] && blind[i] == '0;
      if (event_lanes[i]) begin
        need_sum = need_sum + 7'(count_q[i]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need        <= '0;
      lanes       <= '0;
      lanes_ready <= 1'b0;
    end else begin
      need        <= need_sum;
      lanes       <= event_lanes;
      lanes_ready <= event_valid && (event_lanes & ~ready_ok) == '0;
    end
  end

  // a lane whose bit has cleared counts as absent and is not waited for
  assign start = state == S_IDLE && lanes_ready && !stop_req && !pop_q && pop_guard == '0
                 && derand_wr_ready && derand_wr_free >= 11'(need);

  // a lane stopped in the start cycle, a stop request or a flush cancels the start
  assign confirm = (member & ~event_lanes) == '0 && !stop_req && derand_wr_ready;

  // per lane reading
  logic [LANES-1:0] take_now;
  logic [LANES-1:0] done;
  logic [LANES-1:0] record;
  logic             all_read;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      done[i] = !member[i] || (taken[i] && remaining[i] == '0);
      record[i] = valid_q[i] && remaining[i] != '0;
      lane_busy[i] = (member[i] && (!taken[i] || remaining[i] != '0)) || blind[i] != '0;
    end
  end

  assign all_read = done == '1;

  always_comb begin
    take_now = '0;
    if (state == S_LANES && !stop_req && member[lane] && !taken[lane]) begin
      take_now[lane] = 1'b1;
    end
    if (state == S_DRAIN) begin
      take_now = member & ~taken;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= '0;
      taken  <= '0;
      for (int i = 0; i < LANES; i++) begin
        remaining[i] <= '0;
        blind[i]     <= '0;
      end
    end else begin
      take_q <= take_now;
      for (int i = 0; i < LANES; i++) begin
        if (take_now[i]) begin
          taken[i]     <= 1'b1;
          remaining[i] <= count[i];
          blind[i]     <= READY_BLIND;
        end else begin
          if (state == S_IDLE) begin
            taken[i] <= 1'b0;
          end
          if (record[i]) begin
            remaining[i] <= remaining[i] - 5'd1;
          end
          if (blind[i] != '0) begin
            blind[i] <= blind[i] - 3'd1;
          end
        end
      end
    end
  end

  // frame words
  logic        write_now;
  logic [31:0] word;
  logic [31:0] head_now;
  logic        seal;

  logic [31:0] crc_next;
  logic        feed_now;

  assign seal = state == S_SEAL;
  assign head_now = {4'hA, event_bcid, lost, partial, offset + 7'd1};

  // the crc takes each word a cycle after it is written, and the header after the sealing cycle
  assign crc_next = crc_feed ? crc_step(crc, crc_word) : crc;
  assign feed_now = seal || (write_now && state != S_TRAILER && state != S_HEAD);

  always_comb begin
    write_now = 1'b0;
    word = '0;
    unique case (state)
      S_CONFIRM: begin
        write_now = confirm;
        word = {event_number, absent, late, overflow, event_coin_invalid, event_unaligned, 2'd0, incomplete};
      end
      S_COUNTS: begin
        write_now = 1'b1;
        word = {12'd0, count[3], count[2], count[1], count[0]};
      end
      S_COIN: begin
        write_now = 1'b1;
        word = event_coin;
      end
      S_LANES: begin
        write_now = !stop_req && record[lane];
        word = data_q[lane];
      end
      S_TRAILER: begin
        write_now = 1'b1;
        word = crc_next;
      end
      S_HEAD: begin
        write_now = 1'b1;
        word = head_word;
      end
      default: begin
      end
    endcase
  end

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_IDLE;
      lane       <= '0;
      offset     <= '0;
      missing    <= '0;
      partial    <= 1'b0;
      crc_word   <= '0;
      crc_feed   <= 1'b0;
      pop_guard  <= '0;
      member     <= '0;
      commit_q   <= 1'b0;
      words_q    <= '0;
      pop_q      <= 1'b0;
    end else begin
      crc_feed <= feed_now;
      crc_word <= seal ? head_now : word;
      commit_q <= 1'b0;
      pop_q    <= 1'b0;
      if (pop_guard != '0) begin
        pop_guard <= pop_guard - 2'd1;
      end

      unique case (state)
        S_IDLE: begin
          if (start) begin
            state   <= S_CONFIRM;
            offset  <= 7'd1;
            member  <= lanes;
            missing <= need - 7'd5;
          end
        end

        S_CONFIRM: begin
          if (!confirm) begin
            state  <= S_IDLE;
            member <= '0;
          end else begin
            state   <= S_COUNTS;
            offset  <= 7'd2;
            partial <= 1'b0;
          end
        end

        S_COUNTS, S_COIN: begin
          state  <= state == S_COUNTS ? S_COIN : S_LANES;
          lane   <= '0;
          offset <= offset + 7'd1;
        end

        S_LANES: begin
          if (stop_req) begin
            state   <= S_SEAL;
            partial <= missing != '0;
          end else if (write_now) begin
            offset  <= offset + 7'd1;
            missing <= missing - 7'd1;
          end else if (done[lane]) begin
            if (lane == 2'(LANES - 1)) begin
              state <= S_SEAL;
            end else begin
              lane <= lane + 2'd1;
            end
          end
        end

        S_SEAL: begin
          state <= S_TRAILER;
        end

        S_TRAILER: begin
          state <= S_HEAD;
        end

        S_HEAD: begin
          state    <= S_COMMIT;
          commit_q <= 1'b1;
          words_q  <= head_word[6:0];
        end

        S_COMMIT: begin
          state <= S_DRAIN;
        end

        S_DRAIN: begin
          // fragments cut by a stop are read out and dropped
          if (all_read && take_now == '0) begin
            state     <= S_IDLE;
            member    <= '0;
            pop_q     <= 1'b1;
            pop_guard <= POP_GUARD;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // lane counts and flags of the started event
  logic [4:0]       count_next [LANES];
  logic [LANES-1:0] absent_next;
  logic [LANES-1:0] late_next;
  logic [LANES-1:0] overflow_next;
  logic [LANES-1:0] incomplete_next;
  logic             start_clk;

  // flag code in bits 2:1: 01 late, 10 absent, 11 incomplete
  always_comb begin
    absent_next     = absent;
    late_next       = late;
    overflow_next   = overflow;
    incomplete_next = incomplete;
    for (int i = 0; i < LANES; i++) begin
      count_next[i] = count[i];
      if (start) begin
        count_next[i]      = lanes[i] ? count_q[i] : 5'd0;
        absent_next[i]     = !lanes[i] || (flags_q[i][2] && !flags_q[i][1]);
        late_next[i]       = lanes[i] && flags_q[i][1] && !flags_q[i][2];
        overflow_next[i]   = lanes[i] && flags_q[i][0];
        incomplete_next[i] = lanes[i] && flags_q[i][2] && flags_q[i][1];
      end
    end
  end

  hre_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      absent     <= '0;
      late       <= '0;
      overflow   <= '0;
      incomplete <= '0;
      for (int i = 0; i < LANES; i++) begin
        count[i] <= '0;
      end
    end else begin
      absent     <= absent_next;
      late       <= late_next;
      overflow   <= overflow_next;
      incomplete <= incomplete_next;
      for (int i = 0; i < LANES; i++) begin
        count[i] <= count_next[i];
      end
    end
  end

  // running crc, cleared when the frame is confirmed
  logic        crc_start;
  logic        crc_enable;
  logic [31:0] crc_update;
  logic        crc_clk;

  assign crc_start  = state == S_CONFIRM && confirm;
  assign crc_enable = crc_feed || crc_start;

  always_comb begin
    crc_update = crc_next;
    if (crc_start) begin
      crc_update = CRC_INIT;
    end
  end

  hre_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_enable),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else begin
      crc <= crc_update;
    end
  end

  // header word, taken in the sealing cycle
  logic [31:0] head_word_next;
  logic        head_clk;

  always_comb begin
    head_word_next = head_word;
    if (seal) begin
      head_word_next = head_now;
    end
  end

  hre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (seal),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= '0;
    end else begin
      head_word <= head_word_next;
    end
  end

  // lost events for the next header
  logic [8:0] lost_sum;

  assign lost_sum = 9'(seal ? 8'd0 : lost) + 9'(lost_pulse)
                    + 9'(derand_dropped_valid ? derand_dropped_count : 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
    end else begin
      lost <= lost_sum[8] ? 8'hFF : lost_sum[7:0];
    end
  end

  assign lane_frag_take = take_q;
  // derandomizer write port
  // rst_lhc_n clears the write enable at once but leaves the address and data
  // as they are, since the clock runs through the reset and the read side may
  // still be sending a committed frame from the same macros. An edge that the
  // assertion meets then sees the builder's own address and data, and writes
  // that word of the uncommitted frame or nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      addr_q     <= derand_wr_ptr + 10'(state == S_HEAD ? 7'd0 : offset);
      data_out_q <= word;
    end
  end

  assign derand_wr_enable = write_q;
  assign derand_wr_addr = addr_q;
  assign derand_wr_data = data_out_q;
  assign derand_commit = commit_q;
  assign derand_commit_words = words_q;
  assign event_pop = pop_q;

  // lane protocol checks
  // verilator lint_off SYNCASYNCNET
  a_take_ready : assert property (@(posedge clk) disable iff (!rst_n)
    (take_now & ~ready_ok) == '0);

  a_no_stray_record : assert property (@(posedge clk) disable iff (!rst_n)
    (valid_q & ~record) == '0);

  a_frame_size : assert property (@(posedge clk) disable iff (!rst_n)
    seal |-> offset + 7'd1 <= 7'(hre_pkg::FRAME_WORDS_MAX));

`ifndef SYNTHESIS
  // checks start once a reset has been seen, since the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  // gated banks hold whenever their gate is closed
  a_start_gate : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !start |-> absent_next == absent && late_next == late && overflow_next == overflow
               && incomplete_next == incomplete)
    else $error("lane flags changed with their gate closed");

  for (genvar i = 0; i < LANES; i++) begin : g_count_check
    a_count_gate : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !start |-> count_next[i] == count[i])
      else $error("lane %0d count changed with its gate closed", i);
  end

  a_crc_gate : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !crc_enable |-> crc_update == crc)
    else $error("crc changed with its gate closed");

  a_head_gate : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !seal |-> head_word_next == head_word)
    else $error("header word changed with its gate closed");
`endif
  // verilator lint_on SYNCASYNCNET

endmodule
