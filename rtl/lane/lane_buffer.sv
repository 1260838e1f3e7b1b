module lane_buffer
  import hre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        store_write,
  input  logic [7:0]  store_addr,
  input  record_t     store_data,
  input  logic        take,
  input  logic [7:0]  read_start,
  input  logic [4:0]  read_count,
  output logic        read_busy,
  output logic        frag_valid,
  output logic [31:0] frag_data
);

  // store write port
  logic        write_enable;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
    end else begin
      write_enable <= store_write && !clear;
      write_addr   <= store_addr;
      write_data   <= store_data;
    end
  end

  // fragment reader
  logic        read_enable;
  logic [7:0]  read_addr;
  logic [4:0]  remaining;
  logic        read_issued;
  logic        read_next;
  logic [31:0] read_data;

  assign read_next = (take && read_count != 5'd0) || (read_enable && remaining != 5'd0);
  assign read_busy = read_next || read_enable || read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_addr   <= '0;
      remaining   <= '0;
      read_issued <= 1'b0;
      frag_valid  <= 1'b0;
    end else if (clear) begin
      read_enable <= 1'b0;
      remaining   <= '0;
      read_issued <= 1'b0;
      frag_valid  <= 1'b0;
    end else begin
      read_enable <= read_next;
      if (take) begin
        read_addr <= read_start;
        remaining <= read_count - 5'd1;
      end else if (read_enable && remaining != 5'd0) begin
        read_addr <= read_addr + 8'd1;
        remaining <= remaining - 5'd1;
      end
      read_issued <= read_enable;
      frag_valid  <= read_issued;
    end
  end

  hre_sram_2p_256x32 u_store (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_clk     (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // read data straight into the output flops
  logic [31:0] frag_data_next;
  logic        frag_data_clk;

  assign frag_data_next = read_issued ? read_data : frag_data;

  hre_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (frag_data_clk)
  );

  always_ff @(posedge frag_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_data <= '0;
    end else begin
      frag_data <= read_data;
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
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // a write never lands on a record still to be read
  assert property (@(posedge clk) disable iff (!reset_seen || !checking)
    write_enable && read_enable |-> 8'(write_addr - read_addr) > 8'(remaining))
    else $error("record store write at %0d hits a record still to be read", write_addr);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !read_issued |-> frag_data_next == frag_data)
    else $error("fragment data changed with its clock gated");
`endif

endmodule
