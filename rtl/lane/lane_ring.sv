module lane_ring
  import hre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bcr,
  input  record_t              record,
  input  logic [BCID_BITS-1:0] sample_crossing,
  input  logic [1:0]           sample_phase,
  output record_t              stream
);

  localparam int SLOT_BITS = $clog2(RING_SLOTS);
  localparam int WRITE_DELAY = 7;
  localparam int WRITE_LAG = 3;

  // write count
  // It runs three crossings (nine cycles) behind the sampling count, so a
  // record is stamped with the crossing in which its bins were sampled, also
  // across a counter reset.
  logic [WRITE_DELAY-1:0] bcr_delay;
  logic [BCID_BITS-1:0]   write_crossing;
  logic [1:0]             write_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcr_delay      <= '0;
      write_crossing <= BCID_BITS'(BCID_LAST + 1 - WRITE_LAG);
      write_phase    <= 2'd0;
    end else begin
      bcr_delay <= {bcr_delay[WRITE_DELAY-2:0], bcr};
      if (bcr_delay[WRITE_DELAY-1]) begin
        write_crossing <= '0;
        write_phase    <= 2'd0;
      end else if (write_phase == 2'd2) begin
        write_crossing <= (write_crossing == BCID_BITS'(BCID_LAST)) ? '0 : write_crossing + 1'b1;
        write_phase    <= 2'd0;
      end else begin
        write_phase <= write_phase + 2'd1;
      end
    end
  end

  // slot count
  // The slot count runs free and is never realigned by a counter reset, so
  // every slot is read exactly RING_READ_DELAY cycles after its write.
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] slot_next;
  logic                 ring_enable;
  logic [SLOT_BITS-1:0] write_addr;
  logic [SLOT_BITS-1:0] read_addr;
  record_t              write_data;
  logic [31:0]          read_data;

  assign slot_next = (slot == SLOT_BITS'(RING_SLOTS - 1)) ? '0 : slot + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= '0;
      ring_enable <= 1'b0;
      write_addr  <= '0;
      read_addr   <= '0;
      write_data  <= '0;
    end else begin
      slot        <= slot_next;
      ring_enable <= 1'b1;
      write_addr  <= slot;
      read_addr   <= slot_next;
      write_data  <= '{valid:    record.valid,
                       overflow: record.overflow,
                       bcid:     write_crossing,
                       strip:    record.strip,
                       fine:     record.fine,
                       width:    record.width,
                       reserved: '0};
    end
  end

  hre_sram_2p_512x32 u_ring (
    .write_clk    (clk),
    .write_enable (ring_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_clk     (clk),
    .read_enable  (ring_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // the selector leaves the crossing to this stage
  logic unused_record;
  assign unused_record = ^{record.bcid, record.reserved};

  // read data straight into flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= '0;
    end else begin
      stream <= read_data;
    end
  end

`ifndef SYNTHESIS
  // ring age and strip-to-write latency
  // Each count carries an epoch that steps when the count is realigned, and
  // a write is checked only against a phase-0 edge of the same epoch.
  longint               cycle;
  longint               written [RING_SLOTS];
  longint               phase_zero_edge [BCID_LAST+1];
  int                   phase_zero_epoch [BCID_LAST+1];
  int                   sample_epoch;
  int                   write_epoch;
  int                   write_data_epoch;
  logic [1:0]           write_data_phase;
  logic                 counting;
  logic [BCID_BITS+1:0] sample_expected;
  logic [BCID_BITS+1:0] write_expected;
  int                   sample_epoch_now;
  int                   write_epoch_now;

  function automatic logic [BCID_BITS+1:0] successor(input logic [BCID_BITS-1:0] crossing,
                                                     input logic [1:0] phase);
    if (phase != 2'd2) begin
      return {crossing, phase + 2'd1};
    end
    return {(crossing == BCID_BITS'(BCID_LAST)) ? '0 : crossing + 1'b1, 2'd0};
  endfunction

  initial begin
    cycle            = 0;
    sample_epoch     = 0;
    write_epoch      = 0;
    write_data_epoch = 0;
    write_data_phase = 2'd0;
    counting         = 1'b0;
    sample_expected  = '0;
    write_expected   = '0;
    for (int i = 0; i < RING_SLOTS; i++) written[i] = -1;
    for (int i = 0; i <= BCID_LAST; i++) phase_zero_edge[i] = -1;
    for (int i = 0; i <= BCID_LAST; i++) phase_zero_epoch[i] = 0;
  end

  assign sample_epoch_now = sample_epoch
    + int'(counting && {sample_crossing, sample_phase} != sample_expected);
  assign write_epoch_now = write_epoch
    + int'(counting && {write_crossing, write_phase} != write_expected);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting     <= 1'b0;
      sample_epoch <= sample_epoch + 1;
      write_epoch  <= write_epoch + 1;
      for (int i = 0; i < RING_SLOTS; i++) written[i] <= -1;
    end else begin
      cycle <= cycle + 1;
      if (ring_enable) begin
        if (written[read_addr] >= 0) begin
          assert (cycle - written[read_addr] <= longint'(RING_READ_DELAY))
            else $error("ring slot %0d read %0d cycles after its write", read_addr,
                        cycle - written[read_addr]);
        end
        written[write_addr] <= cycle;
        if (write_data_phase == 2'd0 && phase_zero_edge[write_data.bcid] >= 0
            && phase_zero_epoch[write_data.bcid] == write_data_epoch) begin
          assert (cycle - phase_zero_edge[write_data.bcid] == 64'd11)
            else $error("crossing %0d first slot written %0d cycles after its phase-0 edge",
                        write_data.bcid, cycle - phase_zero_edge[write_data.bcid]);
        end
      end
      if (sample_phase == 2'd0) begin
        phase_zero_edge[sample_crossing]  <= cycle - 1;
        phase_zero_epoch[sample_crossing] <= sample_epoch_now;
      end
      counting        <= 1'b1;
      sample_epoch    <= sample_epoch_now;
      write_epoch     <= write_epoch_now;
      sample_expected <= successor(sample_crossing, sample_phase);
      write_expected  <= successor(write_crossing, write_phase);
      write_data_phase <= write_phase;
      write_data_epoch <= write_epoch_now;
    end
  end
`endif

endmodule
