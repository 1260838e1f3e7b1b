`ifndef RESET_EDGES
`define RESET_EDGES 16
`endif

module selector_map_miter;

  // clk_lhc, one edge a step
  reg clk_lhc = 1'b0;
  reg [7:0] steps = 8'd0;

  always @($global_clock) begin
    clk_lhc <= !clk_lhc;
    if (steps != 8'd255) begin
      steps <= steps + 8'd1;
    end
  end

  (* anyseq *) reg         bcr;
  (* anyseq *) reg [47:0]  strip;
  (* anyseq *) reg [143:0] hit;
  (* anyseq *) reg [143:0] hit_odd;
  (* anyseq *) reg [431:0] hit_width;
  wire [2:0]   line_start;
  wire [31:0]  original_record;
  wire [31:0]  mutant_record;
  wire         original_overflow;
  wire         mutant_overflow;
  wire         state_equal;

`ifdef SETTLE
  // rst_lhc_n low for exactly RESET_EDGES rising edges of clk_lhc, then released for good
  (* anyseq *) reg rst_lhc_n;
  reg [4:0] pin_edges = 5'd0;
  reg released = 1'b0;

  always @(posedge clk_lhc) begin
    if (pin_edges != 5'd31) begin
      pin_edges <= pin_edges + 5'd1;
    end
  end

  always @($global_clock) begin
    released <= released || rst_lhc_n;
  end

  always @* begin
    if (pin_edges < `RESET_EDGES) begin
      assume (!rst_lhc_n);
    end
    if (pin_edges > `RESET_EDGES || released) begin
      assume (rst_lhc_n);
    end
  end

  // the lane's clock and reset as the top makes them, the lane's gate held open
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
    .lane_run      (4'hF),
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

  // lane cycles since the lane left reset
  reg [3:0] since_release = 4'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_release <= 4'd0;
    end else if (since_release != 4'd15) begin
      since_release <= since_release + 4'd1;
    end
  end

  // the sampler makes the crossing starts from free counter resets
  lane_sampler u_sampler (
    .clk        (clk),
    .rst_n      (rst_n),
    .strip      (strip),
    .bcr        (bcr),
    .bin_even   (),
    .bin_odd    (),
    .crossing   (),
    .phase      (),
    .line_start (line_start)
  );
`else
  // out of reset, from any state that both selectors share
  (* anyseq *) reg [2:0] free_line_start;
  wire clk = clk_lhc;
  wire rst_n = 1'b1;
  assign line_start = free_line_start;
`endif

  selector_pair u_pair (
    .clk               (clk),
    .rst_n             (rst_n),
    .line_start        (line_start),
    .hit               (hit),
    .hit_odd           (hit_odd),
    .hit_width         (hit_width),
    .original_record   (original_record),
    .mutant_record     (mutant_record),
    .original_overflow (original_overflow),
    .mutant_overflow   (mutant_overflow),
    .state_equal       (state_equal)
  );

`ifdef SETTLE
  // Seven lane cycles after the release every register of the two selectors agrees, and until then only the
  // records may differ. The depth of the run reaches that cycle on every path.
  always @* begin
    if (since_release <= 4'd`RECORDS_EQUAL) begin
      assert (mutant_overflow == original_overflow);
    end
    if (since_release == 4'd`RECORDS_EQUAL) begin
      assert (state_equal);
    end
    if (steps == 8'd`HORIZON) begin
      assert (since_release >= 4'd`RECORDS_EQUAL);
    end
  end
`else
  initial assume (state_equal);

  always @* begin
    assert (state_equal);
    assert (mutant_record == original_record && mutant_overflow == original_overflow);
  end
`endif

endmodule
