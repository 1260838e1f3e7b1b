`timescale 1ns / 1ps

package ring_writes;
  realtime times [$];
  logic [31:0] words [$];
endpackage

// port A of the ring's SRAM, in the RTL and in a netlist alike
module ring_write_probe (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic [31:0] A_DIN
);
  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
      ring_writes::times.push_back($realtime);
      ring_writes::words.push_back(A_DIN);
    end
  end
endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist ring_write_probe u_probe (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_DIN (A_DIN)
);

module latency_tb;

  localparam real PERIOD = 8.3167;
  localparam real BOUND = 12 * PERIOD;
  localparam real AFTER_EDGE = 0.1;
  localparam int TRIALS = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] strip = '0;
  logic        acc_bcr = 1'b0;

  wire        cfg_ack;
  wire        cfg_error;
  wire [31:0] cfg_rdata;
  wire        frag_ready;
  wire [4:0]  frag_count;
  wire [2:0]  frag_flags;
  wire        frag_valid;
  wire [31:0] frag_data;
  wire        stat_aligned;
  wire [1:0]  scan_out;

  hre_lane dut (
    .clk_lhc      (clk),
    .rst_lhc_n    (rst_n),
    .strip        (strip),
    .acc_valid    (1'b0),
    .acc_bcid     (12'd0),
    .acc_bcr      (acc_bcr),
    .acc_clear    (1'b0),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (cfg_ack),
    .cfg_error    (cfg_error),
    .cfg_rdata    (cfg_rdata),
    .frag_ready   (frag_ready),
    .frag_count   (frag_count),
    .frag_flags   (frag_flags),
    .frag_take    (1'b0),
    .frag_valid   (frag_valid),
    .frag_data    (frag_data),
    .stat_aligned (stat_aligned),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (2'b0),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // sampling edges, both ways, counted from the start
  int half_cycles = 0;
  always @(clk) half_cycles++;

  int misses = 0;
  realtime worst = 0.0;
  int base;
  int strip_index;
  realtime start;
  realtime latency;
  int found;
  string edge_kind;

  initial begin
    repeat (16) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (8) @(posedge clk);
    acc_bcr <= 1'b1;
    @(posedge clk);
    acc_bcr <= 1'b0;
    repeat (30) @(posedge clk);
    base = half_cycles;

    // trials 40 crossings apart, each one half cycle later within its crossing, so that every bin is taken once
    for (int trial = 0; trial < TRIALS; trial++) begin
      strip_index = 5 + 7 * trial;
      wait (half_cycles == base + 240 * (trial + 1) + trial);
      edge_kind = clk ? "rising" : "falling";
      #(AFTER_EDGE);
      start = $realtime;
      ring_writes::times.delete();
      ring_writes::words.delete();
      strip[strip_index] = 1'b1;
      repeat (20) @(posedge clk);
      strip[strip_index] = 1'b0;

      // the first record of this strip written after the transition
      found = -1;
      foreach (ring_writes::words[index]) begin
        if (found < 0 && ring_writes::words[index][31] === 1'b1 && ring_writes::words[index][17:11] == strip_index) begin
          found = index;
        end
      end
      if (found < 0) begin
        $display("LATENCY trial %0d: strip %0d: no record written", trial, strip_index);
        misses++;
      end else begin
        latency = ring_writes::times[found] - start;
        $display("LATENCY trial %0d: strip %0d, %s edge: %0.3f ns, %0.2f cycles, crossing %0d fine %0d",
                 trial, strip_index, edge_kind, latency, latency / PERIOD,
                 ring_writes::words[found][29:18], ring_writes::words[found][10:8]);
        if (latency > worst) worst = latency;
        if (latency > BOUND) misses++;
      end
    end

    $display("LATENCY worst %0.3f ns, %0.2f cycles, bound %0.1f ns (12 cycles)", worst, worst / PERIOD, BOUND);
    if (misses == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d trials over the bound or without a record", misses);
    end
    $finish;
  end

  initial begin
    #50000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
