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
  localparam int RO_START_AFTER_RESET = 8;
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
  bit [STRIPS-1:0] held_levels [LANES] = '{default: '0};

  // burst strips are high in every even bin from burst_first to burst_last and low in every odd one
  bit [STRIPS-1:0] burst_levels [LANES] = '{default: '0};
  bit burst_on = 1'b0;
  longint burst_first;
  longint burst_last;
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
      foreach (strip_level[i]) strip_level[i] = held_levels[i];
      clear_levels = 1'b0;
    end
    if (burst_on && !fast) begin
      foreach (strip_level[i]) begin
        if (bin[0] == 1'b0 && bin >= burst_first && bin <= burst_last) strip_level[i] = strip_level[i] | burst_levels[i];
        else strip_level[i] = strip_level[i] & ~burst_levels[i];
      end
      if (bin > burst_last) burst_on = 1'b0;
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
    // Loops that plan pulses or accepts are kept rolled, because the simulator otherwise copies their bodies, and
    // every function called there, once for each pass.
    /*verilator unroll_disable*/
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
    /*verilator unroll_disable*/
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
  longint axi_write_lhc;
  longint axi_read_lhc;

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
      if ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1)) axi_write_lhc = cycle;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_done = 1'b1;
        axi_ar_cycle = cfg_cycle;
        axi_read_lhc = cycle;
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

  // accepts, by cycle, that a write of COIN_LATENCY in flight may reach with any of these values
  int coin_latency_either [longint][$];

  // The cycle at which a write of COIN_LATENCY takes effect is left open, so the accept takes the value of those
  // allowed that gives the word seen, and keeps the model's own when none does.
  function automatic void coin_latency_pick(accept_info accept, logic [31:0] words[$]);
    int own;
    logic [31:0] word;
    own = accept.coin_latency;
    for (int k = 0; k < coin_latency_either[accept.cycle].size(); k++) begin
      accept.coin_latency = coin_latency_either[accept.cycle][k];
      if (model.coin_invalid(accept, word) === words[1][7] && word === words[3]) return;
    end
    accept.coin_latency = own;
  endfunction

  function automatic string lane_text(lane_outcome outcome);
    return $sformatf("absent %0d late %0d incomplete %0d overflow %0d count %0d", outcome.absent, outcome.late,
                     outcome.incomplete, outcome.overflow, outcome.records.size());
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
              && options[k].incomplete == words[1][lane] && options[k].overflow == words[1][8 + lane]
              && options[k].records.size() == words[2][5 * lane +: 5])
            matched = k;
        end
        if (matched < 0) begin
          fail($sformatf("event %0d lane %0d (crossing %0d, window distance %0d): seen absent %0d late %0d incomplete %0d overflow %0d count %0d, expected %s%s",
                         index, lane, accept.number, accept.numbered ? model.window_distance(accept, lane) : -1,
                         words[1][16 + lane], words[1][12 + lane], words[1][lane], words[1][8 + lane],
                         words[2][5 * lane +: 5], lane_text(options[0]),
                         (options.size() > 1) ? $sformatf(" or %0d more", options.size() - 1) : ""));
          if (verbose) foreach (options[k]) $display("  allowed: %s", lane_text(options[k]));
          wrong++;
        end
      end
      chosen[lane] = options[(matched < 0) ? 0 : matched];
    end

    if (counts_known && coin_latency_either.exists(accept.cycle)) coin_latency_pick(accept, words);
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
    accept.seen_partial = partial;
    accept.seen_wrong = (wrong != 0);
    if (flags_known) foreach (accept.seen_absent[lane]) accept.seen_absent[lane] = words[1][16 + lane];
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

  // After the release of rst_lhc_n or the fall of stop_lhc_req, every lane whose mark is pending joins at the first
  // counter reset sampled at least 12 periods after it and at none less than 11 after it (Hit readout engine
  // interface, History marks).
  function automatic void arm_after_release(longint edge_cycle);
    for (int lane = 0; lane < LANES; lane++)
      if (model.lane_mark_pending[lane]) model.lane_arm(lane, edge_cycle, RELEASE_JOIN_NEVER, RELEASE_JOIN_SURE);
  endfunction

  task automatic lhc_reset_begin();
    model_on = 1'b0;
    model.reset();
    model.new_epoch();
    // a committed frame that starts on ro_* up to 8 clk_ro cycles after the assertion is still sent
    old_epoch_until = $realtime + (RO_START_AFTER_RESET + 1) * ro_period_ns;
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
          arm_after_release(cycle);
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
      /*verilator unroll_disable*/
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
    /*verilator unroll_disable*/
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
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        dead = dead_sets[pass % 2][lane];
        /*verilator unroll_disable*/
        for (int strip = 0; strip < STRIPS; strip++) begin
          /*verilator unroll_disable*/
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
      /*verilator unroll_disable*/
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
      /*verilator unroll_disable*/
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
    base = cycle + 30;
    accept_plan[base] = orbit_mod(crossing_number(base) - 60);
    anchor(base, 1'b1);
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
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) plan_accept_at(base + 1 - PHASES * (24 - 8 * k), k % PHASES, 150 + 4 * k, 6, 3);
    wait_until(base - 30);
    anchor(base, 1'b1);
    accepts_across_mark();
    wait_until(crossing_start(600));

    // clk_lhc stop; the count runs on until a counter reset about 1,000 crossings after the restart
    stop_core(2000.0, cycle + 10);
    /*verilator unroll_disable*/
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
    /*verilator unroll_disable*/
    for (int k = 0; k < 12; k++) plan_accept_at(crossing_start(200 + 30 * k), k % PHASES, 160, 6, 3);
  endtask

  // accepts for crossings ahead
  // Lanes 0 and 1 take their window from the accepted crossing and lanes 2 and 3 from the crossing after it, so each
  // accept shows two distances ahead side by side. The frames are timed by their headers on ro_*.
  localparam int FUTURE_LENGTH = 4;
  localparam int FUTURE_LATENCY = 160;
  localparam int FUTURE_HITS = 6;
  localparam int WAIT_MARGIN = PHASES * 30;
  localparam int CLOSE_MARGIN = PHASES * 5;
  localparam int HELD_WAIT = 190;

  longint header_cycle [int];
  int future_windows = 0;
  int future_held = 0;
  int future_far = 0;
  int future_wrong = 0;
  int future_model_wrong = 0;
  int held_seen [PHASES] = '{default: 0};
  int held_right [PHASES] = '{default: 0};
  int far_seen [PHASES] = '{default: 0};
  int far_right [PHASES] = '{default: 0};
  int normal_delay = 0;
  int empty_build = 0;
  real record_build = 0.0;
  int close_after [PHASES] = '{default: -1};
  int far_wait = 0;

  task automatic watch_headers();
    forever begin
      @(frames_total);
      header_cycle[board_next - 1] = cycle - longint'($floor(($realtime - header_time) / period_ns));
    end
  endtask

  function automatic int event_at(longint at);
    foreach (model.accepts[k]) if (model.accepts[k].cycle == at) return k;
    return -1;
  endfunction

  // an accept whose window starts ahead crossings after its own crossing in lanes 0 and 1
  function automatic longint plan_future(longint start, int phase, int ahead, int hits);
    plan_accept_at(start, phase, -ahead, hits, HITS_PER_CROSSING);
    return start + phase;
  endfunction

  function automatic longint plan_normal(longint start, int phase, int hits);
    plan_accept_at(start, phase, FUTURE_LATENCY, hits, HITS_PER_CROSSING);
    return start + phase;
  endfunction

  function automatic int phase_of(longint at);
    return int'((at - grid_base - 1) % PHASES);
  endfunction

  function automatic int crossings_ahead(accept_info accept, int lane);
    return orbit_mod(model.window_start(accept, lane) - accept.number);
  endfunction

  // recorded hits of a window's crossings, three at most a crossing, none from those that begin after a renumbering
  // counter reset at cycle renumbering
  function automatic int window_records(accept_info accept, int lane, longint renumbering);
    int ahead;
    int count;
    int hits;
    longint place;
    ahead = crossings_ahead(accept, lane);
    if (ahead > ORBIT / 2) ahead -= ORBIT;
    count = 0;
    for (int j = 0; j < accept.window_length[lane]; j++) begin
      place = accept.crossing + PHASES * (ahead + j);
      if (place > renumbering || !model.lanes[lane].crossings.exists(place)) continue;
      hits = model.lanes[lane].crossings[place].strip.size();
      if (hits > model.lanes[lane].crossings[place].phases) hits = model.lanes[lane].crossings[place].phases;
      count += hits;
    end
    return count;
  endfunction

  function automatic int frame_records(int index);
    if (!kept_frames.exists(index)) return 0;
    return kept_frames[index].size() - FRAME_FIXED_WORDS;
  endfunction

  // cycles from an accept to its frame's header, -1 without a frame
  function automatic int frame_delay(int index);
    if (index < 0 || !header_cycle.exists(index)) return -1;
    return int'(header_cycle[index] - model.accepts[index].cycle);
  endfunction

  // the cycle after its accept in which a window closed, from its frame's header less the build of the frame
  function automatic int close_delay(int index);
    if (frame_delay(index) < 0) return -1;
    return frame_delay(index) - empty_build - int'(record_build * frame_records(index));
  endfunction

  // In a run of several tests, board_next counts the previous test's frames until this test's first frame is in.
  task automatic wait_frames(int limit);
    int waited;
    waited = 0;
    while ((board_epoch != model.epoch || board_next < model.accepts.size()) && waited < limit) begin
      wait_cycles(10);
      waited += 10;
    end
  endtask

  // one lane's window of an accept, against the interface's rule and against the model
  // Up to AHEAD_HELD crossings ahead the window is complete with every record of its crossings, except those that
  // begin after a renumbering counter reset. From there to half an orbit ahead it is late and empty, and so is one
  // whose crossings the stream had all passed. One crossing past the bound it may also be held, and then has no
  // records, when the renumbering counter reset came in the accept's cycle or the next.
  task automatic check_window(string label, int index, int lane, longint renumbering = 64'h7FFF_FFFF_FFFF_FFFF);
    accept_info accept;
    lane_outcome options [$];
    logic [31:0] words [$];
    int ahead;
    int phase;
    int records;
    int count;
    bit absent;
    bit late;
    bit overflow;
    bit held;
    bit either;
    bit agrees;
    string place;
    string rule;

    if (index < 0) begin
      fail($sformatf("%s: the accept was never sampled", label));
      future_wrong++;
      return;
    end
    accept = model.accepts[index];
    ahead = crossings_ahead(accept, lane);
    phase = int'(accept.cycle - accept.crossing);
    place = (ahead <= ORBIT / 2) ? $sformatf("ahead %0d", ahead) : $sformatf("behind %0d", ORBIT - ahead);
    held = ahead <= AHEAD_HELD;
    either = ahead == AHEAD_HELD + 1 && renumbering >= accept.cycle && renumbering <= accept.cycle + 1;
    records = held ? window_records(accept, lane, renumbering) : 0;
    rule = held ? $sformatf("complete with %0d records", records) : "late with no records";
    if (either) rule = "late with no records, or held with none after the counter reset";
    future_windows++;
    if (!kept_frames.exists(index)) begin
      fail($sformatf("%s: event %0d lane %0d %s phase %0d: no frame, the interface gives %s", label, index, lane,
                     place, phase, rule));
      future_wrong++;
      return;
    end

    words = kept_frames[index];
    absent = words[1][16 + lane];
    late = words[1][12 + lane];
    overflow = words[1][8 + lane];
    count = words[2][5 * lane +: 5];
    model.lane_outcomes(accept, lane, options);
    agrees = 1'b0;
    foreach (options[k]) begin
      if (options[k].absent == absent && options[k].late == late && options[k].overflow == overflow
          && options[k].records.size() == count)
        agrees = 1'b1;
    end
    if (!agrees) future_model_wrong++;
    $display("%s: event %0d lane %0d %s phase %0d: absent %0d late %0d count %0d; interface: %s; model %s", label,
             index, lane, place, phase, absent, late, count, rule, agrees ? "agrees" : "differs");

    if (ahead == AHEAD_HELD) begin
      held_seen[phase]++;
      if (!absent && !late && count == records) held_right[phase]++;
    end
    if (ahead == AHEAD_HELD + 1 && !either) begin
      far_seen[phase]++;
      if (!absent && late && count == 0) far_right[phase]++;
    end
    if (absent || (late == held && !either) || count != records) begin
      fail($sformatf("%s: event %0d lane %0d %s phase %0d: seen absent %0d late %0d count %0d, the interface gives %s",
                     label, index, lane, place, phase, absent, late, count, rule));
      future_wrong++;
    end else if (!late) begin
      future_held++;
    end else begin
      future_far++;
    end
  endtask

  task automatic check_accept(string label, int index, longint renumbering = 64'h7FFF_FFFF_FFFF_FFFF);
    for (int lane = 0; lane < LANES; lane++) check_window(label, index, lane, renumbering);
  endtask

  // an accept after a window that closed at once must not wait for it
  task automatic check_no_wait(string label, int index);
    int delay;
    delay = frame_delay(index);
    if (delay < 0) begin
      fail($sformatf("%s: event %0d has no frame", label, index));
      return;
    end
    if (delay > far_wait) far_wait = delay;
    if (delay > normal_delay + WAIT_MARGIN)
      fail($sformatf("%s: event %0d waited %0d cycles for its frame, normally %0d", label, index, delay, normal_delay));
  endtask

  // an accept behind a held window waits for it to close, at most about 190 crossings after its accept, and then
  // only for its own frame
  task automatic check_behind(string label, int held_index, int index);
    int closed;
    int delay;
    if (held_index < 0 || frame_delay(held_index) < 0 || frame_delay(index) < 0) begin
      fail($sformatf("%s: event %0d behind a held window, or the held window, has no frame", label, index));
      return;
    end
    closed = close_delay(held_index);
    delay = int'(header_cycle[index] - header_cycle[held_index]);
    $display("%s: event %0d had its frame %0d cycles after the held window's accept, which closed about %0d cycles (%0d crossings) after it",
             label, index, header_cycle[index] - model.accepts[held_index].cycle, closed, closed / PHASES);
    if (closed > PHASES * HELD_WAIT + CLOSE_MARGIN)
      fail($sformatf("%s: event %0d, a held window, closed %0d cycles after its accept", label, held_index, closed));
    if (delay > normal_delay)
      fail($sformatf("%s: event %0d had its frame %0d cycles after the held window's", label, index, delay));
  endtask

  task automatic check_close(string label, int index);
    int delay;
    delay = close_delay(index);
    if (delay < 0) begin
      fail($sformatf("%s: event %0d has no frame", label, index));
    end else if (delay > OPEN_DELAY_MAX) begin
      fail($sformatf("%s: event %0d closed about %0d cycles after its accept, not at once", label, index, delay));
    end
  endtask

  // a window that a renumbering counter reset overtakes closes when the stream reaches the slots written after it
  task automatic check_overtaken(string label, int index, longint renumbering);
    int delay;
    longint closed;
    delay = close_delay(index);
    if (delay < 0) begin
      fail($sformatf("%s: event %0d has no frame", label, index));
      return;
    end
    closed = model.accepts[index].cycle + delay;
    $display("%s: event %0d closed about %0d cycles (%0d crossings) after the counter reset", label, index,
             closed - renumbering, (closed - renumbering) / PHASES);
    if (closed > renumbering + WRITE_DELAY + STREAM_DELAY + CLOSE_MARGIN)
      fail($sformatf("%s: event %0d closed %0d cycles after the counter reset, later than the stream's first slot after it",
                     label, index, closed - renumbering));
  endtask

  // windows ahead of their accepts at each distance and phase, each between normal accepts
  task automatic test_future();
    longint base;
    longint renumbering;
    longint next;
    longint normal [6];
    longint future [24];
    longint after [24];
    longint probe [PHASES][6];
    longint probe_next [PHASES][6];
    longint held;
    longint behind [10];
    longint recovery [2];
    longint rejoin [2];
    int aheads [24] = '{1, 1, 1, 7, 7, 7, 8, 8, 8, 1607, 1608, 1609, 1610, 1611, 1612, 1613, 1614, 1615, 1616, 1617,
                        1781, 1782, 1782, 1782};
    int reset_ahead [4] = '{3, AHEAD_HELD + 1, AHEAD_HELD + 1, 1000};
    int reset_lead [4] = '{0, 0, 1, 0};
    int index;
    int empty_sum;
    int record_sum;
    int records;
    int delay;
    int number;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] header;

    bring_up();
    set_coin_latency(2);
    for (int lane = 0; lane < LANES; lane++) begin
      set_window(lane, lane / 2, FUTURE_LENGTH);
      set_dead_time(lane, 0);
    end
    background_per_mille = 0;
    coin_per_mille = 900;
    width_min = 1;
    width_max = 6;
    guard_bins = 2;
    keep_frames = 1'b1;
    fork
      watch_headers();
    join_none
    start_numbering(20);
    wait_cycles(PHASES * 20);

    // normal accepts: the frame delay, and the build of a frame with and without records
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) normal[k] = plan_normal(crossing_start(200 + 30 * k), k % PHASES, (k < 3) ? FUTURE_HITS : 0);
    wait_until(normal[5] + PHASES * 60);
    wait_frames(3000);
    empty_sum = 0;
    record_sum = 0;
    records = 0;
    foreach (normal[k]) begin
      index = event_at(normal[k]);
      delay = frame_delay(index);
      if (delay < 0) begin
        fail($sformatf("future: normal event %0d has no frame", index));
        continue;
      end
      // the frame's header follows the close of the window that ends last, lanes 2 and 3
      delay = int'(header_cycle[index] - model.window_end(model.accepts[index], LANES - 1));
      if (k < 3) begin
        if (frame_delay(index) > normal_delay) normal_delay = frame_delay(index);
        record_sum += delay;
        records += frame_records(index);
      end else begin
        empty_sum += delay;
      end
    end
    empty_build = empty_sum / 3;
    if (records > 0) record_build = real'(record_sum - empty_sum) / real'(records);
    $display("future: normal frames %0d cycles after their accepts; %0d cycles from a window's end to an empty frame, %0.2f more a record",
             normal_delay, empty_build, record_build);

    // each distance, twelve crossings ahead of a normal accept
    // A window held open keeps the frames behind it for up to about 190 crossings, so each pair up to the bound has
    // 230 crossings to itself.
    base = crossing_start(crossing_number(cycle) + 200);
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      future[k] = plan_future(base, k % PHASES, aheads[k], FUTURE_HITS);
      after[k] = plan_normal(base + PHASES * 12, (k + 1) % PHASES, FUTURE_HITS);
      base += PHASES * ((aheads[k] <= AHEAD_HELD + 1) ? 230 : 60);
    end
    wait_until(after[23] + PHASES * 200);
    wait_frames(6000);
    foreach (future[k]) begin
      index = event_at(future[k]);
      check_accept("future", index);
      if (aheads[k] <= AHEAD_HELD) begin
        check_behind("future", index, event_at(after[k]));
        continue;
      end
      check_close("future", index);
      delay = close_delay(index);
      if (aheads[k] > AHEAD_HELD + 1 && delay >= 0 && (close_after[k % PHASES] < 0 || delay < close_after[k % PHASES]))
        close_after[k % PHASES] = delay;
      check_no_wait("future", event_at(after[k]));
      $display("future: ahead %0d phase %0d closed about %0d cycles after its accept; the accept behind it had its frame after %0d cycles",
               aheads[k], k % PHASES, delay, frame_delay(event_at(after[k])));
    end

    // the next accept in the first cycle after a window far ahead has closed, from a cycle before to four after
    // The close is taken as the earliest of those measured at the phase, since the readout only adds to it.
    // A crossing takes one accept at most, so one that would fall in the far accept's own crossing moves to the next.
    base = crossing_start(crossing_number(cycle) + 200);
    for (int phase = 0; phase < PHASES; phase++) begin
      if (close_after[phase] < 0 || close_after[phase] > OPEN_DELAY_MAX) close_after[phase] = OPEN_DELAY_MAX;
      for (int shift = 0; shift < 6; shift++) begin
        probe[phase][shift] = plan_future(base, phase, 100, FUTURE_HITS);
        next = probe[phase][shift] + close_after[phase] + shift;
        if (next < base + PHASES) next = base + PHASES;
        probe_next[phase][shift] = plan_normal(next - phase_of(next), phase_of(next), FUTURE_HITS);
        base += PHASES * 80;
      end
    end
    wait_until(base + PHASES * 60);
    wait_frames(3000);
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int shift = 0; shift < 6; shift++) begin
        index = event_at(probe[phase][shift]);
        check_accept("future close", index);
        check_close("future close", index);
        check_no_wait("future close", event_at(probe_next[phase][shift]));
        $display("future close: phase %0d, closed about %0d cycles after its accept, next accept %0d cycles after it%s, its frame after %0d cycles",
                 phase, close_delay(index), probe_next[phase][shift] - probe[phase][shift],
                 (shift == 1) ? " (the first cycle after the close)" : "", frame_delay(event_at(probe_next[phase][shift])));
      end
    end

    // all credits taken behind a held window: seven more accepts fill the lanes, the next three are lost
    read_value(LOST_COUNT_ADDRESS, lost_before);
    base = crossing_start(crossing_number(cycle) + 200);
    held = plan_future(base, 0, AHEAD_HELD, FUTURE_HITS);
    /*verilator unroll_disable*/
    for (int k = 0; k < 7; k++) behind[k] = plan_normal(base + PHASES * (2 + 2 * k), k % PHASES, FUTURE_HITS);
    /*verilator unroll_disable*/
    for (int k = 7; k < 10; k++) behind[k] = plan_normal(base + PHASES * 40 * (k - 6), k % PHASES, FUTURE_HITS);
    /*verilator unroll_disable*/
    for (int k = 0; k < 2; k++) recovery[k] = plan_normal(base + PHASES * (260 + 30 * k), k % PHASES, FUTURE_HITS);
    wait_until(recovery[1] + PHASES * 60);
    wait_frames(3000);
    read_value(LOST_COUNT_ADDRESS, lost_after);
    index = event_at(held);
    check_accept("future credits", index);
    if (kept_frames.exists(index)) begin
      header = kept_frames[index][0];
      if (header[15:8] != 3) fail($sformatf("future credits: the held window's frame counts %0d lost, expected 3", header[15:8]));
    end
    foreach (behind[k]) begin
      index = event_at(behind[k]);
      if (index < 0) fail("future credits: an accept behind the held window was never sampled");
      else if (model.accepts[index].received != (k < 7))
        fail($sformatf("future credits: event %0d, accept %0d behind the held window, %s", index, k + 1,
                       (k < 7) ? "was lost with a credit left" : "was sent with every credit taken"));
    end
    foreach (recovery[k]) begin
      index = event_at(recovery[k]);
      if (index < 0 || !model.accepts[index].received) fail("future credits: traffic did not recover after the held window");
    end
    if (lost_after - lost_before != 3) fail($sformatf("future credits: LOST_COUNT rose by %0d, expected 3", lost_after - lost_before));
    $display("future credits: a held window and 7 accepts behind it, 3 more lost, LOST_COUNT %0d to %0d, frames again after %0d cycles",
             lost_before, lost_after, frame_delay(event_at(recovery[0])));

    // a held window queued when lane 1 stops keeps the lane; the accept behind it does not, and the lane rejoins
    base = crossing_start(crossing_number(cycle) + 200);
    held = plan_future(base, 1, 5, FUTURE_HITS);
    behind[0] = plan_normal(base + PHASES * 20, 2, FUTURE_HITS);
    wait_until(held + 200);
    stop_lane(1, 1'b0);
    wait_until(held + PHASES * 220);
    wait_frames(3000);
    check_accept("future stop", event_at(held));
    index = event_at(behind[0]);
    if (!kept_frames.exists(index) || !kept_frames[index][1][17])
      fail("future stop: lane 1 is not absent from the accept queued behind the held window");
    behind[1] = plan_normal(crossing_start(crossing_number(cycle) + 20), 0, FUTURE_HITS);
    wait_until(behind[1] + PHASES * 60);
    wait_frames(3000);
    index = event_at(behind[1]);
    if (!kept_frames.exists(index) || !kept_frames[index][1][17]) fail("future stop: lane 1 is not absent once stopped");
    restart_lane(1);
    renumbering = crossing_start(crossing_number(cycle) + 30) + 2;
    bcr_plan[renumbering] = 1'b1;
    wait_until(renumbering + 2);
    lane_quiet[1] = 1'b0;
    rejoin[0] = plan_future(crossing_start(40), 0, 2, FUTURE_HITS);
    rejoin[1] = plan_normal(crossing_start(200), 1, FUTURE_HITS);
    read_expect(STATUS_ADDRESS, 32'h0000_003F, '1);
    wait_until(rejoin[1] + PHASES * 60);
    wait_frames(3000);
    check_accept("future rejoin", event_at(rejoin[0]));
    index = event_at(rejoin[1]);
    if (!kept_frames.exists(index) || kept_frames[index][1][19:16] != 4'h0)
      fail("future rejoin: a lane is absent from a normal accept after the rejoin");

    // a held window that a renumbering counter reset overtakes, its crossings numbered below half an orbit so that the
    // new count comes to them only much later; an accept waits behind it
    base = crossing_start(crossing_number(cycle) + 200);
    while (crossing_number(base) < 400 || crossing_number(base) > 1700) base += PHASES;
    number = crossing_number(base);
    held = plan_future(base, 1, 1, 4 * HITS_PER_CROSSING);
    behind[0] = plan_normal(base + PHASES, 0, FUTURE_HITS);
    renumbering = base + PHASES * 2 + 2;
    bcr_plan[renumbering] = 1'b1;
    wait_until(renumbering + 1);
    for (int n = number + 1; n <= number + FUTURE_LENGTH + 1; n++) want_hits[crossing_start(n)] = 32'h0303_0303;
    wait_until(renumbering + PHASES * 200);
    wait_frames(3000);
    index = event_at(held);
    check_accept("future renumbered", index, renumbering);
    check_overtaken("future renumbered", index, renumbering);
    check_behind("future renumbered", index, event_at(behind[0]));

    // an accept and a renumbering counter reset in one cycle, or the reset in the next, its window held, one past the
    // bound or far ahead; the new count comes to the window's crossings 400 or more crossings later
    for (int k = 0; k < 4; k++) begin
      base = crossing_start(crossing_number(cycle) + 200);
      while (crossing_number(base) < 400 || crossing_number(base) > 1700) base += PHASES;
      number = crossing_number(base);
      renumbering = base + 2;
      held = plan_future(base, 2 - reset_lead[k], reset_ahead[k], 4 * HITS_PER_CROSSING);
      bcr_plan[renumbering] = 1'b1;
      wait_until(renumbering + 1);
      for (int n = number + 3; n <= number + AHEAD_HELD + FUTURE_LENGTH + 2; n++) want_hits[crossing_start(n)] = 32'h0303_0303;
      behind[0] = plan_normal(crossing_start(12), 1, FUTURE_HITS);
      wait_until(renumbering + PHASES * 200);
      wait_frames(3000);
      index = event_at(held);
      check_accept("future with reset", index, renumbering);
      if (kept_frames.exists(index) && !kept_frames[index][1][12]) begin
        check_overtaken("future with reset", index, renumbering);
        check_behind("future with reset", index, event_at(behind[0]));
      end else begin
        check_close("future with reset", index);
        check_no_wait("future with reset", event_at(behind[0]));
      end
    end

    quiet_lanes();
    drain(8000);
    account_epoch(1'b1);
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("future: phase %0d, ahead %0d complete in %0d of %0d windows, ahead %0d late and empty in %0d of %0d",
               phase, AHEAD_HELD, held_right[phase], held_seen[phase], AHEAD_HELD + 1, far_right[phase], far_seen[phase]);
    end
    $display("future: %0d windows, %0d held and complete, %0d closed late and empty, %0d against the interface, %0d against the model; longest frame after a far window %0d cycles, normally %0d; in %0d cycles",
             future_windows, future_held, future_far, future_wrong, future_model_wrong, far_wait, normal_delay, cycle);
  endtask

  int core_stops = 0;
  int readout_stops = 0;
  int lane_stops [LANES] = '{default: 0};

  // stop records
  // A clock domain is stopped while its clock is held, a lane from its stop request to the release. A stop covers the
  // events not yet sent when it was requested, those sampled until its release, and the later ones that still show it
  // (the lane not yet rejoined, or the top's history mark not yet set again).
  typedef struct {
    string domain;
    int lane;
    realtime stopped;
    realtime restarted;
    int epoch;
    int first;
    int sampled;
  } stop_record_t;

  stop_record_t stop_records [$];
  int lane_record [LANES];

  function automatic int open_stop(string domain, int lane);
    stop_record_t record;
    record.domain = domain;
    record.lane = lane;
    record.stopped = $realtime;
    record.restarted = -1.0;
    record.epoch = model.epoch;
    record.first = model.accepts.size();
    record.sampled = -1;
    for (int k = model.accepts.size() - 1; k >= 0 && !model.accepts[k].received; k--) record.first = k;
    stop_records.push_back(record);
    return stop_records.size() - 1;
  endfunction

  function automatic void close_stop(int record);
    stop_records[record].restarted = $realtime;
    stop_records[record].sampled = model.accepts.size();
  endfunction

  function automatic bit stop_shows(accept_info accept, stop_record_t record);
    if (record.lane >= 0) return !accept.lane_joined[record.lane] || accept.lane_either[record.lane];
    return record.domain == "clk_lhc" && accept.top_mark < 0;
  endfunction

  // a clk_ro stop flags no frame itself, because it can only lose events
  function automatic bit stop_flagged(accept_info accept, stop_record_t record);
    bit absent;
    absent = 1'b0;
    if (record.domain == "clk_ro") return accept.seen_partial;
    foreach (accept.seen_absent[lane]) if (record.lane < 0 || record.lane == lane) absent |= accept.seen_absent[lane];
    return accept.seen_partial || absent;
  endfunction

  // an event lost where the model allowed it was counted in a frame header
  task automatic report_stops();
    stop_record_t record;
    accept_info accept;
    int last;
    int sent;
    int flagged;
    int lost;
    int unexpected;
    foreach (stop_records[r]) begin
      record = stop_records[r];
      if (record.epoch != model.epoch || record.sampled < 0 || record.restarted < 0) begin
        $display("stop-restart: %s stopped %0.1f ns, not restarted in this run's last epoch, events not counted",
                 record.domain, record.stopped);
        continue;
      end
      last = record.sampled - 1;
      while (last + 1 < model.accepts.size() && stop_shows(model.accepts[last + 1], record)) last++;
      sent = 0;
      flagged = 0;
      lost = 0;
      unexpected = 0;
      for (int k = record.first; k <= last; k++) begin
        accept = model.accepts[k];
        if (!accept.received || accept.seen_wrong) begin
          lost++;
          if (accept.seen_wrong || !accept.may_lose) unexpected++;
        end else begin
          sent++;
          if (stop_flagged(accept, record)) flagged++;
        end
      end
      $display("stop-restart: %s stopped %0.1f ns, restarted %0.1f ns, events %0d to %0d: %0d sent, %0d flagged partial or absent, %0d lost or corrupted, %0d of them unflagged",
               record.domain, record.stopped, record.restarted, record.first, last, sent, flagged, lost, unexpected);
    end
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
    lane_record[lane] = open_stop($sformatf("lane %0d", lane), lane);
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
    close_stop(lane_record[lane]);
    if (verbose) $display("lane %0d stop request released at cycle %0d", lane, cycle);
  endtask

  task automatic stop_readout(int cycles, bit lossy = 1'b1);
    int record;
    #(real'($urandom_range(9000)) / 1000.0);
    stop_ro_req = 1'b1;
    record = open_stop("clk_ro", -1);
    ro_stop_cycle = ro_cycle;
    readout_stops++;
    if (lossy) begin
      loss_windows++;
      model.may_lose = 1'b1;
    end
    repeat (RO_STOP_LEAD + $urandom_range(8)) @(posedge clk_ro);
    @(negedge clk_ro);
    ro_running = 1'b0;
    stop_records[record].stopped = $realtime;
    #(cycles * period_ns);
    ro_running = 1'b1;
    stop_records[record].restarted = $realtime;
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
          stop_records[record].sampled = model.accepts.size();
        end
      join_none
    end else begin
      stop_records[record].sampled = model.accepts.size();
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

  // accepts are kept away from both edges of the request, where admission is not defined; a counter reset is sampled
  // bcr_after edges after the fall unless bcr_after is 0
  longint lhc_fall_cycle = -100;

  task automatic stop_core(real stopped_ns, longint at = 0, int bcr_after = 0);
    longint boundary;
    int record;
    boundary = (at > cycle + 6) ? at : cycle + 6;
    core_stops++;
    if (verbose) $display("stop_lhc_req planned for cycle %0d (now %0d, next accept %0d)", boundary, cycle, next_accept_after(cycle));
    clear_accepts(boundary - 3, boundary + SYNC_MARGIN + 1);
    wait_until(boundary);
    #(real'($urandom_range(7000)) / 1000.0 + 0.5);
    stop_lhc_req = 1'b1;
    record = open_stop("clk_lhc", -1);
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
    stop_records[record].stopped = $realtime;
    #(stopped_ns);
    lhc_running = 1'b1;
    stop_records[record].restarted = $realtime;
    boundary = cycle + LHC_STOP_TRAIL + 2 + $urandom_range(4);
    clear_accepts(boundary - 3, boundary + SYNC_MARGIN + 1);
    wait_until(boundary);
    #(real'($urandom_range(7000)) / 1000.0 + 0.5);
    stop_lhc_req = 1'b0;
    lhc_fall_cycle = cycle;
    arm_after_release(cycle);
    if (bcr_after > 0) bcr_plan[cycle + bcr_after] = 1'b1;
    model.admission = 2;
    wait_cycles(SYNC_MARGIN);
    model.admission = 0;
    stop_records[record].sampled = model.accepts.size();
    fork
      begin
        wait_cycles(600);
        loss_windows--;
        model.may_lose = (loss_windows > 0);
      end
    join_none
  endtask

  // counter reset after a clk_lhc restart, which also joins any armed lane
  // The strips keep their traffic through it, so crossing 0 and the crossing that it ends early carry hits.
  task automatic realign(int lead, int first_accept = 20);
    longint base;
    hold_restarts = 1'b1;
    base = cycle + lead;
    for (int lane = 0; lane < LANES; lane++)
      if (model.lane_mark_pending[lane] && base < model.lane_armed[lane] + model.lane_join_sure[lane] + 4)
        base = model.lane_armed[lane] + model.lane_join_sure[lane] + 4;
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
    report_stops();
    $display("stop-restart: %0d clk_lhc stops, %0d clk_ro stops, lane stops %0d %0d %0d %0d in %0d cycles",
             core_stops, readout_stops, lane_stops[0], lane_stops[1], lane_stops[2], lane_stops[3], cycle);
    $display("stop-restart: %0d accepts, %0d frames whole, %0d partial, %0d counted lost, %0d wrong",
             model.accepts.size(), frames_good - frames_partial, frames_partial, lost_total, frames_bad);
    $display("stop-restart: %0d events lost or corrupted beyond those flagged", unflagged);
    if (core_stops < 5 || readout_stops < 5 || lane_stops[0] < 5 || lane_stops[1] < 5 || lane_stops[2] < 5 || lane_stops[3] < 5)
      fail("fewer than five stops of a domain or lane");
  endtask

  // renumbering counter resets in random phases, at least 900 cycles apart, with the traffic running through them
  bit random_resets = 1'b0;

  task automatic random_counter_resets();
    repeat (3) begin
      wait_cycles(900 + $urandom_range(600));
      if (!random_resets) break;
      anchor(cycle + HIT_LEAD + $urandom_range(PHASES - 1), 1'b1);
    end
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
    random_resets = 1'b1;
    fork
      random_counter_resets();
    join_none
    wait (accepts_planned == accepts_limit);
    random_resets = 1'b0;
    wait_cycles(ACCEPT_LEAD + 600);
    quiet_lanes();
    drain(20000);
    account_epoch(1'b1);
    check_overflow_counts();
    check_rates($urandom_range(LANES - 1), 0, 16);
  endtask

  // rst_lhc_n alone in traffic
  // Three strips of each lane are held high from before the reset until the lanes have rejoined. The specification
  // does not say whether such a strip counts a leading edge at the release, so its count may be the model's or one
  // less.
  int held_strips [LANES][3] = '{'{0, 38, 47}, '{11, 39, 44}, '{16, 26, 40}, '{1, 24, 46}};

  int held_counted = 0;

  task automatic check_rates_held(int lane);
    logic [31:0] value;
    bit held;
    for (int s = 0; s < STRIPS; s++) begin
      held = 1'b0;
      for (int k = 0; k < $size(held_strips, 2); k++) if (held_strips[lane][k] == s) held = 1'b1;
      if (!held) begin
        read_expect(lane_address(lane, RATE_OFFSET + 16'(4 * s)), model.rate(lane, s), '1);
        continue;
      end
      read_value(lane_address(lane, RATE_OFFSET + 16'(4 * s)), value);
      if (value == model.rate(lane, s)) held_counted++;
      if (value != model.rate(lane, s) && value + 1 != model.rate(lane, s))
        fail($sformatf("lane %0d strip %0d, high across the reset: RATE %0d, expected %0d or one less", lane, s, value,
                       model.rate(lane, s)));
      model.lanes[lane].rate[s] = value;
    end
  endtask

  task automatic test_lhc_reset();
    longint fall;
    longint start;
    int strip;
    bring_up();
    restart_traffic();
    wait_cycles(1200);

    // strips held high
    foreach (held_strips[lane, k]) begin
      last_start[lane][held_strips[lane][k]] = 64'h3FFF_FFFF_FFFF;
      last_end[lane][held_strips[lane][k]] = 64'h3FFF_FFFF_FFFF;
    end
    wait_cycles(HIT_LEAD + 20);
    @(posedge clk_lhc);
    #(period_ns / 4.0 + 0.5);
    foreach (held_strips[lane, k]) begin
      held_levels[lane][held_strips[lane][k]] = 1'b1;
      strip_level[lane][held_strips[lane][k]] = 1'b1;
    end
    wait_cycles(40);

    // the reset, with pulses in progress
    start = 2 * (cycle + 4);
    for (int lane = 0; lane < LANES; lane++) begin
      schedule_pulse(lane, 5, start, 12, 1'b0, 1'b0);
      schedule_pulse(lane, 30, start + 3, 9, 1'b0, 1'b0);
    end
    wait_until(start / 2 + 3);
    #(real'($urandom_range(7000)) / 1000.0 + 0.5);
    $display("rst_lhc_n asserted at %0.3f ns with %0d strips held high", $realtime, 3 * LANES);
    pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
    settle_after_lhc_reset();

    // rejoin, then the first windows and the held strips released
    set_coin_latency(2);
    configure_all(-8, 8, 2);
    moderate_traffic();
    resume_lanes();
    start_numbering(20);
    next_accept = crossing_start(200);
    accepts_on = 1'b1;
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) plan_accept_at(crossing_start(148 + 8 * j), j % PHASES, 140, 6, 3);
    /*verilator unroll_disable*/
    foreach (held_strips[lane, k]) begin
      strip = held_strips[lane][k];
      fall = 2 * crossing_start(1 + k) + (lane + k) % BINS;
      fall_plan[fall].push_back(pulse_code(lane, strip, 0, 1'b0, 1'b0));
      last_start[lane][strip] = fall - BINS;
      last_end[lane][strip] = fall;
      schedule_pulse(lane, strip, 2 * crossing_start(6 + 4 * k + lane) + (strip % BINS), 1 + strip % WIDTH_MAX, 1'b0, 1'b0);
    end
    foreach (held_levels[lane]) held_levels[lane] = '0;
    wait_cycles(60);
    read_expect(STATUS_ADDRESS, 32'h0000_003F, '1);
    wait_until(crossing_start(600));

    accepts_on = 1'b0;
    cancel_accepts_after(cycle);
    wait_cycles(700);
    quiet_lanes();
    drain(20000);
    account_epoch(1'b1);
    check_overflow_counts();
    for (int lane = 0; lane < LANES; lane++) check_rates_held(lane);
    $display("strips high across the release of rst_lhc_n: %0d of %0d counted a leading edge", held_counted, 3 * LANES);
  endtask

  // crowded crossings
  // Each has three to six leading edges of width one on a target strip and the two strips before it in the map
  // (strips 46 and 47 before strip 0), the same on every lane. The combinations leave each pair of the target's hits,
  // and all three, for the third pick. Crowded crossings alternate with empty ones, so that no strip has edges in
  // adjacent bins.
  localparam int CROWD_COMBINATIONS = 7;

  int crowd_target_phases [CROWD_COMBINATIONS] = '{3'b011, 3'b101, 3'b110, 3'b111, 3'b111, 3'b111, 3'b101};
  int crowd_below_phases [CROWD_COMBINATIONS][2] = '{'{3'b001, 3'b100}, '{3'b010, 3'b001}, '{3'b100, 3'b010},
                                                     '{3'b000, 3'b010}, '{3'b001, 3'b100}, '{3'b000, 3'b111},
                                                     '{3'b000, 3'b010}};
  int crowd_targets [$] = '{0, 1, 2, 22, 23, 42, 43, 44, 46, 47};

  // hits in the given phases, in even bins, odd bins, or the first even and the rest odd
  function automatic int crowd_strip(longint start, int strip, int phases, int variant);
    int count;
    int bin;
    count = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PHASES; p++) begin
      if (!phases[p]) continue;
      bin = 2 * p + ((variant == 1 || (variant == 2 && count > 0)) ? 1 : 0);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) schedule_pulse(lane, strip, 2 * start + bin, 1, 1'b0, 1'b0);
      count++;
    end
    return count;
  endfunction

  function automatic int crowd_crossing(longint start, int target, int combination);
    int count;
    count = crowd_strip(start, (target + STRIPS - 2) % STRIPS, crowd_below_phases[combination][0], 0);
    count += crowd_strip(start, (target + STRIPS - 1) % STRIPS, crowd_below_phases[combination][1], 1);
    count += crowd_strip(start, target, crowd_target_phases[combination], (target + combination) % 3);
    return count;
  endfunction

  task automatic test_crowded();
    int targets [$];
    int combinations [$];
    int first;
    int number;
    int crowded;
    int expected;
    bring_up();
    set_coin_latency(0);
    configure_all(0, 8, 0);
    background_per_mille = 0;
    coin_per_mille = 0;
    ready_per_mille = 1000;
    start_numbering(20);

    // every strip with each pair of phases, and the ends and middle of the map with every combination
    /*verilator unroll_disable*/
    for (int s = 0; s < STRIPS; s++) begin
      for (int c = 0; c < 3; c++) begin
        targets.push_back(s);
        combinations.push_back(c);
      end
    end
    foreach (crowd_targets[k]) begin
      for (int c = 3; c < CROWD_COMBINATIONS; c++) begin
        targets.push_back(crowd_targets[k]);
        combinations.push_back(c);
      end
    end

    // four crowded crossings in each window of eight, one window every 40 crossings
    first = 40;
    expected = 0;
    foreach (targets[k]) begin
      number = first + 40 * (k / 4) + 2 * (k % 4);
      crowded = crowd_crossing(crossing_start(number), targets[k], combinations[k]);
      if (crowded > HITS_PER_CROSSING) expected++;
      if (k % 4 == 0) plan_accept_at(crossing_start(number + 150), (k / 4) % PHASES, 150, 0, 0);
    end
    wait_until(crossing_start(first + 40 * ((targets.size() + 3) / 4) + 170));
    quiet_lanes();
    drain(10000);
    account_epoch(1'b1);
    foreach (model.accepts[k]) if (!model.accepts[k].received) fail($sformatf("event %0d of the crowded crossings was lost", k));
    check_overflow_counts();
    $display("crowded crossings: %0d, %0d of them with hits dropped", targets.size(), expected);
    for (int lane = 0; lane < LANES; lane++)
      if (model.hit_overflow(lane) != expected)
        fail($sformatf("the model counted %0d crossings with hits dropped on lane %0d, the test made %0d", model.hit_overflow(lane),
                       lane, expected));
  endtask

  // rate clears
  // Every strip has a leading edge in every cycle while each access clears one counter and reads the one cleared
  // before it. A counter cleared in cycle c and read in cycle q then holds q - c, one for the edge of cycle c and one
  // for each cycle before q. The same clears and reads follow with the strips quiet.
  localparam int RATE_LAG = 16;

  task automatic test_rate_clears();
    longint write_taken [$];
    longint read_taken [$];
    longint done [$];
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint low;
    longint high;
    int count;
    bring_up();
    configure_all(0, 1, 0);
    count = LANES * STRIPS;

    foreach (burst_levels[i]) burst_levels[i] = '1;
    burst_first = 2 * (cycle + 4);
    burst_last = 64'h3FFF_FFFF_FFFF;
    burst_on = 1'b1;
    wait_until(burst_first / 2 + RATE_LAG + 4);
    for (int k = 0; k <= count; k++) begin
      clear_and_read(k, count, {16'(k), 8'hA5, 8'h5A}, write_response, value, read_response);
      write_taken.push_back(axi_write_lhc);
      read_taken.push_back(axi_read_lhc);
      done.push_back(cycle);
      if (k == 0) continue;
      low = read_taken[k] - done[k - 1];
      high = done[k] - write_taken[k - 1];
      if (verbose) $display("lane %0d strip %0d: RATE %0d among its edges, %0d to %0d allowed", (k - 1) / STRIPS, (k - 1) % STRIPS,
                            value, low, high);
      if (read_response !== OKAY || value < low || value > high)
        fail($sformatf("lane %0d strip %0d read among its edges after a clear: response %b, %0d, expected %0d to %0d",
                       (k - 1) / STRIPS, (k - 1) % STRIPS, read_response, value, low, high));
    end
    burst_last = 2 * (cycle + 2);
    wait_until(burst_last / 2 + RATE_LAG + 10);
    foreach (burst_levels[i]) burst_levels[i] = '0;

    for (int k = 0; k <= count; k++) begin
      clear_and_read(k, count, '1, write_response, value, read_response);
      if (k > 0 && (read_response !== OKAY || value !== 0))
        fail($sformatf("lane %0d strip %0d read after its clear: response %b, %0d", (k - 1) / STRIPS, (k - 1) % STRIPS,
                       read_response, value));
    end
    foreach (model.lanes[i]) foreach (model.lanes[i].rate[s]) model.lanes[i].rate[s] = 0;
  endtask

  // clear of counter k, the lane's strips in turn, and read of counter k - 1, each when there is one
  task automatic clear_and_read(int k, int count, logic [31:0] data, output logic [1:0] write_response,
                                output logic [31:0] value, output logic [1:0] read_response);
    axi_access(k < count, lane_address(k / STRIPS, RATE_OFFSET + 16'(4 * (k % STRIPS))), data, 4'hF, k > 0,
               lane_address((k - 1) / STRIPS, RATE_OFFSET + 16'(4 * ((k + STRIPS - 1) % STRIPS))), 1'b0, write_response,
               value, read_response);
    if (k < count && write_response !== OKAY)
      fail($sformatf("clear of lane %0d strip %0d: response %b", k / STRIPS, k % STRIPS, write_response));
  endtask

  // every DEAD_TIME value
  // In round r lane i has 4r + i. On each strip three pulses are each followed by a leading edge in the last dead
  // bin, which must be ignored, or in the first bin after it. A wrong outcome can only add an edge in the first kind
  // and only lose one in the second, so each strip keeps its kind for two rounds before the counters are read.
  int dead_widths [8] = '{1, 2, 3, 4, 5, 6, 7, 9};

  task automatic test_dead_times();
    longint base;
    longint first;
    longint second_rise;
    longint last_dead;
    int dead;
    int width;
    bring_up();
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++) set_dead_time(lane, 4 * round + lane);
      for (int lane = 0; lane < LANES; lane++) read_expect(lane_address(lane, DEAD_TIME_OFFSET), 4 * round + lane, '1);
      base = 2 * (cycle + 20);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        dead = 4 * round + lane;
        /*verilator unroll_disable*/
        for (int s = 0; s < STRIPS; s++) begin
          /*verilator unroll_disable*/
          for (int t = 0; t < 3; t++) begin
            width = dead_widths[(s + t + round) % $size(dead_widths)];
            first = base + 48 * t + 2 * (s % 3) + t % 2;
            last_dead = first + ((width >= WIDTH_MAX) ? WIDTH_MAX - 1 : width) + dead;
            second_rise = ((s + round / 2) % 2 == 0) ? last_dead : last_dead + 1;
            schedule_pulse(lane, s, first, width, 1'b0, 1'b0);
            if (second_rise - 1 >= first + width) schedule_pulse(lane, s, second_rise, 1 + (s + t) % 3, 1'b0, 1'b0);
          end
        end
      end
      wait_until(base / 2 + 24 * 3 + 20);
      if (round % 2 == 1) for (int lane = 0; lane < LANES; lane++) check_rates(lane, 0, STRIPS);
    end
    $display("dead times: %0d, %0d, %0d and %0d leading edges ignored in a dead bin", model.lanes[0].ignored_dead,
             model.lanes[1].ignored_dead, model.lanes[2].ignored_dead, model.lanes[3].ignored_dead);
  endtask

  realtime watchdog_ns = 0.0;
  string test_names [$];

  // a run may name several tests, separated by commas, each starting from its own bring-up
  function automatic void split_names(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        test_names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // rate counters
  // Every strip has a leading edge in every cycle of a burst before any counter reset, so no record is numbered and
  // each counter counts the burst's edges. A burst of 4,095 edges sets the twelve low bits of every counter. A burst
  // of 65,599 edges takes every counter to its saturation at 0xFFFF and 64 edges past it, and its run takes about
  // 20 s of processor time.
  localparam int RATE_BITS_EDGES = 4095;
  localparam int RATE_SATURATION_EDGES = COUNTER_MAX + 64;

  task automatic burst_every_strip(int edges);
    foreach (burst_levels[i]) burst_levels[i] = '1;
    burst_first = 2 * (cycle + 4);
    burst_last = burst_first + 2 * (edges - 1);
    burst_on = 1'b1;
    wait_until(burst_last / 2 + RATE_LAG + 4);
    foreach (burst_levels[i]) burst_levels[i] = '0;
  endtask

  task automatic test_rate_bits();
    bring_up();
    burst_every_strip(RATE_BITS_EDGES);
    for (int lane = 0; lane < LANES; lane++) check_rates(lane, 0, STRIPS);
  endtask

  task automatic test_rate_saturation();
    bring_up();
    burst_every_strip(RATE_SATURATION_EDGES);
    for (int lane = 0; lane < LANES; lane++) check_rates(lane, 0, STRIPS);
  endtask

  // two renumbering counter resets 30 cycles apart
  // Windows opened before the first take the records of the crossings that began before it, also when the second
  // follows within 519 cycles (Hit readout engine interface, History marks). The stream reads the four windows below
  // after the second counter reset and before the first slot written after the first one. Two rounds put such a
  // window in each of the eight window entries.
  localparam int SECOND_RESET_CYCLES = 30;

  task automatic windows_across_resets();
    longint base;
    base = crossing_start(crossing_number(cycle) + 260) - 1;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) plan_accept_at(base + 1 - PHASES * (22 - 5 * k), k % PHASES, 124 + 5 * k, 8, 3);
    wait_until(base - 30);
    anchor(base, 1'b1);
    wait_until(base + 10);
    anchor(base + SECOND_RESET_CYCLES, 1'b1);
  endtask

  task automatic test_counter_resets();
    bring_up();
    set_coin_latency(2);
    configure_all(-8, 8, 0);
    background_per_mille = 300;
    coin_per_mille = 900;
    width_min = 1;
    width_max = 6;
    start_numbering(20);
    wait_cycles(PHASES * 300);
    for (int round = 0; round < WINDOWS / 4; round++) begin
      if (round > 0) wait_cycles(PHASES * 100);
      windows_across_resets();
    end
    accepts_across_mark();
    wait_until(crossing_start(600));
    quiet_lanes();
    drain(8000);
    account_epoch(1'b1);
  endtask

  // a counter reset two cycles before the end of an orbit
  // It renumbers the crossings (Hit readout engine interface, History marks). The windows after the new mark start
  // on crossings without hits, at distances from 166 to 177 in every phase, so only the late flag tells where the
  // stream was when each window opened (Accepts and windows).
  task automatic test_early_reset();
    longint base;
    bring_up();
    set_coin_latency(0);
    configure_all(0, 1, 0);
    background_per_mille = 0;
    coin_per_mille = 0;
    start_numbering(20);
    base = grid_base + ORBIT_CYCLES - 2;
    wait_until(base - 40);
    anchor(base, 1'b1);
    /*verilator unroll_disable*/
    for (int k = 0; k < 36; k++) plan_accept_at(crossing_start(190 + 12 * k), k % PHASES, 166 + k / PHASES, 0, 0);
    wait_until(crossing_start(190 + 12 * 36 + 10));
    quiet_lanes();
    drain(8000);
    account_epoch(1'b1);
  endtask

  // chained renumbering counter resets (Hit readout engine interface, History marks)
  // Every window reaches past its accept: lanes 0, 1 and 2 start 1, 3 and 7 (the bound F) crossings after the
  // accepted crossing and are held, lane 3 starts 2 crossings before it. Each accept asks for its own crossing or one
  // or two before it. Every crossing of a case has hits, up to four a lane, also those around a counter reset that
  // ends a crossing before its phase 2. Each case plans its counter resets and accepts around a base cycle, phase 2 of
  // a crossing, and runs until its frames are in. Each lane's window is held against the table of outcomes by case,
  // from the test's own list of counter resets and the hits that the model saw, and against the model. Each frame's
  // header must come no later than the build of its records after the latest close that the table allows, or after
  // the frame before it, with a margin of 10 crossings for the spread of the build.
  localparam int CHAIN_LEAD = 130;
  localparam int CHAIN_HITS_AFTER = 16;
  localparam int CHAIN_TAIL = PHASES * 20;
  localparam int CHAIN_CALIBRATION = 6;
  localparam int CHAIN_MARGIN = PHASES * 10;
  localparam int ROW_NONE = 0;
  localparam int ROW_ONE = 1;
  localparam int ROW_TWO_FIRST = 2;
  localparam int ROW_TWO_BETWEEN = 3;
  localparam int ROW_CHAIN = 4;
  localparam int ROW_THIRD_BEFORE = 5;
  localparam int ROW_THIRD_BETWEEN = 6;
  localparam int ROW_ABSENT = 7;
  localparam int CHAIN_ROWS = 8;

  int chain_offsets [LANES] = '{1, 3, 7, -2};
  int chain_lengths [LANES] = '{4, 8, 3, 8};
  string chain_row_names [CHAIN_ROWS] = '{"no counter reset", "one", "two before the first", "two between",
                                          "chain", "third before the middle", "third between the middle and the third",
                                          "absent"};
  int chain_row_windows [CHAIN_ROWS] = '{default: 0};
  longint chain_resets [$];
  longint chain_joined_from [LANES] = '{default: -1};
  bit chain_crossings [longint];
  int chain_cases = 0;
  int chain_windows = 0;
  int chain_records = 0;
  int chain_wrong = 0;
  int chain_model_wrong = 0;
  int chain_late = 0;

  // the last counter reset sampled before edge at, which sets the numbering of that cycle
  function automatic longint chain_reset_before(longint at);
    longint found;
    found = -1;
    foreach (chain_resets[k]) if (chain_resets[k] < at) found = chain_resets[k];
    return found;
  endfunction

  // the first counter reset sampled at edge at or later, -1 if none
  function automatic longint chain_reset_from(longint at);
    foreach (chain_resets[k]) if (chain_resets[k] >= at) return chain_resets[k];
    return -1;
  endfunction

  function automatic int chain_number(longint at);
    return orbit_mod(int'((at - chain_reset_before(at) - 1) / PHASES));
  endfunction

  // the first edge of the crossing in progress at edge at, and of the crossing after the one that starts at start
  function automatic longint chain_start(longint at);
    return at - (at - chain_reset_before(at) - 1) % PHASES;
  endfunction

  function automatic longint chain_next_start(longint start);
    foreach (chain_resets[k])
      if (chain_resets[k] >= start && chain_resets[k] < start + PHASES) return chain_resets[k] + 1;
    return start + PHASES;
  endfunction

  // hits in every crossing that starts from first to last: none, one, two, three or four (an overflow) a lane
  function automatic void chain_hits(longint first, longint last);
    longint start;
    int pick;
    int count;
    start = chain_start(first);
    /*verilator unroll_disable*/
    while (start <= last) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pick = $urandom_range(99);
        count = (pick < 15) ? 0 : (pick < 35) ? 1 : (pick < 60) ? 2 : (pick < 92) ? 3 : 4;
        for (int k = 0; k < count; k++) void'(place_hit(lane, start));
      end
      start = chain_next_start(start);
    end
  endfunction

  // an accept at edge at for its own crossing, or back crossings before it
  task automatic chain_accept(longint at, int back);
    if (chain_crossings.exists(chain_start(at)))
      fail($sformatf("chains: two accepts planned in the crossing of cycle %0d", at));
    chain_crossings[chain_start(at)] = 1'b1;
    accept_plan[at] = orbit_mod(chain_number(at) - back);
  endtask

  // the third counter reset of the first chain whose middle one comes in the accept's cycle or later and whose third
  // comes less than 520 cycles after its first, -1 if none
  function automatic longint chain_third(longint accept_cycle);
    for (int k = 2; k < chain_resets.size(); k++)
      if (chain_resets[k] - chain_resets[k - 2] < CHAIN_REACH && chain_resets[k - 1] >= accept_cycle)
        return chain_resets[k];
    return -1;
  endfunction

  // the cycle in which the stream reads the window's record n in stream order, of the crossings that begin before
  // the first renumbering counter reset from the accept's cycle on; -1 past the last
  function automatic longint chain_read(accept_info accept, int lane, int n);
    int ahead;
    int hits;
    longint first;
    longint place;
    longint renumbering;
    ahead = crossings_ahead(accept, lane);
    if (ahead > ORBIT / 2) ahead -= ORBIT;
    first = accept.crossing + PHASES * ahead;
    renumbering = chain_reset_from(accept.cycle);
    for (int j = 0; j < accept.window_length[lane]; j++) begin
      place = first + PHASES * j;
      if ((renumbering >= 0 && place > renumbering) || !model.lanes[lane].crossings.exists(int'(place))) continue;
      hits = model.lanes[lane].crossings[int'(place)].strip.size();
      if (hits > model.lanes[lane].crossings[int'(place)].phases) hits = model.lanes[lane].crossings[int'(place)].phases;
      if (n < hits) return place + CHAIN_REACH + n;
      n -= hits;
    end
    return -1;
  endfunction

  // the hits that the model saw in the window's crossings, for a window that disagrees
  task automatic chain_show_hits(accept_info accept, int lane);
    int ahead;
    longint place;
    string text;
    crossing_hits hits;
    ahead = crossings_ahead(accept, lane);
    if (ahead > ORBIT / 2) ahead -= ORBIT;
    for (int j = -1; j <= accept.window_length[lane]; j++) begin
      place = accept.crossing + PHASES * (ahead + j);
      text = "";
      if (model.lanes[lane].crossings.exists(int'(place))) begin
        hits = model.lanes[lane].crossings[int'(place)];
        foreach (hits.strip[k]) text = {text, $sformatf(" strip %0d fine %0d", hits.strip[k], hits.fine[k])};
        $display("  crossing %0d from cycle %0d, read from cycle %0d:%s", hits.number, place, place + CHAIN_REACH,
                 text);
      end else begin
        $display("  no hits in the crossing from cycle %0d", place);
      end
    end
  endtask

  // the cycle in which the stream reads the slot at which the window closes: the first slot written after its last
  // crossing, or after the first renumbering counter reset from the accept's cycle on, whichever is written first
  function automatic longint chain_closing(accept_info accept, int lane);
    int ahead;
    longint closing;
    longint renumbering;
    ahead = crossings_ahead(accept, lane);
    if (ahead > ORBIT / 2) ahead -= ORBIT;
    closing = chain_next_start(accept.crossing + PHASES * (ahead + accept.window_length[lane] - 1));
    renumbering = chain_reset_from(accept.cycle);
    if (renumbering >= 0 && renumbering + 1 < closing) closing = renumbering + 1;
    return closing + CHAIN_REACH;
  endfunction

  // one lane's window by the interface's table: its row, whether it is absent or incomplete, the records it may hold,
  // from low to high, and the cycle by which it is closed
  // The window belongs to the numbering of its accept's cycle. The first renumbering counter reset from that cycle on
  // ends its records, and the stream reaches the first slot written after it 521 cycles after it is sampled at the
  // pins. A third counter reset less than 520 cycles after the one two before it cuts a window opened before the
  // middle one when the slot at which the window closes is read 3 or more cycles after the third is sampled. The cut
  // window holds the records read up to 1 cycle after that edge, is flagged incomplete and closes within 3 cycles.
  function automatic int chain_rule(accept_info accept, int lane, output bit absent, output bit far,
                                    output bit incomplete, output int low, output int high, output longint closed_by);
    int ahead;
    int hits;
    int at;
    longint first;
    longint last_read;
    longint renumbering;
    longint third;
    longint place;
    longint read;
    longint closing;
    bit near_before;
    bit near_after;
    ahead = crossings_ahead(accept, lane);
    if (ahead > ORBIT / 2) ahead -= ORBIT;
    first = accept.crossing + PHASES * ahead;
    last_read = first + PHASES * (accept.window_length[lane] - 1) + CHAIN_REACH + HITS_PER_CROSSING - 1;
    // a window that starts at or before its accept must start at or after the lane's mark, and a lane that joins
    // at a counter reset is absent from the accepts up to its cycle
    absent = (ahead <= 0 && first <= chain_reset_before(accept.cycle)) || accept.cycle <= chain_joined_from[lane];
    // a window that starts more than F crossings ahead closes at once, late and empty
    far = !absent && ahead > AHEAD_HELD;
    low = 0;
    high = 0;
    incomplete = 1'b0;
    closed_by = accept.cycle;
    if (absent) return ROW_ABSENT;
    if (far) return ROW_NONE;
    renumbering = chain_reset_from(accept.cycle);
    closed_by = last_read;
    if (renumbering >= 0 && renumbering + CHAIN_REACH < closed_by) closed_by = renumbering + CHAIN_REACH;
    closing = chain_closing(accept, lane);
    third = chain_third(accept.cycle);
    if (third >= 0 && closing <= third + CHAIN_WHOLE) third = -1;
    incomplete = third >= 0;
    if (third >= 0) closed_by = third + CHAIN_CLOSE;
    for (int j = 0; j < accept.window_length[lane]; j++) begin
      place = first + PHASES * j;
      if ((renumbering >= 0 && place > renumbering) || !model.lanes[lane].crossings.exists(int'(place))) continue;
      hits = model.lanes[lane].crossings[int'(place)].strip.size();
      if (hits > model.lanes[lane].crossings[int'(place)].phases) hits = model.lanes[lane].crossings[int'(place)].phases;
      for (int k = 0; k < hits; k++) begin
        read = place + CHAIN_REACH + k;
        if (third < 0 || read <= third + CHAIN_TAKEN) begin
          low++;
          high++;
        end
      end
    end
    if (renumbering < 0 || renumbering > last_read) return ROW_NONE;
    if (third >= 0) return ROW_THIRD_BEFORE;
    at = 0;
    foreach (chain_resets[k]) if (chain_resets[k] == renumbering) at = k;
    if (at >= 2 && renumbering - chain_resets[at - 2] < CHAIN_REACH) return ROW_THIRD_BETWEEN;
    // a chain when the counter reset before it or after it has a neighbour less than 520 cycles away on its far side
    near_before = at >= 1 && renumbering - chain_resets[at - 1] < CHAIN_REACH;
    near_after = at + 1 < chain_resets.size() && chain_resets[at + 1] - renumbering < CHAIN_REACH;
    if (near_before && at >= 2 && chain_resets[at - 1] - chain_resets[at - 2] < CHAIN_REACH) return ROW_CHAIN;
    if (near_after && at + 2 < chain_resets.size() && chain_resets[at + 2] - chain_resets[at + 1] < CHAIN_REACH)
      return ROW_CHAIN;
    if (near_before && near_after) return ROW_CHAIN;
    if (near_after) return ROW_TWO_FIRST;
    if (near_before) return ROW_TWO_BETWEEN;
    return ROW_ONE;
  endfunction

  // every lane's window of one accept, and the time of its frame
  task automatic chain_check_accept(string label, int index);
    accept_info accept;
    lane_outcome options [$];
    logic [31:0] words [$];
    int row;
    int low;
    int high;
    int count;
    int build;
    bit absent;
    bit far;
    bit seen_absent;
    bit incomplete;
    bit seen_incomplete;
    bit late;
    bit overflow;
    bit agrees;
    longint closed_by;
    longint frame_closed_by;
    longint latest;
    longint previous;
    longint third;
    string rule;
    string taken;
    string left;

    if (index < 0) begin
      fail($sformatf("chains %s: an accept was never sampled", label));
      chain_wrong++;
      return;
    end
    accept = model.accepts[index];
    if (!kept_frames.exists(index) || !header_cycle.exists(index)) begin
      fail($sformatf("chains %s: event %0d, accept at cycle %0d, has no frame", label, index, accept.cycle));
      chain_wrong++;
      return;
    end
    words = kept_frames[index];
    frame_closed_by = accept.cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      row = chain_rule(accept, lane, absent, far, incomplete, low, high, closed_by);
      if (closed_by > frame_closed_by) frame_closed_by = closed_by;
      seen_absent = words[1][16 + lane];
      seen_incomplete = words[1][lane];
      late = words[1][12 + lane];
      overflow = words[1][8 + lane];
      count = words[2][5 * lane +: 5];
      options = {};
      model.lane_outcomes(accept, lane, options);
      agrees = 1'b0;
      foreach (options[k]) begin
        if (options[k].absent == seen_absent && options[k].late == late && options[k].incomplete == seen_incomplete
            && options[k].overflow == overflow && options[k].records.size() == count)
          agrees = 1'b1;
      end
      if (!agrees) chain_model_wrong++;
      chain_windows++;
      chain_row_windows[row]++;
      chain_records += count;
      if (absent) rule = "absent";
      else if (far) rule = "late, closed at once";
      else if (low == high) rule = $sformatf("%0d records, closed by cycle %0d", low, closed_by);
      else rule = $sformatf("%0d to %0d records, closed by cycle %0d", low, high, closed_by);
      if (incomplete) rule = {rule, ", incomplete"};
      $display("chain %s: event %0d lane %0d (%s), accept at cycle %0d phase %0d: absent %0d late %0d incomplete %0d count %0d; interface: %s; model %s",
               label, index, lane, chain_row_names[row], accept.cycle, accept.cycle - accept.crossing, seen_absent,
               late, seen_incomplete, count, rule, agrees ? "agrees" : "differs");
      // where the stream was when a chain closed the window: its last record taken and the first one left
      if (row == ROW_THIRD_BEFORE) begin
        third = chain_third(accept.cycle);
        taken = (count > 0) ? $sformatf("%0d cycles after it", chain_read(accept, lane, count - 1) - third) : "none";
        left = (chain_read(accept, lane, count) >= 0)
               ? $sformatf("%0d cycles after it", chain_read(accept, lane, count) - third) : "none";
        $display("chain %s: event %0d lane %0d closed by the counter reset at cycle %0d: last record taken read %s, first left %s",
                 label, index, lane, third, taken, left);
      end
      if (seen_absent != absent || seen_incomplete != incomplete || late != far || count < low || count > high
          || !agrees)
        chain_show_hits(accept, lane);
      if (seen_absent != absent || seen_incomplete != incomplete || late != far || count < low || count > high) begin
        fail($sformatf("chains %s: event %0d lane %0d (%s), accept at cycle %0d: seen absent %0d late %0d incomplete %0d count %0d, the interface gives %s",
                       label, index, lane, chain_row_names[row], accept.cycle, seen_absent, late, seen_incomplete, count,
                       rule));
        chain_wrong++;
      end
    end

    // the header follows the latest close by the frame's build, or the frame before it by its words on ro_*
    build = empty_build + int'(record_build * (words.size() - FRAME_FIXED_WORDS));
    latest = frame_closed_by + build;
    if (index > 0 && header_cycle.exists(index - 1) && kept_frames.exists(index - 1)) begin
      previous = header_cycle[index - 1];
      if (previous + build > latest) latest = previous + build;
      previous += longint'($ceil(kept_frames[index - 1].size() * ro_period_ns / period_ns)) + 4;
      if (previous > latest) latest = previous;
    end
    latest += CHAIN_MARGIN;
    $display("chain %s: event %0d, accept at cycle %0d: header at cycle %0d; the windows close by cycle %0d, the header is due by cycle %0d",
             label, index, accept.cycle, header_cycle[index], frame_closed_by, latest);
    if (header_cycle[index] > latest) begin
      fail($sformatf("chains %s: event %0d, accept at cycle %0d: frame header at cycle %0d, %0d cycles after the latest the table allows (windows closed by cycle %0d)",
                     label, index, accept.cycle, header_cycle[index], header_cycle[index] - latest, frame_closed_by));
      chain_late++;
    end
  endtask

  // one case: counter resets and accepts at offsets from base, with the crossing that each accept asks back from its
  // own, and hits over all of their crossings
  task automatic chain_case(string label, longint base, int resets[$], int accepts[$], int backs[$],
                            int joining = -1);
    longint first;
    longint last;
    longint last_reset;
    string text;
    chain_cases++;
    if (chain_reset_before(base + resets[0] + 1) > base + resets[0] - CHAIN_REACH - CHAIN_TAIL)
      fail($sformatf("chains %s: the first counter reset is too close to the one before", label));
    text = "";
    foreach (resets[k]) begin
      chain_resets.push_back(base + resets[k]);
      bcr_plan[base + resets[k]] = 1'b1;
      text = {text, $sformatf(" %0d", base + resets[k])};
    end
    last_reset = base + resets[resets.size() - 1];
    first = base + accepts[0];
    last = last_reset;
    /*verilator unroll_disable*/
    foreach (accepts[k]) begin
      chain_accept(base + accepts[k], backs[k]);
      if (base + accepts[k] < first) first = base + accepts[k];
      if (base + accepts[k] > last) last = base + accepts[k];
    end
    if (first < cycle + HIT_LEAD + PHASES * 5) fail($sformatf("chains %s: planned too late", label));
    chain_hits(first - PHASES * 3, last + PHASES * CHAIN_HITS_AFTER);
    $display("chain case %s: counter resets at cycles%s, %0d accepts from cycle %0d", label, text, accepts.size(),
             first);
    if (joining >= 0) begin
      wait_until(base + resets[0] - JOIN_SURE - 16);
      stop_lane_req[joining] = 1'b0;
      model.lane_arm(joining, cycle);
      close_stop(lane_record[joining]);
      chain_joined_from[joining] = base + resets[0];
      $display("chain case %s: lane %0d released at cycle %0d, joins at the first counter reset", label, joining, cycle);
    end
    wait_until(last + CHAIN_REACH + CHAIN_TAIL);
    wait_frames(3000);
    foreach (accepts[k]) chain_check_accept(label, event_at(base + accepts[k]));
  endtask

  // a base for the next case: phase 2 of a crossing, lead crossings ahead
  function automatic longint chain_base(int lead);
    return crossing_start(crossing_number(cycle) + lead) + PHASES - 1;
  endfunction

  // bench set-up of the chain tests, and the build of a frame from the end of its last window, with and without
  // records
  longint chain_first_cycle;
  int chain_errors_before;

  task automatic chain_begin();
    longint base;
    longint calibration [CHAIN_CALIBRATION];
    longint end_read;
    int index;
    int delay;
    int empty_sum;
    int record_sum;
    int records;
    chain_first_cycle = cycle;
    chain_errors_before = errors;
    bring_up();
    set_coin_latency(2);
    for (int lane = 0; lane < LANES; lane++) begin
      set_window(lane, chain_offsets[lane], chain_lengths[lane]);
      set_dead_time(lane, 0);
    end
    background_per_mille = 0;
    coin_per_mille = 0;
    width_min = 1;
    width_max = 6;
    guard_bins = 0;
    orbit_on = 1'b0;
    keep_frames = 1'b1;
    kept_frames.delete();
    header_cycle.delete();
    chain_resets = {};
    chain_crossings.delete();
    chain_row_windows = '{default: 0};
    chain_cases = 0;
    chain_windows = 0;
    chain_records = 0;
    chain_wrong = 0;
    chain_model_wrong = 0;
    chain_late = 0;
    fork
      watch_headers();
    join_none
    chain_joined_from = '{default: -1};
    start_numbering(20);
    chain_resets.push_back(grid_base);

    base = chain_base(60);
    /*verilator unroll_disable*/
    for (int k = 0; k < CHAIN_CALIBRATION; k++) begin
      calibration[k] = base + PHASES * 60 * k + k % PHASES;
      chain_accept(calibration[k], 2);
      if (k < CHAIN_CALIBRATION / 2) chain_hits(calibration[k] - PHASES * 5, calibration[k] + PHASES * 12);
    end
    wait_until(calibration[CHAIN_CALIBRATION - 1] + CHAIN_REACH + CHAIN_TAIL);
    wait_frames(3000);
    empty_sum = 0;
    record_sum = 0;
    records = 0;
    foreach (calibration[k]) begin
      index = event_at(calibration[k]);
      if (index < 0 || !header_cycle.exists(index)) begin
        fail($sformatf("chains: calibration accept at cycle %0d has no frame", calibration[k]));
        continue;
      end
      end_read = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (model.window_end(model.accepts[index], lane) > end_read)
          end_read = model.window_end(model.accepts[index], lane);
      delay = int'(header_cycle[index] - end_read);
      if (k < CHAIN_CALIBRATION / 2) begin
        record_sum += delay;
        records += frame_records(index);
      end else begin
        empty_sum += delay;
      end
    end
    empty_build = empty_sum / (CHAIN_CALIBRATION / 2);
    if (records > 0) record_build = real'(record_sum - empty_sum) / real'(records);
    $display("chain calibration: %0d cycles from a window's end to an empty frame's header, %0.2f more a record",
             empty_build, record_build);
  endtask

  task automatic chain_end(string name);
    quiet_lanes();
    drain(8000);
    account_epoch(1'b1);
    $display("%s: %0d cases, %0d windows: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d; %0d records; %0d against the interface, %0d against the model, %0d frames later than the table; errors %0d; in %0d cycles",
             name, chain_cases, chain_windows, chain_row_names[0], chain_row_windows[0], chain_row_names[1],
             chain_row_windows[1], chain_row_names[2], chain_row_windows[2], chain_row_names[3], chain_row_windows[3],
             chain_row_names[4], chain_row_windows[4], chain_row_names[5], chain_row_windows[5], chain_row_names[6],
             chain_row_windows[6], chain_row_names[7], chain_row_windows[7], chain_records, chain_wrong,
             chain_model_wrong, chain_late, errors - chain_errors_before, cycle - chain_first_cycle);
  endtask

  task automatic test_chains();
    longint base;
    int resets [$];
    int accepts [$];
    int backs [$];
    chain_begin();

    // two less than 520 cycles apart; windows before the first, in its cycle, in the next, between and after
    resets = '{0, 303};
    accepts = '{-45, -7, 0, 1, 150, 295, 320};
    backs = '{0, 1, 2, 0, 1, 0, 0};
    chain_case("two", chain_base(CHAIN_LEAD), resets, accepts, backs);
    // a chain, each less than 520 cycles after the one before and 600 after the one two before
    resets = '{0, 300, 600};
    accepts = '{-20, 30, 290, 301, 450, 600, 640};
    backs = '{0, 1, 0, 0, 2, 0, 1};
    chain_case("chain", chain_base(CHAIN_LEAD), resets, accepts, backs);
    // a chain with the third exactly 520 cycles after the first, a crossing that the third ends after its phase 0
    resets = '{0, 258, 520};
    accepts = '{-6, 7, 100, 258, 259, 520, 533};
    backs = '{0, 0, 1, 0, 0, 0, 0};
    chain_case("chain at 520", chain_base(CHAIN_LEAD), resets, accepts, backs);
    // the third 330 cycles after the first: the windows opened before the middle one close at the third with the
    // records read by then, those opened from the cycle after the middle one wait for the slots after the third
    resets = '{0, 150, 330};
    accepts = '{-208, -20, 0, 60, 150, 151, 300};
    backs = '{0, 1, 0, 0, 2, 0, 1};
    chain_case("third", chain_base(CHAIN_LEAD), resets, accepts, backs);
    resets = '{0, 60, 120};
    accepts = '{-30, -1, 1, 60, 61, 120, 121};
    backs = '{2, 0, 1, 0, 0, 1, 0};
    chain_case("third close", chain_base(CHAIN_LEAD), resets, accepts, backs);
    // the third 519 cycles after the first, so the stream has read the first slot written after the first by then
    resets = '{0, 258, 519};
    accepts = '{-6, 7, 100, 258, 259, 519, 530};
    backs = '{0, 0, 1, 0, 0, 0, 0};
    chain_case("third at 519", chain_base(CHAIN_LEAD), resets, accepts, backs);
    // a fourth 450 cycles after the second closes the windows opened before the third
    resets = '{0, 300, 600, 750};
    accepts = '{-15, 150, 222, 450, 690, 760};
    backs = '{0, 0, 0, 1, 0, 0};
    chain_case("fourth", chain_base(CHAIN_LEAD), resets, accepts, backs);
    // windows opened before the stream reaches the slots after a counter reset, then two more less than 520 apart:
    // the first of them 525 cycles after it, 450 cycles after it with the next 450 later, and 198 with the next 201
    // later
    resets = '{0, 525, 825};
    accepts = '{-10, 100, 300, 513, 540};
    backs = '{0, 0, 1, 0, 0};
    chain_case("opened fresh, two", chain_base(CHAIN_LEAD), resets, accepts, backs);
    resets = '{0, 450, 900};
    accepts = '{-20, 100, 440, 460, 905};
    backs = '{0, 0, 0, 1, 0};
    chain_case("opened fresh, chain", chain_base(CHAIN_LEAD), resets, accepts, backs);
    resets = '{0, 198, 399};
    accepts = '{100, 190, 210, 390, 410};
    backs = '{0, 0, 0, 0, 0};
    chain_case("opened fresh, third", chain_base(CHAIN_LEAD), resets, accepts, backs);
    // counter resets while the accept is on its way to the lanes: in its cycle and the next, then a third; in the
    // next cycle and 3 cycles later; 3, 6 and 9 cycles after it
    resets = '{0, 1, 202};
    accepts = '{-30, 0, 30};
    backs = '{0, 0, 1};
    chain_case("in the accept's cycle and the next", chain_base(CHAIN_LEAD), resets, accepts, backs);
    resets = '{1, 4};
    accepts = '{-15, 0, 12};
    backs = '{0, 0, 0};
    chain_case("in the accept's next cycle", chain_base(CHAIN_LEAD), resets, accepts, backs);
    resets = '{3, 6, 9};
    accepts = '{-30, 0, 12};
    backs = '{0, 0, 0};
    chain_case("three after the accept", chain_base(CHAIN_LEAD), resets, accepts, backs);
    // at the end of an orbit, where windows opened before the first of two reach past crossing 3563 into the new
    // crossing numbers 0 to 3, which the crossings after the counter reset carry
    base = crossing_start(BCID_LAST - 6) + PHASES - 1;
    resets = '{0, 300};
    accepts = '{-23, -10, -5, 0, 1, 270};
    backs = '{0, 0, 0, 0, 0, 1};
    chain_case("orbit end", base, resets, accepts, backs);
    // at a wrap of the count from 3563 to 0 with no counter reset, where lane 3 (offset -2) asked for crossings 0
    // and 1 starts at crossings 3562 and 3563 of the orbit before, and lane 2 asked for crossing 3557 at crossing 0
    base = crossing_start(BCID_LAST) + PHASES - 1;
    resets = '{400};
    accepts = '{-20, 1, 5, 8, 60};
    backs = '{0, 0, 0, 2, 1};
    chain_case("count wrap", base, resets, accepts, backs);
    chain_end("chains");
  endtask

  // third counter resets that cut windows (Hit readout engine interface, History marks)
  // The first three cases put the third 400, 399 and 398 cycles after the first, so that the window of lane 0 for
  // the accept 134 cycles before the first closes at a slot read 1, 2 and 3 cycles after the third: complete twice,
  // then incomplete with its last record missing. Its neighbours 3 cycles earlier and
  // later, and the other lanes, close on each side of that boundary. Windows opened between the first and the
  // middle one have only records that the stream had not read, and those opened in the middle one's cycle count as
  // before it. A late window opened before the middle one is cut and shows incomplete and not late. In a chain of
  // four, each counter reset from the third on cuts the windows opened before the one before it.
  task automatic test_incomplete();
    int resets [$];
    int accepts [$];
    int backs [$];
    chain_begin();
    accepts = '{-150, -137, -134, -131, 146, 150, 151, 300};
    backs = '{1, 0, 0, 0, 1, 0, 0, 1};
    resets = '{0, 150, 400};
    chain_case("closed 1 cycle after the third", chain_base(CHAIN_LEAD), resets, accepts, backs);
    resets = '{0, 150, 399};
    chain_case("closed 2 cycles after the third", chain_base(CHAIN_LEAD), resets, accepts, backs);
    resets = '{0, 150, 398};
    chain_case("closed 3 cycles after the third", chain_base(CHAIN_LEAD), resets, accepts, backs);
    // lane 3 asks 172 crossings back, lanes 0 to 2 from 169 to 163
    resets = '{0, 518, 519};
    accepts = '{-20, 300, 517, 519, 530};
    backs = '{0, 0, 170, 0, 0};
    chain_case("late window cut", chain_base(CHAIN_LEAD), resets, accepts, backs);
    resets = '{0, 200, 201};
    accepts = '{-30, 150, 200, 201, 230};
    backs = '{0, 1, 0, 0, 2};
    chain_case("accept in the middle one's cycle", chain_base(CHAIN_LEAD), resets, accepts, backs);
    resets = '{0, 100, 200, 300};
    accepts = '{-20, 50, 100, 150, 200, 250, 310};
    backs = '{0, 0, 1, 0, 0, 2, 0};
    chain_case("chain of four", chain_base(CHAIN_LEAD), resets, accepts, backs);
    // accepts about every 120 cycles through the 520 cycles after the third, absent ones (160 crossings back) and
    // far-ahead ones (5 crossings ahead, so lanes 1 and 2 start more than F ahead) among them, each set up in an entry
    // that an earlier window freed; none of these may show incomplete
    resets = '{0, 90, 180};
    accepts = '{-30, 60, 200, 320, 440, 560, 680};
    backs = '{0, 0, 160, -5, 160, -5, 0};
    chain_case("setups after the third", chain_base(CHAIN_LEAD), resets, accepts, backs);
    chain_end("incomplete");
  endtask

  // a lane that joins at the first counter reset of a chain counts it as one of the chain
  // Lane 3, then lane 1, is stopped and released so that it joins at the first counter reset, and then every lane
  // joins at it after rst_lhc_n. The windows opened before the middle one are cut by the third like those of lanes
  // that renumber there; a lane that did not count the join would keep them open until the slots after the middle
  // one.
  task automatic test_chain_join();
    longint base;
    int resets [$];
    int accepts [$];
    int backs [$];
    chain_begin();
    stop_lane(3);
    wait_cycles(PHASES * 200);
    resets = '{0, 150, 330};
    accepts = '{-20, 1, 60, 150, 151, 300, 340};
    backs = '{0, 0, 1, 0, 0, 2, 0};
    chain_case("lane 3 joins at the first", chain_base(CHAIN_LEAD), resets, accepts, backs, 3);
    stop_lane(1);
    wait_cycles(PHASES * 200);
    resets = '{0, 60, 120};
    accepts = '{-10, 1, 30, 60, 61, 100, 125};
    backs = '{0, 1, 0, 0, 0, 1, 0};
    chain_case("lane 1 joins at the first", chain_base(CHAIN_LEAD), resets, accepts, backs, 1);

    // after rst_lhc_n every lane joins at the first counter reset of the chain; frames of the new epoch are kept
    // under their own event numbers
    wait_frames(3000);
    pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
    kept_frames.delete();
    header_cycle.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      set_window(lane, chain_offsets[lane], chain_lengths[lane]);
      set_dead_time(lane, 0);
    end
    base = chain_base(CHAIN_LEAD);
    chain_joined_from = '{default: base};
    resets = '{0, 150, 330};
    accepts = '{0, 1, 60, 150, 151, 300, 340};
    backs = '{0, 0, 1, 0, 0, 2, 0};
    chain_case("every lane joins at the first after rst_lhc_n", base, resets, accepts, backs);
    chain_end("chain join");
  endtask

  // closing slot at the third counter reset (Hit readout engine interface, History marks)
  // Each case opens windows before the first of three counter resets whose closing slot the stream reads 1, 2 or 3
  // cycles after the third is sampled, with no flag at 1 and 2 and the incomplete flag at 3. In the first kind the
  // closing slot is the first one after the window's last crossing, which ends before the first counter reset. In the
  // second kind the windows reach past the first counter reset, so they close at the first slot written after it,
  // and the third comes 518, 519 or 520 cycles after the first; at 520 the three are no chain. Lanes 0, 1 and 2 end
  // windows of 4, 8 and 1 crossings on one crossing and lane 3 ends its window of 6 one crossing later, so every case
  // also has windows 3 cycles on either side of the one it aims at. The middle counter reset puts the third in each
  // phase of the crossing that it numbers, and the first counter reset of the second kind comes in each phase of its
  // crossing, once with crossing numbers from 0 and once near the end of the orbit. A few cases put the middle one 1
  // to 3 cycles before the third. Every case opens a window between the first and the middle one, which is flagged
  // whatever its closing slot, and most open one between the middle and the third.
  localparam int CLOSING_WAYS = 2;
  localparam int CLOSING_CLASSES = 6;

  int closing_offsets [LANES] = '{1, -3, 4, 0};
  int closing_lengths [LANES] = '{4, 8, 1, 6};
  string closing_class_names [CLOSING_CLASSES] = '{"E3 or earlier", "E3 + 1", "E3 + 2", "E3 + 3", "E3 + 4 or later",
                                                  "opened between the first and the middle one"};
  string closing_way_names [CLOSING_WAYS] = '{"past the last crossing", "first slot after the first"};
  int closing_seen [CLOSING_WAYS][PHASES][CLOSING_CLASSES];

  // every window of a case against the row of its chain, where one has a third no more than 520 cycles after the
  // first and a middle one from the accept's cycle on
  task automatic closing_tally(string label, longint base, int accepts[$]);
    accept_info accept;
    longint first;
    longint third;
    longint closing;
    int index;
    int found;
    int way;
    int phase;
    int class_index;
    int low;
    int high;
    bit absent;
    bit far;
    bit incomplete;
    bit seen;
    longint closed_by;
    foreach (accepts[a]) begin
      index = event_at(base + accepts[a]);
      if (index < 0 || !kept_frames.exists(index)) continue;
      accept = model.accepts[index];
      found = -1;
      for (int k = 2; k < chain_resets.size() && found < 0; k++)
        if (chain_resets[k] - chain_resets[k - 2] <= CHAIN_REACH && chain_resets[k - 1] >= accept.cycle) found = k;
      if (found < 0) continue;
      first = chain_resets[found - 2];
      third = chain_resets[found];
      phase = int'((third - chain_resets[found - 1] - 1) % PHASES);
      for (int lane = 0; lane < LANES; lane++) begin
        void'(chain_rule(accept, lane, absent, far, incomplete, low, high, closed_by));
        if (absent || far) continue;
        closing = chain_closing(accept, lane);
        way = (closing == first + 1 + CHAIN_REACH) ? 1 : 0;
        if (accept.cycle > first) class_index = CLOSING_CLASSES - 1;
        else if (closing <= third) class_index = 0;
        else if (closing >= third + 4) class_index = 4;
        else class_index = int'(closing - third);
        closing_seen[way][phase][class_index]++;
        seen = kept_frames[index][1][lane];
        if (seen != (class_index >= 3 && third - first < CHAIN_REACH))
          fail($sformatf("closing slot %s: event %0d lane %0d, closing slot read at cycle %0d, third at %0d (%s, %s): incomplete %0d",
                         label, index, lane, closing, third, closing_class_names[class_index], closing_way_names[way],
                         seen));
      end
    end
  endtask

  // the first kind: the closing slot of lane's window for the accept at acc is read read_at cycles after the third,
  // which comes spread crossings and phase + 1 cycles after the middle one
  task automatic closing_case_last(int lane, int read_at, int phase, int acc, int spread = 90);
    longint base;
    longint closing;
    int third;
    int middle;
    int resets [$];
    int accepts [$];
    int backs [$];
    base = chain_base(CHAIN_LEAD);
    closing = chain_start(base + acc) + PHASES * (model.lanes[lane].window_offset + model.lanes[lane].window_length)
              + CHAIN_REACH;
    third = int'(closing - read_at - base);
    middle = third - 1 - phase - PHASES * spread;
    resets = '{0, middle, third};
    accepts = '{acc - 45, acc, middle / 2, middle + 10, third + 20};
    backs = '{0, 0, 0, 1, 0};
    chain_case($sformatf("lane %0d closing slot at E3 + %0d, third in phase %0d, %0d cycles after the middle one", lane,
                         read_at, phase, third - middle), base, resets, accepts, backs);
    closing_tally("past the last crossing", base, accepts);
  endtask

  // the second kind: the first counter reset in phase first_phase of its crossing and the third after it
  task automatic closing_case_first(longint base, int first_phase, int after, int phase, int acc_phase,
                                    int spread = 90);
    int first;
    int middle;
    int resets [$];
    int accepts [$];
    int backs [$];
    first = first_phase - (PHASES - 1);
    middle = first + after - 1 - phase - PHASES * spread;
    resets = '{first, middle, first + after};
    accepts = '{first - 45, first - 4 - acc_phase, middle / 2, middle + 10, first + after + 20};
    backs = '{0, 0, 0, 1, 0};
    chain_case($sformatf("first in phase %0d, third %0d cycles after it in phase %0d, %0d cycles after the middle one",
                         first_phase, after, phase, first + after - middle), base, resets, accepts, backs);
    closing_tally("first slot after the first", base, accepts);
  endtask

  task automatic test_closing_slot();
    int targets [2] = '{0, 3};
    int missing;
    int between;
    string text;
    chain_begin();
    for (int lane = 0; lane < LANES; lane++) set_window(lane, closing_offsets[lane], closing_lengths[lane]);
    foreach (closing_seen[way, phase, class_index]) closing_seen[way][phase][class_index] = 0;

    // past the last crossing, aimed at lanes 0 to 2 and then at lane 3
    foreach (targets[t])
      for (int read_at = 1; read_at <= 3; read_at++)
        for (int phase = 0; phase < PHASES; phase++)
          closing_case_last(targets[t], read_at, phase, -60 - (read_at + phase) % PHASES);

    // the first slot after the first counter reset
    for (int first_phase = 0; first_phase < PHASES; first_phase++)
      for (int after = CHAIN_REACH - 2; after <= CHAIN_REACH; after++)
        closing_case_first(chain_base(CHAIN_LEAD), first_phase, after, (first_phase + after) % PHASES, after % PHASES);

    // the same at the end of an orbit, where crossing 0 of the new numbering follows the windows' crossings
    for (int after = CHAIN_REACH - 2; after <= CHAIN_REACH; after++)
      closing_case_first(crossing_start(BCID_LAST - 20) + PHASES - 1, PHASES - 1, after, (after + 1) % PHASES, 0);

    // the middle counter reset 1 to 3 cycles before the third
    for (int phase = 0; phase < PHASES; phase++) begin
      closing_case_last(0, 2, phase, -60 - phase, 0);
      closing_case_first(chain_base(CHAIN_LEAD), phase, CHAIN_REACH - 1, phase, 0, 0);
    end

    // each way at E3 + 2 with E3 + 1 and E3 + 3 beside it, in every phase
    missing = 0;
    between = 0;
    for (int way = 0; way < CLOSING_WAYS; way++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        text = "";
        for (int k = 0; k < CLOSING_CLASSES; k++)
          text = {text, $sformatf("%s%s %0d", (k > 0) ? ", " : "", closing_class_names[k], closing_seen[way][phase][k])};
        $display("closing slot %s, third in phase %0d: %s", closing_way_names[way], phase, text);
        for (int k = 1; k <= 3; k++) if (closing_seen[way][phase][k] == 0) missing++;
        between += closing_seen[way][phase][CLOSING_CLASSES - 1];
      end
    end
    if (missing > 0)
      fail($sformatf("closing slot: %0d of the 18 ways, phases and reads from E3 + 1 to E3 + 3 had no window", missing));
    if (between == 0) fail("closing slot: no window opened between the first and the middle counter reset");
    chain_end("closing slot");
  endtask

  // incomplete seen, bit 1 of LANE_STATUS (Hit readout engine interface, Registers and Access order)
  // The bit is set in the lanes whose windows a chain cuts, by the interface's table, and read back in every lane
  // with the lane's history mark in bit 0. Reads, writes to the lane's other registers and writes with a partial
  // strobe leave it, and every write that gets OKAY clears it in its own lane only, whatever the data. Lanes 2 and 3
  // are stopped around a chain, accessed while stopped, released and joined, while lanes 0 and 1 take the chain:
  // bit 1 holds through the stop, acc_clear and the join, and a window that acc_clear drops never sets it. The bit
  // holds through rst_cfg_n and rst_ro_n and is cleared by rst_lhc_n in traffic, each read in the first cycle that
  // the slave takes after the reset.
  localparam int STATUS_SWEEP_FIRST = -4;
  localparam int STATUS_SWEEP_LAST = 14;
  localparam int OVERFLOW_SWEEP_FIRST = -16;
  localparam int OVERFLOW_SWEEP_LAST = 16;
  localparam int OVERFLOW_HITS = 4;

  bit status_seen [LANES];
  longint aim_read [2];
  longint aim_write [2];
  int edge_parity = 0;

  task automatic status_expect(string label, int lane, bit aligned);
    logic [31:0] value;
    read_value(lane_address(lane, LANE_STATUS_OFFSET), value);
    if (value !== {30'd0, status_seen[lane], aligned})
      fail($sformatf("incomplete status %s: lane %0d LANE_STATUS %h, expected %h", label, lane, value,
                     {30'd0, status_seen[lane], aligned}));
  endtask

  task automatic status_expect_all(string label);
    for (int lane = 0; lane < LANES; lane++) status_expect(label, lane, 1'b1);
  endtask

  task automatic status_clear(int lane, logic [31:0] data);
    write_ok(lane_address(lane, LANE_STATUS_OFFSET), data);
    status_seen[lane] = 1'b0;
  endtask

  // the lanes whose windows of a case the interface's table flags incomplete
  task automatic status_from_case(longint base, int accepts[$], bit [LANES-1:0] lanes = '1);
    int index;
    int low;
    int high;
    bit absent;
    bit far;
    bit incomplete;
    longint closed_by;
    foreach (accepts[k]) begin
      index = event_at(base + accepts[k]);
      if (index < 0) continue;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lanes[lane]) continue;
        void'(chain_rule(model.accepts[index], lane, absent, far, incomplete, low, high, closed_by));
        if (incomplete) status_seen[lane] = 1'b1;
      end
    end
  endtask

  // cycles from the start of an access to the clk_cfg edge that takes it, by the parity of the start
  task automatic aim_calibrate();
    logic [31:0] value;
    longint from;
    for (int parity = 0; parity < 2; parity++) begin
      from = cycle + 20;
      if (from % 2 != parity) from++;
      wait_until(from);
      read_value(ID_ADDRESS, value);
      aim_read[parity] = axi_read_lhc - from;
      from = cycle + 20;
      if (from % 2 != parity) from++;
      wait_until(from);
      write_ok(COIN_LATENCY_ADDRESS, model.coin_latency);
      aim_write[parity] = axi_write_lhc - from;
    end
    edge_parity = int'(axi_write_lhc % 2);
    $display("incomplete status: reads taken %0d or %0d cycles after their start, writes %0d or %0d", aim_read[0],
             aim_read[1], aim_write[0], aim_write[1]);
  endtask

  // the start of an access that is taken at cycle taken, -1 if none
  function automatic longint aim_from(longint taken, bit write);
    for (longint from = taken - 8; from <= taken; from++)
      if (from + (write ? aim_write[from % 2] : aim_read[from % 2]) == taken) return from;
    return -1;
  endfunction

  // one sweep point on LANE_STATUS of lane 0: the third of a chain sampled offset cycles after a read or a clearing
  // write is taken; the outcome is what the read saw, or the bit after the write
  task automatic status_point(bit write, int offset, output bit outcome);
    longint base;
    longint third;
    longint from;
    longint taken;
    longint done;
    int shift;
    int resets [$];
    int accepts [$];
    int backs [$];
    logic [31:0] value;
    logic [31:0] after;
    logic [1:0] response;
    base = chain_base(CHAIN_LEAD);
    shift = int'(((base + 120 - offset - edge_parity) % 2 + 2) % 2);
    third = base + 120 + shift;
    from = aim_from(third - offset, write);
    resets = '{shift, 60 + shift, 120 + shift};
    accepts = '{-30};
    backs = '{0};
    fork
      chain_case($sformatf("%s sweep, third %0d cycles after the access", write ? "write" : "read", offset), base,
                 resets, accepts, backs);
      begin
        wait_until(from);
        if (write) axi_write(lane_address(0, LANE_STATUS_OFFSET), $urandom, 4'hF, response);
        else axi_read(lane_address(0, LANE_STATUS_OFFSET), value, response);
        taken = write ? axi_write_lhc : axi_read_lhc;
        done = cycle;
      end
    join
    status_from_case(base, accepts, 4'b1110);
    read_value(lane_address(0, LANE_STATUS_OFFSET), after);
    if (response !== OKAY || taken != third - offset)
      fail($sformatf("incomplete status %s sweep: access taken at cycle %0d with response %b, aimed at %0d",
                     write ? "write" : "read", taken, response, third - offset));
    outcome = write ? after[1] : value[1];
    if (verbose)
      $display("incomplete status %s sweep: third at cycle %0d, access taken at %0d and done at %0d, outcome %0d",
               write ? "write" : "read", third, taken, done, outcome);

    // a close within 3 cycles after the third, against an access that takes effect from its acceptance to its
    // response
    if (third + CHAIN_CLOSE < taken && outcome != !write)
      fail($sformatf("incomplete status %s sweep: third at cycle %0d, access taken at %0d: bit 1 %0d", write ? "write"
                     : "read", third, taken, outcome));
    if (third + 1 > done && outcome != write)
      fail($sformatf("incomplete status %s sweep: third at cycle %0d, access done at %0d: bit 1 %0d", write ? "write"
                     : "read", third, done, outcome));
    if (after !== {30'd0, write ? outcome : 1'b1, 1'b1})
      fail($sformatf("incomplete status %s sweep: LANE_STATUS %h after the close", write ? "write" : "read", after));
    status_clear(0, $urandom);
  endtask

  // one sweep point on HIT_OVERFLOW of lane 0: a crossing with more hits than records starts offset cycles after a
  // read or a clearing write is taken; the outcome is whether the read counted it, or the count after the write
  task automatic overflow_point(bit write, int offset, output bit outcome);
    longint start;
    longint from;
    longint taken;
    logic [31:0] value;
    logic [31:0] after;
    logic [1:0] response;
    write_ok(lane_address(0, HIT_OVERFLOW_OFFSET), 0);
    model.lanes[0].hit_overflow = 0;
    start = chain_start(cycle + PHASES * 12);
    if ((start - offset - edge_parity) % 2 != 0) start += PHASES;
    from = aim_from(start - offset, write);
    for (int strip = 0; strip < OVERFLOW_HITS; strip++) begin
      if (!strip_free(0, strip, 2 * start)) fail($sformatf("incomplete status: strip %0d of lane 0 is busy", strip));
      schedule_pulse(0, strip, 2 * start, 1, 1'b0, 1'b0);
    end
    wait_until(from);
    if (write) axi_write(lane_address(0, HIT_OVERFLOW_OFFSET), 0, 4'hF, response);
    else axi_read(lane_address(0, HIT_OVERFLOW_OFFSET), value, response);
    taken = write ? axi_write_lhc : axi_read_lhc;
    wait_until(start + PHASES * 10);
    read_value(lane_address(0, HIT_OVERFLOW_OFFSET), after);
    if (response !== OKAY || taken != start - offset)
      fail($sformatf("incomplete status overflow %s sweep: access taken at cycle %0d with response %b, aimed at %0d",
                     write ? "write" : "read", taken, response, start - offset));
    outcome = write ? (after != 0) : (value != 0);
    if (after > 1 || (!write && after != 1) || (!write && value > 1))
      fail($sformatf("incomplete status overflow %s sweep: HIT_OVERFLOW read %0d, then %0d", write ? "write" : "read",
                     value, after));
    model.lanes[0].hit_overflow = int'(after);
  endtask

  // the offset from which a sweep shows after, every offset before it showing the other outcome
  // The offsets are walked in order, since simulators differ in the order in which they walk the negative keys
  // of an associative array.
  task automatic sweep_turn(string name, bit outcomes[int], int first, int last, bit after, output int turn,
                            inout bit turned);
    bit found;
    bit wrong;
    string text;
    found = 1'b0;
    wrong = 1'b0;
    turn = 0;
    text = "";
    for (int offset = first; offset <= last; offset++) begin
      if (!outcomes.exists(offset)) fail($sformatf("incomplete status: the %s sweep has no outcome at %0d", name, offset));
      text = {text, $sformatf("%0d", outcomes[offset])};
      if (outcomes[offset] == after && !found) begin
        found = 1'b1;
        turn = offset;
      end else if (outcomes[offset] != after && found) begin
        wrong = 1'b1;
      end
    end
    $display("incomplete status %s sweep from offset %0d: %s, turns at %0d", name, first, text, turn);
    if (!found || wrong || turn == first) begin
      fail($sformatf("incomplete status: the %s sweep does not turn once inside its offsets", name));
      turned = 1'b0;
    end
  endtask

  // set and clear in one cycle
  // The pins place a register clear only between the write's acceptance and its response, so the same cycle is found
  // against HIT_OVERFLOW, whose count behaves the same. Four sweeps step an event over an access to lane 0 one cycle
  // at a time: a close against a read of LANE_STATUS and against a clearing write, and an overflow crossing against
  // a read of HIT_OVERFLOW and against its clearing write. Each sweep must turn once. The write sweep must then turn
  // as many cycles after the read sweep on both registers, and a clear that wins over a close in one cycle turns it
  // one cycle later. The comparison takes the read and the write of both registers to reach the lane alike, which
  // the interface does not state.
  task automatic status_sweeps();
    bit outcomes [int];
    bit outcome;
    int status_read;
    int status_write;
    int overflow_read;
    int overflow_write;
    bit turned;
    turned = 1'b1;
    aim_calibrate();
    for (int write = 0; write < 2; write++) begin
      outcomes.delete();
      for (int offset = STATUS_SWEEP_FIRST; offset <= STATUS_SWEEP_LAST; offset++) begin
        status_point(write, offset, outcome);
        outcomes[offset] = outcome;
      end
      if (write) sweep_turn("LANE_STATUS write", outcomes, STATUS_SWEEP_FIRST, STATUS_SWEEP_LAST, 1'b1, status_write,
                            turned);
      else sweep_turn("LANE_STATUS read", outcomes, STATUS_SWEEP_FIRST, STATUS_SWEEP_LAST, 1'b0, status_read, turned);
    end
    for (int write = 0; write < 2; write++) begin
      outcomes.delete();
      for (int offset = OVERFLOW_SWEEP_FIRST; offset <= OVERFLOW_SWEEP_LAST; offset++) begin
        overflow_point(write, offset, outcome);
        outcomes[offset] = outcome;
      end
      if (write) sweep_turn("HIT_OVERFLOW write", outcomes, OVERFLOW_SWEEP_FIRST, OVERFLOW_SWEEP_LAST, 1'b1,
                            overflow_write, turned);
      else sweep_turn("HIT_OVERFLOW read", outcomes, OVERFLOW_SWEEP_FIRST, OVERFLOW_SWEEP_LAST, 1'b0, overflow_read,
                      turned);
    end
    if (turned)
      $display("incomplete status: the write sweep turns %0d cycles after the read sweep on LANE_STATUS, %0d on HIT_OVERFLOW; close and clear fall in one cycle at offset %0d",
               status_write - status_read, overflow_write - overflow_read, status_write);
    if (turned && status_write - status_read != overflow_write - overflow_read)
      fail($sformatf("incomplete status: a close and a clear in one cycle leave bit 1 clear (the write sweep turns %0d cycles after the read sweep, %0d for HIT_OVERFLOW)",
                     status_write - status_read, overflow_write - overflow_read));
    write_ok(lane_address(0, HIT_OVERFLOW_OFFSET), 0);
    model.lanes[0].hit_overflow = 0;
  endtask

  task automatic test_incomplete_status();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint base;
    longint older;
    longint held;
    longint joined;
    logic [31:0] in_flight;
    int frames_before;
    int bad_before;
    int resets [$];
    int accepts [$];
    int backs [$];
    chain_begin();
    status_seen = '{default: 1'b0};
    status_expect_all("after the calibration");

    // the third aimed so that lane 3 closes at E3 + 2 and lane 0 at E3 - 1, lanes 1 and 2 flagged
    base = chain_base(CHAIN_LEAD);
    resets = '{0, 200, int'(chain_start(base - 100) + PHASES * (chain_offsets[3] + chain_lengths[3]) + CHAIN_REACH - 2
                            - base)};
    accepts = '{-100, resets[2] + 30};
    backs = '{0, 0};
    chain_case("lanes 1 and 2 cut", base, resets, accepts, backs);
    status_from_case(base, accepts);
    if (status_seen[0] || !status_seen[1] || !status_seen[2] || status_seen[3])
      fail("incomplete status: the first case does not flag exactly lanes 1 and 2");
    status_expect_all("after a chain");
    status_expect_all("read again");

    // other registers of lane 1, a partial strobe, another lane's clear and the top's registers leave it
    write_ok(lane_address(1, WINDOW_OFFSET), window_value(chain_offsets[1], chain_lengths[1]));
    write_ok(lane_address(1, DEAD_TIME_OFFSET), 0);
    write_ok(lane_address(1, MASK_OFFSET), 0);
    write_ok(lane_address(1, HIT_OVERFLOW_OFFSET), '1);
    model.lanes[1].hit_overflow = 0;
    write_ok(lane_address(1, RATE_OFFSET + 16'(4 * 5)), '1);
    model.lanes[1].rate[5] = 0;
    write_ok(STATUS_ADDRESS, '1);
    expect_error_write(lane_address(1, LANE_STATUS_OFFSET), 0, 4'h7);
    expect_error_write(lane_address(1, LANE_STATUS_OFFSET), 0, 4'h0);
    status_clear(2, '1);
    status_expect_all("after writes elsewhere");

    // a read and a clearing write presented together
    axi_access(1'b1, lane_address(1, LANE_STATUS_OFFSET), 32'h0000_0002, 4'hF, 1'b1,
               lane_address(1, LANE_STATUS_OFFSET), 1'b0, write_response, value, read_response);
    if (write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("incomplete status: read and write of LANE_STATUS together: responses %b and %b", write_response,
                     read_response));
    if (axi_ar_cycle <= axi_aw_cycle && axi_ar_cycle <= axi_w_cycle) old_value = 32'h0000_0003;
    else old_value = 32'h0000_0001;
    if (value !== old_value)
      fail($sformatf("incomplete status: read of LANE_STATUS beside its clear returned %h, expected %h", value,
                     old_value));
    status_seen[1] = 1'b0;
    status_expect_all("after the clears");

    // set and clear in one cycle
    status_sweeps();
    status_expect_all("after the sweeps");

    // lanes 2 and 3 stopped behind an older accept while they hold a window that the chain would cut
    status_clear(3, 32'hFFFF_FFFD);
    status_expect("before the stop", 3, 1'b1);
    // the sweeps may have run for more than an orbit since the last counter reset, so the base is taken from the
    // counter resets the test has sampled, not from the planner's crossing numbers
    base = chain_start(cycle + PHASES * (CHAIN_LEAD + 100)) + PHASES - 1;
    older = base - 300;
    held = base - 280;
    joined = base + 700;
    resets = '{0, 60, 120, 700};
    foreach (resets[k]) begin
      chain_resets.push_back(base + resets[k]);
      bcr_plan[base + resets[k]] = 1'b1;
    end
    chain_accept(older, 130);
    chain_accept(held, 0);
    chain_accept(base + 30, 0);
    chain_accept(base + 180, 0);
    chain_accept(base + 420, 1);
    chain_accept(joined + 20, 0);
    chain_hits(older - PHASES * 3, joined + PHASES * CHAIN_HITS_AFTER);
    $display("incomplete status: lanes 2 and 3 stop after the accept at cycle %0d, counter resets at cycles %0d, %0d, %0d and %0d",
             held, base, base + 60, base + 120, joined);
    wait_until(held + 20);
    stop_lane(2, 1'b0);
    stop_lane(3, 1'b0);
    wait_until(base + 200);
    for (int lane = 2; lane < LANES; lane++) begin
      expect_error_read(lane_address(lane, LANE_STATUS_OFFSET));
      expect_error_write(lane_address(lane, LANE_STATUS_OFFSET), '1, 4'hF);
    end
    read_expect(STATUS_ADDRESS, 32'h0000_0003, 32'h0000_000F);
    restart_lane(2);
    restart_lane(3);
    wait_cycles(40);
    status_expect("while rejoining", 2, 1'b0);
    status_expect("while rejoining", 3, 1'b0);
    status_clear(3, '1);
    status_expect("after a clear while rejoining", 3, 1'b0);
    chain_joined_from[2] = joined;
    chain_joined_from[3] = joined;
    wait_until(joined + 40);
    read_expect(STATUS_ADDRESS, 32'h0000_000F, 32'h0000_000F);
    accepts = '{-300, -280, 30, 180, 420, 720};
    status_from_case(base, accepts, 4'b0011);
    wait_until(joined + CHAIN_REACH + CHAIN_TAIL);
    wait_frames(3000);
    status_expect_all("after the join");

    // rst_cfg_n and rst_ro_n, each followed by a read in the first cycle after it
    pulse_resets(1'b0, 1'b0, 1'b1, 1'b0);
    axi_access(1'b0, '0, '0, '0, 1'b1, lane_address(1, LANE_STATUS_OFFSET), 1'b1, write_response, value, read_response);
    if (read_response !== OKAY || value !== {30'd0, status_seen[1], 1'b1})
      fail($sformatf("incomplete status: read of lane 1 in the first cycle after rst_cfg_n: response %b data %h",
                     read_response, value));
    pulse_resets(1'b0, 1'b1, 1'b0, 1'b0);
    axi_access(1'b0, '0, '0, '0, 1'b1, lane_address(2, LANE_STATUS_OFFSET), 1'b1, write_response, value, read_response);
    if (read_response !== OKAY || value !== {30'd0, status_seen[2], 1'b1})
      fail($sformatf("incomplete status: read of lane 2 in the first cycle after rst_ro_n: response %b data %h",
                     read_response, value));
    status_expect_all("after rst_cfg_n and rst_ro_n");

    // every lane cut, then rst_lhc_n with frames held, one on ro_* and a read of lane 2 waiting
    base = chain_base(CHAIN_LEAD);
    resets = '{0, 60, 120};
    accepts = '{-30};
    backs = '{0};
    chain_case("every lane cut", base, resets, accepts, backs);
    status_from_case(base, accepts);
    status_expect_all("before rst_lhc_n");
    foreach (status_seen[lane]) if (!status_seen[lane]) fail($sformatf("incomplete status: lane %0d not cut", lane));
    moderate_traffic();
    resume_lanes();
    next_accept = accept_cursor;
    accepts_on = 1'b1;
    wait_cycles(1500);
    build_backlog(600);
    wait_frame_word(4, 12);
    in_flight = frame_words[0];
    frames_before = frames_total;
    bad_before = frames_bad;
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
      begin
        #(20.0);
        read_expect(lane_address(2, LANE_STATUS_OFFSET), 0, '1);
      end
    join
    expect_frame_end(in_flight, frames_before, bad_before);
    settle_after_lhc_reset();
    check_reset_values();
    chain_end("incomplete status");
  endtask

  // windows opened between the first and the middle counter reset that enter the table, pending, in the third's
  // cycle: the third cuts them at once, and they must stay flagged incomplete, also with the third 519 cycles after
  // the first and with a fourth back to back
  task automatic test_pending_cut();
    longint base;
    int resets [$];
    int accepts [$];
    int backs [$];
    int thirds [3] = '{400, 519, 300};
    chain_begin();
    foreach (thirds[t])
      for (int back = 1; back <= 3; back++) begin
        base = chain_base(CHAIN_LEAD);
        resets = '{0, thirds[t] - back, thirds[t]};
        accepts = '{-45, thirds[t] - 3};
        backs = '{0, 0};
        chain_case($sformatf("pending cut, third %0d, middle %0d before it, accept 3 before it", thirds[t], back),
                   base, resets, accepts, backs);
      end
    for (int k = 0; k < 3; k++) begin
      base = chain_base(CHAIN_LEAD + 200 * k);
      resets = '{0, 200, 400, 401};
      accepts = '{-45, 100, 398};
      backs = '{0, 0, 0};
      chain_case($sformatf("pending cut, a fourth back to back, accept 3 before the fourth, run %0d", k), base, resets, accepts,
                 backs);
    end
    chain_end("pending cut");
  endtask


  // closing slot at E3 + 1 to E3 + 3 with acc_bcr high two cycles: the third and a fourth, or the first and the middle
  task automatic reset_pair_last(int lane, int read_at, int mode, int acc);
    longint base;
    longint closing;
    int third;
    int middle;
    int resets [$];
    int accepts [$];
    int backs [$];
    base = chain_base(CHAIN_LEAD);
    closing = chain_start(base + acc) + PHASES * (model.lanes[lane].window_offset + model.lanes[lane].window_length)
              + CHAIN_REACH;
    third = int'(closing - read_at - base);
    middle = (mode == 0) ? third - 1 - PHASES * 90 : 1;
    if (mode == 0) resets = '{0, middle, third, third + 1};
    else resets = '{0, 1, third};
    accepts = '{acc - 45, acc, third + 20};
    backs = '{0, 0, 0};
    chain_case($sformatf("reset pair %s, lane %0d closing slot at E3 + %0d", mode == 0 ? "third and fourth" : "first and middle",
                         lane, read_at), base, resets, accepts, backs);
    closing_tally("reset pair", base, accepts);
  endtask

  task automatic reset_pair_first(int after, int mode);
    longint base;
    int resets [$];
    int accepts [$];
    int backs [$];
    base = chain_base(CHAIN_LEAD);
    if (mode == 0) resets = '{0, after - 271, after, after + 1};
    else resets = '{0, 1, after};
    accepts = '{-45, -4, after + 20};
    backs = '{0, 0, 0};
    chain_case($sformatf("reset pair %s, third %0d after the first", mode == 0 ? "third and fourth" : "first and middle", after),
               base, resets, accepts, backs);
    closing_tally("reset pair first", base, accepts);
  endtask

  // the closing slot at E3 + 1 to E3 + 3 with acc_bcr high for two cycles: the third and a fourth, or the first
  // and the middle
  task automatic test_reset_pairs();
    chain_begin();
    for (int lane = 0; lane < LANES; lane++) set_window(lane, closing_offsets[lane], closing_lengths[lane]);
    foreach (closing_seen[way, phase, class_index]) closing_seen[way][phase][class_index] = 0;
    for (int mode = 0; mode < 2; mode++) begin
      for (int read_at = 1; read_at <= 3; read_at++)
        for (int phase = 0; phase < PHASES; phase++)
          reset_pair_last(0, read_at, mode, -60 - phase);
      for (int after = CHAIN_REACH - 2; after <= CHAIN_REACH; after++) reset_pair_first(after, mode);
    end
    for (int way = 0; way < CLOSING_WAYS; way++)
      for (int phase = 0; phase < PHASES; phase++)
        $display("reset pairs %s, third in phase %0d: E3+1 %0d, E3+2 %0d, E3+3 %0d, between %0d", closing_way_names[way], phase,
                 closing_seen[way][phase][1], closing_seen[way][phase][2], closing_seen[way][phase][3], closing_seen[way][phase][5]);
    chain_end("reset pairs");
  endtask

  // crossings ended early (Hit readout engine interface, Crossings ended early)
  // Each case puts a counter reset, or two close ones, in one phase of crossing X, with hits in X-2, X-1, X and the
  // first crossings after it, more than a crossing keeps in some lanes. An accept in X-1 reads X-3 to X, one in the
  // first short crossing 0 reads it, and one after the counter resets reads crossings 0 to 7. Besides the frame
  // check, every record is matched to the pulse that made it, by lane, strip, numbering, crossing number and fine
  // time. A lane that is not joined when X ends gets one hit in X and none in the crossings before it, because its
  // grouping of bins before the join, and so its HIT_OVERFLOW count, is not specified. The cases are 660 cycles
  // apart, so no three renumbering counter resets come within 520 cycles.
  localparam int EARLY_LEAD = 40;
  localparam int EARLY_SPACING = PHASES * 220;
  localparam int EARLY_HITS_MAX = 5;

  string early_pulses [string];
  int early_cases = 0;
  int early_records = 0;
  int early_overflows = 0;
  int early_wrong = 0;

  function automatic string early_key(longint numbering, int lane, int strip, int number, int fine);
    return $sformatf("%0d/%0d/%0d/%0d/%0d", numbering, lane, strip, number, fine);
  endfunction

  // count hits in the crossing that starts at start, phases long, each on a free strip at a random bin
  function automatic void early_hits(int lane, longint start, int phases, longint numbering, int number, int count);
    int strip;
    int fine;
    for (int k = 0; k < count; k++) begin
      for (int attempt = 0; attempt < 40; attempt++) begin
        strip = $urandom_range(STRIPS - 1);
        fine = $urandom_range(2 * phases - 1);
        if (strip_free(lane, strip, 2 * start + fine)) begin
          schedule_pulse(lane, strip, 2 * start + fine, $urandom_range(8, 1), 1'b0, 1'b0);
          early_pulses[early_key(numbering, lane, strip, number, fine)] = "";
          break;
        end
      end
    end
  endfunction

  // every record of an accept's frame against the pulses planned in the accept's numbering
  task automatic early_check(string label, longint at, longint numbering, bit [LANES-1:0] present);
    int index;
    int position;
    int count;
    logic [31:0] words [$];
    logic [31:0] record;
    index = event_at(at);
    if (index < 0 || !kept_frames.exists(index)) begin
      fail($sformatf("early %s: the accept at cycle %0d has no frame", label, at));
      early_wrong++;
      return;
    end
    words = kept_frames[index];
    position = FRAME_FIXED_WORDS - 1;
    for (int lane = 0; lane < LANES; lane++) begin
      count = words[2][5 * lane +: 5];
      if (present[lane] && words[1][16 + lane]) begin
        fail($sformatf("early %s: lane %0d absent from the accept at cycle %0d, which keeps it", label, lane, at));
        early_wrong++;
      end
      for (int k = 0; k < count && position < words.size() - 1; k++) begin
        record = words[position];
        position++;
        early_records++;
        if (record[30]) early_overflows++;
        if (!early_pulses.exists(early_key(numbering, lane, record[17:11], record[29:18], record[10:8]))) begin
          fail($sformatf("early %s: lane %0d record %h (crossing %0d strip %0d fine %0d) of the accept at cycle %0d matches no hit",
                         label, lane, record, record[29:18], record[17:11], record[10:8], at));
          early_wrong++;
        end
      end
    end
  endtask

  // lanes: stopping at the counter reset, joining at it, released 2 cycles before it (acc_clear high there)
  task automatic early_case(string label, int phase, int second, bit [LANES-1:0] stopping = '0,
                            bit [LANES-1:0] joining = '0, bit [LANES-1:0] clearing = '0);
    int number;
    int ends;
    int count;
    longint start;
    longint reset;
    longint last;
    longint previous;
    longint earlier;
    longint middle;
    longint later;
    longint starts [$];
    int lengths [$];
    longint numberings [$];
    int numbers [$];
    early_cases++;
    number = crossing_number(cycle) + EARLY_LEAD;
    start = crossing_start(number);
    previous = grid_base;
    reset = start + phase;
    last = reset + second;
    ends = (phase < PHASES - 1) ? phase + 1 : PHASES;
    bcr_plan[reset] = 1'b1;
    if (second > 0) bcr_plan[last] = 1'b1;

    // crossings after the counter resets
    starts = '{reset + 1};
    lengths = '{(second > 0) ? second : PHASES};
    numberings = '{reset};
    numbers = '{0};
    if (second > 0) begin
      starts.push_back(last + 1);
      lengths.push_back(PHASES);
      numberings.push_back(last);
      numbers.push_back(0);
    end
    starts.push_back(last + 1 + PHASES);
    lengths.push_back(PHASES);
    numberings.push_back(last);
    numbers.push_back(1);

    // hits: more than X keeps in lane 0, as many in lane 1
    for (int lane = 0; lane < LANES; lane++) begin
      if (joining[lane] || clearing[lane]) begin
        early_hits(lane, start, ends, previous, number, 1);
      end else begin
        early_hits(lane, start - 2 * PHASES, PHASES, previous, number - 2, $urandom_range(EARLY_HITS_MAX));
        early_hits(lane, start - PHASES, PHASES, previous, number - 1, $urandom_range(EARLY_HITS_MAX));
        count = (lane == 0) ? ends + 1 + $urandom_range(1) : (lane == 1) ? ends : $urandom_range(EARLY_HITS_MAX);
        early_hits(lane, start, ends, previous, number, count);
      end
      if (stopping[lane] || clearing[lane]) continue;
      foreach (starts[k])
        early_hits(lane, starts[k], lengths[k], numberings[k], numbers[k], $urandom_range(EARLY_HITS_MAX, 1));
    end

    // accepts: X-3 to X, the first crossing 0 when there are two counter resets, then crossings 0 to 7
    earlier = start - PHASES + 1;
    accept_plan[earlier] = orbit_mod(number - 1);
    middle = reset + 1;
    if (second > 0) accept_plan[middle] = 2;
    later = last + 1 + PHASES * 3 + 1;
    accept_plan[later] = 2;
    $display("early %s: counter reset at cycle %0d, phase %0d of crossing %0d%s", label, reset, phase, number,
             (second > 0) ? $sformatf(", another at cycle %0d", last) : "");

    // lane requests around the counter reset
    wait_until(reset - JOIN_SURE - 16);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!joining[lane] || !stop_lane_req[lane]) continue;
      stop_lane_req[lane] = 1'b0;
      model.lane_arm(lane, cycle);
      close_stop(lane_record[lane]);
    end
    wait_until(reset - 2);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!clearing[lane]) continue;
      stop_lane_req[lane] = 1'b0;
      model.lane_arm(lane, cycle);
      close_stop(lane_record[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) if (stopping[lane]) stop_lane(lane, 1'b0);

    wait_until(later + CHAIN_REACH + PHASES * 12);
    wait_frames(3000);
    early_check(label, earlier, previous, stopping);
    if (second > 0) early_check(label, middle, reset, '0);
    early_check(label, later, last, '0);
  endtask

  task automatic test_early_crossings();
    int errors_before;
    longint first_cycle;
    longint released;
    longint first;
    longint reset;
    longint starts [2];
    errors_before = errors;
    first_cycle = cycle;
    bring_up();
    set_coin_latency(2);
    configure_all(-2, 8, 0);
    background_per_mille = 0;
    coin_per_mille = 500;
    orbit_on = 1'b0;
    keep_frames = 1'b1;
    kept_frames.delete();
    early_pulses.delete();
    start_numbering(20);
    wait_cycles(PHASES * 20);

    early_case("phase 0", 0, 0);
    wait_cycles(EARLY_SPACING);
    early_case("phase 1", 1, 0);
    wait_cycles(EARLY_SPACING);
    early_case("phase 2", 2, 0);
    wait_cycles(EARLY_SPACING);
    early_case("phase 0, then 1 cycle later", 0, 1);
    wait_cycles(EARLY_SPACING);
    early_case("phase 1, then 2 cycles later", 1, 2);
    wait_cycles(EARLY_SPACING);
    early_case("phase 2, then 1 cycle later", 2, 1);
    wait_cycles(EARLY_SPACING);
    early_case("phase 1, lanes 2 and 3 stop", 1, 0, 4'b1100);
    wait_cycles(EARLY_SPACING);
    early_case("phase 0, lane 2 joins, lane 3 released 2 cycles before", 0, 0, '0, 4'b0100, 4'b1000);
    wait_cycles(EARLY_SPACING);
    early_case("phase 1, lane 3 joins", 1, 0, '0, 4'b1000);
    wait_cycles(EARLY_SPACING);
    quiet_lanes();
    wait_frames(3000);
    wait_cycles(200);
    check_overflow_counts();

    // rst_lhc_n: a counter reset while it is asserted, one 3 cycles after the release, which joins no lane, and one
    // in phase 0 of crossing 20 of that numbering, which the lanes join; the windows are at their reset values
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
      begin
        wait_cycles(LHC_RESET_CYCLES / 2);
        bcr_plan[cycle + 2] = 1'b1;
      end
    join
    released = cycle;
    model.unaligned_either = 1'b1;
    first = released + 3;
    bcr_plan[first] = 1'b1;
    reset = first + 1 + PHASES * 20;
    bcr_plan[reset] = 1'b1;
    starts = '{reset + 1, reset + 1 + PHASES};
    for (int lane = 0; lane < LANES; lane++) begin
      early_hits(lane, reset, 1, first, 20, 1);
      for (int k = 0; k < 2; k++) early_hits(lane, starts[k], PHASES, reset, k, $urandom_range(EARLY_HITS_MAX, 2));
    end
    accept_plan[first + 1 + PHASES * 10] = 8;
    accept_plan[reset + 1 + PHASES * 2 + 1] = 0;
    accept_plan[reset + 1 + PHASES * 3 + 2] = 1;
    $display("early rst_lhc_n: released at cycle %0d, counter resets at cycles %0d and %0d", released, first, reset);
    wait_until(reset + 1);
    model.unaligned_either = 1'b0;
    wait_until(reset + CHAIN_REACH + PHASES * 20);
    wait_frames(3000);
    early_check("rst_lhc_n", reset + 1 + PHASES * 2 + 1, reset, '0);
    early_check("rst_lhc_n", reset + 1 + PHASES * 3 + 2, reset, '0);
    drain(8000);
    account_epoch(1'b1);
    check_overflow_counts();
    $display("early crossings: %0d cases, %0d records matched to their hits, %0d with the overflow flag, %0d wrong; errors %0d; in %0d cycles",
             early_cases + 1, early_records, early_overflows, early_wrong, errors - errors_before, cycle - first_cycle);
  endtask

  // coincidence results across changes of COIN_LATENCY (Hit readout engine interface, Coincidence results)
  // Every case starts from a counter reset of its own, with no hits and only the results that it plans. A change of
  // COIN_LATENCY takes effect somewhere between the write's acceptance and its response, so no result or accept is
  // planned within 20 crossings after the write starts. Each accept is checked against the value that the case
  // gives for it, and its whole frame against the model as in every test.
  localparam int COIN_WRITE_CROSSINGS = 20;

  int coin_cases = 0;
  int coin_wrong = 0;
  longint coin_checks [$];
  string coin_labels [$];
  bit coin_invalid_expected [$];
  logic [31:0] coin_word_expected [$];

  function automatic longint after_reset(longint reset, int crossing, int phase);
    return reset + 1 + PHASES * crossing + phase;
  endfunction

  function automatic void coin_accept(string label, longint at, int bcid, bit invalid, logic [31:0] word);
    accept_plan[at] = bcid;
    coin_checks.push_back(at);
    coin_labels.push_back(label);
    coin_invalid_expected.push_back(invalid);
    coin_word_expected.push_back(invalid ? 32'd0 : word);
  endfunction

  // the next case's counter reset, in phase 2 of a crossing well after every plan so far
  function automatic longint coin_base();
    longint base;
    base = cycle + HIT_LEAD + PHASES * 20;
    foreach (accept_plan[c]) if (c + PHASES * 20 > base) base = c + PHASES * 20;
    return base;
  endfunction

  task automatic coin_latency_from(longint at, int latency);
    wait_until(at);
    set_coin_latency(latency);
    if (cycle > at + PHASES * COIN_WRITE_CROSSINGS)
      fail($sformatf("coin latency: the write of COIN_LATENCY = %0d took until cycle %0d, planned from %0d", latency,
                     cycle, at));
  endtask

  task automatic coin_verify(string label, string test = "coin latency");
    int index;
    logic [31:0] words [$];
    longint last;
    last = cycle;
    foreach (coin_checks[k]) if (coin_checks[k] > last) last = coin_checks[k];
    wait_until(last + CHAIN_REACH + CHAIN_TAIL);
    wait_frames(4000);
    foreach (coin_checks[k]) begin
      index = event_at(coin_checks[k]);
      if (index < 0 || !kept_frames.exists(index)) begin
        fail($sformatf("%s %s, %s: the accept at cycle %0d has no frame", test, label, coin_labels[k],
                       coin_checks[k]));
        coin_wrong++;
        continue;
      end
      words = kept_frames[index];
      $display("%s %s, %s: word %h invalid %0d, expected %h invalid %0d", test, label, coin_labels[k], words[3],
               words[1][7], coin_word_expected[k], coin_invalid_expected[k]);
      if (words[1][7] !== coin_invalid_expected[k] || words[3] !== coin_word_expected[k]) begin
        fail($sformatf("%s %s, %s: coincidence word %h invalid %0d, expected %h invalid %0d", test, label,
                       coin_labels[k], words[3], words[1][7], coin_word_expected[k], coin_invalid_expected[k]));
        coin_wrong++;
      end
    end
    coin_checks = {};
    coin_labels = {};
    coin_invalid_expected = {};
    coin_word_expected = {};
    coin_cases++;
  endtask

  // a: stale entries of an older numbering
  // With COIN_LATENCY at 61 the results sampled in crossings 540 on belong to crossings 479 on, so entry 243 holds
  // the result of crossing 499, sampled in crossing 560. Two renumbering counter resets follow, and in the newest
  // numbering the results of crossings 320 to 359 belong to 298 to 337 at COIN_LATENCY 22. Crossing 243 and its
  // neighbours have no result in that numbering.
  task automatic coin_case_renumbered(longint first);
    longint second;
    longint third;
    second = after_reset(first, 589, 1);
    third = second + 300;
    for (int m = 540; m < 589; m++) coin_plan[after_reset(first, m, 2)] = 32'hA000_0000 + m;
    for (int m = 0; m < 11; m++) coin_plan[after_reset(second, m, 2)] = 32'hA000_0000 + 589 + m;
    for (int m = 320; m < 360; m++) coin_plan[after_reset(third, m, 2)] = 32'hB000_0000 + m;
    bcr_plan[second] = 1'b1;
    bcr_plan[third] = 1'b1;
    coin_accept("first numbering, crossing 580 for 499", after_reset(first, 580, 1), 499, 1'b0, 32'hA000_0000 + 560);
    coin_accept("second numbering, crossing 90 for 3504, before the mark", after_reset(second, 90, 0), 3504, 1'b1, 0);
    coin_accept("crossing 350 phase 1 for 243", after_reset(third, 350, 1), 243, 1'b1, 0);
    coin_accept("crossing 351 phase 0 for 243", after_reset(third, 351, 0), 243, 1'b1, 0);
    coin_accept("crossing 352 phase 2 for 244", after_reset(third, 352, 2), 244, 1'b1, 0);
    coin_accept("crossing 353 phase 1 for 242", after_reset(third, 353, 1), 242, 1'b1, 0);
    coin_accept("crossing 354 phase 0 for 179", after_reset(third, 354, 0), 179, 1'b1, 0);
    coin_accept("crossing 356 phase 1 for 330", after_reset(third, 356, 1), 330, 1'b0, 32'hB000_0000 + 352);
    coin_accept("crossing 358 phase 0 for 336, result later in the crossing", after_reset(third, 358, 0), 336, 1'b0,
                32'hB000_0000 + 358);
    coin_latency_from(first - PHASES * 20, 61);
    coin_latency_from(after_reset(third, 290, 0), 22);
    coin_verify("a");
  endtask

  // b: a raise of COIN_LATENCY after the results were stored
  task automatic coin_case_raised(longint reset);
    for (int m = 16; m < 56; m++) coin_plan[after_reset(reset, m, m % PHASES)] = 32'hC000_0000 + m;
    coin_accept("crossing 40 for 30 at COIN_LATENCY 0", after_reset(reset, 40, 1), 30, 1'b0, 32'hC000_0000 + 30);
    coin_accept("crossing 44 phase 0 for 44, result in phase 2", after_reset(reset, 44, 0), 44, 1'b0, 32'hC000_0000 + 44);
    coin_accept("crossing 76 for 16", after_reset(reset, 76, 1), 16, 1'b0, 32'hC000_0000 + 16);
    coin_accept("crossing 80 for 30, at the latency", after_reset(reset, 80, 0), 30, 1'b0, 32'hC000_0000 + 30);
    coin_accept("crossing 85 for 36, one short of the latency", after_reset(reset, 85, 2), 36, 1'b1, 0);
    coin_accept("crossing 90 for 20", after_reset(reset, 90, 2), 20, 1'b0, 32'hC000_0000 + 20);
    coin_accept("crossing 100 for 55, below the latency", after_reset(reset, 100, 1), 55, 1'b1, 0);
    coin_accept("crossing 216 for 16, at 200", after_reset(reset, 216, 0), 16, 1'b0, 32'hC000_0000 + 16);
    coin_accept("crossing 218 for 17, at 201", after_reset(reset, 218, 0), 17, 1'b1, 0);
    coin_latency_from(reset - PHASES * 20, 0);
    coin_latency_from(after_reset(reset, 56, 0), 50);
    coin_verify("b");
  endtask

  // c: two results for one crossing
  // Crossing 40 has a result sampled in crossing 42 at COIN_LATENCY 2 and another in crossing 80 at 40. Accepts whose
  // crossings end before the second read the first, later ones the second, also one in crossing 80 itself.
  task automatic coin_case_twice(longint reset);
    coin_plan[after_reset(reset, 42, 1)] = 32'hD100_0028;
    coin_plan[after_reset(reset, 80, 2)] = 32'hD200_0028;
    coin_plan[after_reset(reset, 43, 2)] = 32'hD100_0029;
    coin_plan[after_reset(reset, 83, 0)] = 32'hD200_002B;
    coin_accept("crossing 44 for 40", after_reset(reset, 44, 2), 40, 1'b0, 32'hD100_0028);
    coin_accept("crossing 47 for 41", after_reset(reset, 47, 1), 41, 1'b0, 32'hD100_0029);
    coin_accept("crossing 50 for 40", after_reset(reset, 50, 0), 40, 1'b0, 32'hD100_0028);
    coin_accept("crossing 79 for 40, below the latency", after_reset(reset, 79, 1), 40, 1'b1, 0);
    coin_accept("crossing 80 phase 0 for 40, second result in phase 2", after_reset(reset, 80, 0), 40, 1'b0,
                32'hD200_0028);
    coin_accept("crossing 82 for 41, one result", after_reset(reset, 82, 1), 41, 1'b0, 32'hD100_0029);
    coin_accept("crossing 85 for 40", after_reset(reset, 85, 2), 40, 1'b0, 32'hD200_0028);
    coin_accept("crossing 86 for 43", after_reset(reset, 86, 0), 43, 1'b0, 32'hD200_002B);
    coin_latency_from(reset - PHASES * 20, 2);
    coin_latency_from(after_reset(reset, 53, 0), 40);
    coin_verify("c");
  endtask

  // d: a result kept over an orbit with no counter reset
  // Crossing 100 has a result at COIN_LATENCY 60. The crossings that share its entry recur every 256 crossings, and
  // 30 crossings after each COIN_LATENCY drops to 0 for 70 crossings, so no result ever belongs to any of them and
  // the entry is never written again. An accept for crossing 100 of the next orbit must find no result.
  task automatic coin_case_orbit(longint reset);
    longint recur;
    coin_plan[after_reset(reset, 160, 2)] = 32'hE000_0064;
    coin_plan[after_reset(reset, 3100, 2)] = 32'hE000_0C1C;
    coin_plan[after_reset(reset, 3520, 2)] = 32'hE000_0DC0;
    coin_accept("crossing 170 for 100", after_reset(reset, 170, 1), 100, 1'b0, 32'hE000_0064);
    coin_accept("crossing 3150 for 3040", after_reset(reset, 3150, 0), 3040, 1'b0, 32'hE000_0C1C);
    coin_accept("next orbit, crossing 60 for 3520, its entry passed again at COIN_LATENCY 60", after_reset(reset, ORBIT + 60, 2),
                3520, 1'b0, 32'hE000_0DC0);
    coin_accept("next orbit, crossing 170 for 100", after_reset(reset, ORBIT + 170, 1), 100, 1'b1, 0);
    coin_latency_from(reset - PHASES * 20, 60);
    /*verilator unroll_disable*/
    for (int lap = 1; 100 + 256 * lap < ORBIT + 256; lap++) begin
      recur = 100 + 256 * lap;
      if (recur > BCID_LAST) recur = ORBIT + 100;
      coin_latency_from(after_reset(reset, int'(recur) + 30, 0), 0);
      if (recur < ORBIT) coin_latency_from(after_reset(reset, int'(recur) + 100, 0), 60);
    end
    coin_verify("d, an orbit");
  endtask

  // d: results 256 crossings apart in one numbering
  // Crossings 1000 and 1256 share an entry, and so do 1100 and 1356. Crossing 1356 gets a result of its own; for
  // 1256 COIN_LATENCY drops from 40 to 0 in crossing 1280, so no result belongs to it.
  task automatic coin_case_apart(longint reset);
    coin_plan[after_reset(reset, 1040, 2)] = 32'hF000_03E8;
    coin_plan[after_reset(reset, 1140, 2)] = 32'hF000_044C;
    coin_plan[after_reset(reset, 1356, 1)] = 32'hF000_054C;
    coin_accept("crossing 1050 for 1000", after_reset(reset, 1050, 1), 1000, 1'b0, 32'hF000_03E8);
    coin_accept("crossing 1305 for 1256, entry of 1000", after_reset(reset, 1305, 1), 1256, 1'b1, 0);
    coin_accept("crossing 1370 for 1356, entry of 1100", after_reset(reset, 1370, 2), 1356, 1'b0, 32'hF000_054C);
    coin_accept("crossing 1380 for 1256", after_reset(reset, 1380, 0), 1256, 1'b1, 0);
    coin_latency_from(reset - PHASES * 20, 40);
    coin_latency_from(after_reset(reset, 1280, 0), 0);
    coin_verify("d, 256 apart");
  endtask

  task automatic test_coin_latency();
    int errors_before;
    longint first_cycle;
    longint reset;
    errors_before = errors;
    first_cycle = cycle;
    bring_up();
    background_per_mille = 0;
    coin_per_mille = 0;
    orbit_on = 1'b0;
    keep_frames = 1'b1;
    kept_frames.delete();
    coin_cases = 0;
    coin_wrong = 0;
    start_numbering(PHASES * 30);
    coin_case_renumbered(grid_base);

    reset = coin_base();
    bcr_plan[reset] = 1'b1;
    coin_case_raised(reset);
    reset = coin_base();
    bcr_plan[reset] = 1'b1;
    coin_case_twice(reset);
    reset = coin_base();
    bcr_plan[reset] = 1'b1;
    coin_case_orbit(reset);
    reset = coin_base();
    bcr_plan[reset] = 1'b1;
    coin_case_apart(reset);

    drain(8000);
    account_epoch(1'b1);
    $display("coin latency: %0d cases, %0d accepts wrong; errors %0d; in %0d cycles", coin_cases, coin_wrong,
             errors - errors_before, cycle - first_cycle);
  endtask

  // coincidence reads of accepts in consecutive cycles (Hit readout engine interface, Coincidence results)
  // These accepts come closer than the one per crossing that the interface allows (Block ports), so that their reads
  // stay queued after their crossings have ended. Every lane is stopped, so the frames carry no windows.
  localparam int QUEUE_LAST = 295;

  // the k-th of count accepts in consecutive cycles, the last in phase 2 of crossing QUEUE_LAST
  function automatic longint queue_accept_at(longint reset, int count, int k);
    return after_reset(reset, QUEUE_LAST, 2) - (count - 1 - k);
  endfunction

  function automatic string queue_label(longint reset, longint at, int bcid);
    return $sformatf("crossing %0d phase %0d for %0d", (at - reset - 1) / PHASES, (at - reset - 1) % PHASES, bcid);
  endfunction

  // a: count accepts, the last for crossing 256 and the others for 250, then a renumbering counter reset in phase 0
  // of crossing 296 and a result for crossing 0 of the new numbering, whose number is that of 256 modulo 256
  task automatic queue_case_burst(longint reset, int count);
    longint renumbering;
    longint at;
    int bcid;
    renumbering = after_reset(reset, QUEUE_LAST + 1, 0);
    for (int m = 45; m <= QUEUE_LAST; m++) coin_plan[after_reset(reset, m, 0)] = 32'hD000_0000 + m;
    bcr_plan[renumbering] = 1'b1;
    coin_plan[after_reset(renumbering, 0, 0)] = 32'hE000_0000;
    for (int k = 0; k < count; k++) begin
      at = queue_accept_at(reset, count, k);
      bcid = (k == count - 1) ? 256 : 250;
      coin_accept(queue_label(reset, at, bcid), at, bcid, 1'b0, 32'hD000_0000 + bcid);
    end
    coin_latency_from(reset - PHASES * 20, 0);
    coin_verify($sformatf("a, %0d accepts", count), "coin queue");
  endtask

  // b: COIN_LATENCY raised from 0 to 40 by a write accepted after the last of eight accepts has ended its crossing.
  // Crossings 256 and 257 then get results sampled in crossings 296 and 297. Crossing 257 had none before, so its
  // accepts find no result, and those for 256 read its first one. The write may take effect in any cycle after its
  // acceptance without changing these outcomes.
  task automatic queue_case_raised(longint reset);
    longint ended;
    longint at;
    int bcid;
    ended = after_reset(reset, QUEUE_LAST + 1, 0);
    for (int m = 45; m <= QUEUE_LAST; m++) if (m != 257) coin_plan[after_reset(reset, m, 0)] = 32'hC100_0000 + m;
    for (int m = QUEUE_LAST + 1; m < QUEUE_LAST + 10; m++) coin_plan[after_reset(reset, m, 0)] = 32'hC200_0000 + m;
    for (int k = 0; k < 8; k++) begin
      at = queue_accept_at(reset, 8, k);
      bcid = 256 + k % 2;
      coin_accept(queue_label(reset, at, bcid), at, bcid, bcid == 257, 32'hC100_0000 + bcid);
    end
    coin_latency_from(reset - PHASES * 20, 0);
    coin_latency_from(ended, 40);
    if (axi_write_lhc < ended)
      fail($sformatf("coin queue b: the write of COIN_LATENCY was accepted in cycle %0d, before the end of crossing %0d",
                     axi_write_lhc, QUEUE_LAST));
    $display("coin queue b: COIN_LATENCY = 40 accepted in crossing %0d phase %0d, answered in crossing %0d phase %0d",
             (axi_write_lhc - reset - 1) / PHASES, (axi_write_lhc - reset - 1) % PHASES, (cycle - reset - 1) / PHASES,
             (cycle - reset - 1) % PHASES);
    coin_verify("b", "coin queue");
  endtask

  // c: eight accepts for crossings 250 to 253 and 256 to 259, renumbering counter resets in resets consecutive
  // cycles from phase 0 of crossing 296, and results for crossings 0 to 3 of the last numbering, whose numbers are
  // those of 256 to 259 modulo 256
  task automatic queue_case_chain(longint reset, int resets);
    longint last;
    longint at;
    int bcid;
    last = after_reset(reset, QUEUE_LAST + 1, 0) + resets - 1;
    for (int m = 45; m <= QUEUE_LAST; m++) coin_plan[after_reset(reset, m, 0)] = 32'hD100_0000 + m;
    for (int r = 0; r < resets; r++) bcr_plan[last - r] = 1'b1;
    for (int n = 0; n < 4; n++) coin_plan[after_reset(last, n, 0)] = 32'hE100_0000 + n;
    for (int k = 0; k < 8; k++) begin
      at = queue_accept_at(reset, 8, k);
      bcid = (k < 4) ? 250 + k : 252 + k;
      coin_accept(queue_label(reset, at, bcid), at, bcid, 1'b0, 32'hD100_0000 + bcid);
    end
    coin_latency_from(reset - PHASES * 20, 0);
    coin_verify($sformatf("c, %0d counter resets", resets), "coin queue");
  endtask

  // d: COIN_LATENCY raised from 0 to QUEUE_RAISED by a write started lead cycles before the last of eight accepts
  // for crossings 256 to 258. Under the new latency the result sampled in crossing 296 is a second one for 256, and
  // it is written while the reads of the last two accepts, both for 256, are still queued. The write takes effect
  // in a cycle that the interface leaves open, so each accept reads either the result sampled in its crossing B
  // or, with the new latency already in force, none, but never one sampled after its own crossing.
  localparam int QUEUE_RAISED = 40;

  int queue_first = 0;
  int queue_invalid = 0;

  task automatic queue_case_late_write(longint reset, int lead);
    longint accepts [$];
    int bcids [$];
    longint last;
    logic [31:0] words [$];
    logic [31:0] word;
    int index;
    int first;
    int invalid;
    string label;
    longint taken;
    last = queue_accept_at(reset, 8, 7);
    for (int m = 45; m <= QUEUE_LAST + 10; m++)
      coin_plan[after_reset(reset, m, 0)] = (m <= QUEUE_LAST ? 32'hC100_0000 : 32'hC200_0000) + m;
    for (int k = 0; k < 8; k++) begin
      accepts.push_back(queue_accept_at(reset, 8, k));
      bcids.push_back(QUEUE_LAST + 1 - QUEUE_RAISED + ((k == 1 || k == 4) ? 1 : (k == 3) ? 2 : 0));
      accept_plan[accepts[k]] = bcids[k];
      coin_latency_either[accepts[k]] = {0, QUEUE_RAISED};
    end
    coin_latency_from(reset - PHASES * 20, 0);
    coin_latency_from(last - lead, QUEUE_RAISED);
    taken = last - axi_write_lhc;

    wait_until(last + CHAIN_REACH + CHAIN_TAIL);
    wait_frames(4000);
    first = 0;
    invalid = 0;
    foreach (accepts[k]) begin
      label = $sformatf("coin queue d, write from %0d, taken %0d cycles before the last accept, %s", lead, taken,
                        queue_label(reset, accepts[k], bcids[k]));
      index = event_at(accepts[k]);
      coin_latency_either.delete(accepts[k]);
      if (index < 0 || !kept_frames.exists(index)) begin
        fail($sformatf("%s: no frame", label));
        coin_wrong++;
        continue;
      end
      words = kept_frames[index];
      word = 32'hC100_0000 + bcids[k];
      $display("%s: word %h invalid %0d", label, words[3], words[1][7]);
      if (words[1][7] === 1'b0 && words[3] === word) begin
        first++;
        // every accept after one that the new latency reached is reached too
        if (invalid > 0) begin
          fail($sformatf("%s: first result read after an accept that found none", label));
          coin_wrong++;
        end
      end else if (words[1][7] === 1'b1 && words[3] === 32'd0) begin
        invalid++;
      end else begin
        fail($sformatf("%s: coincidence word %h invalid %0d, expected %h or none%s", label, words[3], words[1][7], word,
                       (words[3][31:24] === 8'hC2) ? ", a result sampled after the accept's crossing" : ""));
        coin_wrong++;
      end
    end
    $display("coin queue d, write from %0d, taken %0d cycles before the last accept: %0d first, %0d none", lead, taken,
             first, invalid);
    queue_first += first;
    queue_invalid += invalid;
    coin_cases++;
  endtask

  task automatic test_coin_queue();
    int errors_before;
    longint first_cycle;
    longint reset;
    errors_before = errors;
    first_cycle = cycle;
    bring_up();
    background_per_mille = 0;
    coin_per_mille = 0;
    orbit_on = 1'b0;
    keep_frames = 1'b1;
    kept_frames.delete();
    coin_cases = 0;
    coin_wrong = 0;
    for (int lane = 0; lane < LANES; lane++) stop_lane(lane, 1'b0);
    start_numbering(PHASES * 30);
    queue_case_burst(grid_base, 6);
    for (int count = 7; count <= 8; count++) begin
      reset = coin_base();
      bcr_plan[reset] = 1'b1;
      queue_case_burst(reset, count);
    end

    reset = coin_base();
    bcr_plan[reset] = 1'b1;
    queue_case_raised(reset);

    for (int resets = 3; resets <= 4; resets++) begin
      reset = coin_base();
      bcr_plan[reset] = 1'b1;
      queue_case_chain(reset, resets);
    end

    queue_first = 0;
    queue_invalid = 0;
    // A write is taken only on a clk_cfg edge, every other cycle, so each lead runs with the counter reset on
    // either parity to move the write one cycle at a time.
    for (int lead = 4; lead <= 9; lead++) begin
      for (int shift = 0; shift < 2; shift++) begin
        reset = coin_base() + shift;
        bcr_plan[reset] = 1'b1;
        queue_case_late_write(reset, lead);
      end
    end
    $display("coin queue d: %0d accepts read the first result, %0d found none", queue_first, queue_invalid);
    if (queue_first == 0) fail("coin queue d: no accept read a result");

    drain(8000);
    account_epoch(1'b1);
    $display("coin queue: %0d cases, %0d accepts wrong; errors %0d; in %0d cycles", coin_cases, coin_wrong,
             errors - errors_before, cycle - first_cycle);
  endtask

  // windows half an orbit back (Hit readout engine interface, Accepts and windows)
  // A window that starts 0 to 1,781 crossings before its accept is absent when it starts before the lane's mark,
  // and one that starts 1,782 crossings after it is late and closed at once. Every lane has WINDOW offset 0 and
  // length 1. Each case has a counter reset of its own, a renumbering one or the join after rst_lhc_n, and one
  // accept in the given crossing of that numbering, so the mark lies that many crossings back.
  int absent_cases = 0;
  int absent_wrong = 0;

  task automatic absent_case(string label, longint reset, int crossing, int phase, int distance);
    longint at;
    int index;
    bit absent;
    logic [31:0] words [$];
    logic [3:0] expected_absent;
    logic [3:0] expected_late;
    at = after_reset(reset, crossing, phase);
    accept_plan[at] = orbit_mod(crossing - distance);
    absent = distance <= LATE_LAST && distance > crossing;
    expected_absent = absent ? 4'hF : 4'h0;
    expected_late = absent ? 4'h0 : 4'hF;
    wait_until(at + PHASES * 30);
    wait_frames(3000);
    absent_cases++;
    index = event_at(at);
    if (index < 0 || !kept_frames.exists(index)) begin
      fail($sformatf("absent bound %s: the accept at cycle %0d has no frame", label, at));
      absent_wrong++;
      return;
    end
    words = kept_frames[index];
    $display("absent bound %s: crossing %0d phase %0d for %0d, %0d back: absent %h late %h counts %h",
             label, crossing, phase, orbit_mod(crossing - distance), distance, words[1][19:16], words[1][15:12],
             words[2][19:0]);
    if (words[1][19:16] !== expected_absent || words[1][15:12] !== expected_late || words[2][19:0] !== '0) begin
      fail($sformatf("absent bound %s: crossing %0d phase %0d for %0d, %0d back with the mark %0d back: absent %h late %h counts %h, expected absent %h late %h and no records",
                     label, crossing, phase, orbit_mod(crossing - distance), distance, crossing, words[1][19:16],
                     words[1][15:12], words[2][19:0], expected_absent, expected_late));
      absent_wrong++;
    end
  endtask

  // a renumbering counter reset in phase 2 of a crossing, clear of the last accept
  function automatic longint absent_reset();
    longint reset;
    reset = cycle + PHASES * 20 + 2;
    bcr_plan[reset] = 1'b1;
    return reset;
  endfunction

  task automatic test_absent_bound();
    int errors_before;
    longint first_cycle;
    longint reset;
    int distances [3] = '{LATE_LAST, LATE_LAST - 1, LATE_LAST + 1};
    errors_before = errors;
    first_cycle = cycle;
    bring_up();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) set_window(lane, 0, 1);
    keep_frames = 1'b1;
    kept_frames.delete();
    absent_cases = 0;
    absent_wrong = 0;

    // the mark 374 crossings back
    /*verilator unroll_disable*/
    for (int k = 0; k < 3 * PHASES; k++)
      absent_case("mark 374 back", absent_reset(), 374, k % PHASES, distances[k / PHASES]);

    // the mark 1,780 and 1,781 crossings back, where it lies one crossing after the window's start or at it
    /*verilator unroll_disable*/
    for (int phase = 0; phase < PHASES; phase++) begin
      absent_case("mark 1780 back", absent_reset(), LATE_LAST - 1, phase, LATE_LAST);
      absent_case("mark 1781 back", absent_reset(), LATE_LAST, phase, LATE_LAST);
      absent_case("mark 10 back", absent_reset(), 10, phase, LATE_LAST);
    end

    // lanes joined after rst_lhc_n
    /*verilator unroll_disable*/
    for (int k = 0; k < 3 * PHASES; k++) begin
      pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
      settle_after_lhc_reset();
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) set_window(lane, 0, 1);
      reset = cycle + 100;
      bcr_plan[reset] = 1'b1;
      absent_case("joined after rst_lhc_n", reset, 374, k % PHASES, distances[k / PHASES]);
    end

    drain(8000);
    account_epoch(1'b1);
    $display("absent bound: %0d cases, %0d wrong; errors %0d; in %0d cycles", absent_cases, absent_wrong,
             errors - errors_before, cycle - first_cycle);
  endtask

  // rst_ro_n after a frame sent whole (Hit readout engine interface, Resets and Event frame)
  // Each case has one accept, 150 crossings back with hits in its window, and nothing else queued. Its frame is sent
  // with ro_ready high, and rst_ro_n is asserted a number of clk_ro cycles and a fraction of one after the handshake
  // of the last word. Such a frame was sent whole, so LOST_COUNT must not change and the next header, that of the
  // next case, must count no lost event. In the cut cases ro_ready is held low from a given word of the frame on, and
  // the reset must count that frame as one lost event, in LOST_COUNT and in the next header.
  localparam int RO_LOST_DELAYS = 9;
  localparam int RO_LOST_WAIT = 3000;

  real ro_lost_offsets [5] = '{0.3, 2.5, 5.0, 7.5, 9.7};
  int ro_lost_cases = 0;
  int ro_lost_wrong = 0;
  int ro_lost_count = 0;
  int ro_lost_header = 0;
  string ro_lost_before = "the start";

  // an accept about 560 cycles ahead, so that the hits of its window can still be planned
  function automatic longint ro_lost_plan(int phase);
    longint start;
    start = grid_base + 1 + PHASES * ((cycle + 560 - grid_base - 1) / PHASES);
    plan_accept_at(start, phase, 150, 6, 3);
    return start + phase;
  endfunction

  // the frame's header against the previous case, and LOST_COUNT after the reset
  task automatic ro_lost_check(string label, longint at, bit cut);
    int index;
    logic [31:0] value;
    index = event_at(at);
    if (!cut) begin
      if (index < 0 || !kept_frames.exists(index)) begin
        fail($sformatf("ro reset lost %s: the accept at cycle %0d has no frame", label, at));
        ro_lost_wrong++;
      end else if (kept_frames[index][0][15:8] != ro_lost_header) begin
        fail($sformatf("ro reset lost %s: header %h counts %0d lost events after %s, expected %0d", label,
                       kept_frames[index][0], kept_frames[index][0][15:8], ro_lost_before, ro_lost_header));
        ro_lost_wrong++;
      end
    end
    wait_cycles(50);
    read_value(LOST_COUNT_ADDRESS, value);
    if (cut) ro_lost_count++;
    if (value != ro_lost_count) begin
      fail($sformatf("ro reset lost %s: LOST_COUNT %0d after the reset, expected %0d", label, value, ro_lost_count));
      ro_lost_wrong++;
      ro_lost_count = int'(value);
    end
    ro_lost_header = cut ? 1 : 0;
    ro_lost_before = label;
    ro_lost_cases++;
  endtask

  // the reset delay clk_ro cycles and offset ns after the handshake of the frame's last word
  task automatic ro_lost_whole(int delay, real offset);
    longint at;
    int frames_before;
    longint limit;
    string label;
    label = $sformatf("%0d cycles and %0.1f ns after the last word", delay, offset);
    at = ro_lost_plan(ro_lost_cases % PHASES);
    frames_before = frames_total;
    limit = at + RO_LOST_WAIT;
    wait (frames_total != frames_before || cycle > limit);
    if (frames_total == frames_before) begin
      fail($sformatf("ro reset lost %s: no frame by cycle %0d", label, cycle));
      ro_lost_wrong++;
    end
    #(ro_period_ns * delay + offset);
    pulse_resets(1'b0, 1'b1, 1'b0, 1'b0);
    ro_lost_check(label, at, 1'b0);
  endtask

  // the reset offset ns after a clk_ro edge while word taken of the frame waits for ro_ready
  task automatic ro_lost_cut(int taken, real offset);
    longint at;
    string label;
    int waited;
    label = $sformatf("frame cut with %0d words taken", taken);
    at = ro_lost_plan(ro_lost_cases % PHASES);
    if (taken == 0) ready_low = 1'b1;
    waited = 0;
    while (waited < RO_LOST_WAIT) begin
      @(posedge clk_ro);
      #(0.5);
      waited++;
      if (taken == 0 && ro_valid === 1'b1) break;
      if (taken > 0 && frame_words.size() == taken) begin
        ready_low = 1'b1;
        break;
      end
    end
    repeat (3) @(posedge clk_ro);
    if (ro_valid !== 1'b1 || frame_words.size() != taken) begin
      fail($sformatf("ro reset lost %s: ro_valid %b with %0d words taken before the reset", label, ro_valid,
                     frame_words.size()));
      ro_lost_wrong++;
    end
    #(offset);
    pulse_resets(1'b0, 1'b1, 1'b0, 1'b0);
    ready_low = 1'b0;
    ro_lost_check(label, at, 1'b1);
  endtask

  task automatic test_ro_reset_lost();
    int errors_before;
    longint first_cycle;
    errors_before = errors;
    first_cycle = cycle;
    bring_up();
    set_coin_latency(2);
    configure_all(-8, 2, 0);
    background_per_mille = 300;
    coin_per_mille = 900;
    guard_bins = 2;
    ready_per_mille = 1000;
    keep_frames = 1'b1;
    kept_frames.delete();
    ro_lost_cases = 0;
    ro_lost_wrong = 0;
    ro_lost_count = 0;
    ro_lost_header = 0;
    start_numbering(20);
    wait_cycles(PHASES * 10);

    /*verilator unroll_disable*/
    for (int k = 0; k < $size(ro_lost_offsets) * RO_LOST_DELAYS; k++)
      ro_lost_whole(k % RO_LOST_DELAYS, ro_lost_offsets[k / RO_LOST_DELAYS]);
    ro_lost_cut(0, 2.0);
    ro_lost_whole(0, 0.3);
    ro_lost_cut(1, 5.0);
    ro_lost_whole(1, 5.0);
    ro_lost_cut(3, 8.0);
    ro_lost_whole(2, 9.7);
    ro_lost_cut(4, 1.0);
    ro_lost_whole(0, 2.5);

    quiet_lanes();
    drain(8000);
    account_epoch(1'b1);
    $display("ro reset lost: %0d cases, %0d wrong, LOST_COUNT %0d; errors %0d; in %0d cycles", ro_lost_cases,
             ro_lost_wrong, ro_lost_count, errors - errors_before, cycle - first_cycle);
  endtask

  // rst_lhc_n alone against a waiting AXI request (Hit readout engine interface, Resets)
  // rst_cfg_n stays high, so clk_cfg runs through the reset. The request is presented 1 ns after a clk_cfg edge, or
  // some clk_cfg cycles after it, and rst_lhc_n is asserted at an offset from that edge. Every ready must be low at
  // each clk_cfg edge while rst_lhc_n is asserted. The request must then be taken after the release and answered
  // OKAY, and a write to COIN_LATENCY must read back.
  real axi_reset_offsets [8] = '{0.5, 1.5, 4.0, 8.0, 8.5, 12.0, 16.0, 16.5};
  int axi_reset_later [4] = '{0, 2, 8, 9};
  bit axi_reset_watch = 1'b0;
  int axi_reset_cases = 0;
  int axi_reset_wrong = 0;
  int axi_reset_taken = 0;

  always @(posedge clk_cfg_out) begin
    if (axi_reset_watch && !rst_lhc_n
        && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
      fail($sformatf("axi lhc reset: awready %b wready %b arready %b while rst_lhc_n is asserted (awvalid %b wvalid %b arvalid %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid));
      axi_reset_taken++;
    end
  end

  task automatic axi_reset_case(bit write, real offset, int later);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] back;
    int taken_before;
    int errors_before;
    string label;
    label = $sformatf("%s presented %0d clk_cfg cycles after the edge, rst_lhc_n %0.1f ns after it",
                      write ? "write" : "read", later, offset);
    value = 1 + axi_reset_cases % 63;
    taken_before = axi_reset_taken;
    errors_before = errors;
    @(posedge clk_cfg_out);
    axi_reset_watch = 1'b1;
    fork
      begin
        repeat (later) @(posedge clk_cfg_out);
        #(1.0);
        axi_access(write, COIN_LATENCY_ADDRESS, value, 4'hF, !write, ID_ADDRESS, 1'b1, write_response, read_data,
                   read_response);
      end
      begin
        #(offset);
        pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
      end
    join
    axi_reset_watch = 1'b0;
    axi_reset_cases++;

    if (axi_taken_lhc <= lhc_release_cycle)
      fail($sformatf("axi lhc reset %s: taken at clk_lhc cycle %0d, rst_lhc_n released in cycle %0d", label,
                     axi_taken_lhc, lhc_release_cycle));
    if (write) begin
      read_value(COIN_LATENCY_ADDRESS, back);
      if (write_response !== OKAY || back !== value)
        fail($sformatf("axi lhc reset %s: response %b, COIN_LATENCY %h after it, expected OKAY and %h", label,
                       write_response, back, value));
      model.coin_latency = int'(back);
    end else if (read_response !== OKAY || read_data !== ID_VALUE) begin
      fail($sformatf("axi lhc reset %s: response %b data %h, expected OKAY and %h", label, read_response, read_data,
                     ID_VALUE));
    end
    if (errors != errors_before || axi_reset_taken != taken_before) axi_reset_wrong++;
    settle_after_lhc_reset();
  endtask

  task automatic test_axi_lhc_reset();
    int errors_before;
    longint first_cycle;
    errors_before = errors;
    first_cycle = cycle;
    bring_up();
    axi_reset_cases = 0;
    axi_reset_wrong = 0;
    axi_reset_taken = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 2 * $size(axi_reset_offsets); k++)
      axi_reset_case(k < $size(axi_reset_offsets), axi_reset_offsets[k % $size(axi_reset_offsets)], 0);
    /*verilator unroll_disable*/
    for (int k = 0; k < 2 * $size(axi_reset_later); k++)
      axi_reset_case(k < $size(axi_reset_later), 4.0 + 3.0 * (k % $size(axi_reset_later)),
                     axi_reset_later[k % $size(axi_reset_later)]);
    account_epoch(1'b1);
    $display("axi lhc reset: %0d cases, %0d wrong, %0d edges with a ready high during the reset; errors %0d; in %0d cycles",
             axi_reset_cases, axi_reset_wrong, axi_reset_taken, errors - errors_before, cycle - first_cycle);
  endtask

  // clk_cfg_out across the divider's reset (Hit readout engine interface, Resets)
  // rst_lhc_n and rst_cfg_n become asserted together at an offset from a rising edge of clk_cfg_out, inside its
  // high phase or its low phase, alone or with one of them asserted a few clk_cfg cycles before. Every phase of
  // clk_cfg_out is measured for the whole test: a high phase must last one clk_lhc period and end on a rising edge
  // of clk_lhc, and a low phase must last at least one period. While both resets are asserted clk_cfg_out must not
  // rise after an assertion in a high phase, and may rise once after one in a low phase. Its first rise after the
  // release of rst_lhc_n, the first of the two released, comes at the fourth or fifth rising edge of clk_lhc.
  localparam real DIVIDER_TOLERANCE = 0.01;
  localparam int DIVIDER_RESTART = 6;
  localparam int DIVIDER_FIRST_EDGE = 4;

  real divider_offsets [8] = '{0.1, 2.0, 4.2, 7.0, 8.2, 8.5, 12.0, 16.5};
  bit divider_watch = 1'b0;
  realtime divider_rise = -1.0;
  realtime divider_fall = -1.0;
  realtime divider_held = -1.0;
  int divider_pulses_left = 0;
  int divider_phases = 0;
  int divider_wrong = 0;
  int divider_cases = 0;

  always @(clk_cfg_out) begin
    if (divider_watch && clk_cfg_out === 1'b1) begin
      if (divider_fall >= 0 && $realtime - divider_fall < period_ns - DIVIDER_TOLERANCE) begin
        fail($sformatf("divider reset: clk_cfg_out low for %0.3f ns", $realtime - divider_fall));
        divider_wrong++;
      end
      if (!rst_lhc_n && !rst_cfg_n && divider_pulses_left == 0) begin
        fail($sformatf("divider reset: clk_cfg_out rose %0.3f ns after rst_lhc_n and rst_cfg_n were both asserted",
                       $realtime - divider_held));
        divider_wrong++;
      end
      if (!rst_lhc_n && !rst_cfg_n) divider_pulses_left--;
      divider_rise = $realtime;
      divider_phases++;
    end else if (divider_watch && clk_cfg_out === 1'b0 && divider_rise >= 0) begin
      if ($realtime - divider_rise < period_ns - DIVIDER_TOLERANCE
          || $realtime - divider_rise > period_ns + DIVIDER_TOLERANCE || $realtime != last_lhc_rise) begin
        fail($sformatf("divider reset: clk_cfg_out high for %0.3f ns, falling %0.3f ns after a clk_lhc rising edge",
                       $realtime - divider_rise, $realtime - last_lhc_rise));
        divider_wrong++;
      end
      divider_fall = $realtime;
      divider_phases++;
    end else if (divider_watch && clk_cfg_out !== 1'b0 && clk_cfg_out !== 1'b1) begin
      fail($sformatf("divider reset: clk_cfg_out %b", clk_cfg_out));
      divider_wrong++;
    end
  end

  task automatic divider_wait_cfg(string label, int edges);
    longint target;
    longint limit;
    target = cfg_cycle + edges;
    limit = cycle + 2 * edges + DIVIDER_RESTART;
    wait (cfg_cycle >= target || cycle > limit);
    if (cfg_cycle < target) begin
      fail($sformatf("divider reset %s: %0d of %0d rising edges of clk_cfg_out by cycle %0d", label,
                     cfg_cycle + edges - target, edges, cycle));
      divider_wrong++;
    end
  endtask

  // first: 0 for both at the offset, 1 for rst_lhc_n and 2 for rst_cfg_n asserted 5 clk_cfg cycles before
  task automatic divider_case(real offset, int first);
    longint rises;
    int restart;
    string label;
    label = $sformatf("%0.1f ns after a rising edge%s", offset,
                      (first == 1) ? ", rst_lhc_n before" : (first == 2) ? ", rst_cfg_n before" : "");
    @(posedge clk_cfg_out);
    #(3.0);
    if (first == 1) begin
      rst_lhc_n = 1'b0;
      lhc_reset_begin();
    end else if (first == 2) begin
      rst_cfg_n = 1'b0;
      cfg_guard = 1'b1;
    end
    if (first != 0) repeat (5) @(posedge clk_cfg_out);

    @(posedge clk_cfg_out);
    #(offset);
    divider_settle = 1'b1;
    if (rst_lhc_n) begin
      rst_lhc_n = 1'b0;
      lhc_reset_begin();
    end
    rst_cfg_n = 1'b0;
    cfg_guard = 1'b1;
    divider_held = $realtime;
    divider_pulses_left = (clk_cfg_out === 1'b1) ? 0 : 1;
    if (verbose) $display("divider reset %s: both resets asserted at %0.3f ns", label, $realtime);

    repeat (LHC_RESET_CYCLES) @(posedge clk_lhc);
    #(1.5);
    rst_lhc_n = 1'b1;
    lhc_release_cycle = cycle;
    model_on = 1'b1;
    arm_after_release(cycle);
    rises = cfg_cycle;
    wait (cfg_cycle > rises || cycle > lhc_release_cycle + DIVIDER_RESTART);
    restart = int'(cycle - lhc_release_cycle);
    if (cfg_cycle == rises || restart < DIVIDER_FIRST_EDGE || restart > DIVIDER_FIRST_EDGE + 1) begin
      fail($sformatf("divider reset %s: clk_cfg_out %s at the clk_lhc rising edge %0d after the release of rst_lhc_n",
                     label, (cfg_cycle == rises) ? "not yet risen" : "rose first", restart));
      divider_wrong++;
    end
    divider_wait_cfg(label, CFG_RESET_CYCLES - 1);
    #(1.5);
    rst_cfg_n = 1'b1;
    wait_cycles(20);
    read_expect(ID_ADDRESS, ID_VALUE, '1);
    divider_cases++;
  endtask

  task automatic test_divider_reset();
    int errors_before;
    longint first_cycle;
    errors_before = errors;
    first_cycle = cycle;
    bring_up();
    divider_cases = 0;
    divider_wrong = 0;
    divider_phases = 0;
    divider_rise = -1.0;
    divider_fall = -1.0;
    @(posedge clk_cfg_out);
    divider_watch = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < 3 * $size(divider_offsets); k++)
      divider_case(divider_offsets[k % $size(divider_offsets)], k / $size(divider_offsets));
    settle_after_lhc_reset();
    account_epoch(1'b1);
    divider_watch = 1'b0;
    $display("divider reset: %0d cases, %0d phases of clk_cfg_out measured, %0d wrong; errors %0d; in %0d cycles",
             divider_cases, divider_phases, divider_wrong, errors - errors_before, cycle - first_cycle);
  endtask

  // the derandomizer's write port against rst_lhc_n (Hit readout engine interface, Resets)
  // The port's address and data may change only on rising edges of its write clock, and its enables may rise only
  // there, because the macro samples them there. An enable may fall at the assertion, since an edge that meets the
  // fall then writes the builder's own word at an address that it meant, or nothing. A zero-delay simulation shows
  // a change between edges only inside the block, so hre_write_port_watch (tb/hre_write_port_watch.sv, compiled for
  // this test alone, since the sign-off's runs of the bench keep to the block's pins) is bound to every two-port
  // 512x32 macro and acts on those whose path names the derandomizer. rst_lhc_n is asserted at offsets across the
  // clk_lhc cycle in traffic, half of the time in a cycle in which a frame word is written. The frame in progress
  // on ro_* must end whole, and every frame is checked, its CRC included, as in every test.
  real derand_offsets [10] = '{0.2, 1.0, 2.0, 3.0, 4.0, 4.3, 5.5, 6.5, 7.5, 8.2};
  bit write_port_watch = 1'b0;
  int write_port_macros = 0;
  int write_port_changes = 0;
  int write_port_clears = 0;
  realtime write_port_busy = -1.0;
  int derand_cases = 0;
  int derand_aimed = 0;

  task automatic write_port_error(string path, realtime changed, realtime rise);
    fail($sformatf("derand write: %s at %0.3f ns, the last rising edge of the write clock at %0.3f ns", path, changed,
                   rise));
    write_port_changes++;
  endtask

  task automatic derand_case(real offset, bit aim);
    logic [31:0] in_flight;
    int frames_before;
    int bad_before;
    longint limit;
    bit found;
    build_backlog($urandom_range(500, 200));
    found = 1'b0;
    limit = cycle + 3000;
    while (!found && cycle < limit) begin
      @(posedge clk_lhc);
      #(0.01);
      found = !aim || write_port_busy == last_lhc_rise;
    end
    if (!found) fail($sformatf("derand write: no frame word written in 3000 cycles before the reset at %0.1f ns",
                               offset));
    #(offset - 0.01);
    in_flight = (frame_words.size() > 0) ? frame_words[0] : '0;
    frames_before = frames_total;
    bad_before = frames_bad;
    if (verbose)
      $display("derand write: rst_lhc_n %0.1f ns after a rising edge%s, %0d words of a frame received", offset,
               (write_port_busy == last_lhc_rise) ? " in a cycle with a frame word written" : "", frame_words.size());
    if (write_port_busy == last_lhc_rise) derand_aimed++;
    pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
    if (in_flight !== '0) expect_frame_end(in_flight, frames_before, bad_before);
    settle_after_lhc_reset();
    restart_traffic();
    wait_cycles(1200);
    derand_cases++;
  endtask

  task automatic test_derand_write();
    int errors_before;
    longint first_cycle;
    errors_before = errors;
    first_cycle = cycle;
    bring_up();
    if (write_port_macros != 2)
      fail($sformatf("derand write: %0d derandomizer macros found to watch, expected 2", write_port_macros));
    restart_traffic();
    wait_cycles(1500);
    write_port_changes = 0;
    write_port_clears = 0;
    derand_cases = 0;
    derand_aimed = 0;
    write_port_watch = 1'b1;
    /*verilator unroll_disable*/
    foreach (derand_offsets[k]) begin
      derand_case(derand_offsets[k], 1'b1);
      derand_case(derand_offsets[k], 1'b0);
    end
    write_port_watch = 1'b0;
    accepts_on = 1'b0;
    cancel_accepts_after(cycle);
    wait_cycles(700);
    quiet_lanes();
    drain(20000);
    account_epoch(1'b0);
    $display("derand write: %0d resets, %0d in a cycle with a frame word written, %0d changes between edges, %0d enables cleared between edges; errors %0d; in %0d cycles",
             derand_cases, derand_aimed, write_port_changes, write_port_clears, errors - errors_before,
             cycle - first_cycle);
  endtask

  // the first crossings after a join (Hit readout engine interface, Strip-to-write latency and History marks)
  // Each case ends with a counter reset that joins lanes after rst_lhc_n, after a lane stop, or after a lane stop
  // request held through rst_lhc_n. Every lane has WINDOW offset 0 and length 8, crossings 0 to 23 after that
  // counter reset carry two hits a lane, and three accepts read them, so every record of those crossings is checked
  // against the model with its crossing number and fine time. The lane's ring holds an assertion on the write of a
  // crossing's first slot, which must stay silent. Runs with random start states need the simulator's options for a
  // two-state part of hre_top with a random seed, which a test cannot set itself. Every case follows a reset of its
  // own after the bench's first one, because in such a run the first reset can leave clock-gated banks at their
  // start values, which the chip's level-sensitive reset would clear.
  localparam int RING_CROSSINGS = 24;
  localparam int RING_HITS = 2;

  localparam int RING_EARLY = 11;

  int ring_joins [10] = '{19, 20, 21, 24, 40, 200, 517, 1200, 1201, 1202};
  int ring_during [3] = '{-6, -1, 0};
  int ring_cases = 0;
  int ring_accepts = 0;
  int ring_wrong = 0;

  // hits in the two crossings before the counter reset at edge base and in crossings 0 to 23 after it, and accepts
  // for crossings 0, 8 and 16
  function automatic void ring_plan(longint base);
    /*verilator unroll_disable*/
    for (int k = 0; k < (RING_CROSSINGS + 2) * LANES * RING_HITS; k++)
      void'(place_hit(k % LANES, base + 1 + PHASES * (k / (LANES * RING_HITS) - 2)));
    for (int j = 0; j < 3; j++) accept_plan[ring_accept_at(base, j)] = 8 * j;
  endfunction

  function automatic longint ring_accept_at(longint base, int j);
    return base + 1 + PHASES * (60 + 4 * j) + j;
  endfunction

  task automatic ring_check(string label, longint base);
    int index;
    ring_cases++;
    wait_until(ring_accept_at(base, 2) + CHAIN_REACH + CHAIN_TAIL);
    wait_frames(3000);
    for (int j = 0; j < 3; j++) begin
      index = event_at(ring_accept_at(base, j));
      ring_accepts++;
      if (index < 0 || !model.accepts[index].received || model.accepts[index].seen_wrong) begin
        fail($sformatf("ring latency %s: the accept for crossing %0d after the counter reset at cycle %0d has %s", label,
                       8 * j, base, (index < 0 || !model.accepts[index].received) ? "no frame" : "a wrong frame"));
        ring_wrong++;
      end
    end
    $display("ring latency %s: counter reset at cycle %0d, 3 accepts checked", label, base);
  endtask

  task automatic ring_windows();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) if (!stop_lane_req[lane]) set_window(lane, 0, 8);
  endtask

  // rst_lhc_n with a counter reset while it is asserted and, unless early is 0, another sampled at the edge early
  // cycles after the release edge, then the counter reset at joining cycles after that edge; the stop request of lane
  // stopped is high through the reset
  task automatic ring_reset(string label, int joining, int early = 0, int stopped = -1, int during = -6);
    longint asserted;
    longint released;
    @(posedge clk_lhc);
    #(real'($urandom_range(7000)) / 1000.0 + 0.5);
    asserted = cycle;
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
      begin
        wait_cycles(LHC_RESET_CYCLES / 2);
        bcr_plan[asserted + LHC_RESET_CYCLES + during] = 1'b1;
        if (early > 0) bcr_plan[asserted + LHC_RESET_CYCLES + early] = 1'b1;
      end
    join
    released = lhc_release_cycle;
    if (released != asserted + LHC_RESET_CYCLES)
      fail($sformatf("ring latency %s: rst_lhc_n released in cycle %0d, planned for %0d", label, released,
                     asserted + LHC_RESET_CYCLES));
    // the early counter reset comes less than 11 periods after the release and joins no lane
    if (stopped >= 0) model.lane_stop(stopped);
    bcr_plan[released + joining] = 1'b1;
    ring_plan(released + joining);
    ring_windows();
    ring_check(label, released + joining);
  endtask

  // a whole reset with a counter reset 22 cycles after the release of rst_lhc_n, lane 2's stop request 2 cycles
  // after it, rst_lhc_n again 38 cycles later for 34 cycles, a counter reset 24 cycles after that release that joins
  // lanes 0, 1 and 3, then lane 2's request falling 368 cycles after that counter reset and a counter reset 26 cycles
  // after the fall that joins lane 2
  task automatic ring_stop_through_resets();
    longint first;
    longint stopped;
    longint second;
    longint fall;
    longint base;
    @(posedge clk_lhc);
    #(1.5);
    fork
      pulse_resets(1'b1, 1'b1, 1'b1, 1'b0);
      begin
        @(posedge rst_lhc_n);
        first = lhc_release_cycle + 22;
        bcr_plan[first] = 1'b1;
      end
    join
    wait_until(first + 2);
    #(1.0);
    stopped = cycle;
    stop_lane(2, 1'b0);

    wait_until(stopped + 38);
    #(1.5);
    rst_lhc_n = 1'b0;
    lhc_reset_begin();
    repeat (34) @(posedge clk_lhc);
    #(1.5);
    rst_lhc_n = 1'b1;
    lhc_release_cycle = cycle;
    model_on = 1'b1;
    arm_after_release(cycle);
    model.lane_stop(2);
    second = lhc_release_cycle + 24;
    bcr_plan[second] = 1'b1;
    ring_windows();

    wait_until(second + 368);
    #(1.0);
    fall = cycle;
    stop_lane_req[2] = 1'b0;
    model.lane_arm(2, fall);
    close_stop(lane_record[2]);
    base = fall + 26;
    bcr_plan[base] = 1'b1;
    ring_plan(base);
    ring_check("lane 2 stopped through a reset and joined after it", base);
  endtask

  task automatic test_ring_latency();
    int errors_before;
    longint first_cycle;
    longint base;
    errors_before = errors;
    first_cycle = cycle;
    bring_up();
    orbit_on = 1'b0;
    guard_bins = 1;
    ring_cases = 0;
    ring_accepts = 0;
    ring_wrong = 0;

    // the first counter reset after rst_lhc_n
    /*verilator unroll_disable*/
    foreach (ring_joins[k]) ring_reset($sformatf("%0d cycles after the release", ring_joins[k]), ring_joins[k]);

    // a second reset soon after the first
    ring_reset("before a second reset", 30);
    ring_reset("after a second reset", 19);
    ring_reset("after a second reset", 1200);

    // a counter reset while rst_lhc_n is asserted, 6, 1 or 0 edges before its release, and another 1 to 11 edges
    // after the release
    /*verilator unroll_disable*/
    for (int k = 0; k < $size(ring_during) * RING_EARLY; k++)
      ring_reset($sformatf("after counter resets %0d and %0d edges after the release edge", ring_during[k / RING_EARLY],
                           k % RING_EARLY + 1), 600, k % RING_EARLY + 1, -1, ring_during[k / RING_EARLY]);

    // lane 2 stopped and joined again, the other lanes renumbered
    stop_lane(2, 1'b0);
    wait_cycles(200);
    restart_lane(2);
    base = cycle + JOIN_SURE + 10;
    bcr_plan[base] = 1'b1;
    ring_plan(base);
    ring_check("lane 2 rejoined", base);

    // a stop request of lane 3 held through rst_lhc_n, the lane joining at a later counter reset
    stop_lane(3, 1'b0);
    wait_cycles(50);
    ring_reset("lane 3 stopped through the reset", 40, 0, 3);
    restart_lane(3);
    wait_cycles(40);
    set_window(3, 0, 8);
    base = cycle + JOIN_SURE + 19;
    bcr_plan[base] = 1'b1;
    ring_plan(base);
    ring_check("lane 3 joined after the reset", base);

    // lane 2 stopped between two resets and joined after the second
    ring_stop_through_resets();

    quiet_lanes();
    drain(8000);
    account_epoch(1'b1);
    $display("ring latency: %0d cases, %0d accepts checked, %0d wrong; errors %0d; in %0d cycles", ring_cases,
             ring_accepts, ring_wrong, errors - errors_before, cycle - first_cycle);
  endtask

  // the first counter reset after rst_lhc_n and after stop_lhc_req (Hit readout engine interface, History marks)
  // Each case samples a counter reset at the last edge less than 11 periods after the release of rst_lhc_n or the
  // fall of stop_lhc_req, which joins no lane, or at the first edge at least 12 periods after it, which joins every
  // lane. STATUS must show the lanes joined or not, and accepts for crossings 0, 8 and 16 after the counter reset,
  // with two hits a lane in each of crossings 0 to 23, must carry every lane's records or show every lane absent.
  int join_cases = 0;

  function automatic void join_plan(longint base);
    /*verilator unroll_disable*/
    for (int k = 0; k < RING_CROSSINGS * LANES * RING_HITS; k++)
      void'(place_hit(k % LANES, base + 1 + PHASES * (k / (LANES * RING_HITS))));
    for (int j = 0; j < 3; j++) accept_plan[ring_accept_at(base, j)] = 8 * j;
  endfunction

  task automatic join_check(string label, longint base, bit joins);
    int index;
    join_plan(base);
    ring_windows();
    wait_until(base + 40);
    read_expect(STATUS_ADDRESS, joins ? 32'h0000_000F : 32'h0000_0000, 32'h0000_000F);
    wait_until(ring_accept_at(base, 2) + CHAIN_REACH + CHAIN_TAIL);
    wait_frames(3000);
    join_cases++;
    for (int j = 0; j < 3; j++) begin
      index = event_at(ring_accept_at(base, j));
      if (index < 0 || !model.accepts[index].received || model.accepts[index].seen_wrong)
        fail($sformatf("join bounds %s: the accept for crossing %0d after the counter reset at cycle %0d has %s", label,
                       8 * j, base, (index < 0 || !model.accepts[index].received) ? "no frame" : "a wrong frame"));
      else if (model.lane_mark_pending[0] == joins)
        fail($sformatf("join bounds %s: the model has the lanes %s", label, joins ? "absent" : "joined"));
    end
    $display("join bounds %s: counter reset at cycle %0d, lanes %s, 3 accepts checked", label, base,
             joins ? "joined" : "absent");
  endtask

  task automatic join_after_reset(string label, int distance, bit joins);
    longint base;
    @(posedge clk_lhc);
    #(real'($urandom_range(7000)) / 1000.0 + 0.5);
    pulse_resets(1'b1, 1'b0, 1'b0, 1'b0);
    base = lhc_release_cycle + distance;
    bcr_plan[base] = 1'b1;
    join_check(label, base, joins);
  endtask

  task automatic join_after_stop(string label, int distance, bit joins);
    stop_core(period_ns * 80, 0, distance);
    join_check(label, lhc_fall_cycle + distance, joins);
  endtask

  task automatic test_join_bounds();
    int errors_before;
    longint first_cycle;
    errors_before = errors;
    first_cycle = cycle;
    bring_up();
    orbit_on = 1'b0;
    guard_bins = 1;
    join_after_reset("11 edges after the release of rst_lhc_n", RELEASE_JOIN_NEVER - 1, 1'b0);
    join_after_reset("13 edges after the release of rst_lhc_n", RELEASE_JOIN_SURE, 1'b1);
    join_after_stop("11 edges after the fall of stop_lhc_req", RELEASE_JOIN_NEVER - 1, 1'b0);
    join_after_stop("13 edges after the fall of stop_lhc_req", RELEASE_JOIN_SURE, 1'b1);
    quiet_lanes();
    drain(8000);
    account_epoch(1'b1);
    $display("join bounds: %0d cases; errors %0d; in %0d cycles", join_cases, errors - errors_before,
             cycle - first_cycle);
  endtask

  // settings that a test may leave behind, back to their first values for the next test of a run
  task automatic clear_run_state();
    loss_windows = 0;
    lane_hits = '{default: -1};
    keep_frames = 1'b0;
    ready_low = 1'b0;
    ready_per_mille = 1000;
    accepts_planned = 0;
    accepts_limit = 1 << 30;
    accepts_until = 64'h7FFF_FFFF_FFFF;
    orbit_on = 1'b1;
    hold_restarts = 1'b0;
    burst_on = 1'b0;
    foreach (held_levels[lane]) begin
      held_levels[lane] = '0;
      burst_levels[lane] = '0;
    end
  endtask

  // Each test runs as a process of its own, so that the simulator compiles it as a function of its own. With every
  // test in one function, that function took about ten minutes to compile.
  task automatic run_test(string name);
    case (name)
      "workload": fork test_workload(); join
      "resets": fork test_resets(); join
      "reset_all": fork test_reset_all(); join
      "overflow": fork test_overflow(); join
      "fine": fork test_fine(); join
      "registers": fork test_registers(); join
      "marks": fork test_marks(); join
      "future": fork test_future(); join
      "stops": fork test_stops(); join
      "stop_restart": fork test_stop_restart(); join
      "random": fork test_random(); join
      "buffers": fork test_buffers(); join
      "lhc_reset": fork test_lhc_reset(); join
      "crowded": fork test_crowded(); join
      "rate_clears": fork test_rate_clears(); join
      "dead_times": fork test_dead_times(); join
      "rate_bits": fork test_rate_bits(); join
      "rate_saturation": fork test_rate_saturation(); join
      "counter_resets": fork test_counter_resets(); join
      "early_reset": fork test_early_reset(); join
      "chains": fork test_chains(); join
      "incomplete": fork test_incomplete(); join
      "chain_join": fork test_chain_join(); join
      "early_crossings": fork test_early_crossings(); join
      "closing_slot": fork test_closing_slot(); join
      "pending_cut": fork test_pending_cut(); join
      "reset_pairs": fork test_reset_pairs(); join
      "incomplete_status": fork test_incomplete_status(); join
      "coin_latency": fork test_coin_latency(); join
      "coin_queue": fork test_coin_queue(); join
      "absent_bound": fork test_absent_bound(); join
      "ro_reset_lost": fork test_ro_reset_lost(); join
      "axi_lhc_reset": fork test_axi_lhc_reset(); join
      "divider_reset": fork test_divider_reset(); join
      "derand_write": fork test_derand_write(); join
      "ring_latency": fork test_ring_latency(); join
      "join_bounds": fork test_join_bounds(); join
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("events=%d", workload_events));
    verbose = $test$plusargs("verbose");
    model = new();
    split_names(test_name);
    foreach (test_names[k]) watchdog_ns += (test_names[k] == "stop_restart") ? 8_000_000.0 : 3_000_000.0;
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

    foreach (test_names[k]) begin
      if (k > 0) clear_run_state();
      run_test(test_names[k]);
    end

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
