module window_absent_miter;

  // clk_lhc, one edge a step
  reg clk_lhc = 1'b0;

  always @($global_clock) begin
    clk_lhc <= !clk_lhc;
  end

  // rst_lhc_n low for at least 16 rising edges of clk_lhc, then released for good
  (* anyseq *) reg rst_lhc_n;
  reg [4:0] reset_edges = 5'd0;
  reg released = 1'b0;

  always @(posedge clk_lhc) begin
    if (reset_edges != 5'd16) begin
      reset_edges <= reset_edges + 5'd1;
    end
  end

  always @($global_clock) begin
    released <= released || rst_lhc_n;
  end

  always @* begin
    if (reset_edges != 5'd16 || released) begin
      assume (rst_lhc_n == released);
    end
  end

  // the lane's clock and reset as the top makes them
  (* anyseq *) reg [3:0] lane_run;
  wire [3:0] lane_clk;
  wire [3:0] lane_rst_n;

  top_clocks u_clocks (
    .clk_lhc       (clk_lhc),
    .clk_ro        (1'b0),
    .clk_scan      (1'b0),
    .scan_mode     (1'b0),
    .rst_lhc_n     (rst_lhc_n),
    .rst_cfg_n     (1'b1),
    .rst_ro_n      (1'b1),
    .stop_lhc_req  (1'b0),
    .stop_lane_req (4'd0),
    .stop_ro_req   (1'b0),
    .lane_run      (lane_run),
    .lhc_clk       (),
    .cfg_clk       (),
    .ro_clk        (),
    .lane_clk      (lane_clk),
    .lhc_rst_n     (),
    .lane_rst_n    (lane_rst_n),
    .cfg_rst_n     (),
    .ro_rst_n      (),
    .stop_lhc      (),
    .stop_lane     (),
    .stop_ro       ()
  );

  wire clk = lane_clk[0];
  wire rst_n = lane_rst_n[0];

  // every input free, and shared
  (* anyseq *) reg        acc_valid;
  (* anyseq *) reg [11:0] acc_bcid;
  (* anyseq *) reg        acc_bcr;
  (* anyseq *) reg        acc_clear;
  (* anyseq *) reg [3:0]  window_offset;
  (* anyseq *) reg [2:0]  window_last;
  (* anyseq *) reg [11:0] sample_crossing;
  (* anyseq *) reg [1:0]  sample_phase;
  (* anyseq *) reg [31:0] stream;
  (* anyseq *) reg        frag_take;
  (* anyseq *) reg        read_busy;

  wire        original_request, mutant_request;
  wire        original_write, mutant_write;
  wire [7:0]  original_addr, mutant_addr;
  wire [31:0] original_data, mutant_data;
  wire [7:0]  original_start, mutant_start;
  wire [4:0]  original_count, mutant_count;
  wire        original_ready, mutant_ready;
  wire [4:0]  original_frag_count, mutant_frag_count;
  wire [2:0]  original_flags, mutant_flags;
  wire        original_aligned, mutant_aligned;

  lane_window u_original (
    .clk (clk), .rst_n (rst_n),
    .acc_valid (acc_valid), .acc_bcid (acc_bcid), .acc_bcr (acc_bcr), .acc_clear (acc_clear),
    .window_offset (window_offset), .window_last (window_last),
    .sample_crossing (sample_crossing), .sample_phase (sample_phase),
    .stream (stream), .stream_request (original_request),
    .frag_take (frag_take), .read_busy (read_busy),
    .store_write (original_write), .store_addr (original_addr), .store_data (original_data),
    .read_start (original_start), .read_count (original_count),
    .frag_ready (original_ready), .frag_count (original_frag_count), .frag_flags (original_flags),
    .aligned (original_aligned), .scan_en (1'b0)
  );

  `MUTANT u_mutant (
    .clk (clk), .rst_n (rst_n),
    .acc_valid (acc_valid), .acc_bcid (acc_bcid), .acc_bcr (acc_bcr), .acc_clear (acc_clear),
    .window_offset (window_offset), .window_last (window_last),
    .sample_crossing (sample_crossing), .sample_phase (sample_phase),
    .stream (stream), .stream_request (mutant_request),
    .frag_take (frag_take), .read_busy (read_busy),
    .store_write (mutant_write), .store_addr (mutant_addr), .store_data (mutant_data),
    .read_start (mutant_start), .read_count (mutant_count),
    .frag_ready (mutant_ready), .frag_count (mutant_frag_count), .frag_flags (mutant_flags),
    .aligned (mutant_aligned), .scan_en (1'b0)
  );

  // The top's builder takes a lane's flags one cycle after the cycle whose
  // frag_ready it found high, so the flags count there and with frag_ready.
  reg ready_before = 1'b0;

  always @(posedge clk) begin
    ready_before <= original_ready;
  end

  always @* begin
    assert ({mutant_request, mutant_write, mutant_addr, mutant_data, mutant_start, mutant_count,
             mutant_ready, mutant_frag_count, mutant_aligned}
         == {original_request, original_write, original_addr, original_data, original_start, original_count,
             original_ready, original_frag_count, original_aligned});
`ifdef EVERY_CYCLE
    assert (mutant_flags == original_flags);
`else
    if (original_ready || ready_before) begin
      assert (mutant_flags == original_flags);
    end
`endif
  end

endmodule
