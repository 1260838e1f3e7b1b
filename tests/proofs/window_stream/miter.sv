module window_stream_miter;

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

  // The lane's clock and reset as the top makes them. The lane's gate is held open so that the induction
  // sees a lane edge in every cycle. A closed gate would stop every lane flop together.
  wire [3:0] lane_run = 4'hF;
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

  // lane cycles since the lane left reset
  reg [10:0] since_release = 11'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_release <= 11'd0;
    end else if (since_release != 11'd2047) begin
      since_release <= since_release + 11'd1;
    end
  end

  // the lane's port registers, from free pins
  (* anyseq *) reg        acc_valid;
  (* anyseq *) reg [11:0] acc_bcid;
  (* anyseq *) reg        acc_bcr;
  (* anyseq *) reg        acc_clear;
  (* anyseq *) reg        frag_take;
  reg        acc_valid_q;
  reg [11:0] acc_bcid_q;
  reg        acc_bcr_q;
  reg        acc_clear_q;
  reg        frag_take_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid_q <= 1'b0;
      acc_bcid_q  <= 12'd0;
      acc_bcr_q   <= 1'b0;
      acc_clear_q <= 1'b0;
      frag_take_q <= 1'b0;
    end else begin
      acc_valid_q <= acc_valid;
      acc_bcid_q  <= acc_bcid;
      acc_bcr_q   <= acc_bcr;
      acc_clear_q <= acc_clear;
      frag_take_q <= frag_take;
    end
  end

  // Every other input is free and shared. Before lane cycle STREAM_EQUAL the mutant's stream may carry other
  // hit fields (valid, overflow, strip, fine, width) with the same crossing number and spare bits (ring_slot).
  (* anyseq *) reg [3:0]  window_offset;
  (* anyseq *) reg [2:0]  window_last;
  (* anyseq *) reg [11:0] sample_crossing;
  (* anyseq *) reg [1:0]  sample_phase;
  (* anyseq *) reg [31:0] stream;
  (* anyseq *) reg [31:0] early_stream;
  (* anyseq *) reg        read_busy;
  wire [31:0] mutant_stream;

  assign mutant_stream = since_release < `STREAM_EQUAL ? {early_stream[31:30], stream[29:18], early_stream[17:5], stream[4:0]}
                                                        : stream;

  wire outputs_equal;
  wire registers_equal;
  wire marks_behind;
  wire cut_held;

  window_pair u_pair (
    .clk             (clk),
    .rst_n           (rst_n),
    .since_release   (since_release),
    .acc_valid       (acc_valid_q),
    .acc_bcid        (acc_bcid_q),
    .acc_bcr         (acc_bcr_q),
    .acc_clear       (acc_clear_q),
    .window_offset   (window_offset),
    .window_last     (window_last),
    .sample_crossing (sample_crossing),
    .sample_phase    (sample_phase),
    .original_stream (stream),
    .mutant_stream   (mutant_stream),
    .frag_take       (frag_take_q),
    .read_busy       (read_busy),
    .outputs_equal   (outputs_equal),
    .registers_equal (registers_equal),
    .marks_behind    (marks_behind),
    .cut_held        (cut_held)
  );

  always @* begin
    assert (outputs_equal);
    assert (registers_equal);
    assert (marks_behind);
    assert (cut_held);
  end

endmodule
