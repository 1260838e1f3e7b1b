module lane_selector
  import hre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [5:3]             line_start,
  input  logic [STRIPS-1:0][2:0] hit,
  input  logic [STRIPS-1:0][2:0] hit_odd,
  input  logic [STRIPS-1:0][8:0] hit_width,
  output record_t                record,
  output logic                   overflow_crossing
);

  // hit map of one crossing
  // It loads when line stage 5 holds the first bin pair of a crossing at the
  // pins. Stages 4 and 3 are masked once a later crossing has begun in them,
  // which only a counter reset that ends a crossing early can do, and the
  // picks run until the next load, one for each phase of the crossing.
  logic                   load;
  logic [2:0]             keep;
  logic [STRIPS-1:0][2:0] map_hit;
  logic [STRIPS-1:0][2:0] map_odd;
  logic [STRIPS-1:0][8:0] map_width;

  // first hit of each strip
  logic [STRIPS-1:0]      pending;
  logic [STRIPS-1:0]      several;
  logic [STRIPS-1:0][2:0] first;
  logic [STRIPS-1:0][5:0] first_data;

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      pending[s] = |map_hit[s];
      several[s] = (map_hit[s][0] & map_hit[s][1]) | (map_hit[s][0] & map_hit[s][2])
                 | (map_hit[s][1] & map_hit[s][2]);
      if (map_hit[s][0]) begin
        first[s]      = 3'b001;
        first_data[s] = {2'd0, map_odd[s][0], map_width[s][2:0]};
      end else if (map_hit[s][1]) begin
        first[s]      = 3'b010;
        first_data[s] = {2'd1, map_odd[s][1], map_width[s][5:3]};
      end else begin
        first[s]      = {map_hit[s][2], 2'b00};
        first_data[s] = {2'd2, map_odd[s][2], map_width[s][8:6]};
      end
    end
  end

  // lowest pending strip, first within groups of eight, then among groups
  localparam int GROUP = 8;
  localparam int GROUPS = (STRIPS + GROUP - 1) / GROUP;
  localparam int PADDED = GROUPS * GROUP;
  localparam int GROUP_BITS = STRIP_BITS - 3;

  logic [PADDED-1:0]              pending_all;
  logic [PADDED-1:0][5:0]         data_all;
  logic [GROUPS-1:0][GROUP-1:0]   local_grant;
  logic [GROUPS-1:0][2:0]         local_index;
  logic [GROUPS-1:0][5:0]         local_data;
  logic [GROUPS-1:0]              group_pending;
  logic [GROUPS-1:0]              group_several;
  logic [GROUPS-1:0]              group_earlier;
  logic [GROUPS-1:0]              group_grant;
  logic                           group_any;
  logic [STRIPS-1:0]              grant;

  always_comb begin
    pending_all = '0;
    data_all    = '0;
    for (int s = 0; s < STRIPS; s++) begin
      pending_all[s] = pending[s];
      data_all[s]    = first_data[s];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP-1:0] members;
      logic [GROUP-1:0] seen;
      logic             any;
      members = pending_all[GROUP*g +: GROUP];
      any     = 1'b0;
      for (int i = 0; i < GROUP; i++) begin
        seen[i] = any;
        any     = any | members[i];
      end
      local_grant[g]   = members & ~seen;
      group_pending[g] = |members;
      group_several[g] = |(members & seen);
      local_index[g]   = '0;
      local_data[g]    = '0;
      for (int i = 0; i < GROUP; i++) begin
        local_index[g] = local_index[g] | ({3{local_grant[g][i]}} & 3'(i));
        local_data[g]  = local_data[g] | ({6{local_grant[g][i]}} & data_all[GROUP*g + i]);
      end
    end

    group_any = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_earlier[g] = group_any;
      group_any        = group_any | group_pending[g];
    end
    group_grant = group_pending & ~group_earlier;

    for (int s = 0; s < STRIPS; s++) begin
      grant[s] = group_grant[s / GROUP] & local_grant[s / GROUP][s % GROUP];
    end
  end

  // index and data of the granted strip
  logic [STRIP_BITS-1:0] index;
  logic [5:0]            data;
  logic                  found;
  logic                  more;

  always_comb begin
    index = '0;
    data  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      index = index | ({STRIP_BITS{group_grant[g]}} & {GROUP_BITS'(g), local_index[g]});
      data  = data | ({6{group_grant[g]}} & local_data[g]);
    end
  end

  // a fourth hit behind the third pick is an overflow
  assign found = |group_pending;
  assign more  = (|several) | (|group_several) | (|(group_pending & group_earlier));

  // hit map next state
  logic [STRIPS-1:0][2:0] map_hit_next;

  assign load = line_start[5];
  assign keep = {!line_start[4] && !line_start[3], !line_start[4], 1'b1};

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      if (load) begin
        map_hit_next[s] = hit[s] & keep;
      end else begin
        map_hit_next[s] = map_hit[s] & ~({3{grant[s]}} & first[s]);
      end
    end
  end

  // hit map, a clock gate for each group
  logic [GROUPS-1:0] map_enable;

  for (genvar g = 0; g < GROUPS; g++) begin : g_map
    localparam int FIRST = GROUP * g;
    localparam int LAST = (GROUP * (g + 1) < STRIPS ? GROUP * (g + 1) : STRIPS) - 1;

    logic                   map_clk;
    logic                   field_enable;
    logic                   field_clk;
    logic [LAST:FIRST][2:0] group_hit;
    logic [LAST:FIRST][2:0] group_odd;
    logic [LAST:FIRST][8:0] group_width;

    assign map_enable[g] = load ? ((|hit[LAST:FIRST]) | group_pending[g]) : group_grant[g];

    hre_clock_gate u_gate (
      .clk         (clk),
      .enable      (map_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_hit <= '0;
      end else begin
        group_hit <= map_hit_next[LAST:FIRST];
      end
    end

    // odd and width fields
    // They load with the group's hits and are read only under their hit bit,
    // so a gate of their own opens only for a crossing with a hit in the group
    // and the flops load without a hold path.
    assign field_enable = load && (|hit[LAST:FIRST]);

    hre_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_enable),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_odd   <= '0;
        group_width <= '0;
      end else begin
        group_odd   <= hit_odd[LAST:FIRST];
        group_width <= hit_width[LAST:FIRST];
      end
    end

    assign map_hit[LAST:FIRST]   = group_hit;
    assign map_odd[LAST:FIRST]   = group_odd;
    assign map_width[LAST:FIRST] = group_width;

`ifndef SYNTHESIS
  // checks start once a reset has been seen, since the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !map_enable[g] |-> map_hit_next[LAST:FIRST] == map_hit[LAST:FIRST])
      else $error("hit map of group %0d changed with its clock gated", g);
`endif
  end

  // selected hit and record
  logic                  select_valid;
  logic                  select_overflow;
  logic [STRIP_BITS-1:0] select_strip;
  logic [5:0]            select_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid      <= 1'b0;
      select_overflow   <= 1'b0;
      select_strip      <= '0;
      select_data       <= '0;
      record            <= '0;
      overflow_crossing <= 1'b0;
    end else begin
      // last pick of a crossing, in the next load cycle: a hit left behind it is dropped
      select_valid    <= found;
      select_overflow <= load && found && more;
      select_strip    <= index;
      select_data     <= data;

      record.valid      <= select_valid;
      record.overflow   <= select_overflow;
      record.bcid       <= '0;
      record.strip      <= select_strip;
      record.fine       <= select_data[5:3];
      record.width      <= select_data[2:0];
      record.reserved   <= '0;
      overflow_crossing <= select_overflow;
    end
  end

endmodule
