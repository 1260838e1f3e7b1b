module top_accept
  import hre_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              acc_strobe,
  input  logic [BCID_BITS-1:0]              acc_bcid,
  input  logic                              acc_bcr,
  input  logic                              stop_lhc,
  input  logic [LANES-1:0]                  stop_lane,

  output logic [1:0]                        phase,
  output logic [BCID_BITS-1:0]              crossing,
  output logic                              counter_reset,
  output logic                              mark,
  output logic [7:0]                        since_mark,
  output logic                              coin_request,
  output logic [2:0]                        coin_request_tag,
  output logic [BCID_BITS-1:0]              coin_request_bcid,
  input  logic                              coin_response,
  input  logic [2:0]                        coin_response_tag,
  input  logic                              coin_response_invalid,
  input  logic [31:0]                       coin_response_data,

  output logic                              event_valid,
  output logic [BCID_BITS-1:0]              event_bcid,
  output logic [11:0]                       event_number,
  output logic [LANES-1:0]                  event_lanes,
  output logic [31:0]                       event_coin,
  output logic                              event_coin_invalid,
  output logic                              event_unaligned,
  input  logic                              event_pop,
  output logic                              lost_pulse,
  input  logic [LANES-1:0]                  lane_frag_take,
  input  logic [LANES-1:0]                  lane_busy,
  input  logic                              derand_wr_enable,
  input  logic                              derand_dropped_valid,
  input  logic [7:0]                        derand_dropped_count,

  input  logic [LANES-1:0]                  cfg_busy,
  output logic [LANES-1:0]                  lane_access,
  output logic [LANES-1:0]                  lane_joined,
  output logic [31:0]                       event_count,
  output logic [31:0]                       lost_count,

  output logic [LANES-1:0]                  lane_run,
  output logic [LANES-1:0]                  lane_acc_valid,
  output logic [LANES-1:0][BCID_BITS-1:0]   lane_acc_bcid,
  output logic [LANES-1:0]                  lane_acc_bcr,
  output logic [LANES-1:0]                  lane_acc_clear,
  input  logic [LANES-1:0]                  lane_stat_aligned
);

  localparam int QUEUE_DEPTH = 8;
  localparam int CREDITS = WINDOWS;
  localparam int JOIN_DELAY = 9;
  localparam int QUIET_CYCLES = 3;
  localparam int STOP_GUARD = 8;

  typedef enum logic [1:0] {
    LANE_WAIT,
    LANE_JOINED,
    LANE_LEAVE,
    LANE_OFF
  } lane_state_t;

  // accept input registers
  logic                 strobe_q;
  logic [BCID_BITS-1:0] bcid_q;
  logic                 bcr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      bcid_q   <= '0;
      bcr_q    <= 1'b0;
    end else begin
      strobe_q <= acc_strobe;
      bcid_q   <= acc_bcid;
      bcr_q    <= acc_bcr;
    end
  end

  assign counter_reset = bcr_q;

  // crossing and phase
  // The counters hold the crossing of the cycle in which they are read, so an
  // accept sampled together with the counter reset still sees the old crossing.
  logic crossing_last;

  assign crossing_last = (phase == 2'd2) || bcr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= '0;
      crossing <= '0;
    end else if (bcr_q) begin
      phase    <= '0;
      crossing <= '0;
    end else if (phase == 2'd2) begin
      phase    <= '0;
      crossing <= (crossing == BCID_BITS'(BCID_LAST)) ? '0 : crossing + 1'b1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // history mark
  // A counter reset that finds the count elsewhere than the end of crossing
  // 3563 renumbers the crossings, so the history starts again from it.
  logic renumber;

  assign renumber = bcr_q && !(phase == 2'd2 && crossing == BCID_BITS'(BCID_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark       <= 1'b0;
      since_mark <= '0;
    end else if (stop_lhc) begin
      mark       <= 1'b0;
      since_mark <= '0;
    end else if (!mark || renumber) begin
      mark       <= bcr_q;
      since_mark <= '0;
    end else if (crossing_last && since_mark != 8'hff) begin
      since_mark <= since_mark + 8'd1;
    end
  end

  // lane state, with its decodes kept in flops beside it
  lane_state_t [LANES-1:0] lane_state;

  // admission
  logic [LANES-1:0][3:0] credit;
  logic [LANES-1:0]      credit_left;
  logic [3:0]            queue_count;
  logic                  admit;
  logic [LANES-1:0]      admit_lanes;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit_left
    assign credit_left[lane] = credit[lane] != 4'd0;
  end

  assign admit       = strobe_q && !stop_lhc && (queue_count != 4'(QUEUE_DEPTH))
                       && ((credit_left | ~lane_joined) == '1);
  assign admit_lanes = lane_joined;

  // event and lost counters
  // Both counters are split after bit 7 to keep the carry short. The upper event
  // count steps at most once in 256 cycles, so its increment comes from a register.
  logic [7:0]  dropped_q;
  logic [23:0] event_upper_next;
  logic        event_carry;
  logic [8:0]  lost_low_sum;
  logic [23:0] lost_upper_next;
  logic        lost_full;
  logic [31:0] event_count_next;
  logic [31:0] lost_count_next;
  logic        lost_enable;
  logic        event_clk;
  logic        lost_clk;

  assign event_carry     = event_count[7:0] == 8'hff;
  assign lost_low_sum    = {1'b0, lost_count[7:0]} + {8'd0, lost_pulse} + {1'b0, dropped_q};
  assign lost_upper_next = lost_count[31:8] + 24'd1;
  assign lost_full       = lost_count[31:8] == 24'hff_ffff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_upper_next <= 24'd1;
      lost_pulse       <= 1'b0;
      dropped_q        <= '0;
    end else begin
      event_upper_next <= event_count[31:8] + 24'd1;
      lost_pulse       <= strobe_q && !admit;
      // frames dropped by a readout reset are accepts not delivered too
      dropped_q        <= derand_dropped_valid ? derand_dropped_count : 8'd0;
    end
  end

  always_comb begin
    event_count_next = event_count;
    if (strobe_q) begin
      event_count_next[7:0] = event_count[7:0] + 8'd1;
      if (event_carry) begin
        event_count_next[31:8] = event_upper_next;
      end
    end
  end

  always_comb begin
    lost_count_next = lost_count;
    if (!lost_low_sum[8]) begin
      lost_count_next[7:0] = lost_low_sum[7:0];
    end else if (lost_full) begin
      lost_count_next = '1;
    end else begin
      lost_count_next = {lost_upper_next, lost_low_sum[7:0]};
    end
  end

  assign lost_enable = lost_pulse || dropped_q != 8'd0;

  hre_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (strobe_q),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  hre_clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (lost_enable),
    .test_enable (scan_en),
    .gated_clk   (lost_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
    end else begin
      event_count <= event_count_next;
    end
  end

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else begin
      lost_count <= lost_count_next;
    end
  end

  // accept queue
  logic [BCID_BITS-1:0] entry_bcid [QUEUE_DEPTH];
  logic [11:0]          entry_number [QUEUE_DEPTH];
  logic [LANES-1:0]     entry_lanes [QUEUE_DEPTH];
  logic [31:0]          entry_coin [QUEUE_DEPTH];
  logic                 entry_coin_invalid [QUEUE_DEPTH];
  logic                 entry_unaligned [QUEUE_DEPTH];
  logic                 entry_ready [QUEUE_DEPTH];
  logic [2:0]           head;
  logic [2:0]           tail;
  logic [LANES-1:0]     clear_head;
  logic [LANES-1:0]     clear_rest;

  assign coin_request      = admit;
  assign coin_request_tag  = tail;
  assign coin_request_bcid = bcid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      queue_count <= '0;
    end else begin
      if (admit) begin
        tail <= tail + 3'd1;
      end
      if (event_pop) begin
        head <= head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, admit} - {3'd0, event_pop};
    end
  end

  // queue entries, one gate an entry
  logic [BCID_BITS-1:0] entry_bcid_next [QUEUE_DEPTH];
  logic [11:0]          entry_number_next [QUEUE_DEPTH];
  logic [LANES-1:0]     entry_lanes_next [QUEUE_DEPTH];
  logic [31:0]          entry_coin_next [QUEUE_DEPTH];
  logic                 entry_coin_invalid_next [QUEUE_DEPTH];
  logic                 entry_unaligned_next [QUEUE_DEPTH];
  logic                 entry_ready_next [QUEUE_DEPTH];
  logic [LANES-1:0]     entry_clear [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_enable;
  logic [QUEUE_DEPTH-1:0] entry_clk;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_clear[entry]             = 3'(entry) == head ? clear_head : clear_rest;
      entry_bcid_next[entry]         = entry_bcid[entry];
      entry_number_next[entry]       = entry_number[entry];
      entry_lanes_next[entry]        = entry_lanes[entry] & ~entry_clear[entry];
      entry_coin_next[entry]         = entry_coin[entry];
      entry_coin_invalid_next[entry] = entry_coin_invalid[entry];
      entry_unaligned_next[entry]    = entry_unaligned[entry];
      entry_ready_next[entry]        = entry_ready[entry];
    end
    if (admit) begin
      entry_bcid_next[tail]      = bcid_q;
      entry_number_next[tail]    = event_count[11:0];
      entry_lanes_next[tail]     = admit_lanes;
      entry_unaligned_next[tail] = !mark;
      entry_ready_next[tail]     = 1'b0;
    end
    if (coin_response) begin
      entry_coin_next[coin_response_tag]         = coin_response_invalid ? '0 : coin_response_data;
      entry_coin_invalid_next[coin_response_tag] = coin_response_invalid;
      entry_ready_next[coin_response_tag]        = 1'b1;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    // the admit, the coincidence response four cycles later, or a lane's release
    assign entry_enable[entry] = (admit && tail == 3'(entry))
                                 || (coin_response && coin_response_tag == 3'(entry))
                                 || (entry_lanes[entry] & entry_clear[entry]) != '0;

    hre_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        entry_bcid[entry]         <= '0;
        entry_number[entry]       <= '0;
        entry_lanes[entry]        <= '0;
        entry_coin[entry]         <= '0;
        entry_coin_invalid[entry] <= 1'b1;
        entry_unaligned[entry]    <= 1'b1;
        entry_ready[entry]        <= 1'b0;
      end else begin
        entry_bcid[entry]         <= entry_bcid_next[entry];
        entry_number[entry]       <= entry_number_next[entry];
        entry_lanes[entry]        <= entry_lanes_next[entry];
        entry_coin[entry]         <= entry_coin_next[entry];
        entry_coin_invalid[entry] <= entry_coin_invalid_next[entry];
        entry_unaligned[entry]    <= entry_unaligned_next[entry];
        entry_ready[entry]        <= entry_ready_next[entry];
      end
    end
  end

  assign event_valid        = (queue_count != 4'd0) && entry_ready[head];
  assign event_bcid         = entry_bcid[head];
  assign event_number       = entry_number[head];
  assign event_lanes        = entry_lanes[head];
  assign event_coin         = entry_coin[head];
  assign event_coin_invalid = entry_coin_invalid[head];
  assign event_unaligned    = entry_unaligned[head];

  // progress of the head event
  logic [LANES-1:0] head_taken;
  logic             head_started;
  logic [3:0]       stop_age;
  logic             stop_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_taken   <= '0;
      head_started <= 1'b0;
      stop_age     <= '0;
    end else begin
      if (event_pop) begin
        head_taken   <= '0;
        head_started <= 1'b0;
      end else begin
        head_taken   <= head_taken | lane_frag_take;
        head_started <= head_started || derand_wr_enable || (lane_frag_take != '0);
      end
      if (!stop_lhc) begin
        stop_age <= '0;
      end else if (!stop_settled) begin
        stop_age <= stop_age + 4'd1;
      end
    end
  end

  // The builder starts no frame while the clk_lhc stop request is high, so once
  // the request has settled a head that has not been started can drop its lanes.
  assign stop_settled = stop_age == 4'(STOP_GUARD);

  // join and leave
  logic [LANES-1:0]      lane_stop;
  logic [LANES-1:0]      head_blocks;
  logic [LANES-1:0]      lane_safe;
  logic [LANES-1:0][3:0] open_age;
  logic [LANES-1:0][1:0] quiet_age;
  lane_state_t [LANES-1:0] lane_next;
  logic [LANES-1:0][BCID_BITS-1:0] lane_acc_bcid_next;
  logic                  acc_bcid_clk;

  always_comb begin
    lane_acc_bcid_next = lane_acc_bcid;
    if (admit) begin
      lane_acc_bcid_next = {LANES{bcid_q}};
    end
  end

  hre_clock_gate u_acc_bcid_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (acc_bcid_clk)
  );

  always_ff @(posedge acc_bcid_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_acc_bcid <= '0;
    end else begin
      lane_acc_bcid <= lane_acc_bcid_next;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_stop[lane]   = stop_lane[lane] || stop_lhc;
    assign clear_rest[lane]  = !lane_joined[lane];
    assign clear_head[lane]  = !lane_joined[lane] && stop_settled && !head_started && !head_taken[lane];
    assign head_blocks[lane] = (queue_count != 4'd0) && entry_lanes[head][lane] && !head_taken[lane];
    assign lane_safe[lane]   = !head_blocks[lane] && !lane_busy[lane] && !lane_frag_take[lane]
                               && !cfg_busy[lane];

    always_comb begin
      lane_next[lane] = lane_state[lane];
      case (lane_state[lane])
        LANE_WAIT: begin
          if (lane_stop[lane]) begin
            lane_next[lane] = LANE_LEAVE;
          end else if (bcr_q && open_age[lane] >= 4'(JOIN_DELAY)) begin
            lane_next[lane] = LANE_JOINED;
          end
        end
        LANE_JOINED: begin
          if (lane_stop[lane]) begin
            lane_next[lane] = LANE_LEAVE;
          end
        end
        LANE_LEAVE: begin
          if (lane_safe[lane] && quiet_age[lane] == 2'(QUIET_CYCLES - 1)) begin
            lane_next[lane] = LANE_OFF;
          end
        end
        default: begin
          if (!lane_stop[lane]) begin
            lane_next[lane] = LANE_WAIT;
          end
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_state[lane]     <= LANE_WAIT;
        lane_run[lane]       <= 1'b1;
        lane_joined[lane]    <= 1'b0;
        lane_access[lane]    <= 1'b1;
        open_age[lane]       <= '0;
        quiet_age[lane]      <= '0;
        credit[lane]         <= 4'(CREDITS);
        lane_acc_valid[lane] <= 1'b0;
        lane_acc_bcr[lane]   <= 1'b0;
        lane_acc_clear[lane] <= 1'b1;
      end else begin
        lane_state[lane]  <= lane_next[lane];
        lane_run[lane]    <= lane_next[lane] != LANE_OFF;
        lane_joined[lane] <= lane_next[lane] == LANE_JOINED;
        lane_access[lane] <= (lane_next[lane] == LANE_WAIT) || (lane_next[lane] == LANE_JOINED);

        if (lane_state[lane] != LANE_WAIT) begin
          open_age[lane] <= '0;
        end else if (open_age[lane] != 4'hf) begin
          open_age[lane] <= open_age[lane] + 4'd1;
        end

        if (lane_state[lane] != LANE_LEAVE || !lane_safe[lane]) begin
          quiet_age[lane] <= '0;
        end else if (quiet_age[lane] != 2'(QUIET_CYCLES - 1)) begin
          quiet_age[lane] <= quiet_age[lane] + 2'd1;
        end

        if (lane_state[lane] == LANE_WAIT && lane_next[lane] == LANE_JOINED) begin
          credit[lane] <= 4'(CREDITS);
        end else if ((admit && admit_lanes[lane]) && !lane_frag_take[lane]) begin
          credit[lane] <= credit[lane] - 4'd1;
        end else if (!(admit && admit_lanes[lane]) && lane_frag_take[lane]
                     && credit[lane] != 4'(CREDITS)) begin
          credit[lane] <= credit[lane] + 4'd1;
        end

        // lane broadcast
        lane_acc_valid[lane] <= admit && admit_lanes[lane];
        lane_acc_bcr[lane]   <= bcr_q;
        lane_acc_clear[lane] <= (lane_next[lane] == LANE_WAIT) || (lane_next[lane] == LANE_OFF);
      end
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
  // verilator lint_off SYNCASYNCNET
  logic [LANES-1:0]      aligned_q;
  logic [LANES-1:0][4:0] joined_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_q  <= '0;
      joined_age <= '0;
    end else begin
      aligned_q <= lane_stat_aligned;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_joined[lane]) begin
          joined_age[lane] <= '0;
        end else if (joined_age[lane] != 5'h1f) begin
          joined_age[lane] <= joined_age[lane] + 5'd1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(event_pop && !event_valid))
    else $error("event pop without an event");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(admit && queue_count == 4'(QUEUE_DEPTH)))
    else $error("accept queue overflow");

  // gated banks hold whenever their gate is closed
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !strobe_q |-> event_count_next == event_count)
    else $error("event count changed with its gate closed");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !lost_enable |-> lost_count_next == lost_count)
    else $error("lost count changed with its gate closed");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !admit |-> lane_acc_bcid_next == lane_acc_bcid)
    else $error("lane accept crossings changed with their gate closed");

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                     !entry_enable[entry]
                     |-> entry_bcid_next[entry] == entry_bcid[entry]
                         && entry_number_next[entry] == entry_number[entry]
                         && entry_lanes_next[entry] == entry_lanes[entry]
                         && entry_coin_next[entry] == entry_coin[entry]
                         && entry_coin_invalid_next[entry] == entry_coin_invalid[entry]
                         && entry_unaligned_next[entry] == entry_unaligned[entry]
                         && entry_ready_next[entry] == entry_ready[entry])
      else $error("accept queue entry %0d changed with its gate closed", entry);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                     !(lane_frag_take[lane] && !(event_valid && event_lanes[lane])))
      else $error("fragment take of lane %0d outside the head event", lane);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                     !(lane_joined[lane] && joined_age[lane] > 5'd8 && !aligned_q[lane]))
      else $error("lane %0d joined without its history mark", lane);
  end
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
