module selector_pair
  import hre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [5:3]             line_start,
  input  logic [STRIPS-1:0][2:0] hit,
  input  logic [STRIPS-1:0][2:0] hit_odd,
  input  logic [STRIPS-1:0][8:0] hit_width,
  output record_t                original_record,
  output record_t                mutant_record,
  output logic                   original_overflow,
  output logic                   mutant_overflow,
  output logic                   state_equal
);

  lane_selector u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .line_start (line_start), .hit (hit), .hit_odd (hit_odd), .hit_width (hit_width),
    .record (original_record), .overflow_crossing (original_overflow)
  );

  `MUTANT u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .line_start (line_start), .hit (hit), .hit_odd (hit_odd), .hit_width (hit_width),
    .record (mutant_record), .overflow_crossing (mutant_overflow)
  );

  // every register and clock gate latch of the two selectors
  localparam int GROUPS = (STRIPS + 7) / 8;

  logic [GROUPS-1:0] group_equal;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_equal[g] = u_mutant.g_map[g].group_hit == u_original.g_map[g].group_hit
                         && u_mutant.g_map[g].group_odd == u_original.g_map[g].group_odd
                         && u_mutant.g_map[g].group_width == u_original.g_map[g].group_width
                         && u_mutant.g_map[g].u_gate.u_cell.enable == u_original.g_map[g].u_gate.u_cell.enable
                         && u_mutant.g_map[g].u_field_gate.u_cell.enable
                            == u_original.g_map[g].u_field_gate.u_cell.enable;
  end

  assign state_equal = &group_equal
                    && u_mutant.select_valid == u_original.select_valid
                    && u_mutant.select_overflow == u_original.select_overflow
                    && u_mutant.select_strip == u_original.select_strip
                    && u_mutant.select_data == u_original.select_data
                    && mutant_record == original_record
                    && mutant_overflow == original_overflow;

endmodule
