module lane_strip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_even,
  input  logic        bin_odd,
  input  logic        mask,
  input  logic [3:0]  dead_time,
  input  logic        rate_clear,
  input  logic        scan_en,
  output logic [2:0]  hit,
  output logic [2:0]  hit_odd,
  output logic [8:0]  hit_width,
  output logic [15:0] rate
);

  // Leading edges are found as a bin pair moves from line stage 2 to 3, and
  // the widths are read ahead from the line in the cycle that loads the hit
  // map, when stage 5 holds the first pair of a crossing. Stage 0 is the
  // synchronizer output.
  logic [4:1] pair_even;
  logic [5:1] pair_odd;
  logic [5:3] edge_seen;
  logic [5:3] edge_odd;

  // hit in progress and dead bins left
  logic [2:0] run;
  logic [3:0] dead;

  logic [2:0] run_even;
  logic [3:0] dead_even;
  logic       edge_even_bin;
  logic [2:0] run_odd;
  logic [3:0] dead_odd;
  logic       edge_odd_bin;

  // even bin, then odd bin
  always_comb begin
    run_even      = run;
    dead_even     = dead;
    edge_even_bin = 1'b0;
    if (run != 3'd0) begin
      if (pair_even[2] && run != 3'd5) begin
        run_even = run + 3'd1;
      end else begin
        run_even  = 3'd0;
        dead_even = dead_time;
      end
    end else if (dead != 4'd0) begin
      dead_even = dead - 4'd1;
    end else if (pair_even[2] && !pair_odd[3] && !mask) begin
      edge_even_bin = 1'b1;
      run_even      = 3'd1;
    end

    run_odd      = run_even;
    dead_odd     = dead_even;
    edge_odd_bin = 1'b0;
    if (run_even != 3'd0) begin
      if (pair_odd[2] && run_even != 3'd5) begin
        run_odd = run_even + 3'd1;
      end else begin
        run_odd  = 3'd0;
        dead_odd = dead_time;
      end
    end else if (dead_even != 4'd0) begin
      dead_odd = dead_even - 4'd1;
    end else if (pair_odd[2] && !pair_even[2] && !mask) begin
      edge_odd_bin = 1'b1;
      run_odd      = 3'd1;
    end
  end

  // next state
  logic [4:1]  pair_even_next;
  logic [5:1]  pair_odd_next;
  logic [5:3]  edge_seen_next;
  logic [5:3]  edge_odd_next;
  logic [15:0] rate_load;
  logic [15:0] rate_next;
  logic        rate_enable;

  always_comb begin
    pair_even_next = {pair_even[3:1], bin_even};
    pair_odd_next  = {pair_odd[4:1], bin_odd};
    edge_seen_next = {edge_seen[4:3], edge_even_bin | edge_odd_bin};
    edge_odd_next  = {edge_odd[4:3], edge_odd_bin};
    rate_load = rate_clear ? {15'd0, edge_seen[3]} : rate + 16'd1;
    rate_next = rate_enable ? rate_load : rate;
  end

  assign rate_enable = rate_clear || (edge_seen[3] && rate != 16'hFFFF);

  // strip clock gate
  // With the state at zero and no bin the next state is zero as well.
  logic state_enable;
  logic state_clk;

  assign state_enable = bin_even | bin_odd | (|pair_even) | (|pair_odd) | (|edge_seen) | (|edge_odd)
                      | (run != 3'd0) | (dead != 4'd0);

  hre_clock_gate u_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_even <= '0;
      pair_odd  <= '0;
      edge_seen <= '0;
      edge_odd  <= '0;
      run       <= 3'd0;
      dead      <= 4'd0;
    end else begin
      pair_even <= pair_even_next;
      pair_odd  <= pair_odd_next;
      edge_seen <= edge_seen_next;
      edge_odd  <= edge_odd_next;
      run       <= run_odd;
      dead      <= dead_odd;
    end
  end

  // rate counter, counting the registered edge
  // Its own gate opens only on a count or a clear, so the flops load without
  // a hold path.
  logic rate_clk;

  hre_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_enable),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= rate_load;
    end
  end

`ifndef SYNTHESIS
  // checks start once a reset has been seen, since the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !state_enable |-> {pair_even_next, pair_odd_next, edge_seen_next, edge_odd_next, run_odd, dead_odd}
                   == {pair_even, pair_odd, edge_seen, edge_odd, run, dead})
    else $error("strip state changed with its clock gated");
`endif

  // widths read ahead
  logic [9:0] following_bins;
  assign following_bins = {bin_even,
                           pair_odd[1], pair_even[1], pair_odd[2], pair_even[2],
                           pair_odd[3], pair_even[3], pair_odd[4], pair_even[4],
                           pair_odd[5]};

  // ones that follow the leading edge
  function automatic logic [2:0] run_length(input logic [4:0] following);
    if (!following[0]) begin
      return 3'd1;
    end else if (!following[1]) begin
      return 3'd2;
    end else if (!following[2]) begin
      return 3'd3;
    end else if (!following[3]) begin
      return 3'd4;
    end else if (!following[4]) begin
      return 3'd5;
    end
    return 3'd6;
  endfunction

  for (genvar p = 0; p < 3; p++) begin : g_phase
    logic [4:0] following;
    assign following = edge_odd[5-p] ? following_bins[2*p+1 +: 5] : following_bins[2*p +: 5];
    assign hit[p]                 = edge_seen[5-p];
    assign hit_odd[p]             = edge_odd[5-p];
    assign hit_width[3*p +: 3]    = run_length(following);
  end

endmodule
