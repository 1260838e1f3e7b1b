module hre_top
  import hre_pkg::*;
(
  input  logic                   clk_lhc,
  input  logic                   rst_lhc_n,
  input  logic                   stop_lhc_req,
  input  logic [LANES-1:0]       stop_lane_req,

  input  logic [STRIPS-1:0]      strip0,
  input  logic [STRIPS-1:0]      strip1,
  input  logic [STRIPS-1:0]      strip2,
  input  logic [STRIPS-1:0]      strip3,

  input  logic [31:0]            coin_data,
  input  logic                   coin_valid,
  input  logic                   acc_strobe,
  input  logic [BCID_BITS-1:0]   acc_bcid,
  input  logic                   acc_bcr,

  input  logic                   clk_ro,
  input  logic                   rst_ro_n,
  input  logic                   stop_ro_req,
  output logic [31:0]            ro_data,
  output logic                   ro_valid,
  input  logic                   ro_ready,

  output logic                   clk_cfg_out,
  input  logic                   rst_cfg_n,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [15:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  input  logic                   clk_scan,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks, resets and stop requests
  logic             lhc_clk;
  logic             cfg_clk;
  logic             ro_clk;
  logic [LANES-1:0] lane_clk;
  logic             lhc_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic             cfg_rst_n;
  logic             cfg_lhc_rst_n;
  logic             ro_rst_n;
  logic             stop_lhc;
  logic [LANES-1:0] stop_lane;
  logic             stop_ro;
  logic [LANES-1:0] lane_run;

  top_clocks u_clocks (
    .clk_lhc       (clk_lhc),
    .clk_ro        (clk_ro),
    .clk_scan      (clk_scan),
    .scan_mode     (scan_mode),
    .rst_lhc_n     (rst_lhc_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_ro_n      (rst_ro_n),
    .stop_lhc_req  (stop_lhc_req),
    .stop_lane_req (stop_lane_req),
    .stop_ro_req   (stop_ro_req),
    .lane_run      (lane_run),
    .lhc_clk       (lhc_clk),
    .cfg_clk       (cfg_clk),
    .ro_clk        (ro_clk),
    .lane_clk      (lane_clk),
    .lhc_rst_n     (lhc_rst_n),
    .lane_rst_n    (lane_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_lhc_rst_n (cfg_lhc_rst_n),
    .ro_rst_n      (ro_rst_n),
    .stop_lhc      (stop_lhc),
    .stop_lane     (stop_lane),
    .stop_ro       (stop_ro)
  );

  assign clk_cfg_out = cfg_clk;

  // lanes
  logic [STRIPS-1:0]             lane_strip [LANES];
  logic [LANES-1:0]              lane_acc_valid;
  logic [LANES-1:0][BCID_BITS-1:0] lane_acc_bcid;
  logic [LANES-1:0]              lane_acc_bcr;
  logic [LANES-1:0]              lane_acc_clear;
  logic [LANES-1:0]              lane_cfg_req;
  logic [LANES-1:0]              lane_cfg_write;
  logic [LANES-1:0][7:0]         lane_cfg_addr;
  logic [LANES-1:0][31:0]        lane_cfg_wdata;
  logic [LANES-1:0]              lane_cfg_ack;
  logic [LANES-1:0]              lane_cfg_error;
  logic [LANES-1:0][31:0]        lane_cfg_rdata;
  logic [LANES-1:0]              lane_frag_ready;
  logic [LANES-1:0][4:0]         lane_frag_count;
  logic [LANES-1:0][2:0]         lane_frag_flags;
  logic [LANES-1:0]              lane_frag_take;
  logic [LANES-1:0]              lane_frag_valid;
  logic [LANES-1:0][31:0]        lane_frag_data;
  logic [LANES-1:0]              lane_stat_aligned;

  assign lane_strip[0] = strip0;
  assign lane_strip[1] = strip1;
  assign lane_strip[2] = strip2;
  assign lane_strip[3] = strip3;

  hre_lane u_lane0 (
    .clk_lhc      (lane_clk[0]),
    .rst_lhc_n    (lane_rst_n[0]),
    .strip        (lane_strip[0]),
    .acc_valid    (lane_acc_valid[0]),
    .acc_bcid     (lane_acc_bcid[0]),
    .acc_bcr      (lane_acc_bcr[0]),
    .acc_clear    (lane_acc_clear[0]),
    .cfg_req      (lane_cfg_req[0]),
    .cfg_write    (lane_cfg_write[0]),
    .cfg_addr     (lane_cfg_addr[0]),
    .cfg_wdata    (lane_cfg_wdata[0]),
    .cfg_ack      (lane_cfg_ack[0]),
    .cfg_error    (lane_cfg_error[0]),
    .cfg_rdata    (lane_cfg_rdata[0]),
    .frag_ready   (lane_frag_ready[0]),
    .frag_count   (lane_frag_count[0]),
    .frag_flags   (lane_frag_flags[0]),
    .frag_take    (lane_frag_take[0]),
    .frag_valid   (lane_frag_valid[0]),
    .frag_data    (lane_frag_data[0]),
    .stat_aligned (lane_stat_aligned[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[TOP_CHAINS+1:TOP_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS+1:TOP_CHAINS])
  );

  hre_lane u_lane1 (
    .clk_lhc      (lane_clk[1]),
    .rst_lhc_n    (lane_rst_n[1]),
    .strip        (lane_strip[1]),
    .acc_valid    (lane_acc_valid[1]),
    .acc_bcid     (lane_acc_bcid[1]),
    .acc_bcr      (lane_acc_bcr[1]),
    .acc_clear    (lane_acc_clear[1]),
    .cfg_req      (lane_cfg_req[1]),
    .cfg_write    (lane_cfg_write[1]),
    .cfg_addr     (lane_cfg_addr[1]),
    .cfg_wdata    (lane_cfg_wdata[1]),
    .cfg_ack      (lane_cfg_ack[1]),
    .cfg_error    (lane_cfg_error[1]),
    .cfg_rdata    (lane_cfg_rdata[1]),
    .frag_ready   (lane_frag_ready[1]),
    .frag_count   (lane_frag_count[1]),
    .frag_flags   (lane_frag_flags[1]),
    .frag_take    (lane_frag_take[1]),
    .frag_valid   (lane_frag_valid[1]),
    .frag_data    (lane_frag_data[1]),
    .stat_aligned (lane_stat_aligned[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[TOP_CHAINS+3:TOP_CHAINS+2]),
    .scan_out     (scan_out[TOP_CHAINS+3:TOP_CHAINS+2])
  );

  hre_lane u_lane2 (
    .clk_lhc      (lane_clk[2]),
    .rst_lhc_n    (lane_rst_n[2]),
    .strip        (lane_strip[2]),
    .acc_valid    (lane_acc_valid[2]),
    .acc_bcid     (lane_acc_bcid[2]),
    .acc_bcr      (lane_acc_bcr[2]),
    .acc_clear    (lane_acc_clear[2]),
    .cfg_req      (lane_cfg_req[2]),
    .cfg_write    (lane_cfg_write[2]),
    .cfg_addr     (lane_cfg_addr[2]),
    .cfg_wdata    (lane_cfg_wdata[2]),
    .cfg_ack      (lane_cfg_ack[2]),
    .cfg_error    (lane_cfg_error[2]),
    .cfg_rdata    (lane_cfg_rdata[2]),
    .frag_ready   (lane_frag_ready[2]),
    .frag_count   (lane_frag_count[2]),
    .frag_flags   (lane_frag_flags[2]),
    .frag_take    (lane_frag_take[2]),
    .frag_valid   (lane_frag_valid[2]),
    .frag_data    (lane_frag_data[2]),
    .stat_aligned (lane_stat_aligned[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[TOP_CHAINS+5:TOP_CHAINS+4]),
    .scan_out     (scan_out[TOP_CHAINS+5:TOP_CHAINS+4])
  );

  hre_lane u_lane3 (
    .clk_lhc      (lane_clk[3]),
    .rst_lhc_n    (lane_rst_n[3]),
    .strip        (lane_strip[3]),
    .acc_valid    (lane_acc_valid[3]),
    .acc_bcid     (lane_acc_bcid[3]),
    .acc_bcr      (lane_acc_bcr[3]),
    .acc_clear    (lane_acc_clear[3]),
    .cfg_req      (lane_cfg_req[3]),
    .cfg_write    (lane_cfg_write[3]),
    .cfg_addr     (lane_cfg_addr[3]),
    .cfg_wdata    (lane_cfg_wdata[3]),
    .cfg_ack      (lane_cfg_ack[3]),
    .cfg_error    (lane_cfg_error[3]),
    .cfg_rdata    (lane_cfg_rdata[3]),
    .frag_ready   (lane_frag_ready[3]),
    .frag_count   (lane_frag_count[3]),
    .frag_flags   (lane_frag_flags[3]),
    .frag_take    (lane_frag_take[3]),
    .frag_valid   (lane_frag_valid[3]),
    .frag_data    (lane_frag_data[3]),
    .stat_aligned (lane_stat_aligned[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[TOP_CHAINS+7:TOP_CHAINS+6]),
    .scan_out     (scan_out[TOP_CHAINS+7:TOP_CHAINS+6])
  );

  // top chains are stitched by the flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // accepts and lane control
  logic [1:0]           phase;
  logic [BCID_BITS-1:0] crossing;
  logic                 counter_reset;
  logic                 mark;
  logic [7:0]           since_mark;
  logic                 coin_request;
  logic [2:0]           coin_request_tag;
  logic [BCID_BITS-1:0] coin_request_bcid;
  logic                 coin_response;
  logic [2:0]           coin_response_tag;
  logic                 coin_response_invalid;
  logic [31:0]          coin_response_data;
  logic                 event_valid;
  logic [BCID_BITS-1:0] event_bcid;
  logic [11:0]          event_number;
  logic [LANES-1:0]     event_lanes;
  logic [31:0]          event_coin;
  logic                 event_coin_invalid;
  logic                 event_unaligned;
  logic                 event_pop;
  logic                 lost_pulse;
  logic [LANES-1:0]     lane_busy;
  logic [LANES-1:0]     cfg_busy;
  logic [LANES-1:0]     lane_access;
  logic [LANES-1:0]     lane_joined;
  logic [31:0]          event_count;
  logic [31:0]          lost_count;
  logic [5:0]           coin_latency;
  logic [9:0]           derand_wr_addr;
  logic [31:0]          derand_wr_data;
  logic                 derand_wr_enable;
  logic                 derand_commit;
  logic [6:0]           derand_commit_words;
  logic [9:0]           derand_wr_ptr;
  logic [10:0]          derand_wr_free;
  logic                 derand_wr_ready;
  logic                 derand_dropped_valid;
  logic [7:0]           derand_dropped_count;
  logic                 derand_running;

  top_accept u_accept (
    .clk                   (lhc_clk),
    .rst_n                 (lhc_rst_n),
    .scan_en               (scan_en),
    .acc_strobe            (acc_strobe),
    .acc_bcid              (acc_bcid),
    .acc_bcr               (acc_bcr),
    .stop_lhc              (stop_lhc),
    .stop_lane             (stop_lane),
    .phase                 (phase),
    .crossing              (crossing),
    .counter_reset         (counter_reset),
    .mark                  (mark),
    .since_mark            (since_mark),
    .coin_request          (coin_request),
    .coin_request_tag      (coin_request_tag),
    .coin_request_bcid     (coin_request_bcid),
    .coin_response         (coin_response),
    .coin_response_tag     (coin_response_tag),
    .coin_response_invalid (coin_response_invalid),
    .coin_response_data    (coin_response_data),
    .event_valid           (event_valid),
    .event_bcid            (event_bcid),
    .event_number          (event_number),
    .event_lanes           (event_lanes),
    .event_coin            (event_coin),
    .event_coin_invalid    (event_coin_invalid),
    .event_unaligned       (event_unaligned),
    .event_pop             (event_pop),
    .lost_pulse            (lost_pulse),
    .lane_frag_take        (lane_frag_take),
    .lane_busy             (lane_busy),
    .derand_wr_enable      (derand_wr_enable),
    .derand_dropped_valid  (derand_dropped_valid),
    .derand_dropped_count  (derand_dropped_count),
    .cfg_busy              (cfg_busy),
    .lane_access           (lane_access),
    .lane_joined           (lane_joined),
    .event_count           (event_count),
    .lost_count            (lost_count),
    .lane_run              (lane_run),
    .lane_acc_valid        (lane_acc_valid),
    .lane_acc_bcid         (lane_acc_bcid),
    .lane_acc_bcr          (lane_acc_bcr),
    .lane_acc_clear        (lane_acc_clear),
    .lane_stat_aligned     (lane_stat_aligned)
  );

  // coincidence pipeline
  top_coin u_coin (
    .clk              (lhc_clk),
    .rst_n            (lhc_rst_n),
    .scan_en          (scan_en),
    .coin_valid       (coin_valid),
    .coin_data        (coin_data),
    .phase            (phase),
    .crossing         (crossing),
    .counter_reset    (counter_reset),
    .mark             (mark),
    .since_mark       (since_mark),
    .coin_latency     (coin_latency),
    .request          (coin_request),
    .request_tag      (coin_request_tag),
    .request_bcid     (coin_request_bcid),
    .response         (coin_response),
    .response_tag     (coin_response_tag),
    .response_invalid (coin_response_invalid),
    .response_data    (coin_response_data)
  );

  // register access
  top_axi u_axi (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_lhc_rst_n  (cfg_lhc_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .lhc_clk        (lhc_clk),
    .lhc_rst_n      (lhc_rst_n),
    .event_count    (event_count),
    .lost_count     (lost_count),
    .lane_joined    (lane_joined),
    .mark           (mark),
    .derand_running (derand_running),
    .coin_latency   (coin_latency),
    .lane_access    (lane_access),
    .cfg_busy       (cfg_busy),
    .lane_cfg_req   (lane_cfg_req),
    .lane_cfg_write (lane_cfg_write),
    .lane_cfg_addr  (lane_cfg_addr),
    .lane_cfg_wdata (lane_cfg_wdata),
    .lane_cfg_ack   (lane_cfg_ack),
    .lane_cfg_error (lane_cfg_error),
    .lane_cfg_rdata (lane_cfg_rdata)
  );

  // event builder
  top_builder u_builder (
    .clk                  (lhc_clk),
    .rst_n                (lhc_rst_n),
    .scan_en              (scan_en),
    .stop_req             (stop_lhc),
    .event_valid          (event_valid),
    .event_bcid           (event_bcid),
    .event_number         (event_number),
    .event_lanes          (event_lanes),
    .event_coin           (event_coin),
    .event_coin_invalid   (event_coin_invalid),
    .event_unaligned      (event_unaligned),
    .event_pop            (event_pop),
    .lost_pulse           (lost_pulse),
    .lane_frag_ready      (lane_frag_ready),
    .lane_frag_count      (lane_frag_count),
    .lane_frag_flags      (lane_frag_flags),
    .lane_frag_valid      (lane_frag_valid),
    .lane_frag_data       (lane_frag_data),
    .lane_frag_take       (lane_frag_take),
    .lane_busy            (lane_busy),
    .derand_wr_addr       (derand_wr_addr),
    .derand_wr_data       (derand_wr_data),
    .derand_wr_enable     (derand_wr_enable),
    .derand_commit        (derand_commit),
    .derand_commit_words  (derand_commit_words),
    .derand_wr_ptr        (derand_wr_ptr),
    .derand_wr_free       (derand_wr_free),
    .derand_wr_ready      (derand_wr_ready),
    .derand_dropped_valid (derand_dropped_valid),
    .derand_dropped_count (derand_dropped_count)
  );

  // derandomizer and readout
  logic        read_enable;
  logic        frame_start;
  logic        frame_done;
  logic        in_frame;
  logic        frame_avail;
  logic [31:0] read_data;

  top_derand u_derand (
    .wr_clk        (lhc_clk),
    .wr_rst_n      (lhc_rst_n),
    .wr_enable     (derand_wr_enable),
    .wr_addr       (derand_wr_addr),
    .wr_data       (derand_wr_data),
    .commit        (derand_commit),
    .commit_words  (derand_commit_words),
    .wr_ptr        (derand_wr_ptr),
    .wr_free       (derand_wr_free),
    .wr_ready      (derand_wr_ready),
    .dropped_valid (derand_dropped_valid),
    .dropped_count (derand_dropped_count),
    .running       (derand_running),
    .rd_clk        (ro_clk),
    .rd_rst_n      (ro_rst_n),
    .rd_enable     (read_enable),
    .frame_start   (frame_start),
    .frame_done    (frame_done),
    .in_frame      (in_frame),
    .frame_avail   (frame_avail),
    .rd_data       (read_data)
  );

  top_readout u_readout (
    .clk         (ro_clk),
    .rst_n       (ro_rst_n),
    .scan_en     (scan_en),
    .stop_req    (stop_ro),
    .frame_avail (frame_avail),
    .rd_data     (read_data),
    .rd_enable   (read_enable),
    .frame_start (frame_start),
    .frame_done  (frame_done),
    .in_frame    (in_frame),
    .ro_data     (ro_data),
    .ro_valid    (ro_valid),
    .ro_ready    (ro_ready)
  );

endmodule
