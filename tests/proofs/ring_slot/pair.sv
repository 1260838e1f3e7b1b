module ring_pair
  import hre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 original_bcr,
  input  logic                 mutant_bcr,
  input  record_t              original_record,
  input  record_t              mutant_record,
  input  logic [BCID_BITS-1:0] sample_crossing,
  input  logic [1:0]           sample_phase,
  input  logic                 stream_request,
  output record_t              original_stream,
  output record_t              mutant_stream,
  input  logic [10:0]          since_release,
  output logic                 macros_tied,
  output logic                 registers_equal,
  output logic                 counts_follow,
  output logic                 early_records
);

  lane_ring u_original (
    .clk (clk), .rst_n (rst_n), .bcr (original_bcr), .record (original_record),
    .sample_crossing (sample_crossing), .sample_phase (sample_phase),
    .stream_request (stream_request), .stream (original_stream)
  );

  lane_ring u_mutant (
    .clk (clk), .rst_n (rst_n), .bcr (mutant_bcr), .record (mutant_record),
    .sample_crossing (sample_crossing), .sample_phase (sample_phase),
    .stream_request (stream_request), .stream (mutant_stream)
  );

  // the proof script ties the two macros' free words together
  assign macros_tied = u_mutant.u_ring.u_macro.tracked_address == u_original.u_ring.u_macro.tracked_address
                    && u_mutant.u_ring.u_macro.start_word == u_original.u_ring.u_macro.start_word
                    && u_mutant.u_ring.u_macro.other_word == u_original.u_ring.u_macro.other_word;

  // every register of the two rings agrees, but the hit fields of the slot on its way in and out
  localparam logic [31:0] HIT_FIELDS = 32'hC003_FFE0;

  logic [31:0] original_word;
  logic [31:0] mutant_word;

  assign original_word = u_original.u_ring.u_macro.current;
  assign mutant_word   = u_mutant.u_ring.u_macro.current;

  assign registers_equal =
       {u_mutant.bcr_delay, u_mutant.write_crossing, u_mutant.write_phase, u_mutant.slot, u_mutant.lap,
        u_mutant.primed, u_mutant.force_write, u_mutant.resync, u_mutant.write_enable, u_mutant.write_addr,
        u_mutant.read_enable, u_mutant.read_addr, u_mutant.read_lap, u_mutant.read_primed, u_mutant.access_read,
        u_mutant.access_primed, u_mutant.access_lap, u_mutant.data_read, u_mutant.data_primed, u_mutant.data_lap,
        u_mutant.last_crossing, u_mutant.last_phase, u_mutant.u_ring.u_macro.written}
    == {u_original.bcr_delay, u_original.write_crossing, u_original.write_phase, u_original.slot, u_original.lap,
        u_original.primed, u_original.force_write, u_original.resync, u_original.write_enable,
        u_original.write_addr, u_original.read_enable, u_original.read_addr, u_original.read_lap,
        u_original.read_primed, u_original.access_read, u_original.access_primed, u_original.access_lap,
        u_original.data_read, u_original.data_primed, u_original.data_lap, u_original.last_crossing,
        u_original.last_phase, u_original.u_ring.u_macro.written}
    && ((u_mutant.write_data ^ u_original.write_data) & ~HIT_FIELDS) == '0
    && ((mutant_word ^ original_word) & ~HIT_FIELDS) == '0
    && ((u_mutant.u_ring.u_macro.B_DOUT ^ u_original.u_ring.u_macro.B_DOUT) & ~HIT_FIELDS) == '0
    && ((u_mutant.data ^ u_original.data) & ~HIT_FIELDS) == '0;

  // slot and lap count the lane cycles since the release, until that count stops
  assign counts_follow = since_release == 11'd2047
                      || (11'(u_original.slot) == since_release % 11'(RING_SLOTS)
                          && 11'(u_original.lap) == since_release / 11'(RING_SLOTS)
                          && u_original.primed == (since_release >= 11'(RING_SLOTS)));

  // A record that differs is written within the first lap, tagged with lap 0, and its word is written again
  // before it could be read in the lap after a later lap 0.
  logic word_differs;

  assign word_differs  = mutant_word != original_word;
  assign early_records = ((u_mutant.write_data ^ u_original.write_data) == '0
                          || (since_release <= 11'd7 && u_original.write_addr <= 9'd6
                              && u_original.write_data[3:0] == 4'd0))
                      && (!word_differs
                          || (original_word[3:0] == 4'd0
                              && u_original.u_ring.u_macro.tracked_address <= 9'd6
                              && !(u_original.lap == 4'd1 && since_release >= 11'(2 * RING_SLOTS))
                              && !(u_original.lap == 4'd0 && since_release >= 11'(2 * RING_SLOTS)
                                   && u_original.slot >= u_original.u_ring.u_macro.tracked_address + 9'd3)));

endmodule
