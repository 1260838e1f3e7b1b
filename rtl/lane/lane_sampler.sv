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
  output logic [1:0]           phase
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

endmodule
