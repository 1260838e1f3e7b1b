`timescale 1ns / 1ps

module ring_stale_tb;

  import hre_pkg::STRIPS;

  localparam real PERIOD = 8.3167;
  localparam int ORBIT = 3564;
  localparam int ORBIT_CYCLES = 3 * ORBIT;
  localparam int LAP = 510;
  localparam int ALIAS_CYCLES = 1782 * LAP;
  localparam int WINDOW_ADDRESS = 8'h05;
  localparam int WINDOW_OFFSET = -1;
  localparam int WINDOW_LENGTH = 4;
  localparam int ACCEPT_DELAY = 25;
  localparam int STOP_CYCLES = 1234;
  localparam int FRAGMENT_WAIT = 3000;

  logic              clk = 1'b0;
  logic              running = 1'b1;
  int                cycle = 0;
  logic              rst_n = 1'b0;
  logic [STRIPS-1:0] strip = '0;
  logic              acc_valid = 1'b0;
  logic [11:0]       acc_bcid = '0;
  logic              acc_bcr = 1'b0;
  logic              acc_clear = 1'b1;
  logic              cfg_req = 1'b0;
  logic              cfg_write = 1'b0;
  logic [7:0]        cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0;
  logic              frag_take = 1'b0;

  wire        cfg_ack;
  wire        cfg_error;
  wire [31:0] cfg_rdata;
  wire        frag_ready;
  wire [4:0]  frag_count;
  wire [2:0]  frag_flags;
  wire        frag_valid;
  wire [31:0] frag_data;
  wire        stat_aligned;
  wire [1:0]  scan_out;

  hre_lane dut (
    .clk_lhc      (clk),
    .rst_lhc_n    (rst_n),
    .strip        (strip),
    .acc_valid    (acc_valid),
    .acc_bcid     (acc_bcid),
    .acc_bcr      (acc_bcr),
    .acc_clear    (acc_clear),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_error    (cfg_error),
    .cfg_rdata    (cfg_rdata),
    .frag_ready   (frag_ready),
    .frag_count   (frag_count),
    .frag_flags   (frag_flags),
    .frag_take    (frag_take),
    .frag_valid   (frag_valid),
    .frag_data    (frag_data),
    .stat_aligned (stat_aligned),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (2'b0),
    .scan_out     (scan_out)
  );

  // strip pulses in sample indices: the rising edge of cycle e is sample 2e, the falling edge after it 2e+1
  typedef struct {
    int strip_index;
    int first;
    int last;
  } pulse_t;

  typedef struct {
    int          start;
    int          strip_index;
    int          fine;
    logic [31:0] word;
  } hit_t;

  pulse_t pulses [$];
  hit_t   hits [$];

  function automatic logic [STRIPS-1:0] strip_levels(int sample);
    logic [STRIPS-1:0] levels = '0;
    for (int index = pulses.size() - 1; index >= 0; index--) begin
      if (pulses[index].last <= sample) begin
        pulses.delete(index);
      end else if (pulses[index].first <= sample) begin
        levels[pulses[index].strip_index] = 1'b1;
      end
    end
    return levels;
  endfunction

  // The clock stays low while running is 0, as behind the top's lane gate. The edge count
  // is stepped before the edge, so that every process woken by the edge sees it.
  initial forever begin
    #(PERIOD / 4);
    strip = strip_levels(clk ? 2 * cycle + 1 : 2 * cycle + 2);
    #(PERIOD / 4);
    if (clk) begin
      clk = 1'b0;
    end else if (running) begin
      cycle++;
      clk = 1'b1;
    end
  end

  // crossing numbering from the edge on which the lane registered the last counter reset
  int bcr_edge = 0;

  function automatic int crossing_start(int crossing, int orbit = 0);
    return bcr_edge - 1 + 3 * crossing + ORBIT_CYCLES * orbit;
  endfunction

  function automatic int crossing_number(int start);
    return ((start - bcr_edge + 1) / 3) % ORBIT;
  endfunction

  int errors = 0;

  task automatic miss(string text);
    $error("%s", text);
    errors++;
  endtask

  task automatic wait_edge(int edge_number);
    if (edge_number <= cycle) begin
      $fatal(1, "stimulus asks for edge %0d at edge %0d", edge_number, cycle);
    end
    while (cycle < edge_number) @(posedge clk);
  endtask

  task automatic counter_reset(int edge_number, bit joining = 1'b0);
    wait_edge(edge_number - 1);
    acc_bcr <= 1'b1;
    if (joining) acc_clear <= 1'b0;
    @(posedge clk);
    acc_bcr  <= 1'b0;
    bcr_edge = edge_number;
  endtask

  // a hit of the given width in bins, from bin fine of the crossing that starts on edge start
  task automatic place_hit(int start, int strip_index, int fine, int width);
    int first;
    int same_crossing;
    first = 2 * (start + fine / 2) + fine % 2;
    if (first < 2 * cycle + 4) begin
      $fatal(1, "hit on strip %0d placed too late", strip_index);
    end
    same_crossing = 0;
    foreach (hits[index]) begin
      if (hits[index].start == start) same_crossing++;
    end
    foreach (pulses[index]) begin
      if (pulses[index].strip_index == strip_index && pulses[index].last >= first) begin
        $fatal(1, "hit on strip %0d runs into the one before", strip_index);
      end
    end
    if (same_crossing >= 3) begin
      $fatal(1, "more than three hits placed in the crossing starting on edge %0d", start);
    end
    pulses.push_back('{strip_index, first, first + width});
    hits.push_back('{start, strip_index, fine,
                     {1'b1, 1'b0, 12'(crossing_number(start)), 7'(strip_index), 3'(fine), 3'(width), 5'b0}});
  endtask

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    bit acked;
    cfg_req   <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    @(posedge clk);
    cfg_req   <= 1'b0;
    cfg_write <= 1'b0;
    acked = 1'b0;
    read_data = 'x;
    for (int waited = 0; waited < 8 && !acked; waited++) begin
      @(posedge clk);
      if (cfg_ack === 1'b1) begin
        acked = 1'b1;
        read_data = cfg_rdata;
        if (cfg_error !== 1'b0) miss($sformatf("register 0x%02h: error response", address));
      end
    end
    if (!acked) miss($sformatf("register 0x%02h: no acknowledge", address));
  endtask

  // expected fragments, their records one after another
  string       expected_label [$];
  int          expected_count [$];
  logic [31:0] expected_words [$];
  bit          reading = 1'b0;
  int          fragments_checked = 0;
  int          records_checked = 0;

  // An accept for the window that starts on edge start. The lane registers it in phase 1 of
  // crossing S + ACCEPT_DELAY, well inside the band in which the window is complete.
  task automatic accept(int start, string label);
    int crossing;
    int count;
    int bcid;
    bcid = (crossing_number(start) - WINDOW_OFFSET + ORBIT) % ORBIT;
    count = 0;
    for (crossing = 0; crossing < WINDOW_LENGTH; crossing++) begin
      for (int strip_index = 0; strip_index < STRIPS; strip_index++) begin
        for (int fine = 0; fine < 6; fine++) begin
          foreach (hits[index]) begin
            if (hits[index].start == start + 3 * crossing && hits[index].strip_index == strip_index
                && hits[index].fine == fine) begin
              expected_words.push_back(hits[index].word);
              count++;
            end
          end
        end
      end
    end
    wait_edge(start + 3 * ACCEPT_DELAY);
    if (stat_aligned !== 1'b1) miss($sformatf("%s: history mark not set at the accept", label));
    expected_label.push_back(label);
    expected_count.push_back(count);
    acc_valid <= 1'b1;
    acc_bcid  <= 12'(bcid);
    @(posedge clk);
    acc_valid <= 1'b0;
  endtask

  // a missing fragment is given up by the limit edge, so that the stimulus keeps its timing
  task automatic wait_fragments(int limit = 0);
    if (limit == 0) limit = cycle + FRAGMENT_WAIT;
    while ((expected_count.size() != 0 || reading) && cycle < limit) @(posedge clk);
    if (expected_count.size() != 0 || reading) begin
      miss($sformatf("%0d fragments not seen by edge %0d", expected_count.size(), limit));
      expected_label.delete();
      expected_count.delete();
      expected_words.delete();
    end
  endtask

  // fragment reader, as the top's builder takes them
  initial begin : reader
    string       label;
    int          count;
    logic [4:0]  count_seen;
    logic [31:0] word;
    int          got;
    int          idle;
    forever begin
      @(posedge clk);
      if (frag_ready === 1'b1) begin
        reading = 1'b1;
        count_seen = frag_count;
        if (expected_count.size() == 0) begin
          miss($sformatf("fragment of %0d records with flags %03b where no accept was made", frag_count, frag_flags));
          label = "unexpected";
          count = 0;
        end else begin
          label = expected_label.pop_front();
          count = expected_count.pop_front();
          if (frag_flags !== 3'b000) miss($sformatf("%s: flags %03b, expected 000", label, frag_flags));
          if (count_seen !== 5'(count)) miss($sformatf("%s: %0d records, expected %0d", label, count_seen, count));
        end
        frag_take <= 1'b1;
        @(posedge clk);
        frag_take <= 1'b0;

        // records on consecutive cycles; a few more cycles show any record beyond the count
        got = 0;
        idle = 0;
        while (idle < 8) begin
          @(posedge clk);
          if (frag_valid === 1'b1) begin
            if (got > 0 && idle > 0) miss($sformatf("%s: gap before record %0d", label, got));
            word = got < count ? expected_words[got] : 'x;
            if (got >= count) begin
              miss($sformatf("%s: record %0d %08h beyond the %0d expected", label, got, frag_data, count));
            end else if (frag_data !== word) begin
              miss($sformatf("%s: record %0d is %08h, expected %08h", label, got, frag_data, word));
            end
            got++;
            idle = 0;
          end else if (frag_valid !== 1'b0) begin
            miss($sformatf("%s: frag_valid is %b", label, frag_valid));
            idle++;
          end else begin
            idle++;
          end
        end
        if (got < count) miss($sformatf("%s: %0d records sent, expected %0d", label, got, count));
        for (int index = 0; index < count; index++) void'(expected_words.pop_front());
        fragments_checked++;
        records_checked += got;
        reading = 1'b0;
      end
    end
  end

  int case_errors;
  int case_fragments;
  int case_records;

  task automatic case_begin();
    case_errors = errors;
    case_fragments = fragments_checked;
    case_records = records_checked;
  endtask

  task automatic case_end(string text);
    $display("RING STALE %s: %0d fragments, %0d records checked, %0d errors, lane cycle %0d", text,
             fragments_checked - case_fragments, records_checked - case_records, errors - case_errors, cycle);
  endtask

  // Counter reset round: old hits in the given orbit, then a renumbering counter reset that many
  // orbits and laps x 510 + shift cycles after the last one, then a window over the same crossing
  // numbers in the same slots. The control window over the old hits is read before the renumbering
  // or, with one lap, opened before it.
  // The round of one lap and one orbit keeps its old hits an orbit after the round's first counter
  // reset, and the round of one lap alone (case 4) puts the second counter reset 510 cycles after it.
  task automatic renumber_round(int orbits, int laps, int shift, bit control_first);
    int old_start;
    int new_start;
    int renumber_edge;
    counter_reset(cycle + 6);
    old_start = crossing_start(60, orbits);
    place_hit(old_start, 5, 0, 2);
    place_hit(old_start, 19, 3, 1);
    place_hit(old_start, 36, 5, 3);
    place_hit(old_start + 6, 12, 1, 4);
    place_hit(old_start + 6, 45, 4, 2);
    place_hit(old_start + 9, 28, 2, 6);
    accept(old_start, $sformatf("case 2 control, %0d orbits, %0d laps and %0d cycles", orbits, laps, shift));
    renumber_edge = bcr_edge + orbits * ORBIT_CYCLES + laps * LAP + shift;
    if (control_first) wait_fragments(renumber_edge - 2);
    counter_reset(renumber_edge);
    new_start = crossing_start(60);
    if ((new_start - old_start) != laps * LAP + shift) $fatal(1, "renumbering misplaced");
    place_hit(new_start, 21, 2, 1);
    place_hit(new_start + 3, 8, 4, 2);
    accept(new_start, $sformatf("case 2 after the counter reset, %0d orbits, %0d laps and %0d cycles", orbits, laps, shift));
    wait_fragments();
  endtask

  int start;
  int alias_start;
  int stop_edge;
  int rejoin_edge;
  logic [31:0] read_data;

  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (12) @(posedge clk);

    // join, as the top does: the counter reset with acc_clear lowered
    counter_reset(cycle + 2, 1'b1);
    register_access(1'b1, WINDOW_ADDRESS, {25'b0, 3'(WINDOW_LENGTH - 1), 4'(WINDOW_OFFSET)}, read_data);
    register_access(1'b0, WINDOW_ADDRESS, '0, read_data);
    if (read_data !== {25'b0, 3'(WINDOW_LENGTH - 1), 4'(WINDOW_OFFSET)}) begin
      miss($sformatf("WINDOW reads %08h", read_data));
    end

    // case 1: the same slots carry the same crossing numbers again after 1,782 laps
    case_begin();
    start = crossing_start(200);
    place_hit(start, 4, 1, 2);
    place_hit(start, 17, 4, 3);
    place_hit(start, 33, 0, 6);
    place_hit(start + 3, 9, 2, 1);
    place_hit(start + 3, 40, 5, 4);
    place_hit(start + 9, 47, 3, 2);
    accept(start, "case 1 control");
    wait_fragments();

    alias_start = start + ALIAS_CYCLES;
    if (crossing_number(alias_start) != 200) $fatal(1, "alias misplaced");
    place_hit(alias_start, 25, 3, 2);
    place_hit(alias_start + 6, 2, 0, 1);
    place_hit(alias_start + 6, 30, 5, 6);
    accept(alias_start, "case 1 after 1,782 laps");
    wait_fragments();
    case_end("case 1 long run, crossings 200 to 203 again after 908,820 cycles");

    // case 2: counter resets that put old records under the crossing numbers of later windows
    case_begin();
    renumber_round(0, 2, 0, 1'b1);
    renumber_round(0, 2, 1, 1'b1);
    renumber_round(0, 2, -1, 1'b1);
    renumber_round(1, 1, 0, 1'b0);
    case_end("case 2 counter reset, 1 and 2 laps, shifted by -1 to 1 cycles");

    // case 4: a window opened less than 519 cycles after one renumbering counter reset and read
    // after the next one, a lap later, must take the records written before that one
    case_begin();
    renumber_round(0, 1, 0, 1'b0);
    case_end("case 4 two renumbering counter resets one lap apart");

    // case 3: lane stop and rejoin, with the rejoining counter reset a whole number of laps of
    // lane cycles after the last one
    case_begin();
    counter_reset(cycle + 6);
    start = crossing_start(50);
    place_hit(start, 3, 0, 1);
    place_hit(start, 26, 2, 5);
    place_hit(start, 41, 5, 2);
    place_hit(start + 3, 14, 3, 3);
    place_hit(start + 9, 7, 4, 2);
    place_hit(start + 9, 38, 1, 1);
    accept(start, "case 3 control");
    wait_fragments();

    @(posedge clk);
    running = 1'b0;
    acc_clear <= 1'b1;
    stop_edge = cycle;
    #(STOP_CYCLES * PERIOD);
    if (cycle != stop_edge) miss("lane clock ran during the stop");
    running = 1'b1;
    wait_edge(stop_edge + 12);

    rejoin_edge = bcr_edge + LAP * ((cycle + 2 - bcr_edge + LAP - 1) / LAP);
    counter_reset(rejoin_edge, 1'b1);
    if ((crossing_start(50) - start) % LAP != 0) $fatal(1, "rejoin misplaced");
    start = crossing_start(50);
    place_hit(start, 44, 4, 1);
    place_hit(start + 6, 10, 0, 3);
    accept(start, "case 3 after the rejoin");
    wait_fragments();
    case_end("case 3 lane stop and restart");

    repeat (20) @(posedge clk);
    if (frag_ready !== 1'b0) miss("a fragment is left in the lane");
    if (errors == 0) begin
      $display("RING STALE PASS");
    end else begin
      $display("RING STALE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 1100000.0);
    miss("watchdog");
    $display("RING STALE FAIL: watchdog");
    $finish;
  end

endmodule
