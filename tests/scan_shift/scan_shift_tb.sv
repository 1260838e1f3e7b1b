`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam real PERIOD = 40.0;
  localparam int MAX_CYCLES = 16384;

  logic              clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              clk_cfg_out;
  logic [31:0]       ro_data;
  logic              ro_valid;
  logic              s_axi_awready;
  logic              s_axi_wready;
  logic              s_axi_bvalid;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_arready;
  logic              s_axi_rvalid;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;

  // shift mode: every clock mux takes clk_scan and the internal resets are held off
  hre_top dut (
    .clk_lhc       (1'b0),
    .rst_lhc_n     (1'b1),
    .stop_lhc_req  (1'b0),
    .stop_lane_req (4'b0),
    .strip0        ('0),
    .strip1        ('0),
    .strip2        ('0),
    .strip3        ('0),
    .coin_data     (32'b0),
    .coin_valid    (1'b0),
    .acc_strobe    (1'b0),
    .acc_bcid      (12'b0),
    .acc_bcr       (1'b0),
    .clk_ro        (1'b0),
    .rst_ro_n      (1'b1),
    .stop_ro_req   (1'b0),
    .ro_data       (ro_data),
    .ro_valid      (ro_valid),
    .ro_ready      (1'b0),
    .clk_cfg_out   (clk_cfg_out),
    .rst_cfg_n     (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'b0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .clk_scan      (clk_scan),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk_scan = ~clk_scan;

  // one pseudo-random stream a chain
  int cycles;
  bit sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  bit [31:0] state [CHAINS];
  int shift;

  // the shortest shift under which every bit seen equals the bit sent that many cycles before
  function automatic int shift_of(int chain);
    bit match;
    for (int shift = 0; shift + 64 <= cycles; shift++) begin
      match = 1'b1;
      for (int t = shift; t < cycles; t++) begin
        if (seen[chain][t] !== sent[chain][t - shift]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) return shift;
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "+cycles must be given, at most %0d", MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 + 32'(chain) * 32'h01000193;
    end

    // the tester drives scan_in after the rising edge and strobes scan_out before the next
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk_scan);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][t] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD * 0.7);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      shift = shift_of(chain);
      if (shift < 0) begin
        $display("chain %0d shift none", chain);
      end else begin
        $display("chain %0d shift %0d", chain, shift);
      end
    end
    $display("scan shift done after %0d cycles", cycles);
    $finish;
  end

  initial begin
    #(PERIOD * (MAX_CYCLES + 100));
    $fatal(1, "watchdog");
  end

endmodule
