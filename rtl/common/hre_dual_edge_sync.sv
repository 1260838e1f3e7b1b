module hre_dual_edge_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic rise_q,
  output logic fall_q
);

  logic rise_meta;
  logic fall_meta;

  // first stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_meta <= 1'b0;
    end else begin
      rise_meta <= d;
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_meta <= 1'b0;
    end else begin
      fall_meta <= d;
    end
  end

  // second stages, both on the rising edge
  // The falling-edge sample has half a cycle to settle, so its second stage
  // must be placed beside it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q <= 1'b0;
      fall_q <= 1'b0;
    end else begin
      rise_q <= rise_meta;
      fall_q <= fall_meta;
    end
  end

endmodule
