module top_coin
  import hre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 coin_valid,
  input  logic [31:0]          coin_data,

  input  logic [1:0]           phase,
  input  logic [BCID_BITS-1:0] crossing,
  input  logic                 counter_reset,
  input  logic                 mark,
  input  logic [7:0]           since_mark,
  input  logic [5:0]           coin_latency,

  input  logic                 request,
  input  logic [2:0]           request_tag,
  input  logic [BCID_BITS-1:0] request_bcid,

  output logic                 response,
  output logic [2:0]           response_tag,
  output logic                 response_invalid,
  output logic [31:0]          response_data
);

  localparam int READ_LIMIT = 200;
  localparam int QUEUE_DEPTH = 8;

  // A crossing ends after phase 2, or early when the counter reset cuts it.
  // A crossing that is cut short stores no result.
  logic crossing_last;
  logic write_cycle;

  assign crossing_last = (phase == 2'd2) || counter_reset;
  assign write_cycle   = (phase == 2'd2);

  // coin input registers
  logic        coin_valid_q;
  logic [31:0] coin_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coin_valid_q <= 1'b0;
      coin_data_q  <= '0;
    end else begin
      coin_valid_q <= coin_valid;
      coin_data_q  <= coin_data;
    end
  end

  // result of the running crossing
  logic        hold_valid;
  logic [31:0] hold_data;
  logic [31:0] hold_data_next;
  logic        hold_enable;
  logic        hold_clk;
  logic        store_valid;
  logic [31:0] store_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (crossing_last) begin
      hold_valid <= 1'b0;
    end else if (coin_valid_q) begin
      hold_valid <= 1'b1;
    end
  end

  always_comb begin
    hold_data_next = hold_data;
    if (!crossing_last && coin_valid_q) begin
      hold_data_next = coin_data_q;
    end
  end

  assign hold_enable = coin_valid_q && !crossing_last;

  hre_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
    end else begin
      hold_data <= hold_data_next;
    end
  end

  assign store_valid = coin_valid_q || hold_valid;
  assign store_data  = coin_valid_q ? coin_data_q : hold_data;

  // entry of the crossing the result belongs to
  logic [12:0] belong_raw;
  // verilator lint_off UNUSEDSIGNAL
  logic [12:0] belong;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  store_addr_q;

  assign belong_raw = {1'b0, crossing} - {7'd0, coin_latency};
  assign belong     = belong_raw[12] ? belong_raw + 13'(BCID_LAST + 1) : belong_raw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_addr_q <= '0;
    end else begin
      store_addr_q <= belong[7:0];
    end
  end

  // result valid bits, one gate for 16 entries
  localparam int VALID_GROUPS = COIN_ENTRIES / 16;

  logic [COIN_ENTRIES-1:0] entry_valid;
  logic [COIN_ENTRIES-1:0] entry_valid_next;
  logic [VALID_GROUPS-1:0] valid_enable;
  logic [VALID_GROUPS-1:0] valid_clk;

  always_comb begin
    entry_valid_next = entry_valid;
    if (write_cycle) begin
      entry_valid_next[store_addr_q] = store_valid;
    end
  end

  for (genvar group = 0; group < VALID_GROUPS; group++) begin : g_valid
    assign valid_enable[group] = write_cycle && store_addr_q[7:4] == 4'(group);

    hre_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (valid_clk[group])
    );

    always_ff @(posedge valid_clk[group] or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[16*group +: 16] <= '0;
      end else begin
        entry_valid[16*group +: 16] <= entry_valid_next[16*group +: 16];
      end
    end
  end

  // request registers, with the distance back to the requested crossing
  logic [12:0] distance_raw;
  logic [12:0] distance;

  assign distance_raw = {1'b0, crossing} - {1'b0, request_bcid};
  assign distance     = distance_raw[12] ? distance_raw + 13'(BCID_LAST + 1) : distance_raw;

  logic                 request_q;
  logic [2:0]           request_tag_q;
  logic [7:0]           request_addr_q;
  logic [12:0]          request_distance_q;
  logic                 request_legal_q;
  logic [7:0]           request_since_q;
  logic                 request_mark_q;
  logic                 request_ended_q;
  logic [34:0]          request_fields;
  logic [34:0]          request_fields_next;
  logic                 request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request;
    end
  end

  assign request_fields = {request_tag_q, request_addr_q, request_distance_q, request_legal_q,
                           request_since_q, request_mark_q, request_ended_q};

  always_comb begin
    request_fields_next = request_fields;
    if (request) begin
      request_fields_next = {request_tag, request_bcid[7:0], distance,
                             request_bcid <= BCID_BITS'(BCID_LAST), since_mark, mark, crossing_last};
    end
  end

  hre_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_tag_q      <= '0;
      request_addr_q     <= '0;
      request_distance_q <= '0;
      request_legal_q    <= 1'b0;
      request_since_q    <= '0;
      request_mark_q     <= 1'b0;
      request_ended_q    <= 1'b0;
    end else begin
      {request_tag_q, request_addr_q, request_distance_q, request_legal_q,
       request_since_q, request_mark_q, request_ended_q} <= request_fields_next;
    end
  end

  // latency window and history mark
  logic readable;

  assign readable = request_mark_q && request_legal_q
                    && request_distance_q >= {7'd0, coin_latency}
                    && request_distance_q <= 13'(READ_LIMIT)
                    && request_distance_q <= {5'd0, request_since_q};

  // pending reads
  // A read waits until the crossing of its accept has ended, so that a result
  // sampled later in that crossing is already stored. A queue as deep as the
  // accept queue never overflows, because every entry holds one queued accept.
  logic [QUEUE_DEPTH-1:0] pending_read;
  logic [QUEUE_DEPTH-1:0] pending_ready;
  logic [2:0]             pending_tag [QUEUE_DEPTH];
  logic [7:0]             pending_addr [QUEUE_DEPTH];
  logic [2:0]             pending_tag_next [QUEUE_DEPTH];
  logic [7:0]             pending_addr_next [QUEUE_DEPTH];
  logic                   pending_clk;
  logic [2:0]             pending_head;
  logic [2:0]             pending_tail;
  logic [3:0]             pending_count;
  logic                   head_read;
  logic                   head_ready;
  logic                   issue;
  logic                   issue_read;

  assign head_read  = pending_read[pending_head];
  assign head_ready = pending_ready[pending_head];
  assign issue      = (pending_count != 0) && (!head_read || (head_ready && !write_cycle));
  assign issue_read = issue && head_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_read  <= '0;
      pending_ready <= '0;
      pending_head  <= '0;
      pending_tail  <= '0;
      pending_count <= '0;
    end else begin
      if (crossing_last) begin
        pending_ready <= '1;
      end
      if (request_q) begin
        pending_read[pending_tail]  <= readable;
        pending_ready[pending_tail] <= request_ended_q || crossing_last;
        pending_tail                <= pending_tail + 3'd1;
      end
      if (issue) begin
        pending_head <= pending_head + 3'd1;
      end
      pending_count <= pending_count + {3'd0, request_q} - {3'd0, issue};
    end
  end

  // tags and addresses of the pending reads
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      pending_tag_next[entry]  = pending_tag[entry];
      pending_addr_next[entry] = pending_addr[entry];
    end
    if (request_q) begin
      pending_tag_next[pending_tail]  = request_tag_q;
      pending_addr_next[pending_tail] = request_addr_q;
    end
  end

  hre_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (request_q),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        pending_tag[entry]  <= '0;
        pending_addr[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        pending_tag[entry]  <= pending_tag_next[entry];
        pending_addr[entry] <= pending_addr_next[entry];
      end
    end
  end

  // pipeline memory
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_addr;
  logic [31:0] memory_read_data;

  assign memory_write  = write_cycle && store_valid;
  assign memory_enable = memory_write || issue_read;
  assign memory_addr   = write_cycle ? store_addr_q : pending_addr[pending_head];

  hre_sram_1p_256x32 u_pipeline (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .addr       (memory_addr),
    .write_data (store_data),
    .read_data  (memory_read_data)
  );

  // read stage
  logic       read_q;
  logic       read_memory_q;
  logic [2:0] read_tag_q;
  logic [7:0] read_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q        <= 1'b0;
      read_memory_q <= 1'b0;
      read_tag_q    <= '0;
      read_addr_q   <= '0;
    end else begin
      read_q        <= issue;
      read_memory_q <= issue_read;
      if (issue) begin
        read_tag_q  <= pending_tag[pending_head];
        read_addr_q <= pending_addr[pending_head];
      end
    end
  end

  // response, with the macro output straight into its flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response         <= 1'b0;
      response_tag     <= '0;
      response_invalid <= 1'b1;
      response_data    <= '0;
    end else begin
      response      <= read_q;
      response_data <= memory_read_data;
      if (read_q) begin
        response_tag     <= read_tag_q;
        response_invalid <= !(read_memory_q && entry_valid[read_addr_q]);
      end
    end
  end

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(request_q && !issue && pending_count == 4'(QUEUE_DEPTH)))
    else $error("coincidence read queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(memory_write && issue_read))
    else $error("coincidence read and write in one cycle");

  // gated banks hold whenever their gate is closed
  assert property (@(posedge clk) disable iff (!rst_n) !hold_enable |-> hold_data_next == hold_data)
    else $error("coincidence hold register changed with its gate closed");
  assert property (@(posedge clk) disable iff (!rst_n) !request |-> request_fields_next == request_fields)
    else $error("coincidence request registers changed with their gate closed");

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_pending_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !request_q |-> pending_tag_next[entry] == pending_tag[entry]
                                    && pending_addr_next[entry] == pending_addr[entry])
      else $error("pending read %0d changed with its gate closed", entry);
  end

  for (genvar group = 0; group < VALID_GROUPS; group++) begin : g_valid_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !valid_enable[group] |-> entry_valid_next[16*group +: 16] == entry_valid[16*group +: 16])
      else $error("coincidence valid group %0d changed with its gate closed", group);
  end
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
