module top_axi
  import hre_pkg::*;
(
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,
  input  logic                        scan_en,
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]                 s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]                 s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,

  input  logic                        lhc_clk,
  input  logic                        lhc_rst_n,
  input  logic [31:0]                 event_count,
  input  logic [31:0]                 lost_count,
  input  logic [LANES-1:0]            lane_joined,
  input  logic                        mark,
  input  logic                        derand_running,
  output logic [5:0]                  coin_latency,
  input  logic [LANES-1:0]            lane_access,
  output logic [LANES-1:0]            cfg_busy,

  output logic [LANES-1:0]            lane_cfg_req,
  output logic [LANES-1:0]            lane_cfg_write,
  output logic [LANES-1:0][7:0]       lane_cfg_addr,
  output logic [LANES-1:0][31:0]      lane_cfg_wdata,
  input  logic [LANES-1:0]            lane_cfg_ack,
  input  logic [LANES-1:0]            lane_cfg_error,
  input  logic [LANES-1:0][31:0]      lane_cfg_rdata
);

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4852_4531;

  // bridge signals, cfg side to lhc side
  logic        bridge_req;
  logic        bridge_write;
  logic [13:0] bridge_addr;
  logic [31:0] bridge_wdata;

  // bridge signals, lhc side to cfg side
  logic        bridge_ack;
  logic        bridge_error;
  logic [31:0] bridge_rdata;

  // The handshake levels pass through synchronizers although the clocks are
  // related, because either reset clears its side's level at any time.
  logic req_seen;
  logic ack_seen;

  hre_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (bridge_ack),
    .q     (ack_seen)
  );

  hre_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_req_sync (
    .clk   (lhc_clk),
    .rst_n (lhc_rst_n),
    .d     (bridge_req),
    .q     (req_seen)
  );

  // lhc side out of reset, seen on clk_cfg
  logic lhc_alive;
  logic lhc_up;

  always_ff @(posedge lhc_clk or negedge lhc_rst_n) begin
    if (!lhc_rst_n) begin
      lhc_alive <= 1'b0;
    end else begin
      lhc_alive <= 1'b1;
    end
  end

  hre_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_lhc_up (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (lhc_alive),
    .q     (lhc_up)
  );

  // cfg side
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_REQUEST,
    CFG_RELEASE,
    CFG_RESPOND
  } cfg_state_t;

  cfg_state_t  cfg_state;
  logic        read_held;
  logic [13:0] read_addr;
  logic        write_addr_held;
  logic [13:0] write_addr;
  logic        write_data_held;
  logic [31:0] write_data;
  logic        write_strobe_full;
  logic        op_write;
  logic        op_error;
  logic [31:0] op_rdata;
  logic        taking;
  logic        start_read;
  logic        start_write;
  logic        read_taken;
  logic        write_addr_taken;
  logic        write_data_taken;
  logic        op_start;
  logic        op_enable;
  logic        respond_read;

  assign taking        = (cfg_state == CFG_IDLE) && lhc_up;
  assign s_axi_arready = taking && !read_held;
  assign s_axi_awready = taking && !write_addr_held;
  assign s_axi_wready  = taking && !write_data_held;

  // the read goes first when both are held
  assign start_read  = (cfg_state == CFG_IDLE) && read_held;
  assign start_write = (cfg_state == CFG_IDLE) && !read_held && write_addr_held && write_data_held;

  assign read_taken       = s_axi_arvalid && s_axi_arready;
  assign write_addr_taken = s_axi_awvalid && s_axi_awready;
  assign write_data_taken = s_axi_wvalid && s_axi_wready;
  assign op_start         = (cfg_state == CFG_IDLE) && (start_read || start_write);
  assign op_enable        = op_start || (cfg_state == CFG_REQUEST && (!lhc_up || ack_seen));
  assign respond_read     = cfg_state == CFG_RESPOND && !s_axi_bvalid && !s_axi_rvalid && !op_write;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_state       <= CFG_IDLE;
      read_held       <= 1'b0;
      write_addr_held <= 1'b0;
      write_data_held <= 1'b0;
      bridge_req      <= 1'b0;
      s_axi_bvalid    <= 1'b0;
      s_axi_bresp     <= RESP_OKAY;
      s_axi_rvalid    <= 1'b0;
    end else begin
      if (read_taken) begin
        read_held <= 1'b1;
      end
      if (write_addr_taken) begin
        write_addr_held <= 1'b1;
      end
      if (write_data_taken) begin
        write_data_held <= 1'b1;
      end

      case (cfg_state)
        CFG_IDLE: begin
          if (start_read || start_write) begin
            if (!lhc_up || (start_write && !write_strobe_full)) begin
              cfg_state <= CFG_RESPOND;
            end else if (!ack_seen) begin
              bridge_req <= 1'b1;
              cfg_state  <= CFG_REQUEST;
            end
          end
        end
        CFG_REQUEST: begin
          if (!lhc_up || ack_seen) begin
            bridge_req <= 1'b0;
            cfg_state  <= CFG_RELEASE;
          end
        end
        CFG_RELEASE: begin
          if (!ack_seen) begin
            cfg_state <= CFG_RESPOND;
          end
        end
        default: begin
        end
      endcase

      // responses
      if (cfg_state == CFG_RESPOND && !s_axi_bvalid && !s_axi_rvalid) begin
        if (op_write) begin
          s_axi_bvalid    <= 1'b1;
          s_axi_bresp     <= op_error ? RESP_SLVERR : RESP_OKAY;
          write_addr_held <= 1'b0;
          write_data_held <= 1'b0;
        end else begin
          s_axi_rvalid <= 1'b1;
          read_held    <= 1'b0;
        end
      end
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        cfg_state    <= CFG_IDLE;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        cfg_state    <= CFG_IDLE;
      end
    end
  end

  // held addresses
  logic [13:0] read_addr_next;
  logic [13:0] write_addr_next;
  logic        addr_enable;
  logic        addr_clk;

  always_comb begin
    read_addr_next  = read_addr;
    write_addr_next = write_addr;
    if (read_taken) begin
      read_addr_next = s_axi_araddr[15:2];
    end
    if (write_addr_taken) begin
      write_addr_next = s_axi_awaddr[15:2];
    end
  end

  assign addr_enable = read_taken || write_addr_taken;

  hre_clock_gate u_addr_gate (
    .clk         (cfg_clk),
    .enable      (addr_enable),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      read_addr  <= '0;
      write_addr <= '0;
    end else begin
      read_addr  <= read_addr_next;
      write_addr <= write_addr_next;
    end
  end

  // held write data
  logic [31:0] write_data_next;
  logic        write_strobe_full_next;
  logic        write_data_clk;

  always_comb begin
    write_data_next        = write_data;
    write_strobe_full_next = write_strobe_full;
    if (write_data_taken) begin
      write_data_next        = s_axi_wdata;
      write_strobe_full_next = s_axi_wstrb == 4'hf;
    end
  end

  hre_clock_gate u_write_data_gate (
    .clk         (cfg_clk),
    .enable      (write_data_taken),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_data        <= '0;
      write_strobe_full <= 1'b0;
    end else begin
      write_data        <= write_data_next;
      write_strobe_full <= write_strobe_full_next;
    end
  end

  // operation result
  logic        op_write_next;
  logic        op_error_next;
  logic [31:0] op_rdata_next;
  logic        op_clk;

  always_comb begin
    op_write_next = op_write;
    op_error_next = op_error;
    op_rdata_next = op_rdata;
    if (op_start) begin
      op_write_next = start_write;
      op_rdata_next = '0;
      if (!lhc_up || (start_write && !write_strobe_full)) begin
        op_error_next = 1'b1;
      end
    end else if (cfg_state == CFG_REQUEST) begin
      if (!lhc_up) begin
        op_error_next = 1'b1;
        op_rdata_next = '0;
      end else if (ack_seen) begin
        op_error_next = bridge_error;
        op_rdata_next = bridge_rdata;
      end
    end
  end

  hre_clock_gate u_op_gate (
    .clk         (cfg_clk),
    .enable      (op_enable),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      op_write <= 1'b0;
      op_error <= 1'b0;
      op_rdata <= '0;
    end else begin
      op_write <= op_write_next;
      op_error <= op_error_next;
      op_rdata <= op_rdata_next;
    end
  end

  // read response
  logic [31:0] rdata_next;
  logic [1:0]  rresp_next;
  logic        rdata_clk;

  always_comb begin
    rdata_next = s_axi_rdata;
    rresp_next = s_axi_rresp;
    if (respond_read) begin
      rdata_next = op_rdata;
      rresp_next = op_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  hre_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (respond_read),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_rdata <= rdata_next;
      s_axi_rresp <= rresp_next;
    end
  end

  // Address, data and direction have no reset, so a cfg reset alone never
  // changes an access that the lhc side may already have taken.
  logic        bridge_write_next;
  logic [13:0] bridge_addr_next;
  logic [31:0] bridge_wdata_next;
  logic        bridge_clk;

  always_comb begin
    bridge_write_next = bridge_write;
    bridge_addr_next  = bridge_addr;
    bridge_wdata_next = bridge_wdata;
    if (op_start) begin
      bridge_write_next = start_write;
      bridge_addr_next  = start_write ? write_addr : read_addr;
      bridge_wdata_next = write_data;
    end
  end

  hre_clock_gate u_bridge_gate (
    .clk         (cfg_clk),
    .enable      (op_start),
    .test_enable (scan_en),
    .gated_clk   (bridge_clk)
  );

  always_ff @(posedge bridge_clk) begin
    bridge_write <= bridge_write_next;
    bridge_addr  <= bridge_addr_next;
    bridge_wdata <= bridge_wdata_next;
  end

  // lhc side
  typedef enum logic [1:0] {
    LHC_IDLE,
    LHC_LANE,
    LHC_ACK
  } lhc_state_t;

  lhc_state_t             lhc_state;
  logic                   armed;
  logic [LANES-1:0]       lane_ack_q;
  logic [LANES-1:0]       lane_error_q;
  logic [LANES-1:0][31:0] lane_rdata_q;
  logic [1:0]             lane_select;
  logic                   top_hit;
  logic                   lane_hit;
  logic [2:0]             top_index;
  logic [31:0]            top_rdata;
  logic [1:0]             target_lane;
  logic                   access;
  logic                   lane_answer;
  logic [LANES-1:0]       lane_load;

  // 0x0000 to 0x0014 are the top registers, 0x1000 to 0x1fff the lanes
  assign top_index   = bridge_addr[2:0];
  assign top_hit     = (bridge_addr[13:3] == '0) && (top_index <= 3'd5);
  assign lane_hit    = bridge_addr[13:10] == 4'd1;
  assign target_lane = bridge_addr[9:8];

  assign access      = lhc_state == LHC_IDLE && armed && req_seen;
  assign lane_answer = lhc_state == LHC_LANE && lane_ack_q[lane_select];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_load
    assign lane_load[lane] = access && !top_hit && lane_hit && lane_access[target_lane]
                             && target_lane == 2'(lane);
  end

  always_comb begin
    case (top_index)
      3'd0:    top_rdata = ID_VALUE;
      3'd1:    top_rdata = {20'd0, 4'(LANES), 8'(STRIPS)};
      3'd2:    top_rdata = {26'd0, coin_latency};
      3'd3:    top_rdata = {26'd0, derand_running, mark, lane_joined};
      3'd4:    top_rdata = event_count;
      3'd5:    top_rdata = lost_count;
      default: top_rdata = '0;
    endcase
  end

  always_ff @(posedge lhc_clk or negedge lhc_rst_n) begin
    if (!lhc_rst_n) begin
      armed        <= 1'b0;
      lane_ack_q   <= '0;
      lane_error_q <= '0;
      lane_rdata_q <= '0;
    end else begin
      armed        <= armed || !req_seen;
      lane_ack_q   <= lane_cfg_ack;
      lane_error_q <= lane_cfg_error;
      lane_rdata_q <= lane_cfg_rdata;
    end
  end

  always_ff @(posedge lhc_clk or negedge lhc_rst_n) begin
    if (!lhc_rst_n) begin
      lhc_state    <= LHC_IDLE;
      bridge_ack   <= 1'b0;
      cfg_busy     <= '0;
      lane_select  <= '0;
      lane_cfg_req <= '0;
    end else begin
      lane_cfg_req <= '0;
      case (lhc_state)
        LHC_IDLE: begin
          if (armed && req_seen) begin
            if (top_hit) begin
              bridge_ack <= 1'b1;
              lhc_state  <= LHC_ACK;
            end else if (lane_hit && lane_access[target_lane]) begin
              lane_select               <= target_lane;
              cfg_busy[target_lane]     <= 1'b1;
              lane_cfg_req[target_lane] <= 1'b1;
              lhc_state                 <= LHC_LANE;
            end else begin
              bridge_ack <= 1'b1;
              lhc_state  <= LHC_ACK;
            end
          end
        end
        LHC_LANE: begin
          if (lane_ack_q[lane_select]) begin
            cfg_busy[lane_select] <= 1'b0;
            bridge_ack            <= 1'b1;
            lhc_state             <= LHC_ACK;
          end
        end
        default: begin
          if (!req_seen) begin
            bridge_ack <= 1'b0;
            lhc_state  <= LHC_IDLE;
          end
        end
      endcase
    end
  end

  // bridge answer and the coincidence latency register
  logic        bridge_error_next;
  logic [31:0] bridge_rdata_next;
  logic [5:0]  coin_latency_next;
  logic        answer_enable;
  logic        answer_clk;

  always_comb begin
    bridge_error_next = bridge_error;
    bridge_rdata_next = bridge_rdata;
    coin_latency_next = coin_latency;
    if (access) begin
      if (top_hit) begin
        if (bridge_write && top_index == 3'd2) begin
          coin_latency_next = bridge_wdata[5:0];
        end
        bridge_error_next = 1'b0;
        bridge_rdata_next = bridge_write ? '0 : top_rdata;
      end else if (!(lane_hit && lane_access[target_lane])) begin
        bridge_error_next = 1'b1;
        bridge_rdata_next = '0;
      end
    end else if (lane_answer) begin
      bridge_error_next = lane_error_q[lane_select];
      bridge_rdata_next = lane_error_q[lane_select] ? '0 : lane_rdata_q[lane_select];
    end
  end

  assign answer_enable = access || lane_answer;

  hre_clock_gate u_answer_gate (
    .clk         (lhc_clk),
    .enable      (answer_enable),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge lhc_rst_n) begin
    if (!lhc_rst_n) begin
      bridge_error <= 1'b0;
      bridge_rdata <= '0;
      coin_latency <= '0;
    end else begin
      bridge_error <= bridge_error_next;
      bridge_rdata <= bridge_rdata_next;
      coin_latency <= coin_latency_next;
    end
  end

  // lane register access, one gate a lane
  logic [LANES-1:0]       lane_cfg_write_next;
  logic [LANES-1:0][7:0]  lane_cfg_addr_next;
  logic [LANES-1:0][31:0] lane_cfg_wdata_next;
  logic [LANES-1:0]       lane_cfg_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_comb begin
      lane_cfg_write_next[lane] = lane_cfg_write[lane];
      lane_cfg_addr_next[lane]  = lane_cfg_addr[lane];
      lane_cfg_wdata_next[lane] = lane_cfg_wdata[lane];
      if (lane_load[lane]) begin
        lane_cfg_write_next[lane] = bridge_write;
        lane_cfg_addr_next[lane]  = bridge_addr[7:0];
        lane_cfg_wdata_next[lane] = bridge_wdata;
      end
    end

    hre_clock_gate u_gate (
      .clk         (lhc_clk),
      .enable      (lane_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_cfg_clk[lane])
    );

    always_ff @(posedge lane_cfg_clk[lane] or negedge lhc_rst_n) begin
      if (!lhc_rst_n) begin
        lane_cfg_write[lane] <= 1'b0;
        lane_cfg_addr[lane]  <= '0;
        lane_cfg_wdata[lane] <= '0;
      end else begin
        lane_cfg_write[lane] <= lane_cfg_write_next[lane];
        lane_cfg_addr[lane]  <= lane_cfg_addr_next[lane];
        lane_cfg_wdata[lane] <= lane_cfg_wdata_next[lane];
      end
    end
  end

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  logic [3:0] lane_wait;

  always_ff @(posedge lhc_clk or negedge lhc_rst_n) begin
    if (!lhc_rst_n) begin
      lane_wait <= '0;
    end else if (lhc_state != LHC_LANE) begin
      lane_wait <= '0;
    end else if (lane_wait != 4'hf) begin
      lane_wait <= lane_wait + 4'd1;
    end
  end

  // cfg_ack comes 2 to 4 cycles after cfg_req, plus one register each way
  assert property (@(posedge lhc_clk) disable iff (!lhc_rst_n) lane_wait <= 4'd6)
    else $error("lane %0d did not answer a register access", lane_select);

  // gated banks hold whenever their gate is closed; the bridge bank has no reset, hence ===
  assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n)
                   !addr_enable |-> read_addr_next == read_addr && write_addr_next == write_addr)
    else $error("held addresses changed with their gate closed");
  assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n)
                   !write_data_taken |-> write_data_next == write_data
                                         && write_strobe_full_next == write_strobe_full)
    else $error("held write data changed with its gate closed");
  assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n)
                   !op_enable |-> op_write_next == op_write && op_error_next == op_error
                                  && op_rdata_next == op_rdata)
    else $error("operation result changed with its gate closed");
  assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n)
                   !respond_read |-> rdata_next == s_axi_rdata && rresp_next == s_axi_rresp)
    else $error("read response changed with its gate closed");
  assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n)
                   !op_start |-> bridge_write_next === bridge_write && bridge_addr_next === bridge_addr
                                 && bridge_wdata_next === bridge_wdata)
    else $error("bridge request changed with its gate closed");
  assert property (@(posedge lhc_clk) disable iff (!lhc_rst_n)
                   !answer_enable |-> bridge_error_next == bridge_error && bridge_rdata_next == bridge_rdata
                                      && coin_latency_next == coin_latency)
    else $error("bridge answer changed with its gate closed");

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    assert property (@(posedge lhc_clk) disable iff (!lhc_rst_n)
                     !lane_load[lane] |-> lane_cfg_write_next[lane] == lane_cfg_write[lane]
                                          && lane_cfg_addr_next[lane] == lane_cfg_addr[lane]
                                          && lane_cfg_wdata_next[lane] == lane_cfg_wdata[lane])
      else $error("lane %0d register access changed with its gate closed", lane);
  end
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
