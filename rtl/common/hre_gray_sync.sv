module hre_gray_sync #(
  parameter int WIDTH = 8,
  parameter int STAGES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] gray_sync
);

  // one synchronizer per bit, so the source must be a gray count from a flop
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    hre_sync #(
      .STAGES      (STAGES),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gray[i]),
      .q     (gray_sync[i])
    );
  end

endmodule
