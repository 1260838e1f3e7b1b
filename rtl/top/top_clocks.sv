module top_clocks
  import hre_pkg::*;
(
  input  logic             clk_lhc,
  input  logic             clk_ro,
  input  logic             clk_scan,
  input  logic             scan_mode,
  input  logic             rst_lhc_n,
  input  logic             rst_cfg_n,
  input  logic             rst_ro_n,
  input  logic             stop_lhc_req,
  input  logic [LANES-1:0] stop_lane_req,
  input  logic             stop_ro_req,
  input  logic [LANES-1:0] lane_run,

  output logic             lhc_clk,
  output logic             cfg_clk,
  output logic             ro_clk,
  output logic [LANES-1:0] lane_clk,
  output logic             lhc_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic             cfg_rst_n,
  output logic             cfg_lhc_rst_n,
  output logic             ro_rst_n,
  output logic             stop_lhc,
  output logic [LANES-1:0] stop_lane,
  output logic             stop_ro
);

  // clock roots
  hre_clock_mux u_lhc_mux (
    .functional_clk (clk_lhc),
    .scan_clk       (clk_scan),
    .scan_mode      (scan_mode),
    .clk            (lhc_clk)
  );

  hre_clock_mux u_ro_mux (
    .functional_clk (clk_ro),
    .scan_clk       (clk_scan),
    .scan_mode      (scan_mode),
    .clk            (ro_clk)
  );

  // every internal reset is held off in test mode so that shift is not disturbed
  logic lhc_reset_in_n;
  logic cfg_reset_in_n;
  logic ro_reset_in_n;
  logic divider_reset_in_n;

  assign lhc_reset_in_n     = rst_lhc_n | scan_mode;
  assign cfg_reset_in_n     = rst_cfg_n | scan_mode;
  assign ro_reset_in_n      = rst_ro_n | scan_mode;
  assign divider_reset_in_n = rst_lhc_n | rst_cfg_n | scan_mode;

  // cfg divider
  // The divider stops only while both resets are low, and both its stop and its
  // restart are retimed to clk_lhc, so that no reset cuts a clk_cfg pulse.
  logic divider_rst_n;
  logic divider_release_n;
  logic divider_run;
  logic divider_q;

  hre_reset_sync #(.STAGES(2)) u_divider_reset (
    .clk        (lhc_clk),
    .rst_n      (divider_reset_in_n),
    .rst_sync_n (divider_rst_n)
  );

  // the synchronizer's own flops shift in test mode, so its output is held off there too
  assign divider_release_n = divider_rst_n | scan_mode;

  // The synchronizer's output falls at once when the resets are asserted, so
  // one more stage gives the stop a whole cycle to settle before the divider
  // sees it. A high phase then ends on its edge and the divider stays low.
  always_ff @(posedge lhc_clk) begin
    divider_run <= divider_release_n;
    divider_q   <= ~divider_q & divider_run;
  end

  hre_clock_mux u_cfg_mux (
    .functional_clk (divider_q),
    .scan_clk       (clk_scan),
    .scan_mode      (scan_mode),
    .clk            (cfg_clk)
  );

  // lhc reset release
  logic             lhc_sync_n;
  logic             top_release_q;
  logic [LANES-1:0] lane_release_q;

  hre_reset_sync #(.STAGES(2)) u_lhc_reset (
    .clk        (lhc_clk),
    .rst_n      (lhc_reset_in_n),
    .rst_sync_n (lhc_sync_n)
  );

  always_ff @(posedge lhc_clk or negedge lhc_reset_in_n) begin
    if (!lhc_reset_in_n) begin
      top_release_q  <= 1'b0;
      lane_release_q <= '0;
    end else begin
      top_release_q  <= lhc_sync_n;
      lane_release_q <= {LANES{lhc_sync_n}};
    end
  end

  assign lhc_rst_n  = top_release_q | scan_mode;
  assign lane_rst_n = lane_release_q | {LANES{scan_mode}};

  // cfg and ro resets
  logic cfg_sync_n;
  logic ro_sync_n;

  hre_reset_sync #(.STAGES(2)) u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_reset_in_n),
    .rst_sync_n (cfg_sync_n)
  );

  hre_reset_sync #(.STAGES(2)) u_ro_reset (
    .clk        (ro_clk),
    .rst_n      (ro_reset_in_n),
    .rst_sync_n (ro_sync_n)
  );

  assign cfg_rst_n = cfg_sync_n | scan_mode;

  // cfg side's view of the lhc side, cleared at once by either reset
  logic cfg_lhc_reset_in_n;
  logic cfg_lhc_sync_n;

  assign cfg_lhc_reset_in_n = lhc_reset_in_n & cfg_reset_in_n;

  hre_reset_sync #(.STAGES(2)) u_axi_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_lhc_reset_in_n),
    .rst_sync_n (cfg_lhc_sync_n)
  );

  assign cfg_lhc_rst_n = cfg_lhc_sync_n | scan_mode;
  assign ro_rst_n  = ro_sync_n | scan_mode;

  // lane clock gates, open while the lane is in reset
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hre_clock_gate u_gate (
      .clk         (lhc_clk),
      .enable      (lane_run[lane] | ~lane_rst_n[lane]),
      .test_enable (scan_mode),
      .gated_clk   (lane_clk[lane])
    );

    hre_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_stop_lane (
      .clk   (lhc_clk),
      .rst_n (lhc_rst_n),
      .d     (stop_lane_req[lane]),
      .q     (stop_lane[lane])
    );
  end

  // stop requests
  hre_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_stop_lhc (
    .clk   (lhc_clk),
    .rst_n (lhc_rst_n),
    .d     (stop_lhc_req),
    .q     (stop_lhc)
  );

  hre_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_stop_ro (
    .clk   (ro_clk),
    .rst_n (ro_rst_n),
    .d     (stop_ro_req),
    .q     (stop_ro)
  );

endmodule
