// behavioural models of the two kit cells on the lane's clock and reset paths

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

// The ring's macro keeps one word here, at an address that the proof leaves free, and a read of any other
// address returns a free word. The proof ties both rings' free address, start word and other words together.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  (* anyconst *) logic [8:0]  tracked_address;
  (* anyconst *) logic [31:0] start_word;
  (* anyseq *)   logic [31:0] other_word;
  logic [31:0] word;
  logic        written;
  logic [31:0] current;

  assign current = written ? word : start_word;
  assign A_DOUT  = '0;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_ADDR == tracked_address) begin
      word    <= (current & ~A_BM) | (A_DIN & A_BM);
      written <= 1'b1;
    end
  end

  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_REN && !B_WEN) begin
      B_DOUT <= (B_ADDR == tracked_address) ? current : other_word;
    end
  end

endmodule
