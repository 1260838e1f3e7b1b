module lane_window_delta (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       acc_clear,
  input  logic       aligned,
  input  logic       renumber,
  input  logic       start_previous,
  input  logic       age_previous,
  input  logic       age_fresh,
  input  logic       stream_fresh,
  input  logic       previous_fresh,
  input  logic [7:0] setup_enable,
  input  logic [7:0] previous,
  input  logic [7:0] fresh,
  input  logic [7:0] keep_n,
  output logic [7:0] fresh_next,
  output logic [7:0] keep_patched_n
);

  // chained counter resets
  logic chain;
  logic lost;
  logic age_twice;
  logic older_cut;
  logic setup_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= 1'b0;
      lost  <= 1'b0;
    end else if (acc_clear || !aligned) begin
      chain <= 1'b0;
      lost  <= 1'b0;
    end else if (renumber) begin
      chain <= !stream_fresh;
      lost  <= !previous_fresh;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_twice <= 1'b0;
    end else begin
      age_twice <= start_previous && renumber;
    end
  end

  assign older_cut   = chain && !stream_fresh && (previous_fresh || lost);
  assign setup_fresh = !age_fresh && !(age_twice || (age_previous && renumber));

  // each entry
  // keep_n is the entry's old "not cut" term, low where the stream's slot is cut
  for (genvar w = 0; w < 8; w++) begin : g_entry
    assign fresh_next[w]     = setup_enable[w] ? setup_fresh : fresh[w] && !(renumber && previous[w]);
    assign keep_patched_n[w] = keep_n[w] && !(!fresh[w] && older_cut);
  end

endmodule
