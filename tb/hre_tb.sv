`timescale 1ns/1ps

module hre_tb;

  import hre_pkg::*;
  import hre_model::*;

  localparam int LHC_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int RO_RESET_CYCLES = 16;
  localparam int LHC_STOP_LEAD = 64;
  localparam int LHC_STOP_TRAIL = 4;
  localparam int RO_STOP_LEAD = 16;
  localparam int RO_STOP_TRAIL = 4;
  localparam int SYNC_MARGIN = 8;
  localparam int AXI_TIMEOUT = 500;
  localparam int HIT_LEAD = 60;
  localparam int ACCEPT_LEAD = HIT_LEAD + PHASES * 320;
  localparam int ERROR_PRINTS = 60;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONFIG_ADDRESS = 16'h0004;
  localparam logic [15:0] COIN_LATENCY_ADDRESS = 16'h0008;
  localparam logic [15:0] STATUS_ADDRESS = 16'h000C;
  localparam logic [15:0] EVENT_COUNT_ADDRESS = 16'h0010;
  localparam logic [15:0] LOST_COUNT_ADDRESS = 16'h0014;
  localparam logic [15:0] MASK_OFFSET = 16'h000;
  localparam logic [15:0] DEAD_TIME_OFFSET = 16'h010;
  localparam logic [15:0] WINDOW_OFFSET = 16'h014;
  localparam logic [15:0] LANE_STATUS_OFFSET = 16'h018;
  localparam logic [15:0] HIT_OVERFLOW_OFFSET = 16'h01C;
  localparam logic [15:0] RATE_OFFSET = 16'h100;
  localparam logic [31:0] ID_VALUE = 32'h4852_4531;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // block ports
  logic clk_lhc = 1'b0;
  logic rst_lhc_n = 1'b1;
  logic stop_lhc_req = 1'b0;
  logic [LANES-1:0] stop_lane_req = '0;
  logic [STRIPS-1:0] strip0;
  logic [STRIPS-1:0] strip1;
  logic [STRIPS-1:0] strip2;
  logic [STRIPS-1:0] strip3;
  logic [31:0] coin_data = '0;
  logic coin_valid = 1'b0;
  logic acc_strobe = 1'b0;
  logic [BCID_BITS-1:0] acc_bcid = '0;
  logic acc_bcr = 1'b0;
  logic clk_ro = 1'b0;
  logic rst_ro_n = 1'b1;
  logic stop_ro_req = 1'b0;
  logic [31:0] ro_data;
  logic ro_valid;
  logic ro_ready = 1'b0;
  logic clk_cfg_out;
  logic rst_cfg_n = 1'b1;
  logic clk_scan = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  bit [STRIPS-1:0] strip_level [LANES];

  assign strip0 = strip_level[0];
  assign strip1 = strip_level[1];
  assign strip2 = strip_level[2];
  assign strip3 = strip_level[3];

  hre_top dut (
    .clk_lhc       (clk_lhc),
    .rst_lhc_n     (rst_lhc_n),
    .stop_lhc_req  (stop_lhc_req),
    .stop_lane_req (stop_lane_req),
    .strip0        (strip0),
    .strip1        (strip1),
    .strip2        (strip2),
    .strip3        (strip3),
    .coin_data     (coin_data),
    .coin_valid    (coin_valid),
    .acc_strobe    (acc_strobe),
    .acc_bcid      (acc_bcid),
    .acc_bcr       (acc_bcr),
    .clk_ro        (clk_ro),
    .rst_ro_n      (rst_ro_n),
    .stop_ro_req   (stop_ro_req),
    .ro_data       (ro_data),
    .ro_valid      (ro_valid),
    .ro_ready      (ro_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .clk_cfg_out   (clk_cfg_out),
    .rst_cfg_n     (rst_cfg_n),
    .clk_scan      (clk_scan),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string test_name;
  real period_ns = 8.3167;
  real ro_period_ns = 10.0;
  int seed = 1;
  bit verbose = 1'b0;
  int errors = 0;
  bit checks_on = 1'b0;
  hre_ref model;
  bit model_on = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // clocks
  bit lhc_running = 1'b1;
  bit ro_running = 1'b1;
  longint cycle = 0;
  longint ro_cycle = 0;
  longint cfg_cycle = 0;
  realtime last_lhc_rise = 0;

  task automatic run_lhc_clock();
    #(period_ns / 2.0);
    forever begin
      wait (lhc_running);
      clk_lhc = 1'b1;
      #(period_ns / 2.0);
      clk_lhc = 1'b0;
      #(period_ns - period_ns / 2.0);
    end
  endtask

  task automatic run_ro_clock();
    #(real'($urandom_range(9999)) / 1000.0 + 0.5);
    forever begin
      wait (ro_running);
      clk_ro = 1'b1;
      #(ro_period_ns / 2.0);
      clk_ro = 1'b0;
      #(ro_period_ns / 2.0);
    end
  endtask

  // input plans, keyed by the clk_lhc edge that samples them
  int accept_plan [longint];
  bit bcr_plan [longint];
  logic [31:0] coin_plan [longint];

  task automatic drive_control(longint next);
    acc_strobe = accept_plan.exists(next);
    acc_bcid = acc_strobe ? BCID_BITS'(accept_plan[next]) : BCID_BITS'($urandom);
    acc_bcr = bcr_plan.exists(next);
    coin_valid = coin_plan.exists(next);
    coin_data = coin_valid ? coin_plan[next] : $urandom;
    accept_plan.delete(next - 1);
    bcr_plan.delete(next - 1);
    coin_plan.delete(next - 1);
  endtask

  // strip pulses, keyed by bin (2 x cycle for the rising edge, plus 1 for the falling edge)
  int rise_plan [longint][$];
  int fall_plan [longint][$];
  bit clear_levels = 1'b0;
  longint last_start [LANES][STRIPS];
  longint last_end [LANES][STRIPS];

  function automatic int pulse_code(int lane, int strip, int width, bit fast_rise, bit fast_fall);
    return (lane << 24) | (strip << 16) | (width << 8) | (int'(fast_fall) << 1) | int'(fast_rise);
  endfunction

  // fast changes land 0.1 ns after the previous sampling edge, the others a quarter period after it
  task automatic drive_strips(longint bin, bit fast);
    int codes [$];
    int lane;
    int strip;
    longint fall;
    if (rise_plan.exists(bin)) begin
      codes = rise_plan[bin];
      foreach (codes[k]) begin
        if (codes[k][0] != fast) continue;
        lane = codes[k] >> 24;
        strip = (codes[k] >> 16) & 8'hFF;
        strip_level[lane][strip] = 1'b1;
        fall = bin + ((codes[k] >> 8) & 8'hFF);
        fall_plan[fall].push_back(pulse_code(lane, strip, 0, codes[k][1], 1'b0));
      end
      if (!fast) rise_plan.delete(bin);
    end
    if (fall_plan.exists(bin)) begin
      codes = fall_plan[bin];
      foreach (codes[k]) begin
        if (codes[k][0] != fast) continue;
        strip_level[codes[k] >> 24][(codes[k] >> 16) & 8'hFF] = 1'b0;
      end
      if (!fast) fall_plan.delete(bin);
    end
    if (clear_levels && !fast) begin
      foreach (strip_level[i]) strip_level[i] = '0;
      clear_levels = 1'b0;
    end
  endtask

  task automatic cancel_pulses();
    rise_plan.delete();
    fall_plan.delete();
    clear_levels = 1'b1;
  endtask

  // traffic planner
  bit planner_on = 1'b0;
  bit grid_valid = 1'b0;
  longint grid_base = 0;
  longint hit_cursor = 0;
  longint accept_cursor = 0;
  longint next_accept = 0;
  longint next_orbit_bcr = 0;
  bit orbit_on = 1'b1;
  int background_per_mille = 0;
  int coin_per_mille = 900;
  int width_min = 1;
  int width_max = 8;
  int guard_bins = 0;
  bit lane_quiet [LANES];
  int strip_limit [LANES];
  bit accepts_on = 1'b0;
  int accept_gap_min = 40;
  int accept_gap_max = 40;
  int latency_min = 160;
  int latency_max = 160;
  int accept_phase = -1;
  int window_hits = 6;
  int hits_per_crossing = 3;
  int accepts_limit = 1 << 30;
  int accepts_planned = 0;
  longint accepts_until = 64'h7FFF_FFFF_FFFF;
  int want_hits [longint];
  int lane_hits [LANES] = '{default: -1};

  function automatic int crossing_number(longint start);
    return int'(((start - grid_base - 1) / PHASES) % ORBIT);
  endfunction

  function automatic bit strip_free(int lane, int strip, longint start);
    return start >= last_start[lane][strip] + BINS && start >= last_end[lane][strip] + 1 + guard_bins
           && start > 2 * cycle + 6;
  endfunction

  function automatic void schedule_pulse(int lane, int strip, longint start, int width, bit fast_rise, bit fast_fall);
    rise_plan[start].push_back(pulse_code(lane, strip, width, fast_rise, fast_fall));
    last_start[lane][strip] = start;
    last_end[lane][strip] = start + width;
  endfunction

  function automatic bit place_hit(int lane, longint start);
    int fine;
    int strip;
    int limit;
    int first;
    limit = strip_limit[lane];
    for (int attempt = 0; attempt < 12; attempt++) begin
      fine = $urandom_range(BINS - 1);
      strip = $urandom_range(limit - 1);
      if (strip_free(lane, strip, 2 * start + fine)) begin
        schedule_pulse(lane, strip, 2 * start + fine, $urandom_range(width_max, width_min), 1'b0, 1'b0);
        return 1'b1;
      end
    end
    first = $urandom_range(limit - 1);
    for (int step = 0; step < limit; step++) begin
      strip = (first + step) % limit;
      for (int f = 0; f < BINS; f++) begin
        if (strip_free(lane, strip, 2 * start + f)) begin
          schedule_pulse(lane, strip, 2 * start + f, $urandom_range(width_max, width_min), 1'b0, 1'b0);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void plan_crossing(longint start);
    int count;
    bit coin_planned;
    coin_planned = coin_plan.exists(start) || coin_plan.exists(start + 1) || coin_plan.exists(start + 2);
    if (!coin_planned && $urandom_range(999) < coin_per_mille) coin_plan[start + $urandom_range(PHASES - 1)] = $urandom;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_quiet[lane]) continue;
      if (want_hits.exists(start)) count = (want_hits[start] >> (8 * lane)) & 8'hFF;
      else count = ($urandom_range(999) < background_per_mille) ? 1 : 0;
      for (int k = 0; k < count; k++) void'(place_hit(lane, start));
    end
    want_hits.delete(start);
  endfunction

  // spread hits over the window crossings that are not planned yet
  function automatic void want_window(longint accept_start, int bcid, int hits, int per_crossing);
    int distance;
    int length;
    int counts [8];
    int free_slots;
    int pick;
    longint place;
    int number;
    number = crossing_number(accept_start);
    for (int lane = 0; lane < LANES; lane++) begin
      length = model.lanes[lane].window_length;
      distance = orbit_mod(number - orbit_mod(bcid + model.lanes[lane].window_offset));
      if (distance > LATE_LAST) distance -= ORBIT;
      foreach (counts[j]) counts[j] = 0;
      for (int h = 0; h < ((lane_hits[lane] < 0) ? hits : lane_hits[lane]); h++) begin
        free_slots = 0;
        for (int j = 0; j < length; j++) if (counts[j] < per_crossing) free_slots++;
        if (free_slots == 0) break;
        pick = $urandom_range(free_slots - 1);
        for (int j = 0; j < length; j++) begin
          if (counts[j] < per_crossing) begin
            if (pick == 0) begin
              counts[j]++;
              break;
            end
            pick--;
          end
        end
      end
      for (int j = 0; j < length; j++) begin
        place = accept_start - PHASES * (distance - j);
        if (place < hit_cursor) continue;
        if (!want_hits.exists(place)) want_hits[place] = 0;
        if (((want_hits[place] >> (8 * lane)) & 8'hFF) < counts[j]) begin
          want_hits[place] = want_hits[place] & ~(32'hFF << (8 * lane));
          want_hits[place] = want_hits[place] | (counts[j] << (8 * lane));
        end
      end
    end
  endfunction

  function automatic void plan_accept_at(longint start, int phase, int latency, int hits, int per_crossing);
    int bcid;
    bcid = orbit_mod(crossing_number(start) - latency);
    accept_plan[start + phase] = bcid;
    if (hits > 0) want_window(start, bcid, hits, per_crossing);
  endfunction

  function automatic void plan_ahead();
    if (!planner_on || !grid_valid) return;
    while (accept_cursor < cycle + ACCEPT_LEAD) begin
      if (accepts_on && accept_cursor >= next_accept && accepts_planned < accepts_limit && accept_cursor < accepts_until) begin
        plan_accept_at(accept_cursor, (accept_phase < 0) ? $urandom_range(PHASES - 1) : accept_phase,
                       $urandom_range(latency_max, latency_min), window_hits, hits_per_crossing);
        accepts_planned++;
        next_accept = accept_cursor + PHASES * $urandom_range(accept_gap_max, accept_gap_min);
      end
      accept_cursor += PHASES;
    end
    while (hit_cursor < cycle + HIT_LEAD) begin
      plan_crossing(hit_cursor);
      hit_cursor += PHASES;
    end
    if (orbit_on && next_orbit_bcr < cycle + HIT_LEAD) begin
      bcr_plan[next_orbit_bcr] = 1'b1;
      next_orbit_bcr += ORBIT_CYCLES;
    end
  endfunction

  // keys are collected before deleting, since deleting inside foreach skips entries
  function automatic void drop_plans_after(longint limit, bit accepts, bit coins, bit resets);
    longint keys [$];
    if (accepts) foreach (accept_plan[c]) if (c > limit) keys.push_back(c);
    foreach (keys[k]) accept_plan.delete(keys[k]);
    keys = {};
    if (coins) foreach (coin_plan[c]) if (c > limit) keys.push_back(c);
    foreach (keys[k]) coin_plan.delete(keys[k]);
    keys = {};
    if (resets) foreach (bcr_plan[c]) if (c > limit) keys.push_back(c);
    foreach (keys[k]) bcr_plan.delete(keys[k]);
  endfunction

  // numbering grid from a counter reset sampled at edge base
  function automatic void anchor(longint base, bit with_bcr);
    longint first;
    first = base + 1;
    if (grid_valid && hit_cursor > first) first = base + 1 + PHASES * ((hit_cursor - base - 1 + PHASES - 1) / PHASES);
    drop_plans_after(base - 1, 1'b0, 1'b0, 1'b1);
    drop_plans_after(base, 1'b1, 1'b1, 1'b0);
    want_hits.delete();
    if (with_bcr) bcr_plan[base] = 1'b1;
    grid_base = base;
    grid_valid = 1'b1;
    hit_cursor = first;
    accept_cursor = first;
    next_accept = first;
    next_orbit_bcr = base + ORBIT_CYCLES;
  endfunction

  function automatic longint crossing_start(int crossing);
    return grid_base + 1 + PHASES * crossing;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_lhc);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge clk_lhc);
  endtask

  // accepts may find no room while a loss window is open
  int loss_windows = 0;

  task automatic hold_losses(int cycles);
    loss_windows++;
    model.may_lose = 1'b1;
    wait_cycles(cycles);
    loss_windows--;
    model.may_lose = (loss_windows > 0);
  endtask

  task automatic quiet_lanes();
    foreach (lane_quiet[i]) lane_quiet[i] = 1'b1;
    wait_cycles(HIT_LEAD + 30);
  endtask

  task automatic resume_lanes();
    foreach (lane_quiet[i]) lane_quiet[i] = 1'b0;
  endtask

  function automatic void cancel_accepts_after(longint limit);
    drop_plans_after(limit, 1'b1, 1'b0, 1'b0);
    accepts_until = limit;
  endfunction

  // pin sampling
  bit [STRIPS-1:0] sampled [LANES];
  int lhc_since_cfg = 0;
  bit divider_settle = 1'b1;
  longint lhc_release_cycle = -100;

  always @(posedge clk_lhc) begin
    cycle++;
    last_lhc_rise = $realtime;
    lhc_since_cfg++;
    if (checks_on && !divider_settle && lhc_since_cfg > 2) begin
      fail("clk_cfg_out missed a rising edge");
      lhc_since_cfg = 0;
    end
    if (model_on) begin
      sampled[0] = strip0;
      sampled[1] = strip1;
      sampled[2] = strip2;
      sampled[3] = strip3;
      model.optional = (cycle <= lhc_release_cycle + 4);
      model.rising(cycle, longint'($realtime * 1000), acc_strobe, int'(acc_bcid), acc_bcr, coin_valid, coin_data, sampled);
      if (acc_bcr) begin
        grid_base = cycle;
        next_orbit_bcr = cycle + ORBIT_CYCLES;
        if (verbose) $display("counter reset sampled at cycle %0d, lanes joined %0d%0d%0d%0d", cycle, model.lane_joined[3],
                              model.lane_joined[2], model.lane_joined[1], model.lane_joined[0]);
      end
    end
    plan_ahead();
  end

  always @(negedge clk_lhc) begin
    if (model_on) begin
      sampled[0] = strip0;
      sampled[1] = strip1;
      sampled[2] = strip2;
      sampled[3] = strip3;
      model.falling(cycle, sampled);
    end
  end

  task automatic drive_lhc_inputs();
    forever begin
      @(posedge clk_lhc);
      #(0.1);
      drive_strips(2 * cycle + 1, 1'b1);
      #(0.9);
      drive_control(cycle + 1);
      #(period_ns / 4.0 - 1.0);
      drive_strips(2 * cycle + 1, 1'b0);
    end
  endtask

  task automatic drive_falling_bins();
    forever begin
      @(negedge clk_lhc);
      #(0.1);
      drive_strips(2 * cycle + 2, 1'b1);
      #(period_ns / 4.0 - 0.1);
      drive_strips(2 * cycle + 2, 1'b0);
    end
  endtask

  // clk_cfg_out is clk_lhc divided by two
  bit cfg_guard = 1'b0;
  int writes_open = 0;
  int reads_open = 0;

  always @(posedge clk_cfg_out) begin
    cfg_cycle++;
    if (checks_on) begin
      if (!divider_settle && lhc_since_cfg != 2) fail($sformatf("clk_cfg_out rose %0d clk_lhc edges after the last", lhc_since_cfg));
      if ($realtime != last_lhc_rise) fail("clk_cfg_out rose away from a clk_lhc rising edge");
      if (!rst_cfg_n || !rst_lhc_n || cfg_guard) begin
        if ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1)
            || (s_axi_arvalid && s_axi_arready === 1'b1))
          fail("AXI request accepted during reset or its release");
      end
      if (rst_cfg_n) begin
        if (s_axi_bvalid === 1'b1 && writes_open == 0) fail("write response without an open write");
        if (s_axi_rvalid === 1'b1 && reads_open == 0) fail("read response without an open read");
        if (s_axi_bvalid === 1'bx || s_axi_rvalid === 1'bx || s_axi_awready === 1'bx || s_axi_arready === 1'bx)
          fail("AXI handshake output unknown");
        if (s_axi_awvalid && s_axi_awready === 1'b1) writes_open++;
        if (s_axi_arvalid && s_axi_arready === 1'b1) reads_open++;
        if (s_axi_bvalid === 1'b1 && s_axi_bready) writes_open--;
        if (s_axi_rvalid === 1'b1 && s_axi_rready) reads_open--;
      end
    end
    if (!rst_cfg_n) begin
      writes_open = 0;
      reads_open = 0;
    end
    if (rst_lhc_n && rst_cfg_n) cfg_guard = 1'b0;
    if (rst_lhc_n || rst_cfg_n) divider_settle = 1'b0;
    lhc_since_cfg = 0;
  end

  // AXI4-Lite master
  bit axi_busy = 1'b0;
  bit axi_aborted;
  longint axi_aw_cycle;
  longint axi_w_cycle;
  longint axi_ar_cycle;
  longint axi_taken_lhc;

  task automatic axi_claim(bit immediate);
    while (axi_busy) @(posedge clk_cfg_out);
    axi_busy = 1'b1;
    if (!immediate) begin
      @(posedge clk_cfg_out);
      #(1.0);
    end
  endtask

  task automatic axi_drop();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_aborted = 1'b1;
    axi_busy = 1'b0;
  endtask

  // write and read may start together, each finishes with its own response
  task automatic axi_access(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] strobe, input bit do_read, input logic [15:0] read_address,
                            input bit immediate, output logic [1:0] write_response, output logic [31:0] read_data,
                            output logic [1:0] read_response);
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_response_done;
    bit read_response_done;
    int waited;
    axi_claim(immediate);
    axi_aborted = 1'b0;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    address_done = !do_write;
    data_done = !do_write;
    read_done = !do_read;
    write_response_done = !do_write;
    read_response_done = !do_read;
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = strobe;
    s_axi_araddr = read_address;
    s_axi_awvalid = do_write;
    s_axi_wvalid = do_write;
    s_axi_arvalid = do_read;
    waited = 0;
    while (!(address_done && data_done && read_done && write_response_done && read_response_done)) begin
      @(posedge clk_cfg_out or negedge rst_cfg_n);
      if (!rst_cfg_n) begin
        axi_drop();
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        axi_aw_cycle = cfg_cycle;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        axi_w_cycle = cfg_cycle;
      end
      if ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1)
          || (s_axi_arvalid && s_axi_arready === 1'b1))
        axi_taken_lhc = cycle;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_done = 1'b1;
        axi_ar_cycle = cfg_cycle;
      end
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        write_response_done = 1'b1;
        write_response = s_axi_bresp;
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        read_response_done = 1'b1;
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
      end
      #(1.0);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (read_done) s_axi_arvalid = 1'b0;
      s_axi_bready = address_done && data_done && !write_response_done && ($urandom_range(3) != 0);
      s_axi_rready = read_done && !read_response_done && ($urandom_range(3) != 0);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI access to %h/%h timed out", write_address, read_address));
        axi_drop();
        return;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0] unused_response;
    axi_access(1'b1, address, data, strobe, 1'b0, '0, 1'b0, response, unused_data, unused_response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused_response;
    axi_access(1'b0, '0, '0, '0, 1'b1, address, 1'b0, unused_response, data, response);
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY) fail($sformatf("write %h to %h: response %b, expected OKAY", data, address, response));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read %h: response %b, expected OKAY", address, response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read %h: %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read %h: response %b, expected OKAY", address, response));
  endtask

  task automatic expect_error_read(input logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== SLVERR || data !== '0)
      fail($sformatf("read %h: response %b data %h, expected SLVERR and 0", address, response, data));
  endtask

  task automatic expect_error_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== SLVERR) fail($sformatf("write %h strobe %h: response %b, expected SLVERR", address, strobe, response));
  endtask

  function automatic logic [15:0] lane_address(int lane, logic [15:0] offset);
    return 16'h1000 + 16'(lane) * 16'h400 + offset;
  endfunction

  function automatic logic [31:0] window_value(int offset, int length);
    return {25'd0, 3'(length - 1), 4'(offset)};
  endfunction

  // register settings are applied while the strips and accepts are quiet
  task automatic set_window(int lane, int offset, int length);
    write_ok(lane_address(lane, WINDOW_OFFSET), window_value(offset, length));
    model.lanes[lane].window_offset = offset;
    model.lanes[lane].window_length = length;
  endtask

  task automatic set_dead_time(int lane, int dead_bins);
    write_ok(lane_address(lane, DEAD_TIME_OFFSET), dead_bins);
    model.lanes[lane].dead_time = dead_bins;
  endtask

  task automatic set_mask(int lane, bit [STRIPS-1:0] mask);
    bit [32 * MASK_WORDS - 1:0] words;
    words = mask;
    for (int k = 0; k < MASK_WORDS; k++) write_ok(lane_address(lane, MASK_OFFSET + 16'(4 * k)), words[32 * k +: 32]);
    model.lanes[lane].mask = mask;
  endtask

  // bits of MASK[k] that name a strip; the others are reserved
  function automatic logic [31:0] mask_bits(int k);
    logic [31:0] bits;
    for (int j = 0; j < 32; j++) bits[j] = (32 * k + j < STRIPS);
    return bits;
  endfunction

  function automatic bit [STRIPS-1:0] strip_bit(int strip);
    bit [STRIPS-1:0] value;
    value = '0;
    value[strip] = 1'b1;
    return value;
  endfunction

  task automatic set_coin_latency(int latency);
    write_ok(COIN_LATENCY_ADDRESS, latency);
    model.coin_latency = latency;
  endtask

  task automatic configure_all(int offset, int length, int dead);
    for (int lane = 0; lane < LANES; lane++) begin
      set_window(lane, offset, length);
      set_dead_time(lane, dead);
    end
  endtask

  // readout receiver
  int ready_per_mille = 1000;
  bit ready_low = 1'b0;
  logic [31:0] frame_words [$];
  realtime header_time = 0;
  bit receive_pending = 1'b0;
  logic [31:0] pending_word;
  bit ro_first_edge = 1'b0;
  longint ro_stop_cycle = -1;

  task automatic drive_ready();
    forever begin
      @(posedge clk_ro);
      #(1.0);
      ro_ready = !ready_low && ($urandom_range(999) < ready_per_mille);
    end
  endtask

  // scoreboard
  int board_epoch = 0;
  int board_next = 0;
  bit board_cut = 1'b0;
  realtime old_epoch_until = 0;
  int frames_total = 0;
  int frames_good = 0;
  int frames_bad = 0;
  int frames_partial = 0;
  int records_good = 0;
  int lost_in_headers = 0;
  int lost_missing = 0;
  int lost_total = 0;
  int cut_allowance = 0;
  int unflagged = 0;
  bit lost_saturated = 1'b0;
  bit keep_frames = 1'b0;
  logic [31:0] last_header;
  logic [31:0] kept_frames [int][$];

  function automatic string lane_text(lane_outcome outcome);
    return $sformatf("absent %0d late %0d overflow %0d count %0d", outcome.absent, outcome.late, outcome.overflow,
                     outcome.records.size());
  endfunction

  task automatic check_frame(logic [31:0] words[$], realtime presented);
    accept_info list [$];
    accept_info accept;
    lane_outcome options [$];
    lane_outcome chosen [LANES];
    logic [31:0] expected [$];
    logic [31:0] header;
    int count;
    int lost;
    int event_number;
    int gap;
    int index;
    int matched;
    int wrong;
    bit partial;
    bit unaligned_flag;
    bit flags_known;
    bit counts_known;

    count = words.size();
    lost = words[0][15:8];
    partial = words[0][7];
    frames_total++;

    if (board_epoch != model.epoch && presented > old_epoch_until) begin
      board_epoch = model.epoch;
      board_next = 0;
      board_cut = 1'b0;
      lost_in_headers = 0;
      lost_missing = 0;
      cut_allowance = 0;
      lost_saturated = 1'b0;
    end
    lost_in_headers += lost;
    if (lost == 255) lost_saturated = 1'b1;
    list = (board_epoch == model.epoch) ? model.accepts : model.previous;

    wrong = 0;
    if (words[count - 1] !== frame_crc(words, count)) begin
      fail($sformatf("frame %h: trailer %h, CRC of its words %h", words[0], words[count - 1], frame_crc(words, count)));
      wrong++;
    end

    // a loss is counted in the next header written after it, so the counts run ahead of the gaps
    flags_known = count >= 3;
    counts_known = count >= 4;
    if (flags_known) begin
      event_number = int'(words[1][31:20]);
      gap = (event_number - board_next) % 4096;
      if (gap < 0) gap += 4096;
    end else begin
      gap = 0;
    end
    index = board_next + gap;
    for (int k = board_next; k < index && k < list.size(); k++) begin
      lost_missing++;
      lost_total++;
      if (!list[k].may_lose) begin
        fail($sformatf("event %0d (crossing %0d) was not delivered", k, list[k].bcid));
        unflagged++;
      end
    end
    if (board_cut) cut_allowance++;
    board_next = index + 1;
    board_cut = 1'b0;
    if (index >= list.size()) begin
      fail($sformatf("frame %h for event %0d, which was never sampled", words[0], index));
      frames_bad++;
      return;
    end
    if (!lost_saturated && lost_in_headers + cut_allowance < lost_missing) begin
      fail($sformatf("event %0d: %0d events skipped so far, the headers count %0d", index, lost_missing, lost_in_headers));
      wrong++;
    end
    begin
      int later;
      later = 0;
      for (int k = index + 1; k < list.size() && list[k].time_ps < longint'(presented * 1000); k++)
        if (list[k].may_lose) later++;
      if (lost_in_headers > lost_missing + later) begin
        fail($sformatf("event %0d: the headers count %0d lost, only %0d skipped and %0d more could be",
                       index, lost_in_headers, lost_missing, later));
        wrong++;
      end
    end
    accept = list[index];
    if (accept.must_lose) begin
      fail($sformatf("event %0d was sampled during stop_lhc_req but sent", index));
      wrong++;
    end
    if (accept.received) fail($sformatf("event %0d sent twice", index));
    accept.received = 1'b1;

    for (int lane = 0; lane < LANES; lane++) begin
      options = {};
      model.lane_outcomes(accept, lane, options);
      matched = -1;
      if (flags_known && counts_known) begin
        foreach (options[k]) begin
          if (matched < 0 && options[k].absent == words[1][16 + lane] && options[k].late == words[1][12 + lane]
              && options[k].overflow == words[1][8 + lane] && options[k].records.size() == words[2][5 * lane +: 5])
            matched = k;
        end
        if (matched < 0) begin
          fail($sformatf("event %0d lane %0d (crossing %0d, window distance %0d): seen absent %0d late %0d overflow %0d count %0d, expected %s%s",
                         index, lane, accept.number, accept.numbered ? model.window_distance(accept, lane) : -1,
                         words[1][16 + lane], words[1][12 + lane], words[1][8 + lane],
                         words[2][5 * lane +: 5], lane_text(options[0]),
                         (options.size() > 1) ? $sformatf(" or %0d more", options.size() - 1) : ""));
          if (verbose) foreach (options[k]) $display("  allowed: %s", lane_text(options[k]));
          wrong++;
        end
      end
      chosen[lane] = options[(matched < 0) ? 0 : matched];
    end

    unaligned_flag = model.unaligned(accept);
    if (accept.unaligned_either && flags_known) unaligned_flag = words[1][6];
    model.frame(accept, lost, unaligned_flag, chosen, expected);

    if (partial) begin
      frames_partial++;
      if (!accept.may_partial) begin
        fail($sformatf("event %0d: partial frame with no clk_lhc stop", index));
        wrong++;
      end
      header = expected[0];
      header[7] = 1'b1;
      header[6:0] = 7'(count);
      expected[0] = header;
      if (count > expected.size()) begin
        fail($sformatf("event %0d: partial frame of %0d words, the whole frame has %0d", index, count, expected.size()));
        wrong++;
      end
      for (int i = 0; i < count - 1 && i < expected.size(); i++) begin
        if (words[i] !== expected[i]) begin
          if (wrong < 4) fail($sformatf("event %0d word %0d of %0d: seen %h, expected %h", index, i, count, words[i], expected[i]));
          wrong++;
        end
      end
    end else begin
      if (count != expected.size()) begin
        fail($sformatf("event %0d: %0d words, expected %0d", index, count, expected.size()));
        wrong++;
      end
      for (int i = 0; i < count && i < expected.size(); i++) begin
        if (words[i] !== expected[i]) begin
          if (wrong < 4) fail($sformatf("event %0d word %0d of %0d: seen %h, expected %h", index, i, count, words[i], expected[i]));
          wrong++;
        end
      end
    end

    if (verbose) begin
      $display("frame at %0.1f ns: event %0d accept cycle %0d crossing %0d bcid %0d, %0d words, lost %0d, partial %0d, flags %h, counts %h, wrong %0d",
               $realtime, index, accept.cycle, accept.number, accept.bcid, count, lost, partial,
               flags_known ? words[1][19:6] : 0, counts_known ? words[2][19:0] : 0, wrong);
      if (wrong > 0) begin
        for (int i = 0; i < count || i < expected.size(); i++)
          $display("  word %0d seen %h expected %h", i, (i < count) ? words[i] : 32'hx, (i < expected.size()) ? expected[i] : 32'hx);
      end
    end
    if (wrong == 0) begin
      frames_good++;
      if (!partial) records_good += count - FRAME_FIXED_WORDS;
    end else begin
      frames_bad++;
      unflagged++;
    end
    if (keep_frames) kept_frames[index] = words;
  endtask

  task automatic take_word(logic [31:0] word);
    if (frame_words.size() == 0) begin
      if (word[31:28] !== 4'hA || word[6:0] < 2 || word[6:0] > FRAME_WORDS_MAX) begin
        fail($sformatf("word %h where a frame header was expected", word));
        return;
      end
    end
    frame_words.push_back(word);
    if (frame_words.size() == frame_words[0][6:0]) begin
      last_header = frame_words[0];
      check_frame(frame_words, header_time);
      frame_words = {};
    end
  endtask

  always @(posedge clk_ro) begin
    ro_cycle++;
    if (checks_on) begin
      if (!rst_ro_n) begin
        if (ro_valid !== 1'b0) fail("ro_valid not low during rst_ro_n");
        receive_pending = 1'b0;
      end else begin
        if (ro_first_edge) begin
          if (ro_valid !== 1'b0) fail("ro_valid high in the first clk_ro cycle after rst_ro_n");
          ro_first_edge = 1'b0;
        end
        if (ro_valid === 1'bx) fail("ro_valid unknown");
        if (receive_pending) begin
          if (ro_valid !== 1'b1) fail("ro_valid fell before ro_ready");
          else if (ro_data !== pending_word) fail($sformatf("ro_data changed from %h to %h before ro_ready", pending_word, ro_data));
        end else if (ro_valid === 1'b1 && frame_words.size() == 0) begin
          header_time = $realtime;
          if (stop_ro_req && ro_stop_cycle >= 0 && ro_cycle > ro_stop_cycle + SYNC_MARGIN)
            fail("frame started while stop_ro_req was high");
        end
        if (ro_valid === 1'b1 && ro_ready) take_word(ro_data);
        receive_pending = (ro_valid === 1'b1) && !ro_ready;
        pending_word = ro_data;
      end
    end
  end

  // resets
  function automatic void mark_open(bit lose, bit partial, bit unaligned, int lane);
    foreach (model.accepts[k]) begin
      if (model.accepts[k].received) continue;
      if (lose) model.accepts[k].may_lose = 1'b1;
      if (partial) model.accepts[k].may_partial = 1'b1;
      if (unaligned) model.accepts[k].unaligned_either = 1'b1;
      if (lane == LANES) foreach (model.accepts[k].lane_either[i]) model.accepts[k].lane_either[i] = 1'b1;
      else if (lane >= 0) model.accepts[k].lane_either[lane] = 1'b1;
    end
  endfunction

  task automatic lhc_reset_begin();
    model_on = 1'b0;
    model.reset();
    model.new_epoch();
    old_epoch_until = $realtime + 60.0;
    planner_on = 1'b0;
    grid_valid = 1'b0;
    accepts_on = 1'b0;
    accept_plan.delete();
    bcr_plan.delete();
    coin_plan.delete();
    want_hits.delete();
    cancel_pulses();
    cfg_guard = 1'b1;
  endtask

  task automatic ro_reset_begin();
    frame_words = {};
    receive_pending = 1'b0;
    board_cut = 1'b1;
    mark_open(1'b1, 1'b0, 1'b0, -1);
  endtask

  // each reset for its minimum length; the access of each domain lands in its first cycle after release
  task automatic pulse_resets(bit do_lhc, bit do_ro, bit do_cfg, bit access);
    if (do_lhc && do_cfg) divider_settle = 1'b1;
    if (do_lhc) begin
      rst_lhc_n = 1'b0;
      lhc_reset_begin();
    end
    if (do_ro) begin
      rst_ro_n = 1'b0;
      ro_reset_begin();
    end
    if (do_cfg) begin
      rst_cfg_n = 1'b0;
      cfg_guard = 1'b1;
    end
    fork
      begin
        if (do_lhc) begin
          repeat (LHC_RESET_CYCLES) @(posedge clk_lhc);
          #(1.5);
          rst_lhc_n = 1'b1;
          lhc_release_cycle = cycle;
          model_on = 1'b1;
          if (access) begin
            acc_strobe = 1'b1;
            acc_bcid = BCID_BITS'($urandom_range(BCID_LAST));
          end
        end
      end
      begin
        if (do_ro) begin
          repeat (RO_RESET_CYCLES) @(posedge clk_ro);
          #(1.5);
          rst_ro_n = 1'b1;
          ro_first_edge = 1'b1;
          if (access) ro_ready = 1'b1;
        end
      end
      begin
        if (do_cfg) begin
          logic [1:0] unused_response;
          logic [1:0] read_response;
          logic [31:0] read_data;
          repeat (CFG_RESET_CYCLES) @(posedge clk_cfg_out);
          #(1.5);
          rst_cfg_n = 1'b1;
          if (access) begin
            axi_access(1'b0, '0, '0, '0, 1'b1, ID_ADDRESS, 1'b1, unused_response, read_data, read_response);
            if (read_response !== OKAY || read_data !== ID_VALUE)
              fail($sformatf("read in the first cycle after rst_cfg_n: response %b data %h", read_response, read_data));
          end
        end
      end
    join
  endtask

  // after rst_lhc_n: did the accept in the first cycle count
  task automatic settle_after_lhc_reset();
    logic [31:0] value;
    wait_cycles(40);
    read_value(EVENT_COUNT_ADDRESS, value);
    if (value == 0) model.drop_optional();
    else if (value == 1) model.keep_optional();
    else fail($sformatf("EVENT_COUNT %0d after rst_lhc_n with at most one accept", value));
  endtask

  task automatic check_reset_values(bit [LANES-1:0] stopped = '0);
    read_expect(ID_ADDRESS, ID_VALUE, '1);
    read_expect(CONFIG_ADDRESS, {20'd0, 4'(LANES), 8'(STRIPS)}, '1);
    read_expect(COIN_LATENCY_ADDRESS, 0, '1);
    read_expect(STATUS_ADDRESS, 32'h0000_0020, 32'hFFFF_FFF0);
    read_expect(LOST_COUNT_ADDRESS, 0, 32'hFFFF_FFFE);
    for (int lane = 0; lane < LANES; lane++) begin
      if (stopped[lane]) continue;
      for (int k = 0; k < MASK_WORDS; k++) read_expect(lane_address(lane, MASK_OFFSET + 16'(4 * k)), 0, '1);
      read_expect(lane_address(lane, DEAD_TIME_OFFSET), 0, '1);
      read_expect(lane_address(lane, WINDOW_OFFSET), 0, '1);
      read_expect(lane_address(lane, LANE_STATUS_OFFSET), 0, '1);
      read_expect(lane_address(lane, HIT_OVERFLOW_OFFSET), 0, '1);
      read_expect(lane_address(lane, RATE_OFFSET), 0, '1);
      read_expect(lane_address(lane, RATE_OFFSET + 16'(4 * (STRIPS - 1))), 0, '1);
    end
  endtask

  task automatic bring_up();
    foreach (strip_level[i]) strip_level[i] = '0;
    foreach (last_start[i, s]) begin
      last_start[i][s] = -100;
      last_end[i][s] = -100;
    end
    foreach (lane_quiet[i]) begin
      lane_quiet[i] = 1'b0;
      strip_limit[i] = STRIPS;
    end
    #(1.0);
    pulse_resets(1'b1, 1'b1, 1'b1, 1'b0);
    wait_cycles(8);
    checks_on = 1'b1;
    wait_cycles(30);
    read_expect(ID_ADDRESS, ID_VALUE, '1);
  endtask

  task automatic start_numbering(int lead);
    anchor(cycle + lead, 1'b1);
    planner_on = 1'b1;
  endtask

  // end of a run
  task automatic drain(int limit);
    int waited;
    ready_low = 1'b0;
    ready_per_mille = 1000;
    waited = 0;
    while (waited < limit) begin
      wait_cycles(100);
      waited += 100;
      if (board_epoch == model.epoch && board_next >= model.accepts.size() && frame_words.size() == 0) break;
    end
    wait_cycles(400);
  endtask

  task automatic account_epoch(bit check_lost_register);
    logic [31:0] value;
    int trailing;
    trailing = 0;
    if (board_epoch != model.epoch) begin
      board_epoch = model.epoch;
      board_next = 0;
      lost_in_headers = 0;
      lost_missing = 0;
    end
    for (int k = board_next; k < model.accepts.size(); k++) begin
      trailing++;
      if (!model.accepts[k].may_lose) begin
        fail($sformatf("event %0d (crossing %0d) was never delivered", k, model.accepts[k].bcid));
        unflagged++;
      end
    end
    read_expect(EVENT_COUNT_ADDRESS, model.accepts.size(), '1);
    read_value(LOST_COUNT_ADDRESS, value);
    if (check_lost_register && value != lost_missing + trailing)
      fail($sformatf("LOST_COUNT %0d, %0d events were skipped and %0d never sent", value, lost_missing, trailing));
    if (value < lost_in_headers && !lost_saturated)
      fail($sformatf("LOST_COUNT %0d is below the %0d counted in headers", value, lost_in_headers));
    lost_total += trailing;
  endtask

  task automatic check_rates(int lane, int first, int count);
    for (int s = first; s < first + count; s++)
      read_expect(lane_address(lane, RATE_OFFSET + 16'(4 * s)), model.rate(lane, s), '1);
  endtask

  task automatic check_overflow_counts();
    for (int lane = 0; lane < LANES; lane++)
      read_expect(lane_address(lane, HIT_OVERFLOW_OFFSET), model.hit_overflow(lane), '1);
  endtask

  // workload: one accept every 120 cycles, 24 hits per event, 4.0 us latency
  int workload_events = 160;

  task automatic test_workload();
    longint first_accept;
    longint last_accept;
    int interval;
    int per_event;
    bring_up();
    set_coin_latency(3);
    configure_all(-8, 8, 3);
    background_per_mille = 350;
    coin_per_mille = 900;
    width_min = 1;
    width_max = 8;
    guard_bins = 4;
    accept_gap_min = 40;
    accept_gap_max = 40;
    latency_min = 160;
    latency_max = 160;
    accept_phase = 1;
    window_hits = 6;
    hits_per_crossing = 3;
    accepts_limit = workload_events;
    ready_per_mille = 900;
    start_numbering(20);
    next_accept = crossing_start(200);
    accepts_on = 1'b1;

    wait (accepts_planned == accepts_limit);
    last_accept = 0;
    first_accept = -1;
    foreach (accept_plan[c]) begin
      if (first_accept < 0) first_accept = c;
      last_accept = c;
    end
    wait_until(last_accept + 600);
    quiet_lanes();
    drain(20000);
    account_epoch(1'b1);
    read_expect(LOST_COUNT_ADDRESS, 0, '1);
    check_overflow_counts();
    for (int lane = 0; lane < LANES; lane++) check_rates(lane, (16 * lane) % (STRIPS - 3), 4);
    read_expect(STATUS_ADDRESS, 32'h0000_003F, '1);

    interval = 0;
    if (model.accepts.size() > 1)
      interval = int'((model.accepts[model.accepts.size() - 1].cycle - model.accepts[0].cycle + model.accepts.size() - 2)
                      / (model.accepts.size() - 1));
    per_event = (frames_good > 0) ? records_good / frames_good : 0;
    $display("FIGURE event_interval_cycles %0d", interval);
    $display("FIGURE hits_per_event %0d", per_event);
    $display("FIGURE events_lost %0d", model.accepts.size() - frames_good);
    if (model.accepts.size() < 150) fail($sformatf("only %0d accepts sampled", model.accepts.size()));
  endtask

  task automatic moderate_traffic();
    background_per_mille = 250;
    coin_per_mille = 900;
    width_min = 1;
    width_max = 8;
    guard_bins = 3;
    accept_gap_min = 20;
    accept_gap_max = 60;
    latency_min = 150;
    latency_max = 160;
    accept_phase = -1;
    window_hits = 6;
    hits_per_crossing = 3;
    accepts_limit = 1 << 30;
    accepts_until = 64'h7FFF_FFFF_FFFF;
    ready_per_mille = 800;
  endtask

  task automatic restart_traffic();
    set_coin_latency(2);
    configure_all(-8, 8, 2);
    moderate_traffic();
    resume_lanes();
    start_numbering(20);
    next_accept = crossing_start(175);
    accepts_on = 1'b1;
  endtask

  task automatic wait_mid_frame();
    int waited;
    waited = 0;
    while (!(frame_words.size() >= 3 && frame_words.size() + 3 < frame_words[0][6:0]) && waited < 20000) begin
      @(posedge clk_ro);
      waited++;
    end
    #(real'($urandom_range(9000)) / 1000.0);
  endtask

  // a frame of at least min_words words with exactly taken of them received
  task automatic wait_frame_word(int taken, int min_words);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk_ro);
      #(1.5);
      if (frame_words.size() == taken && frame_words[0][6:0] >= min_words) break;
      waited++;
      if (waited > 40000) begin
        fail($sformatf("no frame of %0d words or more was seen with %0d words received", min_words, taken));
        break;
      end
    end
  endtask

  // the frame that was on ro_* must be the next to end, whole and correct
  task automatic expect_frame_end(logic [31:0] header, int frames_before, int bad_before);
    int waited;
    waited = 0;
    while (frames_total == frames_before && waited < 3000) begin
      @(posedge clk_ro);
      waited++;
    end
    if (frames_total == frames_before)
      fail($sformatf("frame %h, on ro_* when rst_lhc_n was asserted, did not end", header));
    else if (last_header !== header)
      fail($sformatf("frame %h, on ro_* when rst_lhc_n was asserted, was followed by header %h", header, last_header));
    else if (frames_bad != bad_before)
      fail($sformatf("frame %h, on ro_* when rst_lhc_n was asserted, ended with wrong words", header));
  endtask

  task automatic build_backlog(int cycles);
    ready_low = 1'b1;
    wait_cycles(cycles);
    ready_low = 1'b0;
    ready_per_mille = 700;
  endtask

  // each reset alone in traffic
  task automatic test_resets();
    logic [31:0] value;
    logic [1:0] response;
    logic [31:0] in_flight;
    int frames_before;
    int bad_before;
    bring_up();
    restart_traffic();
    wait_cycles(1500);

    // rst_ro_n with frames held and a frame on ro_*
    build_backlog(1200);
    wait_mid_frame();
    fork
      hold_losses(600);
      pulse_resets(1'b0, 1'b1, 1'b0, 1'b1);
    join
    wait_cycles(900);

    // rst_cfg_n with a read in flight, then a write in the first cycle after it
    fork
      begin
        axi_read(lane_address(1, WINDOW_OFFSET), value, response);
        if (!axi_aborted) fail("read was not cut by rst_cfg_n");
      end
      begin
        while (!(s_axi_arvalid && s_axi_arready === 1'b1)) @(posedge clk_cfg_out);
        #(2.0);
        pulse_resets(1'b0, 1'b0, 1'b1, 1'b0);
      end
    join
    begin
      logic [1:0] write_response;
      logic [31:0] unused_data;
      logic [1:0] unused_response;
      axi_access(1'b1, COIN_LATENCY_ADDRESS, 32'h0000_0002, 4'hF, 1'b0, '0, 1'b1, write_response, unused_data, unused_response);
      if (write_response !== OKAY) fail($sformatf("write in the first cycle after rst_cfg_n: response %b", write_response));
    end
    read_expect(COIN_LATENCY_ADDRESS, 2, '1);
    for (int lane = 0; lane < LANES; lane++) begin
      read_expect(lane_address(lane, WINDOW_OFFSET), window_value(-8, 8), '1);
      read_expect(lane_address(lane, DEAD_TIME_OFFSET), 2, '1);
    end

    // a write cut by rst_cfg_n lands or not, nothing else changes
    fork
      begin
        axi_write(lane_address(2, DEAD_TIME_OFFSET), 32'h0000_0006, 4'hF, response);
      end
      begin
        while (!(s_axi_awvalid && s_axi_awready === 1'b1)) @(posedge clk_cfg_out);
        #(2.0);
        pulse_resets(1'b0, 1'b0, 1'b1, 1'b0);
      end
    join
    read_value(lane_address(2, DEAD_TIME_OFFSET), value);
    if (value != 2 && value != 6) fail($sformatf("DEAD_TIME %0d after a write cut by rst_cfg_n, expected 2 or 6", value));
    wait_cycles(100);
    quiet_lanes();
    set_dead_time(2, 2);
    resume_lanes();
    wait_cycles(800);

    // rst_lhc_n with frames held, 10 words of a long frame sent, a read waiting and a lane stop request held through it
    stop_lane(3);
    build_backlog(1000);
    wait_frame_word(10, 20);
    in_flight = frame_words[0];
    $display("rst_lhc_n asserted at %0.3f ns with %0d of the %0d words of frame %h received", $realtime,
             frame_words.size(), in_flight[6:0], in_flight);
    frames_before = frames_total;
    bad_before = frames_bad;
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 1'b1);
      begin
        #(20.0);
        read_expect(COIN_LATENCY_ADDRESS, 0, '1);
      end
    join
    expect_frame_end(in_flight, frames_before, bad_before);
    model.lane_stop(3);
    settle_after_lhc_reset();
    check_reset_values(4'b1000);
    expect_error_read(lane_address(3, WINDOW_OFFSET));
    read_expect(STATUS_ADDRESS, 32'h0000_0020, 32'h0000_0038);
    restart_lane(3);
    wait_cycles(40);
    read_expect(lane_address(3, WINDOW_OFFSET), 0, '1);
    read_expect(lane_address(3, DEAD_TIME_OFFSET), 0, '1);
    restart_traffic();
    wait_cycles(60);
    read_expect(STATUS_ADDRESS, 32'h0000_003F, '1);
    wait_cycles(2500);

    accepts_on = 1'b0;
    cancel_accepts_after(cycle);
    wait_cycles(700);
    quiet_lanes();
    drain(20000);
    account_epoch(1'b0);
  endtask

  // all resets together at a random moment
  task automatic test_reset_all();
    int rounds;
    bring_up();
    restart_traffic();
    rounds = 3;
    for (int round = 0; round < rounds; round++) begin
      wait_cycles($urandom_range(2600, 900));
      if ($urandom_range(1) != 0) build_backlog($urandom_range(900, 200));
      @(posedge clk_lhc);
      #(real'($urandom_range(8000)) / 1000.0);
      pulse_resets(1'b1, 1'b1, 1'b1, 1'b1);
      settle_after_lhc_reset();
      check_reset_values();
      restart_traffic();
    end
    wait_cycles(2000);
    accepts_on = 1'b0;
    cancel_accepts_after(cycle);
    wait_cycles(700);
    quiet_lanes();
    drain(20000);
    account_epoch(1'b1);
  endtask

  // overflow, full buffers and accepts in consecutive crossings
  task automatic test_overflow();
    longint start;
    bring_up();
    set_coin_latency(1);
    configure_all(-8, 8, 0);
    background_per_mille = 0;
    coin_per_mille = 700;
    width_min = 1;
    width_max = 7;
    guard_bins = 0;
    accept_gap_min = 50;
    accept_gap_max = 70;
    latency_min = 150;
    latency_max = 160;
    accept_phase = -1;
    window_hits = 16;
    hits_per_crossing = 6;
    accepts_limit = 20;
    ready_per_mille = 900;
    start_numbering(20);
    next_accept = crossing_start(180);
    accepts_on = 1'b1;
    wait (accepts_planned == accepts_limit);
    wait_cycles(ACCEPT_LEAD + 600);
    quiet_lanes();
    check_overflow_counts();
    for (int lane = 0; lane < LANES; lane++) write_ok(lane_address(lane, HIT_OVERFLOW_OFFSET), 32'hFFFF_FFFF);
    foreach (model.lanes[lane]) model.lanes[lane].hit_overflow = 0;
    check_overflow_counts();

    // three accepts in consecutive crossings, offset -7, three hits in every crossing
    configure_all(-7, 8, 0);
    resume_lanes();
    for (int round = 0; round < 3; round++) begin
      start = hit_cursor + PHASES * (200 + 60 * round);
      for (int j = -175; j < 10; j++) want_hits[start + PHASES * j] = 32'h0303_0303;
      for (int k = 0; k < 3; k++) plan_accept_at(start + PHASES * k, (round + k) % PHASES, 160, 0, 3);
    end
    wait_cycles(PHASES * (200 + 180) + 800);

    // full buffers: readout held while accepts keep coming
    loss_windows++;
    model.may_lose = 1'b1;
    window_hits = 24;
    hits_per_crossing = 3;
    accept_gap_min = 3;
    accept_gap_max = 6;
    accepts_limit = accepts_planned + 520;
    start = cycle;
    ready_low = 1'b1;
    accepts_on = 1'b1;
    next_accept = accept_cursor;
    wait_cycles(8000);
    ready_low = 1'b0;
    ready_per_mille = 1000;
    wait (accepts_planned == accepts_limit);
    wait_cycles(ACCEPT_LEAD + 600);
    quiet_lanes();
    drain(30000);
    account_epoch(1'b1);
    if (lost_total == 0) fail("the full-buffer phase lost no accept, so admission was not exercised");
    if (!lost_saturated) fail("no header lost count reached 255");
  endtask

  // strip edges 0.1 ns after a sampling edge fall into the next bin
  typedef struct {
    int lane;
    int strip;
    int number;
    int fine;
    int width;
  } directed_hit_t;

  task automatic test_fine();
    directed_hit_t hits [$];
    directed_hit_t hit;
    longint start;
    int number;
    int phase;
    bit found;
    logic [31:0] record;
    int position;
    bring_up();
    set_coin_latency(0);
    configure_all(0, 2, 0);
    background_per_mille = 0;
    coin_per_mille = 500;
    start_numbering(20);
    keep_frames = 1'b1;
    wait_cycles(10);
    for (int k = 0; k < 6; k++) begin
      number = 300 + 10 * k;
      start = crossing_start(number);
      phase = k % PHASES;
      schedule_pulse(0, 10 + k, 2 * (start + phase) + 1, 2, 1'b1, 1'b0);
      hits.push_back('{0, 10 + k, number, 2 * phase + 1, 2});
      schedule_pulse(1, 20 + k, 2 * (start + phase) + 2, 2, 1'b1, 1'b1);
      hits.push_back('{1, 20 + k, (phase == 2) ? number + 1 : number, (2 * phase + 2) % BINS, 2});
      schedule_pulse(2, 30 + k, 2 * start + 2 * phase, 3, 1'b0, 1'b1);
      hits.push_back('{2, 30 + k, number, 2 * phase, 3});
      schedule_pulse(3, 40 + k, 2 * start, 9, 1'b1, 1'b0);
      hits.push_back('{3, 40 + k, number, 0, WIDTH_MAX});
      plan_accept_at(crossing_start(number + 100), k % PHASES, 100, 0, 0);
    end
    wait_until(crossing_start(460));
    quiet_lanes();
    drain(10000);
    account_epoch(1'b1);

    foreach (hits[h]) begin
      hit = hits[h];
      found = 1'b0;
      if (kept_frames.exists(h / LANES)) begin
        position = FRAME_FIXED_WORDS - 1;
        for (int lane = 0; lane < hit.lane; lane++) position += kept_frames[h / LANES][2][5 * lane +: 5];
        for (int r = 0; r < kept_frames[h / LANES][2][5 * hit.lane +: 5]; r++) begin
          record = kept_frames[h / LANES][position + r];
          if (record[17:11] == hit.strip && record[29:18] == hit.number && record[10:8] == hit.fine && record[7:5] == hit.width)
            found = 1'b1;
        end
      end
      if (!found) fail($sformatf("lane %0d strip %0d: no record of crossing %0d bin %0d width %0d", hit.lane, hit.strip,
                                 hit.number, hit.fine, hit.width));
    end

    dead_time_edges();
    check_overflow_counts();
  endtask

  // dead-time boundaries on every strip
  // a pulse is followed by a leading edge in the first bin after its dead time (passes 0 and 1) or in the last
  // dead bin (passes 2 and 3). The rate counters are read after each kind, so that an edge wrongly ignored and
  // one wrongly counted cannot cancel.
  task automatic dead_time_edges();
    int dead_sets [2][LANES] = '{'{2, 1, 3, 2}, '{5, 4, 15, 3}};
    int widths [5] = '{1, 2, 3, 5, 6};
    longint base;
    longint first;
    longint last_dead;
    longint second_rise;
    int dead;
    int width;
    for (int pass = 0; pass < 4; pass++) begin
      for (int lane = 0; lane < LANES; lane++) set_dead_time(lane, dead_sets[pass % 2][lane]);
      base = 2 * (cycle + 20);
      for (int lane = 0; lane < LANES; lane++) begin
        dead = dead_sets[pass % 2][lane];
        for (int strip = 0; strip < STRIPS; strip++) begin
          for (int k = 0; k < 2 * $size(widths); k++) begin
            width = widths[(k / 2 + strip) % $size(widths)];
            first = base + 48 * k + (k % 2) + 2 * (strip % 3);
            last_dead = first + ((width >= WIDTH_MAX) ? WIDTH_MAX - 1 : width) + dead;
            second_rise = (pass < 2) ? last_dead + 1 : last_dead;
            if (second_rise - 1 < first + width) continue;
            schedule_pulse(lane, strip, first, width, 1'b0, 1'b0);
            schedule_pulse(lane, strip, second_rise, 1 + k % 2, 1'b0, 1'b0);
          end
        end
      end
      wait_until(base / 2 + 24 * 2 * $size(widths) + 40);
      if (pass % 2 == 1) for (int lane = 0; lane < LANES; lane++) check_rates(lane, 0, STRIPS);
    end
    $display("dead-time edges: %0d, %0d, %0d and %0d ignored in a dead bin", model.lanes[0].ignored_dead,
             model.lanes[1].ignored_dead, model.lanes[2].ignored_dead, model.lanes[3].ignored_dead);
  endtask

  // registers over AXI
  task automatic test_registers();
    int refused;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [15:0] unmapped [$];
    longint edges_before;
    longint first_edge;
    int edge_count;
    bring_up();
    check_reset_values();
    read_expect(STATUS_ADDRESS, 32'h0000_0020, 32'hFFFF_FFF0);
    read_expect(EVENT_COUNT_ADDRESS, 0, '1);
    read_expect(LOST_COUNT_ADDRESS, 0, '1);

    // read-write values
    write_ok(COIN_LATENCY_ADDRESS, 32'hFFFF_FFFF);
    read_expect(COIN_LATENCY_ADDRESS, 32'h3F, '1);
    write_ok(COIN_LATENCY_ADDRESS, 32'h15);
    read_expect(COIN_LATENCY_ADDRESS, 32'h15, '1);
    for (int lane = 0; lane < LANES; lane++) begin
      write_ok(lane_address(lane, MASK_OFFSET), 32'hA5A5_5A5A ^ lane);
      write_ok(lane_address(lane, MASK_OFFSET + 4), 32'h0F0F_F0F0 + lane);
      write_ok(lane_address(lane, DEAD_TIME_OFFSET), 32'hFFFF_FFF0 | (lane + 4));
      write_ok(lane_address(lane, WINDOW_OFFSET), 32'hFFFF_FF80 | (lane * 16 + 9));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_expect(lane_address(lane, MASK_OFFSET), (32'hA5A5_5A5A ^ lane) & mask_bits(0), '1);
      read_expect(lane_address(lane, MASK_OFFSET + 4), (32'h0F0F_F0F0 + lane) & mask_bits(1), '1);
      read_expect(lane_address(lane, DEAD_TIME_OFFSET), lane + 4, '1);
      read_expect(lane_address(lane, WINDOW_OFFSET), lane * 16 + 9, '1);
    end

    // back to back accesses across lanes and registers, each value rewritten and read twice
    for (int lane = LANES - 1; lane >= 0; lane--) write_ok(lane_address(lane, DEAD_TIME_OFFSET), lane + 4);
    for (int lane = LANES - 1; lane >= 0; lane--) write_ok(lane_address(lane, MASK_OFFSET + 4), 32'h0F0F_F0F0 + lane);
    for (int lane = LANES - 1; lane >= 0; lane--) write_ok(lane_address(lane, WINDOW_OFFSET), 32'hFFFF_FF80 | (lane * 16 + 9));
    for (int lane = LANES - 1; lane >= 0; lane--) write_ok(lane_address(lane, MASK_OFFSET), 32'hA5A5_5A5A ^ lane);
    for (int round = 0; round < 2; round++) begin
      for (int step = 0; step < LANES; step++) begin
        read_expect(lane_address((step + round) % LANES, DEAD_TIME_OFFSET), (step + round) % LANES + 4, '1);
        read_expect(lane_address((step + 1) % LANES, WINDOW_OFFSET), ((step + 1) % LANES) * 16 + 9, '1);
        read_expect(lane_address((step + 2) % LANES, MASK_OFFSET), (32'hA5A5_5A5A ^ ((step + 2) % LANES)) & mask_bits(0), '1);
        read_expect(lane_address((step + 3) % LANES, MASK_OFFSET + 4), (32'h0F0F_F0F0 + (step + 3) % LANES) & mask_bits(1), '1);
        read_expect(lane_address(step, DEAD_TIME_OFFSET), step + 4, '1);
      end
    end

    // address bits 1:0 are ignored
    read_expect(16'h0003, ID_VALUE, '1);
    read_expect(16'h0006, {20'd0, 4'(LANES), 8'(STRIPS)}, '1);
    write_ok(lane_address(3, WINDOW_OFFSET) | 16'h3, 32'h25);
    read_expect(lane_address(3, WINDOW_OFFSET) | 16'h1, 32'h25, '1);

    // writes to read-only registers are accepted and change nothing
    write_ok(ID_ADDRESS, 0);
    write_ok(CONFIG_ADDRESS, 0);
    write_ok(STATUS_ADDRESS, '1);
    write_ok(EVENT_COUNT_ADDRESS, 32'h55);
    write_ok(LOST_COUNT_ADDRESS, 32'h55);
    write_ok(lane_address(1, LANE_STATUS_OFFSET), '1);
    read_expect(ID_ADDRESS, ID_VALUE, '1);
    read_expect(CONFIG_ADDRESS, {20'd0, 4'(LANES), 8'(STRIPS)}, '1);
    read_expect(EVENT_COUNT_ADDRESS, 0, '1);
    read_expect(LOST_COUNT_ADDRESS, 0, '1);
    read_expect(lane_address(1, LANE_STATUS_OFFSET), 0, '1);

    // partial strobes, unlisted addresses
    expect_error_write(COIN_LATENCY_ADDRESS, 32'h01, 4'h7);
    expect_error_write(COIN_LATENCY_ADDRESS, 32'h02, 4'h1);
    expect_error_write(COIN_LATENCY_ADDRESS, 32'h03, 4'h0);
    expect_error_write(lane_address(0, WINDOW_OFFSET), 32'h04, 4'hE);
    read_expect(COIN_LATENCY_ADDRESS, 32'h15, '1);
    read_expect(lane_address(0, WINDOW_OFFSET), 9, '1);
    unmapped = '{16'h0018, 16'h001C, 16'h0100, 16'h0FFC, lane_address(0, MASK_OFFSET + 16'(4 * MASK_WORDS)), 16'h100C,
                 16'h1020, 16'h10FC, lane_address(2, RATE_OFFSET + 16'(4 * STRIPS)), 16'h1200, 16'h13FC,
                 lane_address(1, MASK_OFFSET + 16'(4 * MASK_WORDS)), 16'h1820, 16'h1E00, 16'h2000, 16'h2014, 16'h4000,
                 16'h8008, 16'hFFFC};
    foreach (unmapped[k]) expect_error_read(unmapped[k]);
    expect_error_write(16'h2014, 32'h11, 4'hF);
    expect_error_write(16'h0028, 32'h11, 4'hF);
    expect_error_write(lane_address(1, MASK_OFFSET + 16'(4 * MASK_WORDS)), '1, 4'hF);
    expect_error_write(lane_address(0, RATE_OFFSET + 16'(4 * STRIPS)), '1, 4'hF);
    read_expect(lane_address(0, WINDOW_OFFSET), 9, '1);
    read_expect(COIN_LATENCY_ADDRESS, 32'h15, '1);
    read_expect(lane_address(1, MASK_OFFSET), (32'hA5A5_5A5A ^ 1) & mask_bits(0), '1);

    // a write and a read of one register together: the read sees the old value
    for (int round = 0; round < 2; round++) begin
      logic [15:0] address;
      address = (round != 0) ? lane_address(2, WINDOW_OFFSET) : COIN_LATENCY_ADDRESS;
      read_value(address, old_value);
      axi_access(1'b1, address, 32'h0000_0031, 4'hF, 1'b1, address, 1'b0, write_response, value, read_response);
      if (write_response !== OKAY || read_response !== OKAY)
        fail($sformatf("write and read of %h together: responses %b and %b", address, write_response, read_response));
      $display("write and read of %h presented together: address, data and read taken in clk_cfg cycles %0d, %0d, %0d",
               address, axi_aw_cycle, axi_w_cycle, axi_ar_cycle);
      if (axi_ar_cycle <= axi_aw_cycle && axi_ar_cycle <= axi_w_cycle) begin
        if (value !== old_value) fail($sformatf("read of %h beside a write returned %h, expected the old %h", address, value, old_value));
      end else if (value !== 32'h31) begin
        fail($sformatf("read of %h after the write returned %h", address, value));
      end
      read_expect(address, 32'h31, '1);
    end

    // stopped lane
    stop_lane_req[2] = 1'b1;
    model.lane_stop(2);
    wait_cycles(40);
    expect_error_read(lane_address(2, WINDOW_OFFSET));
    expect_error_write(lane_address(2, WINDOW_OFFSET), 32'h12, 4'hF);
    expect_error_read(lane_address(2, RATE_OFFSET));
    read_expect(STATUS_ADDRESS, 0, 32'h0000_0004);

    // the other lanes stay reachable between accesses to the stopped one
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 2) continue;
      read_expect(lane_address(lane, DEAD_TIME_OFFSET), lane + 4, '1);
      expect_error_write(lane_address(2, DEAD_TIME_OFFSET), 32'h3, 4'hF);
      write_ok(lane_address(lane, DEAD_TIME_OFFSET), lane + 9);
      expect_error_read(lane_address(2, MASK_OFFSET));
      read_expect(lane_address(lane, DEAD_TIME_OFFSET), lane + 9, '1);
      write_ok(lane_address(lane, DEAD_TIME_OFFSET), lane + 4);
      expect_error_read(lane_address(2, DEAD_TIME_OFFSET));
      read_expect(lane_address(lane, MASK_OFFSET), (32'hA5A5_5A5A ^ lane) & mask_bits(0), '1);
    end
    read_expect(STATUS_ADDRESS, 0, 32'h0000_0004);
    stop_lane_req[2] = 1'b0;
    model.lane_arm(2, cycle);
    wait_cycles(40);
    read_expect(lane_address(2, WINDOW_OFFSET), 32'h31, '1);

    // a read of lane 2 as its gate opens again, the release swept over 16 cycles
    // either SLVERR with 0 or the register's own value is right, never the register of the previous access.
    refused = 0;
    for (int delay = 0; delay < 16; delay++) begin
      read_expect(lane_address(2, WINDOW_OFFSET), 32'h31, '1);
      stop_lane_req[2] = 1'b1;
      model.lane_stop(2);
      wait_cycles(30);
      fork
        begin
          axi_read(lane_address(2, DEAD_TIME_OFFSET), value, read_response);
          if (read_response === SLVERR) refused++;
          if (!((read_response === OKAY && value === 32'd6) || (read_response === SLVERR && value === '0)))
            fail($sformatf("read of lane 2 DEAD_TIME as its gate opens, %0d cycles after the read was taken: response %b data %h",
                           delay, read_response, value));
        end
        begin
          while (!(s_axi_arvalid && s_axi_arready === 1'b1)) @(posedge clk_cfg_out);
          repeat (delay) @(posedge clk_lhc);
          #(1.0);
          stop_lane_req[2] = 1'b0;
          model.lane_arm(2, cycle);
        end
      join
      wait_cycles(20);
    end
    $display("reads as the gate of lane 2 opens: %0d of 16 refused", refused);
    if (refused == 0 || refused == 16) fail("the release sweep did not cross the moment the gate of lane 2 opens");
    read_expect(lane_address(2, DEAD_TIME_OFFSET), 6, '1);

    // settings for the traffic below
    set_coin_latency(7);
    set_window(0, -8, 8);
    set_window(1, 0, 1);
    set_window(2, 2, 3);
    set_window(3, -3, 5);
    set_dead_time(0, 0);
    set_dead_time(1, 0);
    set_dead_time(2, 15);
    set_dead_time(3, 5);
    set_mask(0, STRIPS'(8'hFF));
    set_mask(1, strip_bit(32) | strip_bit(STRIPS - 1));
    set_mask(2, '0);
    set_mask(3, strip_bit(4));
    strip_limit[0] = 16;
    strip_limit[2] = 4;
    strip_limit[3] = 4;
    background_per_mille = 800;
    coin_per_mille = 800;
    width_min = 1;
    width_max = 4;
    guard_bins = 0;
    start_numbering(20);
    wait_cycles(60);
    read_expect(STATUS_ADDRESS, 32'h0000_003F, '1);
    for (int lane = 0; lane < LANES; lane++) read_expect(lane_address(lane, LANE_STATUS_OFFSET), 1, '1);

    // coincidence distances around COIN_LATENCY and the reach, windows complete, late and in between
    begin
      int distances [$];
      longint place;
      distances = '{2, 6, 7, 8, 100, 200, 201, 300, 169, 170, 171, 172, 173, 150, 12};
      place = crossing_start(320);
      foreach (distances[k]) begin
        plan_accept_at(place, k % PHASES, distances[k], 4, 3);
        place += PHASES * 30;
      end

      // the result for B sampled two cycles after the accept that reads it, in the same crossing
      plan_accept_at(place, 0, 7, 4, 3);
      coin_plan[place + 2] = 32'hC0DE_0007;
    end
    wait_until(crossing_start(320 + 30 * 16 + 30));

    // a second COIN_LATENCY
    // it is changed while no result is sampled, and every accept below asks for a crossing after the change.
    coin_per_mille = 0;
    drop_plans_after(cycle, 1'b0, 1'b1, 1'b0);
    wait_cycles(10);
    set_coin_latency(45);
    wait_cycles(10);
    coin_per_mille = 800;
    begin
      int distances [$];
      longint place;
      distances = '{44, 45, 46, 47, 120, 199, 200, 201};
      place = crossing_start(crossing_number(cycle) + 215);
      foreach (distances[k]) begin
        plan_accept_at(place, k % PHASES, distances[k], 4, 3);
        place += PHASES * 30;
      end
      plan_accept_at(place, 2, 45, 4, 3);
      coin_plan[place] = 32'hC0DE_0045;
      wait_until(place + PHASES * 30);
    end
    quiet_lanes();
    drain(8000);
    if (model.lanes[0].ignored_masked == 0 || model.lanes[1].ignored_masked == 0)
      fail("no leading edge fell on a masked strip");
    if (model.lanes[2].ignored_dead == 0 || model.lanes[3].ignored_dead == 0)
      fail("no leading edge fell in a dead time");
    $display("edges ignored: masked %0d %0d, dead %0d %0d", model.lanes[0].ignored_masked, model.lanes[1].ignored_masked,
             model.lanes[2].ignored_dead, model.lanes[3].ignored_dead);

    // rate counters
    check_rates(0, 0, STRIPS);
    check_rates(1, 0, 8);
    check_rates(1, 30, 4);
    check_rates(1, STRIPS - 4, 4);
    check_rates(2, 0, 8);
    check_rates(3, 0, 8);
    read_expect(lane_address(1, RATE_OFFSET + 16'(4 * 32)), 0, '1);
    write_ok(lane_address(0, RATE_OFFSET + 16'(4 * 9)), 0);
    write_ok(lane_address(2, RATE_OFFSET + 16'(4 * 3)), 32'h1234);
    model.lanes[0].rate[9] = 0;
    model.lanes[2].rate[3] = 0;
    check_rates(0, 8, 2);
    check_rates(2, 2, 2);

    // a strip with a leading edge in every cycle, read and cleared while it counts
    set_dead_time(3, 0);
    write_ok(lane_address(3, RATE_OFFSET + 16'(4 * 40)), 0);
    model.lanes[3].rate[40] = 0;
    first_edge = 2 * (cycle + 20) + 1;
    edge_count = 600;
    for (int k = 0; k < edge_count; k++) rise_plan[first_edge + 2 * k].push_back(pulse_code(3, 40, 1, 1'b0, 1'b0));
    // the count lags the pins by the strip pipeline, taken as at most 16 cycles
    wait_until((first_edge >> 1) + 100);
    read_value(lane_address(3, RATE_OFFSET + 16'(4 * 40)), value);
    edges_before = axi_taken_lhc - (first_edge >> 1);
    if (value + 16 < edges_before || value > (2 * cycle - first_edge) / 2)
      fail($sformatf("RATE read while counting: %0d, %0d edges sampled when the read was taken and %0d at its end",
                     value, edges_before, (2 * cycle - first_edge) / 2));
    axi_access(1'b1, lane_address(3, RATE_OFFSET + 16'(4 * 40)), 0, 4'hF, 1'b1, lane_address(3, RATE_OFFSET + 16'(4 * 40)),
               1'b0, write_response, value, read_response);
    edges_before = axi_taken_lhc - (first_edge >> 1);
    if (value + 16 < edges_before) fail($sformatf("RATE read beside its clear returned %0d, expected the count before the clear", value));
    wait_until((first_edge >> 1) + edge_count + 40);
    read_value(lane_address(3, RATE_OFFSET + 16'(4 * 40)), value);
    if (value > edge_count - edges_before + 16 || value + 40 < edge_count - edges_before)
      fail($sformatf("RATE after a clear while counting: %0d, %0d edges followed the clear request", value, edge_count - edges_before));
    write_ok(lane_address(3, RATE_OFFSET + 16'(4 * 40)), 0);
    model.lanes[3].rate[40] = 0;
    read_expect(lane_address(3, RATE_OFFSET + 16'(4 * 40)), 0, '1);

    // one crossing with five hits on lane 3 and lane 1
    set_dead_time(3, 5);
    check_overflow_counts();
    resume_lanes();
    strip_limit[3] = STRIPS;
    begin
      longint place;
      place = hit_cursor + PHASES * 30;
      want_hits[place] = 32'h0500_0500;
    end
    wait_cycles(HIT_LEAD + 200);
    quiet_lanes();
    check_overflow_counts();
    write_ok(lane_address(3, HIT_OVERFLOW_OFFSET), 0);
    model.lanes[3].hit_overflow = 0;
    check_overflow_counts();
    account_epoch(1'b1);
  endtask

  // one accept every 12 to 18 crossings builds a backlog, one every 40 to 60 lets it drain
  function automatic void backlog_accepts(bit dense);
    accept_gap_min = dense ? 12 : 40;
    accept_gap_max = dense ? 18 : 60;
  endfunction

  // full buffers with lane 0 far busier than the others, until accepts are lost and counted
  task automatic test_buffers();
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    bring_up();
    set_coin_latency(4);
    configure_all(-8, 8, 0);
    background_per_mille = 0;
    coin_per_mille = 900;
    width_min = 1;
    width_max = 4;
    guard_bins = 0;
    latency_min = 150;
    latency_max = 160;
    accept_phase = -1;
    window_hits = 24;
    hits_per_crossing = 3;
    lane_hits = '{24, 1, 0, 2};
    ready_per_mille = 950;
    start_numbering(20);
    next_accept = crossing_start(180);
    accepts_on = 1'b1;
    backlog_accepts(1'b0);
    wait_cycles(1000);

    // ro_ready held low
    read_value(LOST_COUNT_ADDRESS, lost_before);
    backlog_accepts(1'b1);
    ready_low = 1'b1;
    wait_cycles(3000);
    read_value(LOST_COUNT_ADDRESS, lost_after);
    if (lost_after == lost_before) fail("ro_ready held low for 3,000 cycles and no accept was lost");
    ready_low = 1'b0;
    backlog_accepts(1'b0);
    wait_cycles(2000);

    // clk_ro stopped under stop_ro_req
    read_value(LOST_COUNT_ADDRESS, lost_before);
    backlog_accepts(1'b1);
    stop_readout(3000, 1'b0);
    read_value(LOST_COUNT_ADDRESS, lost_after);
    if (lost_after == lost_before) fail("clk_ro stopped for 3,000 cycles and no accept was lost");
    backlog_accepts(1'b0);
    wait_cycles(2000);

    accepts_on = 1'b0;
    cancel_accepts_after(cycle);
    wait_cycles(700);
    quiet_lanes();
    drain(30000);
    account_epoch(1'b1);
    $display("buffers: %0d accepts, %0d frames, %0d counted lost", model.accepts.size(), frames_good, lost_total);
  endtask

  // history marks and a counter reset together with an accept
  task automatic test_marks();
    longint base;
    int number;
    int after [$];
    int target [$];
    bring_up();
    set_coin_latency(2);
    configure_all(-2, 4, 0);
    background_per_mille = 600;
    coin_per_mille = 1000;
    width_min = 1;
    width_max = 6;
    anchor(cycle + 30, 1'b0);
    planner_on = 1'b1;
    wait_cycles(700);
    read_expect(STATUS_ADDRESS, 32'h0000_0020, 32'hFFFF_FFF0);

    // accepts before the first counter reset
    for (int k = 0; k < 3; k++) begin
      accept_plan[cycle + 20 + 7 * k] = $urandom_range(BCID_LAST);
    end
    wait_cycles(60);

    // the first counter reset, an accept in the same cycle
    base = cycle + 30;
    accept_plan[base] = 17;
    anchor(base, 1'b1);
    after = '{1, 3, 5, 6, 8, 10, 12, 40, 60, 200};
    target = '{2, 2, 2, 1, 0, 3563, 3560, 38, 58, 190};
    foreach (after[k]) accept_plan[crossing_start(after[k]) + (k % PHASES)] = target[k];
    wait_until(base + 6);
    read_expect(STATUS_ADDRESS, 32'h0000_003F, '1);
    for (int lane = 0; lane < LANES; lane++) read_expect(lane_address(lane, LANE_STATUS_OFFSET), 1, '1);
    wait_until(crossing_start(230));

    // a counter reset mid-orbit together with an accept while the marks are set
    quiet_lanes();
    base = cycle + 30;
    accept_plan[base] = orbit_mod(crossing_number(base) - 60);
    anchor(base, 1'b1);
    resume_lanes();
    accept_plan[crossing_start(30) + 1] = 25;
    accept_plan[crossing_start(60)] = 50;
    accept_plan[crossing_start(150) + 2] = 142;
    accept_plan[crossing_start(200) + 1] = 190;
    wait_until(crossing_start(230));

    // a counter reset far from crossing 3563 while windows opened before it are still open
    quiet_lanes();
    configure_all(-8, 8, 0);
    resume_lanes();
    base = crossing_start(crossing_number(cycle) + 260) - 1;
    for (int k = 0; k < 3; k++) plan_accept_at(base + 1 - PHASES * (24 - 8 * k), k % PHASES, 150 + 4 * k, 6, 3);
    wait_until(base - 30);
    anchor(base, 1'b1);
    accepts_across_mark();
    wait_until(crossing_start(600));

    // clk_lhc stop; the count runs on until a counter reset about 1,000 crossings after the restart
    stop_core(2000.0, cycle + 10);
    for (int k = 0; k < 10; k++) plan_accept_at(crossing_start(crossing_number(cycle) + 60 + 90 * k), k % PHASES, 160, 0, 3);
    wait_cycles(PHASES * 1000);
    number = crossing_number(cycle + 120);
    if (number < 200 || number > BCID_LAST - 200)
      fail($sformatf("the realigning counter reset finds crossing %0d, which is not far from 3563", number));
    realign(30);
    $display("realigning counter reset at cycle %0d, which found crossing %0d", grid_base, number);
    accepts_across_mark();
    wait_until(crossing_start(600));
    quiet_lanes();
    drain(8000);
    account_epoch(1'b1);
  endtask

  // accepts on both sides of a new mark
  // the first ten ask for crossings 150 to 168 back, before the counter reset, so they must come absent and hold
  // no window. The twelve that follow have windows after it and must all be admitted.
  task automatic accepts_across_mark();
    int after [10] = '{2, 3, 5, 40, 60, 80, 100, 120, 140, 149};
    foreach (after[k]) accept_plan[crossing_start(after[k]) + (k % PHASES)] = orbit_mod(after[k] - 150 - 2 * k);
    for (int k = 0; k < 12; k++) plan_accept_at(crossing_start(200 + 30 * k), k % PHASES, 160, 6, 3);
  endtask

  // stop and restart of a lane, clk_ro and clk_lhc
  task automatic stop_lane(int lane, bit quiet_first = 1'b1);
    lane_quiet[lane] = 1'b1;
    if (quiet_first) begin
      wait_cycles(HIT_LEAD + 30);
      #(real'($urandom_range(8000)) / 1000.0);
    end
    stop_lane_req[lane] = 1'b1;
    lane_stops[lane]++;
    if (verbose) $display("lane %0d stop request at cycle %0d", lane, cycle);
    model.lane_either[lane] = 1'b1;
    mark_open(1'b0, 1'b0, 1'b0, lane);
    wait_cycles(SYNC_MARGIN);
    model.lane_stop(lane);
    model.lane_either[lane] = 1'b0;
  endtask

  // no lane restarts while a counter reset is about to join lanes
  bit hold_restarts = 1'b0;

  function automatic bit reset_due(int span);
    foreach (bcr_plan[c]) if (c >= cycle && c < cycle + span) return 1'b1;
    return orbit_on && next_orbit_bcr >= cycle && next_orbit_bcr < cycle + span;
  endfunction

  task automatic restart_lane(int lane);
    wait (!hold_restarts);
    while (reset_due(JOIN_SURE + 6)) @(posedge clk_lhc);
    #(real'($urandom_range(8000)) / 1000.0);
    stop_lane_req[lane] = 1'b0;
    model.lane_arm(lane, cycle);
    if (verbose) $display("lane %0d stop request released at cycle %0d", lane, cycle);
  endtask

  task automatic stop_readout(int cycles, bit lossy = 1'b1);
    #(real'($urandom_range(9000)) / 1000.0);
    stop_ro_req = 1'b1;
    ro_stop_cycle = ro_cycle;
    readout_stops++;
    if (lossy) begin
      loss_windows++;
      model.may_lose = 1'b1;
    end
    repeat (RO_STOP_LEAD + $urandom_range(8)) @(posedge clk_ro);
    @(negedge clk_ro);
    ro_running = 1'b0;
    #(cycles * period_ns);
    ro_running = 1'b1;
    repeat (RO_STOP_TRAIL + $urandom_range(4)) @(posedge clk_ro);
    #(real'($urandom_range(9000)) / 1000.0);
    stop_ro_req = 1'b0;
    ro_stop_cycle = -1;
    if (lossy) begin
      fork
        begin
          wait_cycles(1500);
          loss_windows--;
          model.may_lose = (loss_windows > 0);
        end
      join_none
    end
  endtask

  // the clock is held low from a falling edge
  function automatic longint next_accept_after(longint after);
    longint found;
    found = after + 200;
    foreach (accept_plan[c]) if (c > after && c < found) found = c;
    return found;
  endfunction

  // a moment inside the frame build of the next planned accept, from the end of its window
  function automatic longint aim_at_build(longint after);
    longint accept_cycle;
    longint crossing;
    int distance;
    accept_cycle = next_accept_after(after);
    if (!accept_plan.exists(accept_cycle)) return accept_cycle;
    crossing = accept_cycle - (accept_cycle - grid_base - 1) % PHASES;
    distance = orbit_mod(crossing_number(crossing) - orbit_mod(accept_plan[accept_cycle] + model.lanes[0].window_offset));
    return crossing - PHASES * distance + PHASES * (model.lanes[0].window_length - 1) + WRITE_DELAY + STREAM_DELAY
           + 8 + $urandom_range(16);
  endfunction

  function automatic void clear_accepts(longint first, longint last);
    longint keys [$];
    foreach (accept_plan[c]) if (c >= first && c <= last) keys.push_back(c);
    foreach (keys[k]) accept_plan.delete(keys[k]);
  endfunction

  // accepts are kept away from both edges of the request, where admission is not defined
  int core_stops = 0;
  int readout_stops = 0;
  int lane_stops [LANES] = '{default: 0};

  task automatic stop_core(real stopped_ns, longint at = 0);
    longint boundary;
    boundary = (at > cycle + 6) ? at : cycle + 6;
    core_stops++;
    if (verbose) $display("stop_lhc_req planned for cycle %0d (now %0d, next accept %0d)", boundary, cycle, next_accept_after(cycle));
    clear_accepts(boundary - 3, boundary + SYNC_MARGIN + 1);
    wait_until(boundary);
    #(real'($urandom_range(7000)) / 1000.0 + 0.5);
    stop_lhc_req = 1'b1;
    orbit_on = 1'b0;
    drop_plans_after(cycle, 1'b0, 1'b0, 1'b1);
    loss_windows++;
    model.may_lose = 1'b1;
    mark_open(1'b1, 1'b1, 1'b1, LANES);
    model.admission = 2;
    wait_cycles(SYNC_MARGIN);
    model.admission = 1;
    model.clear_marks();
    wait_cycles(LHC_STOP_LEAD + $urandom_range(30));
    @(negedge clk_lhc);
    lhc_running = 1'b0;
    #(stopped_ns);
    lhc_running = 1'b1;
    boundary = cycle + LHC_STOP_TRAIL + 2 + $urandom_range(4);
    clear_accepts(boundary - 3, boundary + SYNC_MARGIN + 1);
    wait_until(boundary);
    #(real'($urandom_range(7000)) / 1000.0 + 0.5);
    stop_lhc_req = 1'b0;
    model.admission = 2;
    wait_cycles(SYNC_MARGIN);
    model.admission = 0;
    fork
      begin
        wait_cycles(600);
        loss_windows--;
        model.may_lose = (loss_windows > 0);
      end
    join_none
  endtask

  // counter reset after a clk_lhc restart, which also joins any armed lane
  task automatic realign(int lead, int first_accept = 20);
    longint base;
    hold_restarts = 1'b1;
    quiet_lanes();
    base = cycle + lead;
    for (int lane = 0; lane < LANES; lane++)
      if (model.lane_mark_pending[lane] && base < model.lane_armed[lane] + JOIN_SURE + 4) base = model.lane_armed[lane] + JOIN_SURE + 4;
    orbit_on = 1'b1;
    anchor(base, 1'b1);
    if (verbose) $display("counter reset planned for cycle %0d", base);
    next_accept = crossing_start(first_accept);
    wait_until(base + 2);
    hold_restarts = 1'b0;
    resume_lanes();
  endtask

  task automatic test_stops();
    longint orbit_bcr;
    longint backlog_start;
    logic [31:0] value;
    logic [1:0] response;
    bring_up();
    set_coin_latency(2);
    configure_all(-8, 8, 2);
    moderate_traffic();
    accept_gap_min = 30;
    accept_gap_max = 50;
    start_numbering(20);
    next_accept = crossing_start(175);
    accepts_on = 1'b1;
    wait_cycles(2000);

    // lane stop, restart shortly before the orbit counter reset, accepts for 200 crossings after it
    orbit_bcr = next_orbit_bcr;
    wait_until(orbit_bcr - 900);
    lane_quiet[1] = 1'b1;
    wait_cycles(HIT_LEAD + 30);
    fork
      begin
        axi_read(lane_address(1, WINDOW_OFFSET), value, response);
        if (!((response === OKAY && value === window_value(-8, 8)) || (response === SLVERR && value === 0)))
          fail($sformatf("read of lane 1 as it stops: response %b data %h", response, value));
      end
      begin
        while (!(s_axi_arvalid && s_axi_arready === 1'b1)) @(posedge clk_cfg_out);
        #(2.0);
        stop_lane(1, 1'b0);
      end
    join
    read_expect(STATUS_ADDRESS, 32'h0000_003D, 32'h0000_003F);
    expect_error_read(lane_address(1, WINDOW_OFFSET));
    expect_error_write(lane_address(1, WINDOW_OFFSET), 0, 4'hF);
    wait_until(orbit_bcr - 40);
    restart_lane(1);
    accept_gap_min = 10;
    accept_gap_max = 16;
    wait_until(orbit_bcr + 2);
    lane_quiet[1] = 1'b0;
    wait_cycles(30);
    read_expect(STATUS_ADDRESS, 32'h0000_003F, '1);
    read_expect(lane_address(1, LANE_STATUS_OFFSET), 1, '1);
    read_expect(lane_address(1, WINDOW_OFFSET), window_value(-8, 8), '1);
    wait_until(orbit_bcr + PHASES * 220);
    accept_gap_min = 30;
    accept_gap_max = 50;

    // clk_ro stop long enough to fill the buffers
    stop_readout(7000);
    wait_cycles(2100);

    // clk_lhc stop while the frame of a full event is being built, then a realignment
    window_hits = 24;
    wait_cycles(ACCEPT_LEAD);
    stop_core(2000.0, aim_at_build(cycle + 20));
    read_expect(STATUS_ADDRESS, 32'h0000_0020, 32'h0000_0030);
    wait_cycles(300);
    realign(30, 180);

    // the first windows that start at the new mark, read while the stream still holds slots from before it
    plan_accept_at(crossing_start(165), 1, 142, 6, 3);
    plan_accept_at(crossing_start(169), 2, 149, 6, 3);
    read_expect(STATUS_ADDRESS, 32'h0000_003F, '1);
    wait_cycles(1200);

    // clk_ro stop spanning a whole clk_lhc stop, with lane 2 stopped across both
    stop_lane(2);
    fork
      stop_readout(1400);
      begin
        wait_cycles(40);
        stop_core(900.0, aim_at_build(cycle + 20));
      end
    join
    wait_cycles(200);
    realign(30);
    wait_cycles(600);
    read_expect(STATUS_ADDRESS, 32'h0000_003B, '1);
    expect_error_read(lane_address(2, WINDOW_OFFSET));
    wait_cycles(300);
    restart_lane(2);
    wait_cycles(1500);

    // lane 1 stopped with events queued behind readout backpressure, rejoined at the orbit counter reset
    orbit_bcr = next_orbit_bcr;
    if (orbit_bcr < cycle + 4500) orbit_bcr += ORBIT_CYCLES;
    window_hits = 6;
    accept_gap_min = 10;
    accept_gap_max = 16;
    loss_windows++;
    model.may_lose = 1'b1;
    ready_low = 1'b1;
    backlog_start = cycle;
    wait_cycles(3000);
    stop_lane(1);
    $display("lane 1 stop request at cycle %0d, ro_ready low since cycle %0d", cycle - SYNC_MARGIN, backlog_start);
    wait_cycles(400);
    ready_low = 1'b0;
    ready_per_mille = 700;
    read_expect(STATUS_ADDRESS, 32'h0000_0030, 32'h0000_0032);
    wait_until(orbit_bcr - 40);
    restart_lane(1);
    wait_until(orbit_bcr + 2);
    lane_quiet[1] = 1'b0;
    accept_gap_min = 30;
    accept_gap_max = 50;
    wait_cycles(30);
    read_expect(STATUS_ADDRESS, 32'h0000_003F, '1);
    fork
      begin
        wait_cycles(1500);
        loss_windows--;
        model.may_lose = (loss_windows > 0);
      end
    join_none
    wait_cycles(PHASES * 250);

    accepts_on = 1'b0;
    cancel_accepts_after(cycle);
    wait_cycles(700);
    quiet_lanes();
    drain(30000);
    account_epoch(1'b1);
    if (frames_partial == 0) fail("no frame was closed by stop_lhc_req, so the partial close was not exercised");
  endtask

  task automatic lane_cycle(int lane, int earliest, int latest);
    wait_cycles($urandom_range(latest, earliest));
    stop_lane(lane);
    wait_cycles($urandom_range(1500, 20));
    restart_lane(lane);
  endtask

  // five stops of each clock domain and of each lane within 50,000 cycles; a restarted lane rejoins
  // at the counter reset that follows the next clk_lhc restart
  task automatic test_stop_restart();
    longint period_start;
    bring_up();
    set_coin_latency(2);
    configure_all(-8, 8, 2);
    moderate_traffic();
    accept_gap_min = 25;
    accept_gap_max = 60;
    start_numbering(20);
    next_accept = crossing_start(175);
    accepts_on = 1'b1;
    wait_cycles(600);
    for (int period = 0; period < 5; period++) begin
      period_start = cycle;
      if (period == 0) begin
        wait_cycles(1200);
        stop_core(real'($urandom_range(3000, 200)), aim_at_build(cycle + 20));
        wait_cycles($urandom_range(200, 20));
        realign(30);
      end
      fork
        begin
          wait_cycles($urandom_range(2500, 200));
          if (period == 2) begin
            fork
              stop_readout($urandom_range(2500, 1200));
              begin
                wait_cycles(40);
                stop_core(real'($urandom_range(4000, 200)));
                realign(30);
              end
            join
          end else begin
            stop_readout($urandom_range(4000, 300));
          end
        end
        lane_cycle(0, 100, 4500);
        lane_cycle(1, 100, 4500);
        lane_cycle(2, 100, 4500);
        lane_cycle(3, 100, 4500);
      join
      wait_until(period_start + 8600);
      if (period != 0 && period != 2) begin
        stop_core(real'($urandom_range(12000, 200)));
        wait_cycles($urandom_range(200, 20));
        realign(30);
      end
      wait_until(period_start + 10000);
    end
    accepts_on = 1'b0;
    cancel_accepts_after(cycle);
    wait_cycles(700);
    quiet_lanes();
    drain(40000);
    account_epoch(1'b1);
    $display("stop-restart: %0d clk_lhc stops, %0d clk_ro stops, lane stops %0d %0d %0d %0d in %0d cycles",
             core_stops, readout_stops, lane_stops[0], lane_stops[1], lane_stops[2], lane_stops[3], cycle);
    $display("stop-restart: %0d accepts, %0d frames whole, %0d partial, %0d counted lost, %0d wrong",
             model.accepts.size(), frames_good - frames_partial, frames_partial, lost_total, frames_bad);
    $display("stop-restart: %0d events lost or corrupted beyond those flagged", unflagged);
    if (core_stops < 5 || readout_stops < 5 || lane_stops[0] < 5 || lane_stops[1] < 5 || lane_stops[2] < 5 || lane_stops[3] < 5)
      fail("fewer than five stops of a domain or lane");
  endtask

  // random settings and traffic
  task automatic test_random();
    bring_up();
    set_coin_latency($urandom_range(10));
    for (int lane = 0; lane < LANES; lane++) begin
      set_window(lane, $urandom_range(7) - 8 + $urandom_range(8), $urandom_range(8, 1));
      set_dead_time(lane, $urandom_range(4));
      set_mask(lane, STRIPS'({$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom}));
    end
    background_per_mille = 300;
    coin_per_mille = 850;
    width_min = 1;
    width_max = 9;
    guard_bins = 0;
    accept_gap_min = 1;
    accept_gap_max = 90;
    latency_min = 10;
    latency_max = 210;
    accept_phase = -1;
    window_hits = 10;
    hits_per_crossing = 5;
    accepts_limit = 110;
    ready_per_mille = 600 + $urandom_range(400);
    loss_windows++;
    model.may_lose = 1'b1;
    start_numbering(20);
    next_accept = crossing_start(220);
    accepts_on = 1'b1;
    wait (accepts_planned == accepts_limit);
    wait_cycles(ACCEPT_LEAD + 600);
    quiet_lanes();
    drain(20000);
    account_epoch(1'b1);
    check_overflow_counts();
    check_rates($urandom_range(LANES - 1), 0, 16);
  endtask

  realtime watchdog_ns = 3_000_000.0;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("events=%d", workload_events));
    verbose = $test$plusargs("verbose");
    model = new();
    if (test_name == "stop_restart") watchdog_ns = 8_000_000.0;
    fork
      run_lhc_clock();
      run_ro_clock();
      drive_lhc_inputs();
      drive_falling_bins();
      drive_ready();
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "reset_all": test_reset_all();
      "overflow": test_overflow();
      "fine": test_fine();
      "registers": test_registers();
      "marks": test_marks();
      "stops": test_stops();
      "stop_restart": test_stop_restart();
      "random": test_random();
      "buffers": test_buffers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    foreach (model.faults[k]) fail(model.faults[k]);
    if (frame_words.size() != 0)
      fail($sformatf("the run ended with %0d words of frame %h received and the rest missing", frame_words.size(), frame_words[0]));
    $display("frames %0d matching %0d wrong %0d partial %0d, accepts %0d, counted lost %0d, errors %0d",
             frames_total, frames_good, frames_bad, frames_partial, model.accepts.size(), lost_total, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
