module lane_ring
  import hre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bcr,
  input  record_t              record,
  input  logic [BCID_BITS-1:0] sample_crossing,
  input  logic [1:0]           sample_phase,
  input  logic                 stream_request,
  output record_t              stream
);

  localparam int SLOT_BITS = $clog2(RING_SLOTS);
  localparam int WRITE_DELAY = 7;
  localparam int WRITE_LAG = 3;
  localparam int LAP_BITS = 4;
  localparam int RESYNC_CYCLES = RING_SLOTS + 10;
  localparam int RESYNC_BITS = $clog2(RING_SLOTS * 2);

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
  logic                 slot_wrap;
  logic [LAP_BITS-1:0]  lap;
  logic                 primed;

  assign slot_wrap = slot == SLOT_BITS'(RING_SLOTS - 1);
  assign slot_next = slot_wrap ? '0 : slot + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot   <= '0;
      lap    <= '0;
      primed <= 1'b0;
    end else begin
      slot <= slot_next;
      if (slot_wrap) begin
        lap    <= lap + 1'b1;
        primed <= 1'b1;
      end
    end
  end

  // realignment
  // A counter reset that moves the write count forces a write of the first
  // slot it stamps, a head slot, and keeps the reads on until the stream has
  // passed that slot, so the stream count follows it one lap later.
  logic                      realign;
  logic                      jump;
  logic                      force_write;
  logic [RESYNC_BITS-1:0]    resync;

  assign realign = bcr_delay[WRITE_DELAY-1];
  assign jump    = realign && !(write_crossing == BCID_BITS'(BCID_LAST) && write_phase == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_write <= 1'b0;
      resync      <= '1;
    end else begin
      force_write <= realign;
      if (jump) begin
        resync <= RESYNC_BITS'(RESYNC_CYCLES);
      end else if (resync != '0) begin
        resync <= resync - 1'b1;
      end
    end
  end

  // port A: records, scrub laps and realignments
  // Every slot is written in the lap with count 0, so a record that was not
  // rewritten is at most 16 laps old and its lap tag tells it apart.
  logic                 write_enable;
  logic [SLOT_BITS-1:0] write_addr;
  record_t              write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
    end else begin
      write_enable <= record.valid || lap == '0 || force_write;
      write_addr   <= slot;
      write_data   <= '{valid:    record.valid,
                        overflow: record.overflow,
                        bcid:     write_crossing,
                        strip:    record.strip,
                        fine:     record.fine,
                        width:    record.width,
                        reserved: {write_phase == 2'd0, lap}};
    end
  end

  // port B: only while the window selector needs the stream
  // The slot read next is rewritten on the next edge, so it was last due one
  // lap before, in this lap for slot 0.
  logic                 read_enable;
  logic [SLOT_BITS-1:0] read_addr;
  logic [LAP_BITS-1:0]  read_lap;
  logic                 read_primed;
  logic [31:0]          read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_addr   <= '0;
      read_lap    <= '0;
      read_primed <= 1'b0;
    end else begin
      read_enable <= stream_request || resync != '0;
      read_addr   <= slot_next;
      read_lap    <= slot_wrap ? lap : lap - 1'b1;
      read_primed <= primed || slot_wrap;
    end
  end

  hre_sram_2p_512x32 u_ring (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_clk     (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // the selector leaves the crossing to this stage
  logic unused_record;
  assign unused_record = ^{record.bcid, record.reserved};

  // read data straight into flops
  logic                 access_read;
  logic                 access_primed;
  logic [LAP_BITS-1:0]  access_lap;
  logic                 data_read;
  logic                 data_primed;
  logic [LAP_BITS-1:0]  data_lap;
  record_t              data;
  logic                 data_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read   <= 1'b0;
      access_primed <= 1'b0;
      access_lap    <= '0;
      data_read     <= 1'b0;
      data_primed   <= 1'b0;
      data_lap      <= '0;
      data          <= '0;
    end else begin
      access_read   <= read_enable;
      access_primed <= read_primed;
      access_lap    <= read_lap;
      data_read     <= access_read;
      data_primed   <= access_primed;
      data_lap      <= access_lap;
      data          <= read_data;
    end
  end

  assign data_fresh = data_read && data_primed && data.reserved[LAP_BITS-1:0] == data_lap;

  // stream count
  // An empty or stale slot takes the crossing that its write would have
  // stamped, and a fresh head slot sets the count.
  logic [BCID_BITS-1:0] last_crossing;
  logic [1:0]           last_phase;
  logic [BCID_BITS-1:0] stream_crossing;
  logic [1:0]           stream_phase;

  always_comb begin
    if (data_fresh && data.reserved[LAP_BITS]) begin
      stream_crossing = data.bcid;
      stream_phase    = 2'd0;
    end else if (last_phase == 2'd2) begin
      stream_crossing = (last_crossing == BCID_BITS'(BCID_LAST)) ? '0 : last_crossing + 1'b1;
      stream_phase    = 2'd0;
    end else begin
      stream_crossing = last_crossing;
      stream_phase    = last_phase + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_crossing <= '0;
      last_phase    <= 2'd0;
    end else begin
      last_crossing <= stream_crossing;
      last_phase    <= stream_phase;
    end
  end

  // stream, with the lap tag and head bit cleared
  // The choice follows the read flops rather than the macro, to keep the
  // ring read a plain access into flops.
  always_comb begin
    if (data_fresh) begin
      stream          = data;
      stream.reserved = '0;
    end else begin
      stream      = '0;
      stream.bcid = stream_crossing;
    end
  end

`ifndef SYNTHESIS
  // checks start once a reset has been seen, since the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  // strip-to-write latency, and the age of every fresh slot
  // The sampling count's value is kept for each of the last cycles. A first
  // slot of crossing N must be written 10 cycles after the cycle in which that
  // count read phase 0 of N, in the same numbering. A counter reset loads the
  // count at phase 2 of crossing 0, so the two cycles before the load are
  // entered as phases 0 and 1 of crossing 0. Checks start at the first load
  // after a reset, since the count has no numbering before it.
  // the index is the cycle's low four bits
  localparam int HISTORY = 16;
  localparam int FIRST_SLOT_LAG = 10;

  longint               cycle;
  longint               written [RING_SLOTS];
  logic [BCID_BITS+1:0] count_history [HISTORY];
  longint               count_cycle [HISTORY];
  longint               numbered_from;
  logic [BCID_BITS+1:0] count_previous;
  logic [1:0]           write_data_phase;
  logic [BCID_BITS+1:0] expected_count;
  longint               expected_cycle;
  logic                 load;

  // shadow ring written on every cycle
  // The stream must equal, on every slot read, the stream of a ring that is
  // written and read on every cycle.
  record_t shadow [RING_SLOTS];
  record_t shadow_read;
  record_t shadow_stream;
  record_t shadow_write;
  longint  access_cycle;
  longint  access_written;
  longint  data_cycle;
  longint  data_written;

  always_comb begin
    shadow_write          = write_data;
    shadow_write.reserved = '0;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      shadow[write_addr] <= shadow_write;
      shadow_read        <= shadow[read_addr];
      shadow_stream      <= shadow_read;
      access_cycle       <= cycle;
      access_written     <= written[read_addr];
      data_cycle         <= access_cycle;
      data_written       <= access_written;
      if (data_read && data_primed) begin
        assert (stream == shadow_stream)
          else $error("ring stream %h differs from the stream of a ring written every cycle, %h",
                      stream, shadow_stream);
      end
      if (data_fresh) begin
        assert (data_cycle - data_written == longint'(RING_READ_DELAY))
          else $error("ring slot read %0d cycles after its write", data_cycle - data_written);
      end
    end
  end

  initial begin
    cycle          = 0;
    numbered_from  = -1;
    count_previous = '0;
    write_data_phase = 2'd0;
    for (int i = 0; i < RING_SLOTS; i++) written[i] = -1;
    for (int i = 0; i < HISTORY; i++) count_cycle[i] = -1;
  end

  assign load = {sample_crossing, sample_phase} == {BCID_BITS'(0), 2'd2}
                && count_previous != {BCID_BITS'(0), 2'd1};
  assign expected_cycle = cycle - longint'(FIRST_SLOT_LAG);
  assign expected_count = count_history[4'(expected_cycle)];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numbered_from <= -1;
      for (int i = 0; i < RING_SLOTS; i++) written[i] <= -1;
    end else begin
      cycle <= cycle + 1;
      if (write_enable) begin
        written[write_addr] <= cycle;
        if (write_data_phase == 2'd0 && numbered_from >= 0 && expected_cycle >= numbered_from
            && count_cycle[4'(expected_cycle)] == expected_cycle) begin
          assert (expected_count == {write_data.bcid, 2'd0})
            else $error("crossing %0d first slot written where the sampling count read crossing %0d phase %0d %0d cycles before",
                        write_data.bcid, expected_count[BCID_BITS+1:2], expected_count[1:0], FIRST_SLOT_LAG);
        end
      end
      count_history[4'(cycle)] <= {sample_crossing, sample_phase};
      count_cycle[4'(cycle)]   <= cycle;
      if (load && cycle >= 2) begin
        count_history[4'(cycle - 64'd2)] <= {BCID_BITS'(0), 2'd0};
        count_history[4'(cycle - 64'd1)] <= {BCID_BITS'(0), 2'd1};
        count_cycle[4'(cycle - 64'd2)]   <= cycle - 2;
        count_cycle[4'(cycle - 64'd1)]   <= cycle - 1;
        if (numbered_from < 0) begin
          numbered_from <= cycle - 2;
        end
      end
      count_previous   <= {sample_crossing, sample_phase};
      write_data_phase <= write_phase;
    end
  end
`endif

endmodule
