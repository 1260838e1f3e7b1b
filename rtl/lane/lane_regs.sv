module lane_regs
  import hre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic                    cfg_error,
  output logic [31:0]             cfg_rdata,
  output logic [STRIPS-1:0]       mask,
  output logic [3:0]              dead_time,
  output logic [3:0]              window_offset,
  output logic [2:0]              window_last,
  input  logic                    aligned,
  input  logic                    overflow_crossing,
  input  logic                    incomplete_closed,
  input  logic [STRIPS-1:0][15:0] rate,
  output logic [STRIPS-1:0]       rate_clear,
  input  logic                    scan_en
);

  localparam logic [7:0] DEAD_TIME_WORD = 8'd4;
  localparam logic [7:0] WINDOW_WORD = 8'd5;
  localparam logic [7:0] STATUS_WORD = 8'd6;
  localparam logic [7:0] OVERFLOW_WORD = 8'd7;
  localparam logic [7:0] RATE_WORD = 8'd64;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (STRIPS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int MASK_BITS = MASK_WORDS * 32;
  localparam logic [MASK_BITS-1:0] MASK_USED = {MASK_BITS{1'b1}} >> (MASK_BITS - STRIPS);

  // decode
  logic       mask_hit;
  logic       rate_hit;
  logic       mapped;
  logic [7:0] rate_index;
  logic       write;

  assign rate_index = cfg_addr - RATE_WORD;
  assign mask_hit   = cfg_addr < 8'(MASK_WORDS);
  assign rate_hit   = cfg_addr >= RATE_WORD && rate_index < 8'(STRIPS);
  assign mapped     = mask_hit || rate_hit || cfg_addr == DEAD_TIME_WORD || cfg_addr == WINDOW_WORD
                   || cfg_addr == STATUS_WORD || cfg_addr == OVERFLOW_WORD;
  assign write      = cfg_req && cfg_write;

  // rate clears are broadcast from flops, one cycle after the write
  logic                  clear_valid;
  logic [STRIP_BITS-1:0] clear_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_index <= '0;
    end else begin
      clear_valid <= write && rate_hit;
      clear_index <= rate_index[STRIP_BITS-1:0];
    end
  end

  for (genvar s = 0; s < STRIPS; s++) begin : g_clear
    assign rate_clear[s] = clear_valid && clear_index == STRIP_BITS'(s);
  end

  // configuration
  logic [MASK_BITS-1:0] mask_words;
  logic [MASK_BITS-1:0] mask_words_next;
  logic [3:0]           dead_time_next;
  logic [3:0]           window_offset_next;
  logic [2:0]           window_last_next;
  logic                 config_clk;

  always_comb begin
    mask_words_next    = mask_words;
    dead_time_next     = dead_time;
    window_offset_next = window_offset;
    window_last_next   = window_last;
    if (write) begin
      for (int k = 0; k < MASK_WORDS; k++) begin
        if (cfg_addr == 8'(k)) begin
          mask_words_next[32*k +: 32] = cfg_wdata & MASK_USED[32*k +: 32];
        end
      end
      if (cfg_addr == DEAD_TIME_WORD) begin
        dead_time_next = cfg_wdata[3:0];
      end
      if (cfg_addr == WINDOW_WORD) begin
        window_offset_next = cfg_wdata[3:0];
        window_last_next   = cfg_wdata[6:4];
      end
    end
  end

  hre_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_time     <= '0;
      window_offset <= '0;
      window_last   <= '0;
    end else begin
      dead_time     <= dead_time_next;
      window_offset <= window_offset_next;
      window_last   <= window_last_next;
    end
  end

  // mask words, each on a gate that opens only for its own write
  for (genvar k = 0; k < MASK_WORDS; k++) begin : g_mask
    logic        mask_enable;
    logic        mask_clk;
    logic [31:0] word;

    assign mask_enable = write && cfg_addr == 8'(k);

    hre_clock_gate u_gate (
      .clk         (clk),
      .enable      (mask_enable),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= cfg_wdata & MASK_USED[32*k +: 32];
      end
    end

    assign mask_words[32*k +: 32] = word;
  end

  assign mask = mask_words[STRIPS-1:0];

  // crossings with dropped hits
  logic [15:0] hit_overflow;
  logic [15:0] hit_overflow_next;
  logic        overflow_enable;
  logic        overflow_clk;

  always_comb begin
    if (write && cfg_addr == OVERFLOW_WORD) begin
      hit_overflow_next = {15'd0, overflow_crossing};
    end else if (overflow_crossing && hit_overflow != 16'hFFFF) begin
      hit_overflow_next = hit_overflow + 16'd1;
    end else begin
      hit_overflow_next = hit_overflow;
    end
  end

  assign overflow_enable = (write && cfg_addr == OVERFLOW_WORD) || overflow_crossing;

  hre_clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (overflow_enable),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge overflow_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_overflow <= '0;
    end else begin
      hit_overflow <= hit_overflow_next;
    end
  end

  // read, first stage
  logic [GROUPS*GROUP_SIZE-1:0][15:0] rate_padded;
  logic [GROUPS-1:0][15:0]            rate_group;
  logic [31:0]                        small_data;
  // incomplete seen, cleared by a write to the status word; a close in the
  // cycle of the write leaves it set, as for the overflow count
  logic incomplete_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incomplete_seen <= 1'b0;
    end else if (incomplete_closed) begin
      incomplete_seen <= 1'b1;
    end else if (write && cfg_addr == STATUS_WORD) begin
      incomplete_seen <= 1'b0;
    end
  end

  logic                               first_valid;
  logic                               first_write;
  logic                               first_error;
  logic                               first_rate;
  logic [GROUP_BITS-1:0]              first_group;
  logic [31:0]                        first_data;

  always_comb begin
    rate_padded = '0;
    for (int s = 0; s < STRIPS; s++) begin
      rate_padded[s] = rate[s];
    end
  end

  always_comb begin
    small_data = '0;
    for (int k = 0; k < MASK_WORDS; k++) begin
      if (cfg_addr == 8'(k)) begin
        small_data = mask_words[32*k +: 32];
      end
    end
    case (cfg_addr)
      DEAD_TIME_WORD: small_data = {28'd0, dead_time};
      WINDOW_WORD:    small_data = {25'd0, window_last, window_offset};
      STATUS_WORD:    small_data = {30'd0, incomplete_seen, aligned};
      OVERFLOW_WORD:  small_data = {16'd0, hit_overflow};
      default:        ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_write <= 1'b0;
      first_error <= 1'b0;
      first_rate  <= 1'b0;
      first_group <= '0;
      first_data  <= '0;
    end else begin
      first_valid <= cfg_req;
      first_write <= cfg_write;
      first_error <= !mapped;
      first_rate  <= rate_hit;
      first_group <= GROUP_BITS'(rate_index[7:3]);
      first_data  <= small_data;
    end
  end

  // rate readback, one strip of each group
  logic [GROUPS-1:0][15:0] rate_group_load;
  logic [GROUPS-1:0][15:0] rate_group_next;
  logic                    rate_group_clk;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      rate_group_load[g] = rate_padded[GROUP_SIZE*g + 32'(rate_index[2:0])];
    end
    rate_group_next = cfg_req ? rate_group_load : rate_group;
  end

  hre_clock_gate u_rate_group_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (scan_en),
    .gated_clk   (rate_group_clk)
  );

  always_ff @(posedge rate_group_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_group <= '0;
    end else begin
      rate_group <= rate_group_load;
    end
  end

  // read, second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= first_valid;
      cfg_error <= first_valid && first_error;
      if (!first_valid || first_write || first_error) begin
        cfg_rdata <= '0;
      end else if (first_rate) begin
        cfg_rdata <= {16'd0, rate_group[first_group]};
      end else begin
        cfg_rdata <= first_data;
      end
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
  // gated banks
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !write |-> {mask_words_next, dead_time_next, window_offset_next, window_last_next}
            == {mask_words, dead_time, window_offset, window_last})
    else $error("configuration changed with its clock gated");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !overflow_enable |-> hit_overflow_next == hit_overflow)
    else $error("overflow count changed with its clock gated");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !cfg_req |-> rate_group_next == rate_group)
    else $error("rate readback changed with its clock gated");
`endif

endmodule
