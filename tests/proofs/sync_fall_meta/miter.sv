module sync_fall_meta_miter;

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

  // strip level, free in every half cycle
  (* anyseq *) reg strip;
  wire original_rise;
  wire original_fall;
  wire mutant_rise;
  wire mutant_fall;

  hre_dual_edge_sync u_original (
    .clk    (lane_clk[0]),
    .rst_n  (lane_rst_n[0]),
    .d      (strip),
    .rise_q (original_rise),
    .fall_q (original_fall)
  );

  `MUTANT u_mutant (
    .clk    (lane_clk[0]),
    .rst_n  (lane_rst_n[0]),
    .d      (strip),
    .rise_q (mutant_rise),
    .fall_q (mutant_fall)
  );

  always @* begin
    assert (mutant_rise == original_rise && mutant_fall == original_fall);
  end

endmodule
