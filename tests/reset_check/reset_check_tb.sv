`timescale 1ns / 1ps

module reset_check_tb;

  localparam real LHC_PERIOD = 8.3167;
  localparam real RO_PERIOD = 10.0;
  localparam int WATCH_CYCLES = 800;

  logic        clk_lhc = 1'b0;
  logic        clk_ro = 1'b0;
  logic        rst_lhc_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        rst_ro_n = 1'b0;
  logic        acc_strobe = 1'b0;
  logic [11:0] acc_bcid = '0;
  logic        acc_bcr = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;

  wire [31:0] ro_data;
  wire        ro_valid;
  wire        clk_cfg_out;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire [11:0] scan_out;

  hre_top dut (
    .clk_lhc       (clk_lhc),
    .rst_lhc_n     (rst_lhc_n),
    .stop_lhc_req  (1'b0),
    .stop_lane_req (4'b0),
    .strip0        ('0),
    .strip1        ('0),
    .strip2        ('0),
    .strip3        ('0),
    .coin_data     (32'b0),
    .coin_valid    (1'b0),
    .acc_strobe    (acc_strobe),
    .acc_bcid      (acc_bcid),
    .acc_bcr       (acc_bcr),
    .clk_ro        (clk_ro),
    .rst_ro_n      (rst_ro_n),
    .stop_ro_req   (1'b0),
    .ro_data       (ro_data),
    .ro_valid      (ro_valid),
    .ro_ready      (1'b1),
    .clk_cfg_out   (clk_cfg_out),
    .rst_cfg_n     (rst_cfg_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .clk_scan      (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(LHC_PERIOD / 2) clk_lhc = ~clk_lhc;
  initial begin
    #3.1;
    forever #(RO_PERIOD / 2) clk_ro = ~clk_ro;
  end

  // control outputs, watched from the release of the last reset
  bit watching = 1'b0;
  int unknown = 0;
  int ro_words = 0;
  wire [18:0] controls = {scan_out, clk_cfg_out, ro_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                          s_axi_arready, s_axi_rvalid};
  string names [19] = '{"scan_out[11]", "scan_out[10]", "scan_out[9]", "scan_out[8]", "scan_out[7]",
                        "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
                        "scan_out[1]", "scan_out[0]", "clk_cfg_out", "ro_valid", "s_axi_awready",
                        "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
  bit reported [19];

  task automatic look(string moment);
    if (!watching) return;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if ($isunknown(controls[18 - bit_index]) && !reported[bit_index]) begin
        reported[bit_index] = 1'b1;
        unknown++;
        $display("UNKNOWN %s at %0.3f ns (%s)", names[bit_index], $realtime, moment);
      end
    end
  endtask

  always @(posedge clk_lhc) look("clk_lhc");
  always @(negedge clk_lhc) look("clk_lhc falling");
  always @(posedge clk_ro) begin
    look("clk_ro");
    if (watching && ro_valid === 1'b1) ro_words++;
  end

  // AXI4-Lite master on the forwarded clock: valid rises after an edge, ready is looked at halfway to the next
  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge clk_cfg_out);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    do @(negedge clk_cfg_out); while (s_axi_arready !== 1'b1);
    @(posedge clk_cfg_out);
    s_axi_arvalid <= 1'b0;
    do @(negedge clk_cfg_out); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge clk_cfg_out);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    @(posedge clk_cfg_out);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!address_taken || !data_taken) begin
      @(negedge clk_cfg_out);
      address_taken |= s_axi_awready === 1'b1;
      data_taken |= s_axi_wready === 1'b1;
      @(posedge clk_cfg_out);
      if (address_taken) s_axi_awvalid <= 1'b0;
      if (data_taken) s_axi_wvalid <= 1'b0;
    end
    do @(negedge clk_cfg_out); while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    @(posedge clk_cfg_out);
  endtask

  logic [31:0] data;
  logic [1:0]  response;
  int          cfg_edges;
  int          reset_cfg_edges;

  initial begin
    // every reset from the start, each held for its minimum length with its clock running
    fork
      begin
        repeat (16) @(posedge clk_lhc);
        #1 rst_lhc_n = 1'b1;
      end
      begin
        repeat (16) @(posedge clk_ro);
        #1 rst_ro_n = 1'b1;
      end
    join
    // clk_cfg is held low while rst_lhc_n is asserted too, so its cycles count from then on
    reset_cfg_edges = 0;
    while (reset_cfg_edges < 8) begin
      @(posedge clk_cfg_out);
      reset_cfg_edges++;
    end
    #1 rst_cfg_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);
    watching = 1'b1;

    // a little traffic: registers, a counter reset and an accept
    repeat (20) @(posedge clk_lhc);
    read(16'h0000, data, response);
    $display("ID %h response %b", data, response);
    if (data !== 32'h48524531 || response !== 2'b00) begin
      $display("UNKNOWN or wrong ID read after reset");
      unknown++;
    end
    write(16'h1014, 32'h0000_0070, response);
    $display("WINDOW of lane 0 written, response %b", response);
    read(16'h1014, data, response);
    $display("WINDOW of lane 0 %h response %b", data, response);
    read(16'h1018, data, response);
    $display("LANE_STATUS of lane 0 %h response %b", data, response);
    @(posedge clk_lhc);
    acc_bcr <= 1'b1;
    @(posedge clk_lhc);
    acc_bcr <= 1'b0;
    repeat (30) @(posedge clk_lhc);
    acc_strobe <= 1'b1;
    acc_bcid <= 12'd5;
    @(posedge clk_lhc);
    acc_strobe <= 1'b0;
    repeat (WATCH_CYCLES) @(posedge clk_lhc);

    $display("%0d words seen on ro_data while watching", ro_words);
    if (unknown == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d unknown", unknown);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("RESET CHECK FAIL: watchdog");
    $finish;
  end

endmodule
