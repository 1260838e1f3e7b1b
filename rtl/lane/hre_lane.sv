module hre_lane
  import hre_pkg::*;
(
  input  logic                  clk_lhc,
  input  logic                  rst_lhc_n,
  input  logic [STRIPS-1:0]     strip,
  input  logic                  acc_valid,
  input  logic [BCID_BITS-1:0]  acc_bcid,
  input  logic                  acc_bcr,
  input  logic                  acc_clear,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic                  cfg_error,
  output logic [31:0]           cfg_rdata,
  output logic                  frag_ready,
  output logic [4:0]            frag_count,
  output logic [2:0]            frag_flags,
  input  logic                  frag_take,
  output logic                  frag_valid,
  output logic [31:0]           frag_data,
  output logic                  stat_aligned,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  // port registers
  logic                 acc_valid_q;
  logic [BCID_BITS-1:0] acc_bcid_q;
  logic                 acc_bcr_q;
  logic                 acc_clear_q;
  logic                 cfg_req_q;
  logic                 cfg_write_q;
  logic [7:0]           cfg_addr_q;
  logic [31:0]          cfg_wdata_q;
  logic                 frag_take_q;

  always_ff @(posedge clk_lhc or negedge rst_lhc_n) begin
    if (!rst_lhc_n) begin
      acc_valid_q <= 1'b0;
      acc_bcid_q  <= '0;
      acc_bcr_q   <= 1'b0;
      acc_clear_q <= 1'b0;
      cfg_req_q   <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q  <= '0;
      cfg_wdata_q <= '0;
      frag_take_q <= 1'b0;
    end else begin
      acc_valid_q <= acc_valid;
      acc_bcid_q  <= acc_bcid;
      acc_bcr_q   <= acc_bcr;
      acc_clear_q <= acc_clear;
      cfg_req_q   <= cfg_req;
      cfg_write_q <= cfg_write;
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      frag_take_q <= frag_take;
    end
  end

  // chains are stitched after placement
  logic unused_scan;
  assign unused_scan = ^{scan_mode, scan_in};
  assign scan_out    = '0;

  // sampling
  logic [STRIPS-1:0]    bin_even;
  logic [STRIPS-1:0]    bin_odd;
  logic [BCID_BITS-1:0] sample_crossing;
  logic [1:0]           sample_phase;
  logic [5:3]           line_start;

  lane_sampler u_sampler (
    .clk        (clk_lhc),
    .rst_n      (rst_lhc_n),
    .strip      (strip),
    .bcr        (acc_bcr_q),
    .bin_even   (bin_even),
    .bin_odd    (bin_odd),
    .crossing   (sample_crossing),
    .phase      (sample_phase),
    .line_start (line_start)
  );

  // registers
  logic [STRIPS-1:0]       mask;
  logic [3:0]              dead_time;
  logic [3:0]              window_offset;
  logic [2:0]              window_last;
  logic                    overflow_crossing;
  logic                    incomplete_closed;
  logic [STRIPS-1:0][15:0] rate;
  logic [STRIPS-1:0]       rate_clear;

  lane_regs u_regs (
    .clk               (clk_lhc),
    .rst_n             (rst_lhc_n),
    .cfg_req           (cfg_req_q),
    .cfg_write         (cfg_write_q),
    .cfg_addr          (cfg_addr_q),
    .cfg_wdata         (cfg_wdata_q),
    .cfg_ack           (cfg_ack),
    .cfg_error         (cfg_error),
    .cfg_rdata         (cfg_rdata),
    .mask              (mask),
    .dead_time         (dead_time),
    .window_offset     (window_offset),
    .window_last       (window_last),
    .aligned           (stat_aligned),
    .overflow_crossing (overflow_crossing),
    .incomplete_closed (incomplete_closed),
    .rate              (rate),
    .rate_clear        (rate_clear),
    .scan_en           (scan_en)
  );

  // per-strip hit logic
  logic [STRIPS-1:0][2:0] hit;
  logic [STRIPS-1:0][2:0] hit_odd;
  logic [STRIPS-1:0][8:0] hit_width;

  for (genvar s = 0; s < STRIPS; s++) begin : g_strip
    lane_strip u_strip (
      .clk        (clk_lhc),
      .rst_n      (rst_lhc_n),
      .bin_even   (bin_even[s]),
      .bin_odd    (bin_odd[s]),
      .mask       (mask[s]),
      .dead_time  (dead_time),
      .rate_clear (rate_clear[s]),
      .scan_en    (scan_en),
      .hit        (hit[s]),
      .hit_odd    (hit_odd[s]),
      .hit_width  (hit_width[s]),
      .rate       (rate[s])
    );
  end

  // three hits a crossing
  record_t record;

  lane_selector u_selector (
    .clk               (clk_lhc),
    .rst_n             (rst_lhc_n),
    .scan_en           (scan_en),
    .line_start        (line_start),
    .hit               (hit),
    .hit_odd           (hit_odd),
    .hit_width         (hit_width),
    .record            (record),
    .overflow_crossing (overflow_crossing)
  );

  // latency ring
  record_t stream;
  logic    stream_request;

  lane_ring u_ring (
    .clk             (clk_lhc),
    .rst_n           (rst_lhc_n),
    .bcr             (acc_bcr_q),
    .record          (record),
    .sample_crossing (sample_crossing),
    .sample_phase    (sample_phase),
    .stream_request  (stream_request),
    .stream          (stream)
  );

  // windows and fragments
  logic       store_write;
  logic [7:0] store_addr;
  record_t    store_data;
  logic [7:0] read_start;
  logic [4:0] read_count;
  logic       read_busy;

  lane_window u_window (
    .clk             (clk_lhc),
    .rst_n           (rst_lhc_n),
    .acc_valid       (acc_valid_q),
    .acc_bcid        (acc_bcid_q),
    .acc_bcr         (acc_bcr_q),
    .acc_clear       (acc_clear_q),
    .window_offset   (window_offset),
    .window_last     (window_last),
    .sample_crossing (sample_crossing),
    .sample_phase    (sample_phase),
    .stream          (stream),
    .stream_request  (stream_request),
    .frag_take       (frag_take_q),
    .read_busy       (read_busy),
    .store_write     (store_write),
    .store_addr      (store_addr),
    .store_data      (store_data),
    .read_start      (read_start),
    .read_count      (read_count),
    .frag_ready      (frag_ready),
    .frag_count      (frag_count),
    .frag_flags      (frag_flags),
    .aligned           (stat_aligned),
    .incomplete_closed (incomplete_closed),
    .scan_en           (scan_en)
  );

  lane_buffer u_buffer (
    .clk         (clk_lhc),
    .rst_n       (rst_lhc_n),
    .scan_en     (scan_en),
    .clear       (acc_clear_q),
    .store_write (store_write),
    .store_addr  (store_addr),
    .store_data  (store_data),
    .take        (frag_take_q),
    .read_start  (read_start),
    .read_count  (read_count),
    .read_busy   (read_busy),
    .frag_valid  (frag_valid),
    .frag_data   (frag_data)
  );

`ifndef SYNTHESIS
  // checks start once a reset has been seen, since the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk_lhc) begin
    if (!rst_lhc_n) begin
      reset_seen <= 1'b1;
    end
  end
  // every stream slot that a window compares was read from the ring
  logic stage_read;

  always @(posedge clk_lhc or negedge rst_lhc_n) begin
    if (!rst_lhc_n) begin
      stage_read <= 1'b0;
    end else begin
      stage_read <= u_ring.data_read;
    end
  end

  assert property (@(posedge clk_lhc) disable iff (!rst_lhc_n || !reset_seen)
    u_window.stage_enable && |(u_window.stage_open | u_window.stage_pending) |-> stage_read)
    else $error("the window selector compared a stream slot that was not read");
`endif

endmodule
