module top_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stop_req,
  input  logic        frame_avail,
  input  logic [31:0] rd_data,
  output logic        rd_enable,
  output logic        frame_start,
  output logic        frame_done,
  output logic        in_frame,
  output logic [31:0] ro_data,
  output logic        ro_valid,
  input  logic        ro_ready
);

  // a fetched word reaches rd_data two cycles later, so four places keep the stream going
  localparam int DEPTH = 4;
  localparam logic [6:0] MIN_WORDS = 7'd2;

  logic             reading;
  logic [6:0]       issued;
  logic             count_known;
  logic [6:0]       frame_words;
  logic [6:0]       arrive_index;
  logic             fetch_1;
  logic             fetch_2;
  logic             head_1;
  logic             head_2;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_last;
  logic [31:0]      entry_data [DEPTH];

  // fetch
  logic       start;
  logic       fetch_more;
  logic       known_now;
  logic [6:0] limit_now;
  logic [6:0] issued_next;
  logic [2:0] occupancy;
  logic       space;

  assign occupancy = 3'($countones(entry_valid)) + 3'(fetch_1) + 3'(fetch_2);
  assign space = occupancy < 3'(DEPTH);

  // the word count is taken from the header in the cycle it arrives
  assign known_now = count_known || head_2;
  assign limit_now = count_known ? frame_words : head_2 ? rd_data[6:0] : MIN_WORDS;

  assign start = !reading && frame_avail && !stop_req && space;
  assign fetch_more = reading && issued < limit_now && space;
  assign issued_next = issued + 7'(fetch_more);

  assign rd_enable = start || fetch_more;
  assign frame_start = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      issued      <= '0;
      count_known <= 1'b0;
      fetch_1     <= 1'b0;
      fetch_2     <= 1'b0;
      head_1      <= 1'b0;
      head_2      <= 1'b0;
    end else begin
      fetch_1 <= rd_enable;
      fetch_2 <= fetch_1;
      head_1  <= start;
      head_2  <= head_1;

      if (start) begin
        reading     <= 1'b1;
        issued      <= 7'd1;
        count_known <= 1'b0;
      end else if (reading) begin
        issued <= issued_next;
        if (head_2) begin
          count_known <= 1'b1;
        end
        if (known_now && issued_next >= limit_now) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // arrival and framing
  logic push;
  logic push_last;

  assign push = fetch_2;
  assign push_last = !head_2 && arrive_index == frame_words - 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_words  <= '0;
      arrive_index <= '0;
    end else if (push) begin
      if (head_2) begin
        frame_words  <= rd_data[6:0];
        arrive_index <= 7'd1;
      end else begin
        arrive_index <= arrive_index + 7'd1;
      end
    end
  end

  // output queue, place 0 drives ro_*
  logic             pop;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] shifted_last;
  logic [31:0]      shifted_data [DEPTH];
  logic [DEPTH-1:0] load;
  logic [31:0]      entry_data_next [DEPTH];
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;

  assign pop = entry_valid[0] && ro_ready;

  always_comb begin
    shifted_valid = entry_valid;
    shifted_last = entry_last;
    shifted_data = entry_data;
    if (pop) begin
      shifted_valid = entry_valid >> 1;
      shifted_last = entry_last >> 1;
      for (int i = 0; i < DEPTH - 1; i++) begin
        shifted_data[i] = entry_data[i+1];
      end
    end
  end

  assign load = push ? ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1} : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_last  <= '0;
    end else begin
      entry_valid <= shifted_valid | load;
      for (int i = 0; i < DEPTH; i++) begin
        entry_last[i] <= load[i] ? push_last : shifted_last[i];
      end
    end
  end

  // data places, one gate a place; the last place takes nothing from a shift
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_comb begin
      entry_data_next[i] = load[i] ? rd_data : shifted_data[i];
    end

    assign entry_enable[i] = load[i] || (pop && i < DEPTH - 1);

    hre_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry_data[i] <= '0;
      end else begin
        entry_data[i] <= entry_data_next[i];
      end
    end
  end

  assign ro_data = entry_data[0];
  assign ro_valid = entry_valid[0];
  assign frame_done = pop && entry_last[0];
  assign in_frame = reading || fetch_1 || fetch_2 || entry_valid != '0;

  // stream and framing checks
  // verilator lint_off SYNCASYNCNET
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !shifted_valid[DEPTH-1]);

  a_hold : assert property (@(posedge clk) disable iff (!rst_n)
    ro_valid && !ro_ready |=> ro_valid && $stable(ro_data));

  a_header : assert property (@(posedge clk) disable iff (!rst_n)
    push && head_2 |-> rd_data[31:28] == 4'hA && rd_data[6:0] >= MIN_WORDS);

`ifndef SYNTHESIS
  // checks start once a reset has been seen, since the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  // gated places hold whenever their gate is closed
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry_check
    a_entry_gate : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !entry_enable[i] |-> entry_data_next[i] == entry_data[i])
      else $error("readout place %0d changed with its gate closed", i);
  end
`endif
  // verilator lint_on SYNCASYNCNET

endmodule
