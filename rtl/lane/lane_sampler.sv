module lane_sampler
  import hre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STRIPS-1:0]    strip,
  input  logic                 bcr,
  output logic [STRIPS-1:0]    bin_even,
  output logic [STRIPS-1:0]    bin_odd,
  output logic [BCID_BITS-1:0] crossing,
  output logic [1:0]           phase,
  output logic [5:3]           line_start
);

  // strip synchronizers
  for (genvar s = 0; s < STRIPS; s++) begin : g_strip
    hre_dual_edge_sync u_sync (
      .clk    (clk),
      .rst_n  (rst_n),
      .d      (strip[s]),
      .rise_q (bin_even[s]),
      .fall_q (bin_odd[s])
    );
  end

  // crossing and phase count
  // The counter reset arrives registered in phase 1 of crossing 0, so the
  // count loads phase 2 of crossing 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing <= '0;
      phase    <= 2'd0;
    end else if (bcr) begin
      crossing <= '0;
      phase    <= 2'd2;
    end else if (phase == 2'd2) begin
      crossing <= (crossing == BCID_BITS'(BCID_LAST)) ? '0 : crossing + 1'b1;
      phase    <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // crossing starts along the strip line
  // Bit k, of line_delay and then of line_start, is set when the cycle k + 1
  // cycles back began a crossing at the pins. The count keeps its old phase
  // for two cycles after the pins see a counter reset, so the reset rewrites
  // those two entries: the cycle before it began crossing 0 and its own cycle
  // did not.
  logic [2:0] line_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_delay <= '0;
      line_start <= '0;
    end else begin
      line_delay <= {line_delay[1], line_delay[0] || bcr, phase == 2'd0 && !bcr};
      line_start <= {line_start[4:3], line_delay[2]};
    end
  end

endmodule
