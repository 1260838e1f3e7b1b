module window_pair
  import hre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [10:0]          since_release,
  input  logic                 acc_valid,
  input  logic [BCID_BITS-1:0] acc_bcid,
  input  logic                 acc_bcr,
  input  logic                 acc_clear,
  input  logic [3:0]           window_offset,
  input  logic [2:0]           window_last,
  input  logic [BCID_BITS-1:0] sample_crossing,
  input  logic [1:0]           sample_phase,
  input  record_t              original_stream,
  input  record_t              mutant_stream,
  input  logic                 frag_take,
  input  logic                 read_busy,
  output logic                 outputs_equal,
  output logic                 registers_equal,
  output logic                 marks_behind,
  output logic                 cut_held
);

  logic                       original_request, mutant_request;
  logic                       original_write, mutant_write;
  logic [7:0]                 original_addr, mutant_addr;
  record_t                    original_data, mutant_data;
  logic [7:0]                 original_start, mutant_start;
  logic [4:0]                 original_count, mutant_count;
  logic                       original_ready, mutant_ready;
  logic [4:0]                 original_frag_count, mutant_frag_count;
  logic [2:0]                 original_flags, mutant_flags;
  logic                       original_aligned, mutant_aligned;

  `WINDOW u_original (
    .clk (clk), .rst_n (rst_n),
    .acc_valid (acc_valid), .acc_bcid (acc_bcid), .acc_bcr (acc_bcr), .acc_clear (acc_clear),
    .window_offset (window_offset), .window_last (window_last),
    .sample_crossing (sample_crossing), .sample_phase (sample_phase),
    .stream (original_stream), .stream_request (original_request),
    .frag_take (frag_take), .read_busy (read_busy),
    .store_write (original_write), .store_addr (original_addr), .store_data (original_data),
    .read_start (original_start), .read_count (original_count),
    .frag_ready (original_ready), .frag_count (original_frag_count), .frag_flags (original_flags),
    .aligned (original_aligned), .scan_en (1'b0)
  );

  `WINDOW u_mutant (
    .clk (clk), .rst_n (rst_n),
    .acc_valid (acc_valid), .acc_bcid (acc_bcid), .acc_bcr (acc_bcr), .acc_clear (acc_clear),
    .window_offset (window_offset), .window_last (window_last),
    .sample_crossing (sample_crossing), .sample_phase (sample_phase),
    .stream (mutant_stream), .stream_request (mutant_request),
    .frag_take (frag_take), .read_busy (read_busy),
    .store_write (mutant_write), .store_addr (mutant_addr), .store_data (mutant_data),
    .read_start (mutant_start), .read_count (mutant_count),
    .frag_ready (mutant_ready), .frag_count (mutant_frag_count), .frag_flags (mutant_flags),
    .aligned (mutant_aligned), .scan_en (1'b0)
  );

  // the record store takes store_data only with store_write
  assign outputs_equal = {mutant_request, mutant_write, mutant_addr, mutant_start, mutant_count, mutant_ready,
                          mutant_frag_count, mutant_flags, mutant_aligned}
                      == {original_request, original_write, original_addr, original_start, original_count,
                          original_ready, original_frag_count, original_flags, original_aligned}
                      && (!original_write || mutant_data == original_data);

  // every register and clock gate latch agrees, but the hit fields of the staged slot
  logic [WINDOWS-1:0] entry_equal;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_entry
    assign entry_equal[w] =
         u_mutant.g_entry[w].state == u_original.g_entry[w].state
      && u_mutant.g_entry[w].count == u_original.g_entry[w].count
      && u_mutant.g_entry[w].late == u_original.g_entry[w].late
      && u_mutant.g_entry[w].fresh == u_original.g_entry[w].fresh
      && u_mutant.g_entry[w].previous == u_original.g_entry[w].previous
      && u_mutant.g_entry[w].overflow == u_original.g_entry[w].overflow
      && u_mutant.g_entry[w].incomplete == u_original.g_entry[w].incomplete
      && u_mutant.g_entry[w].crossing == u_original.g_entry[w].crossing
      && u_mutant.g_entry[w].span == u_original.g_entry[w].span
      && u_mutant.g_entry[w].absent == u_original.g_entry[w].absent
      && u_mutant.g_entry[w].first == u_original.g_entry[w].first
      && u_mutant.g_entry[w].u_gate.u_cell.enable == u_original.g_entry[w].u_gate.u_cell.enable
      && u_mutant.g_entry[w].u_setup_gate.u_cell.enable == u_original.g_entry[w].u_setup_gate.u_cell.enable
      && u_mutant.g_entry[w].u_first_gate.u_cell.enable == u_original.g_entry[w].u_first_gate.u_cell.enable;
  end

  assign registers_equal = &entry_equal
    && {u_mutant.aligned, u_mutant.mark_cycles, u_mutant.mark_crossings, u_mutant.previous_cycles, u_mutant.chain,
        u_mutant.lost}
    == {u_original.aligned, u_original.mark_cycles, u_original.mark_crossings, u_original.previous_cycles,
        u_original.chain, u_original.lost}
    && {u_mutant.start_valid, u_mutant.age_valid, u_mutant.start_crossing, u_mutant.start_last,
        u_mutant.age_crossing, u_mutant.age_last, u_mutant.age, u_mutant.age_mark, u_mutant.aligned_at_age,
        u_mutant.start_now, u_mutant.start_mark, u_mutant.start_fresh, u_mutant.start_aligned, u_mutant.age_fresh,
        u_mutant.start_previous, u_mutant.age_previous, u_mutant.age_twice}
    == {u_original.start_valid, u_original.age_valid, u_original.start_crossing, u_original.start_last,
        u_original.age_crossing, u_original.age_last, u_original.age, u_original.age_mark,
        u_original.aligned_at_age, u_original.start_now, u_original.start_mark, u_original.start_fresh,
        u_original.start_aligned, u_original.age_fresh, u_original.start_previous, u_original.age_previous,
        u_original.age_twice}
    && {u_mutant.stage_enable, u_mutant.stage_fresh, u_mutant.stage_previous_fresh, u_mutant.stage_open,
        u_mutant.stage_pending, u_mutant.stage_in_range, u_mutant.stage_past, u_mutant.stage_lost,
        u_mutant.stage_record.bcid, u_mutant.stage_record.reserved}
    == {u_original.stage_enable, u_original.stage_fresh, u_original.stage_previous_fresh, u_original.stage_open,
        u_original.stage_pending, u_original.stage_in_range, u_original.stage_past, u_original.stage_lost,
        u_original.stage_record.bcid, u_original.stage_record.reserved}
    && {u_mutant.head, u_mutant.tail, u_mutant.write_pointer, u_mutant.frag_ready, u_mutant.frag_count,
        u_mutant.frag_flags}
    == {u_original.head, u_original.tail, u_original.write_pointer, u_original.frag_ready,
        u_original.frag_count, u_original.frag_flags};

  // The history mark and the previous mark count from the first counter reset after the release, which the
  // lane's port register passes on no earlier than lane cycle 1, so neither is fresh before lane cycle 521.
  logic [10:0] mark_limit;

  assign mark_limit   = since_release >= 11'd2 ? since_release - 11'd2 : 11'd0;
  assign marks_behind = 11'(u_original.mark_cycles) <= mark_limit && 11'(u_original.previous_cycles) <= mark_limit;

  // Until then a pending or open window that no longer waits for a mark is cut at every slot, and an active
  // window means the lane is aligned.
  logic [WINDOWS-1:0] active;
  logic [WINDOWS-1:0] unfresh_active;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_active
    assign active[w] = u_original.g_entry[w].state == 2'd1 || u_original.g_entry[w].state == 2'd2;
    assign unfresh_active[w] = active[w] && !u_original.g_entry[w].fresh;
  end

  assign cut_held = (active == '0 || u_original.aligned)
                 && (since_release > 11'd520 || unfresh_active == '0 || (u_original.chain && u_original.lost));

endmodule
