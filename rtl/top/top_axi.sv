module top_axi
  import hre_pkg::*;
(
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,
  input  logic                        cfg_lhc_rst_n,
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
  // rst_lhc_n clears the view at once, so that no request is taken from the
  // reset's assertion until the lhc side has left it.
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
    .rst_n (cfg_lhc_rst_n),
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

  assign taking        = (cfg_state == CFG_IDLE) && lhc_up;
  assign s_axi_arready = taking && !read_held;
  assign s_axi_awready = taking && !write_addr_held;
  assign s_axi_wready  = taking && !write_data_held;

  // the read goes first when both are held
  assign start_read  = (cfg_state == CFG_IDLE) && read_held;
  assign start_write = (cfg_state == CFG_IDLE) && !read_held && write_addr_held && write_data_held;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_state         <= CFG_IDLE;
      read_held         <= 1'b0;
      read_addr         <= '0;
      write_addr_held   <= 1'b0;
      write_addr        <= '0;
      write_data_held   <= 1'b0;
      write_data        <= '0;
      write_strobe_full <= 1'b0;
      bridge_req        <= 1'b0;
      op_write          <= 1'b0;
      op_error          <= 1'b0;
      op_rdata          <= '0;
      s_axi_bvalid      <= 1'b0;
      s_axi_bresp       <= RESP_OKAY;
      s_axi_rvalid      <= 1'b0;
      s_axi_rdata       <= '0;
      s_axi_rresp       <= RESP_OKAY;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        read_held <= 1'b1;
        read_addr <= s_axi_araddr[15:2];
      end
      if (s_axi_awvalid && s_axi_awready) begin
        write_addr_held <= 1'b1;
        write_addr      <= s_axi_awaddr[15:2];
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held   <= 1'b1;
        write_data        <= s_axi_wdata;
        write_strobe_full <= s_axi_wstrb == 4'hf;
      end

      case (cfg_state)
        CFG_IDLE: begin
          if (start_read || start_write) begin
            op_write <= start_write;
            op_rdata <= '0;
            if (!lhc_up || (start_write && !write_strobe_full)) begin
              op_error  <= 1'b1;
              cfg_state <= CFG_RESPOND;
            end else if (!ack_seen) begin
              bridge_req <= 1'b1;
              cfg_state  <= CFG_REQUEST;
            end
          end
        end
        CFG_REQUEST: begin
          if (!lhc_up) begin
            bridge_req <= 1'b0;
            op_error   <= 1'b1;
            op_rdata   <= '0;
            cfg_state  <= CFG_RELEASE;
          end else if (ack_seen) begin
            bridge_req <= 1'b0;
            op_error   <= bridge_error;
            op_rdata   <= bridge_rdata;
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
          s_axi_rresp  <= op_error ? RESP_SLVERR : RESP_OKAY;
          s_axi_rdata  <= op_rdata;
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

  // Address, data and direction have no reset, so a cfg reset alone never
  // changes an access that the lhc side may already have taken.
  always_ff @(posedge cfg_clk) begin
    if (cfg_state == CFG_IDLE && (start_read || start_write)) begin
      bridge_write <= start_write;
      bridge_addr  <= start_write ? write_addr : read_addr;
      bridge_wdata <= write_data;
    end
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

  // 0x0000 to 0x0014 are the top registers, 0x1000 to 0x1fff the lanes
  assign top_index   = bridge_addr[2:0];
  assign top_hit     = (bridge_addr[13:3] == '0) && (top_index <= 3'd5);
  assign lane_hit    = bridge_addr[13:10] == 4'd1;
  assign target_lane = bridge_addr[9:8];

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
      lhc_state      <= LHC_IDLE;
      bridge_ack     <= 1'b0;
      bridge_error   <= 1'b0;
      bridge_rdata   <= '0;
      coin_latency   <= '0;
      cfg_busy       <= '0;
      lane_select    <= '0;
      lane_cfg_req   <= '0;
      lane_cfg_write <= '0;
      lane_cfg_addr  <= '0;
      lane_cfg_wdata <= '0;
    end else begin
      lane_cfg_req <= '0;
      case (lhc_state)
        LHC_IDLE: begin
          if (armed && req_seen) begin
            if (top_hit) begin
              if (bridge_write && top_index == 3'd2) begin
                coin_latency <= bridge_wdata[5:0];
              end
              bridge_error <= 1'b0;
              bridge_rdata <= bridge_write ? '0 : top_rdata;
              bridge_ack   <= 1'b1;
              lhc_state    <= LHC_ACK;
            end else if (lane_hit && lane_access[target_lane]) begin
              lane_select                 <= target_lane;
              cfg_busy[target_lane]       <= 1'b1;
              lane_cfg_req[target_lane]   <= 1'b1;
              lane_cfg_write[target_lane] <= bridge_write;
              lane_cfg_addr[target_lane]  <= bridge_addr[7:0];
              lane_cfg_wdata[target_lane] <= bridge_wdata;
              lhc_state                   <= LHC_LANE;
            end else begin
              bridge_error <= 1'b1;
              bridge_rdata <= '0;
              bridge_ack   <= 1'b1;
              lhc_state    <= LHC_ACK;
            end
          end
        end
        LHC_LANE: begin
          if (lane_ack_q[lane_select]) begin
            cfg_busy[lane_select] <= 1'b0;
            bridge_error          <= lane_error_q[lane_select];
            bridge_rdata          <= lane_error_q[lane_select] ? '0 : lane_rdata_q[lane_select];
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
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
