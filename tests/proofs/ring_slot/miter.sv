module ring_slot_miter;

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

  // The selectors' records agree from lane cycle RECORDS_EQUAL on (proof selector_map), and before that the
  // mutant's record is free. Every other input is free and shared.
  (* anyseq *) reg        bcr;
  (* anyseq *) reg        early_bcr;
  (* anyseq *) reg [31:0] record;
  (* anyseq *) reg [31:0] early_record;
  (* anyseq *) reg [11:0] sample_crossing;
  (* anyseq *) reg [1:0]  sample_phase;
  (* anyseq *) reg        stream_request;
  wire [31:0] original_stream;
  wire [31:0] mutant_stream;
  wire        macros_tied;
  wire        registers_equal;
  wire        counts_follow;
  wire        early_records;

  ring_pair u_pair (
    .clk             (clk),
    .rst_n           (rst_n),
    .original_bcr    (bcr),
`ifdef BCR_CONTROL
    .mutant_bcr      (since_release < `RECORDS_EQUAL ? early_bcr : bcr),
`else
    .mutant_bcr      (bcr),
`endif
    .original_record (record),
    .mutant_record   (since_release < `RECORDS_EQUAL ? early_record : record),
    .sample_crossing (sample_crossing),
    .sample_phase    (sample_phase),
    .stream_request  (stream_request),
    .original_stream (original_stream),
    .mutant_stream   (mutant_stream),
    .since_release   (since_release),
    .macros_tied     (macros_tied),
    .registers_equal (registers_equal),
    .counts_follow   (counts_follow),
    .early_records   (early_records)
  );

`ifdef STEADY_INPUTS
  // The control reads in every cycle and takes no counter reset and no hit but the mutant's early records,
  // to keep the search for the next lap's reads small.
  always @* begin
    assume (stream_request && !bcr && record == 32'd0);
  end

`endif
  // crossing number and spare bits always agree, the hit fields from lane cycle STREAM_EQUAL on
  always @* begin
    assert (macros_tied);
    assert (registers_equal);
    assert (counts_follow);
    assert (early_records);
    assert (mutant_stream[29:18] == original_stream[29:18] && mutant_stream[4:0] == original_stream[4:0]);
    if (since_release >= `STREAM_EQUAL) begin
      assert (mutant_stream == original_stream);
    end
  end

endmodule
