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

  // crossings counted across counter resets
  // Entries follow this count, not the crossing number, so that a counter
  // reset that renumbers the crossings puts no new crossing on the entry of a
  // crossing that queued reads may still take.
  logic [7:0] crossing_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_count <= '0;
    end else if (crossing_last) begin
      crossing_count <= crossing_count + 8'd1;
    end
  end

  // entry of the crossing the result belongs to
  logic [7:0] store_addr;
  logic [7:0] store_addr_q;

  assign store_addr = crossing_count - {2'd0, coin_latency};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_addr_q <= '0;
    end else begin
      store_addr_q <= store_addr;
    end
  end

  // entry cleared at the end of each crossing
  // Only results are written, so an entry keeps its result until it is
  // cleared. The entry of the crossing SWEEP_AHEAD on is cleared, which no
  // result belongs to yet and no read takes any more: a read reaches at most
  // 200 crossings back and waits a few crossings in the queue.
  localparam int SWEEP_AHEAD = 16;

  logic [7:0] sweep_addr;

  assign sweep_addr = crossing_count + 8'(SWEEP_AHEAD);

  // result valid bits, one gate for 16 entries
  localparam int VALID_GROUPS = COIN_ENTRIES / 16;

  logic                    memory_write;
  logic [COIN_ENTRIES-1:0] entry_valid;
  logic [COIN_ENTRIES-1:0] entry_valid_next;
  logic [VALID_GROUPS-1:0] valid_enable;
  logic [VALID_GROUPS-1:0] valid_clk;

  assign memory_write = write_cycle && store_valid;

  always_comb begin
    entry_valid_next = entry_valid;
    if (crossing_last) begin
      entry_valid_next[sweep_addr] = 1'b0;
    end
    if (memory_write) begin
      entry_valid_next[store_addr_q] = 1'b1;
    end
  end

  for (genvar group = 0; group < VALID_GROUPS; group++) begin : g_valid
    assign valid_enable[group] = (crossing_last && sweep_addr[7:4] == 4'(group))
                                 || (memory_write && store_addr_q[7:4] == 4'(group));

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
      request_fields_next = {request_tag, crossing_count - distance[7:0], distance,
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
  logic [QUEUE_DEPTH-1:0] pending_busy;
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
  logic                   head_memory;
  logic                   issue;
  logic                   issue_memory;

  // entries kept for reads whose entry is written after their crossing ended
  // A read that has waited past the end of its accept's crossing must not see
  // a later write. In phase 1, before the write of phase 2, the entry about to
  // be written is read once for every such read that takes it, and those reads
  // are answered from the copy.
  logic [QUEUE_DEPTH-1:0] pending_held;
  logic [QUEUE_DEPTH-1:0] pending_held_valid;
  logic [31:0]            pending_held_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] keep_needed;
  logic                   keep;
  logic                   keep_q;
  logic [QUEUE_DEPTH-1:0] keep_mask_q;
  logic [7:0]             keep_addr_q;
  logic                   keep_clk;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_keep
    assign keep_needed[entry] = pending_busy[entry] && pending_read[entry] && pending_ready[entry]
                                && !pending_held[entry] && pending_addr[entry] == store_addr;
  end

  assign keep = (phase == 2'd1) && (keep_needed != '0);

  assign head_read    = pending_read[pending_head];
  assign head_memory  = head_read && !pending_held[pending_head];
  assign issue        = (pending_count != 0)
                        && (!head_memory || (pending_ready[pending_head] && !write_cycle && !keep));
  assign issue_memory = issue && head_memory;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_busy  <= '0;
      pending_read  <= '0;
      pending_ready <= '0;
      pending_held  <= '0;
      pending_head  <= '0;
      pending_tail  <= '0;
      pending_count <= '0;
      keep_q        <= 1'b0;
      keep_mask_q   <= '0;
      keep_addr_q   <= '0;
    end else begin
      if (crossing_last) begin
        pending_ready <= '1;
      end
      if (keep_q) begin
        pending_held <= pending_held | keep_mask_q;
      end
      if (issue) begin
        pending_busy[pending_head] <= 1'b0;
        pending_head               <= pending_head + 3'd1;
      end
      if (request_q) begin
        pending_busy[pending_tail]  <= 1'b1;
        pending_read[pending_tail]  <= readable;
        pending_ready[pending_tail] <= request_ended_q || crossing_last;
        pending_held[pending_tail]  <= 1'b0;
        pending_tail                <= pending_tail + 3'd1;
      end
      pending_count <= pending_count + {3'd0, request_q} - {3'd0, issue};
      keep_q        <= keep;
      keep_mask_q   <= keep ? keep_needed : '0;
      keep_addr_q   <= store_addr;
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
  logic [7:0]  memory_addr;
  logic [31:0] memory_read_data;

  assign memory_enable = memory_write || issue_memory || keep;
  assign memory_addr   = write_cycle ? store_addr_q : keep ? store_addr : pending_addr[pending_head];

  hre_sram_1p_256x32 u_pipeline (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .addr       (memory_addr),
    .write_data (store_data),
    .read_data  (memory_read_data)
  );

  // copies of kept entries, with the entry's valid bit before the write
  logic                   held_valid_next [QUEUE_DEPTH];
  logic [31:0]            held_data_next [QUEUE_DEPTH];

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      held_valid_next[entry] = pending_held_valid[entry];
      held_data_next[entry]  = pending_held_data[entry];
      if (keep_q && keep_mask_q[entry]) begin
        held_valid_next[entry] = entry_valid[keep_addr_q];
        held_data_next[entry]  = memory_read_data;
      end
    end
  end

  hre_clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (keep_q),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        pending_held_valid[entry] <= 1'b0;
        pending_held_data[entry]  <= '0;
      end
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        pending_held_valid[entry] <= held_valid_next[entry];
        pending_held_data[entry]  <= held_data_next[entry];
      end
    end
  end

  // read stage
  logic        read_q;
  logic        read_memory_q;
  logic        read_held_q;
  logic        read_held_valid_q;
  logic [31:0] read_held_data_q;
  logic [2:0]  read_tag_q;
  logic [7:0]  read_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q            <= 1'b0;
      read_memory_q     <= 1'b0;
      read_held_q       <= 1'b0;
      read_held_valid_q <= 1'b0;
      read_held_data_q  <= '0;
      read_tag_q        <= '0;
      read_addr_q       <= '0;
    end else begin
      read_q        <= issue;
      read_memory_q <= issue_memory;
      read_held_q   <= issue && head_read && pending_held[pending_head];
      if (issue) begin
        read_tag_q        <= pending_tag[pending_head];
        read_addr_q       <= pending_addr[pending_head];
        read_held_valid_q <= pending_held_valid[pending_head];
        read_held_data_q  <= pending_held_data[pending_head];
      end
    end
  end

  // response, with the macro output straight into its flops
  logic        response_held;
  logic [31:0] response_memory_data;
  logic [31:0] response_held_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response             <= 1'b0;
      response_tag         <= '0;
      response_invalid     <= 1'b1;
      response_held        <= 1'b0;
      response_memory_data <= '0;
      response_held_data   <= '0;
    end else begin
      response             <= read_q;
      response_memory_data <= memory_read_data;
      if (read_q) begin
        response_tag       <= read_tag_q;
        response_held      <= read_held_q;
        response_held_data <= read_held_data_q;
        response_invalid   <= read_held_q ? !read_held_valid_q
                                          : !(read_memory_q && entry_valid[read_addr_q]);
      end
    end
  end

  assign response_data = response_held ? response_held_data : response_memory_data;

`ifndef SYNTHESIS
  // checks start once a reset has been seen, since the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   !(request_q && !issue && pending_count == 4'(QUEUE_DEPTH)))
    else $error("coincidence read queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(memory_write && (issue_memory || keep)))
    else $error("coincidence read and write in one cycle");

  // an entry never changes under a read whose accept's crossing has ended, unless the read holds a copy or takes
  // one in that cycle
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_kept_check
    logic waiting;

    assign waiting = pending_busy[entry] && pending_read[entry] && pending_ready[entry] && !pending_held[entry]
                     && !(keep_q && keep_mask_q[entry]);

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                     !(waiting && memory_write && pending_addr[entry] == store_addr_q))
      else $error("coincidence entry %0d written under queued read %0d", pending_addr[entry], entry);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                     !(waiting && crossing_last && pending_addr[entry] == sweep_addr))
      else $error("coincidence entry %0d cleared under queued read %0d", pending_addr[entry], entry);
  end

  // gated banks hold whenever their gate is closed
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !hold_enable |-> hold_data_next == hold_data)
    else $error("coincidence hold register changed with its gate closed");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !request |-> request_fields_next == request_fields)
    else $error("coincidence request registers changed with their gate closed");

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_pending_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                     !request_q |-> pending_tag_next[entry] == pending_tag[entry]
                                    && pending_addr_next[entry] == pending_addr[entry])
      else $error("pending read %0d changed with its gate closed", entry);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                     !keep_q |-> held_valid_next[entry] == pending_held_valid[entry]
                                 && held_data_next[entry] == pending_held_data[entry])
      else $error("kept copy %0d changed with its gate closed", entry);
  end

  for (genvar group = 0; group < VALID_GROUPS; group++) begin : g_valid_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                     !valid_enable[group] |-> entry_valid_next[16*group +: 16] == entry_valid[16*group +: 16])
      else $error("coincidence valid group %0d changed with its gate closed", group);
  end
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
