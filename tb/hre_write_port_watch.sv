// bound to every two-port 512x32 macro, reporting for those of the derandomizer to the testbench's derand_write test
bind RM_IHPSG13_2P_512x32_c2_bm_bist hre_write_port_watch u_write_port_watch (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN)
);

module hre_write_port_watch (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic [8:0]  A_ADDR,
  input logic [31:0] A_DIN
);

  bit watched = 1'b0;
  realtime rise = -1.0;
  realtime changed = -1.0;
  string path;
  string pins;
  logic enable_seen;
  logic write_seen;
  logic [8:0] address_seen;
  logic [31:0] data_seen;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 6 <= path.len(); i++) if (path.substr(i, i + 5) == "derand") watched = 1'b1;
    if (watched) hre_tb.write_port_macros++;
  end

  always @(posedge A_CLK) begin
    rise = $realtime;
    #(0.001);
    if (watched && A_MEN === 1'b1 && A_WEN === 1'b1) hre_tb.write_port_busy = rise;
  end

  // A change caused by the edge can come before the edge itself within one time step, as it may in a netlist, so
  // each change is judged 1 ps later.
  always @(A_MEN or A_WEN or A_ADDR or A_DIN) begin
    changed = $realtime;
    #(0.001);
    if (watched && hre_tb.write_port_watch && changed != rise) begin
      pins = "";
      if (A_MEN !== enable_seen && A_MEN !== 1'b0) pins = {pins, $sformatf(" A_MEN %b to %b", enable_seen, A_MEN)};
      if (A_WEN !== write_seen && A_WEN !== 1'b0) pins = {pins, $sformatf(" A_WEN %b to %b", write_seen, A_WEN)};
      if (A_ADDR !== address_seen) pins = {pins, $sformatf(" A_ADDR %h to %h", address_seen, A_ADDR)};
      if (A_DIN !== data_seen) pins = {pins, $sformatf(" A_DIN %h to %h", data_seen, A_DIN)};
      if (pins != "") hre_tb.write_port_error({path, pins}, changed, rise);
      else hre_tb.write_port_clears++;
    end
    enable_seen = A_MEN;
    write_seen = A_WEN;
    address_seen = A_ADDR;
    data_seen = A_DIN;
  end

endmodule
