module top_derand (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_enable,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        commit,
  input  logic [6:0]  commit_words,
  output logic [9:0]  wr_ptr,
  output logic [10:0] wr_free,
  output logic        wr_ready,
  output logic        dropped_valid,
  output logic [7:0]  dropped_count,
  output logic        running,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_enable,
  input  logic        frame_start,
  input  logic        frame_done,
  input  logic        in_frame,
  output logic        frame_avail,
  output logic [31:0] rd_data
);

  localparam int PTR_BITS = $clog2(hre_pkg::DERAND_WORDS) + 1;
  // a frame holds at least its header and trailer
  localparam int FRAME_BITS = $clog2(hre_pkg::DERAND_WORDS / 2) + 1;
  // a synchronizer shows its reset value for up to four cycles after a reset
  localparam int SETTLE = 5;
  // the finished-frame count's step, its crossing and decode after a read-side
  // reset, with a cycle to spare
  localparam int FLUSH_SETTLE = 7;

  function automatic logic [PTR_BITS-1:0] to_gray(logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // crossing sources, all flops
  logic                  wr_req;
  logic                  wr_flush;
  logic [FRAME_BITS-1:0] commit_gray;
  logic                  rd_armed;
  logic                  rd_live;
  logic [PTR_BITS-1:0]   rd_ptr_gray;
  logic [FRAME_BITS-1:0] done_gray;

  // write side view of the read side
  logic                  rd_armed_sync;
  logic                  rd_live_sync;
  logic [PTR_BITS-1:0]   rd_ptr_gray_sync;
  logic [FRAME_BITS-1:0] done_gray_sync;

  hre_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_sync_rd_armed (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_armed),
    .q     (rd_armed_sync)
  );

  hre_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_sync_rd_live (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_live),
    .q     (rd_live_sync)
  );

  hre_gray_sync #(.WIDTH(PTR_BITS), .STAGES(3)) u_sync_rd_ptr (
    .clk       (wr_clk),
    .rst_n     (wr_rst_n),
    .gray      (rd_ptr_gray),
    .gray_sync (rd_ptr_gray_sync)
  );

  hre_gray_sync #(.WIDTH(FRAME_BITS), .STAGES(3)) u_sync_done (
    .clk       (wr_clk),
    .rst_n     (wr_rst_n),
    .gray      (done_gray),
    .gray_sync (done_gray_sync)
  );

  // read side view of the write side
  logic                  wr_req_sync;
  logic [FRAME_BITS-1:0] commit_gray_sync;

  hre_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_sync_wr_req (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_req),
    .q     (wr_req_sync)
  );

  // the write side counting the frames that a read-side reset discarded
  logic wr_flush_sync;

  hre_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_sync_wr_flush (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_flush),
    .q     (wr_flush_sync)
  );

  hre_gray_sync #(.WIDTH(FRAME_BITS), .STAGES(3)) u_sync_commit (
    .clk       (rd_clk),
    .rst_n     (rd_rst_n),
    .gray      (commit_gray),
    .gray_sync (commit_gray_sync)
  );

  // write side
  typedef enum logic [1:0] {
    W_WAIT,
    W_LIVE,
    W_FLUSH
  } wr_state_t;

  wr_state_t             wr_state;
  logic [PTR_BITS-1:0]   wr_ptr_q;
  logic [FRAME_BITS-1:0] commit_count;
  logic [FRAME_BITS-1:0] done_held;
  logic [FRAME_BITS-1:0] flush_commits;
  logic [FRAME_BITS-1:0] flush_lost;
  logic [2:0]            wr_settle;
  logic                  frame_open;
  logic [10:0]           free_q;

  logic [PTR_BITS-1:0]   rd_ptr_seen;
  logic [FRAME_BITS-1:0] done_seen;
  logic                  rd_cleared_seen;
  logic                  live_commit;
  logic [PTR_BITS-1:0]   wr_ptr_next;
  logic [FRAME_BITS-1:0] commit_count_next;
  logic [PTR_BITS-1:0]   used_next;

  // decoded a cycle late to keep the gray decode off the free count path
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_ptr_seen <= '0;
      done_seen   <= '0;
    end else begin
      rd_ptr_seen <= from_gray(rd_ptr_gray_sync);
      done_seen   <= FRAME_BITS'(from_gray(PTR_BITS'(done_gray_sync)));
    end
  end
  assign rd_cleared_seen = rd_armed_sync && !rd_live_sync
                           && rd_ptr_gray_sync == '0 && done_gray_sync == '0;

  assign live_commit = commit && wr_state == W_LIVE;
  assign wr_ptr_next = live_commit ? wr_ptr_q + PTR_BITS'(commit_words) : wr_ptr_q;
  assign commit_count_next = commit_count + FRAME_BITS'(live_commit);
  assign used_next = wr_ptr_next - rd_ptr_seen;
  assign flush_lost = flush_commits - done_held;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_state      <= W_WAIT;
      wr_req        <= 1'b0;
      wr_flush      <= 1'b0;
      wr_ptr_q      <= '0;
      commit_count  <= '0;
      commit_gray   <= '0;
      done_held     <= '0;
      flush_commits <= '0;
      wr_settle     <= '0;
      frame_open    <= 1'b0;
      free_q        <= '0;
      dropped_valid <= 1'b0;
      dropped_count <= '0;
    end else begin
      dropped_valid <= 1'b0;
      frame_open <= (frame_open || wr_enable) && !commit;

      wr_ptr_q <= wr_ptr_next;
      commit_count <= commit_count_next;
      commit_gray <= commit_count_next ^ (commit_count_next >> 1);

      if (wr_state == W_LIVE && rd_armed_sync) begin
        free_q <= 11'(hre_pkg::DERAND_WORDS) - 11'(used_next);
      end else begin
        free_q <= '0;
      end

      unique case (wr_state)
        W_WAIT: begin
          // the read side has cleared and has seen our count at zero
          if (!rd_cleared_seen) begin
            wr_settle <= '0;
          end else if (wr_settle != 3'(SETTLE)) begin
            wr_settle <= wr_settle + 3'd1;
          end else begin
            wr_state <= W_LIVE;
            wr_req   <= 1'b1;
          end
        end

        W_LIVE: begin
          if (!rd_armed_sync) begin
            // the read side was reset
            wr_state      <= W_FLUSH;
            wr_req        <= 1'b0;
            wr_flush      <= 1'b1;
            wr_settle     <= '0;
            flush_commits <= commit_count_next;
          end
        end

        W_FLUSH: begin
          // The read side keeps its count of finished frames through its
          // reset, until it sees this side leave (wr_flush low), so the count
          // of frames sent whole is taken once its crossing has settled.
          done_held <= done_seen;
          if (wr_settle != 3'(FLUSH_SETTLE)) begin
            wr_settle <= wr_settle + 3'd1;
          end
          if (commit) begin
            flush_commits <= flush_commits + FRAME_BITS'(1);
          end

          // a start granted in the last live cycle shows its first write now
          if (wr_settle == 3'(FLUSH_SETTLE) && !frame_open && !wr_enable && !commit) begin
            wr_state      <= W_WAIT;
            wr_flush      <= 1'b0;
            wr_settle     <= '0;
            wr_ptr_q      <= '0;
            commit_count  <= '0;
            commit_gray   <= '0;
            done_held     <= '0;
            dropped_valid <= flush_lost != '0;
            dropped_count <= flush_lost > FRAME_BITS'(255) ? 8'hFF : flush_lost[7:0];
          end
        end

        default: begin
          wr_state <= W_WAIT;
          wr_req   <= 1'b0;
          wr_flush <= 1'b0;
        end
      endcase
    end
  end

  assign wr_ptr = wr_ptr_q[9:0];
  assign wr_free = free_q;
  assign wr_ready = wr_state == W_LIVE;
  assign running = wr_state == W_LIVE;

  // read side
  logic [PTR_BITS-1:0]   rd_ptr;
  logic [FRAME_BITS-1:0] started;
  logic [FRAME_BITS-1:0] done;
  logic [2:0]            rd_settle;
  logic                  avail_q;
  logic                  rd_fetch;
  logic                  macro_select;
  logic [31:0]           macro_data [2];
  logic [31:0]           rd_data_q;

  logic [FRAME_BITS-1:0] commit_seen;
  logic [FRAME_BITS-1:0] started_next;
  logic [FRAME_BITS-1:0] done_next;
  logic [PTR_BITS-1:0]   rd_ptr_next;
  logic                  rd_running;

  assign commit_seen = FRAME_BITS'(from_gray(PTR_BITS'(commit_gray_sync)));
  assign rd_running = rd_armed && rd_live;

  assign rd_fetch = rd_enable && rd_live;
  assign rd_ptr_next = rd_ptr + PTR_BITS'(rd_fetch);
  assign started_next = started + FRAME_BITS'(frame_start && rd_live);

  // {rd_armed, rd_live}: 00 wait, 10 idle, 11 live, 01 drain; one bit moves per step
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_armed    <= 1'b0;
      rd_live     <= 1'b0;
      rd_ptr      <= '0;
      rd_ptr_gray <= '0;
      started     <= '0;
      rd_settle   <= '0;
      avail_q     <= 1'b0;
    end else begin
      rd_ptr <= rd_ptr_next;
      rd_ptr_gray <= to_gray(rd_ptr_next);
      started <= started_next;
      avail_q <= rd_running && wr_req_sync && commit_seen != started_next;

      unique case ({rd_armed, rd_live})
        2'b00: begin
          // the write side has dropped its request, cleared its count and
          // taken the count of discarded frames
          if (wr_req_sync || wr_flush_sync || commit_gray_sync != '0) begin
            rd_settle <= '0;
          end else if (rd_settle != 3'(SETTLE)) begin
            rd_settle <= rd_settle + 3'd1;
          end else begin
            rd_armed <= 1'b1;
          end
        end

        2'b10: begin
          if (wr_req_sync) begin
            rd_live <= 1'b1;
          end
        end

        2'b11: begin
          if (!wr_req_sync) begin
            rd_armed <= 1'b0;
          end
        end

        default: begin
          // the frame in progress is committed and whole, so it is sent out
          if (!in_frame && !frame_start) begin
            rd_live     <= 1'b0;
            rd_settle   <= '0;
            rd_ptr      <= '0;
            rd_ptr_gray <= '0;
            started     <= '0;
          end
        end
      endcase
    end
  end

  // count of finished frames
  // rst_ro_n leaves it as it is, so that the write side reads every frame
  // sent whole before the reset. It is cleared once the write side has left
  // (a drain that ends, or the wait before arming), before the read side
  // arms again. It steps from a flop of its own, since a reset that lands on
  // the edge of a frame's last word may catch that step half taken, and one
  // bit settles where a carry through the count would not.
  logic done_clear;
  logic done_step;

  assign done_clear = ({rd_armed, rd_live} == 2'b01 && !in_frame && !frame_start)
                      || ({rd_armed, rd_live} == 2'b00 && rd_settle == 3'(SETTLE - 1)
                          && !wr_req_sync && !wr_flush_sync && commit_gray_sync == '0);
  assign done_next  = done + FRAME_BITS'(done_step);

  always_ff @(posedge rd_clk) begin
    done_step <= frame_done && rd_live && !done_clear;
    if (done_clear) begin
      done      <= '0;
      done_gray <= '0;
    end else begin
      done      <= done_next;
      done_gray <= done_next ^ (done_next >> 1);
    end
  end

  assign frame_avail = avail_q && rd_running;

  // memory, two macros as one ring
  for (genvar k = 0; k < 2; k++) begin : g_macro
    hre_sram_2p_512x32 u_sram (
      .write_clk    (wr_clk),
      .write_enable (wr_enable && wr_addr[9] == 1'(k)),
      .write_addr   (wr_addr[8:0]),
      .write_data   (wr_data),
      .read_clk     (rd_clk),
      .read_enable  (rd_fetch && rd_ptr[9] == 1'(k)),
      .read_addr    (rd_ptr[8:0]),
      .read_data    (macro_data[k])
    );
  end

  // read data straight into a flop
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      macro_select <= 1'b0;
    end else if (rd_fetch) begin
      macro_select <= rd_ptr[9];
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_data_q <= '0;
    end else begin
      rd_data_q <= macro_data[macro_select];
    end
  end

  assign rd_data = rd_data_q;

  // crossing checks
  // verilator lint_off SYNCASYNCNET
  a_commit_gray : assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    $countones(commit_gray ^ $past(commit_gray)) <= 1
    || (commit_gray == '0 && !wr_req && !$past(wr_req)));

  a_rd_ptr_gray : assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    $countones(rd_ptr_gray ^ $past(rd_ptr_gray)) <= 1
    || (rd_ptr_gray == '0 && !rd_armed && !$past(rd_armed)));

  a_done_gray : assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    $countones(done_gray ^ $past(done_gray)) <= 1
    || (done_gray == '0 && !rd_armed && !$past(rd_armed)));

  a_rd_state_step : assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    $countones({rd_armed, rd_live} ^ $past({rd_armed, rd_live})) <= 1);

  // builder contract: commits and first writes only after a granted start
  a_commit_granted : assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    commit |-> frame_open);

  a_first_write : assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    wr_enable && !frame_open |-> $past(wr_ready));

  // every commit is either live or counted lost
  a_commit_counted : assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    commit |-> wr_state != W_WAIT);
  // verilator lint_on SYNCASYNCNET

endmodule
