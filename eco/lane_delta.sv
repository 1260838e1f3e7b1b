// release 1.7's new logic as the metal-only ECO joins it to release 1.6's routed lane
// The joins (flow/eco_joins.py) give each input's net and polarity, and each entry's past term
// (lane_delta_past, written by them). The gates of each entry stand as cells, so that the mapping takes the
// kinds that the spare islands hold near the stage registers.
module lane_delta #(
  parameter int         STREAM_LAG = 519,
  parameter int         PAST_INPUTS = 1,
  parameter logic [7:0] PAST_PAIR = 8'h00,
  parameter logic [7:0] LOST_KEEP_INVERTED = 8'h00,
  parameter logic [7:0] SET_PAIR = 8'h00,
  parameter logic [7:0] SET_A_INVERTED = 8'h00,
  parameter logic [7:0] SET_B_INVERTED = 8'h00,
  parameter logic       STATUS_UPPER_INVERTED = 1'b0,
  parameter logic       STATUS_LOW_INVERTED = 1'b0,
  parameter logic       STATUS_WRITE_INVERTED = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   renumber,
  input  logic                   start_previous,
  input  logic [9:0]             previous_cycles,
  input  logic [7:0]             fresh,
  input  logic [7:0]             stage_lost,
  input  logic [7:0]             lost_keep_in,
  input  logic [PAST_INPUTS-1:0] past_in,
  input  logic [7:0]             set_a,
  input  logic [7:0]             set_b,
  input  logic                   status_upper,
  input  logic                   status_low,
  input  logic                   status_write,
  input  logic                   status_data_in,
  output logic [7:0]             lost_keep_out,
  output logic [7:0]             lost_eff,
  output logic                   status_data_out
);

  // first slot after the oldest counter reset at E3 + 2
  logic older_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_due <= 1'b0;
    end else begin
      older_due <= renumber && previous_cycles == 10'(STREAM_LAG - 1);
    end
  end

  // older_due reaches the eight entries through a buffer of its own
  logic older_due_copy;

  sg13g2_buf_2 u_due_copy (
    .A (older_due),
    .X (older_due_copy)
  );

  // each entry: the lost cut held off while older_due, unless stage_lost is set, at the gate that makes it,
  // and the keep flag NOT (start_previous AND NOT fresh AND NOT stage_lost AND past), with past = NOT (past_a
  // OR past_b). The early terms make rising beside the entry's flags; the late ones pass a nand2b and an a21o
  // to the keep register beside the match stage, whose output crosses back to the entry's incomplete flag
  logic [7:0] past_a;
  logic [7:0] past_b;
  logic [7:0] keep_next;
  logic [7:0] keep;

  lane_delta_past u_past (
    .past_in (past_in),
    .past_a  (past_a),
    .past_b  (past_b)
  );

  for (genvar w = 0; w < 8; w++) begin : g_entry
    logic held_n;
    logic edge_n;
    logic first;
    logic rising_n;
    logic rising;

    sg13g2_nand2b_1 u_held (
      .A_N (stage_lost[w]),
      .B   (older_due_copy),
      .Y   (held_n)
    );

    if (LOST_KEEP_INVERTED[w]) begin : g_and
      sg13g2_and2_1 u_hold (
        .A (lost_keep_in[w]),
        .B (held_n),
        .X (lost_keep_out[w])
      );
    end else begin : g_or
      sg13g2_nand2b_1 u_hold (
        .A_N (lost_keep_in[w]),
        .B   (held_n),
        .Y   (lost_keep_out[w])
      );
    end

    sg13g2_nand2b_1 u_edge (
      .A_N (fresh[w]),
      .B   (start_previous),
      .Y   (edge_n)
    );

    sg13g2_inv_2 u_first (
      .A (edge_n),
      .Y (first)
    );

    sg13g2_nand2b_1 u_cut (
      .A_N (stage_lost[w]),
      .B   (first),
      .Y   (rising_n)
    );

    sg13g2_inv_2 u_rising (
      .A (rising_n),
      .Y (rising)
    );

    if (PAST_PAIR[w]) begin : g_pair
      logic near;

      sg13g2_nand2b_1 u_near (
        .A_N (past_b[w]),
        .B   (rising),
        .Y   (near)
      );

      sg13g2_a21o_1 u_keep (
        .A1 (past_a[w]),
        .A2 (past_a[w]),
        .B1 (near),
        .X  (keep_next[w])
      );
    end else begin : g_copy
      // the copied cone and the early term are mapped together
      assign keep_next[w] = past_a[w] || rising_n;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        keep[w] <= 1'b0;
      end else begin
        keep[w] <= keep_next[w];
      end
    end

    sg13g2_and2_1 u_lost (
      .A (stage_lost[w]),
      .B (keep[w]),
      .X (lost_eff[w])
    );
  end

  // incomplete seen
  logic [7:0] closed_incomplete;
  logic       incomplete_closed;
  logic       status_select;
  logic       status_clear;
  logic       incomplete_seen;

  for (genvar w = 0; w < 8; w++) begin : g_set
    assign closed_incomplete[w] = SET_PAIR[w] ? lost_eff[w] && (set_b[w] ^ SET_B_INVERTED[w])
                                              : set_a[w] ^ SET_A_INVERTED[w];
  end

  assign incomplete_closed = |closed_incomplete;
  assign status_select = (status_upper ^ STATUS_UPPER_INVERTED) && (status_low ^ STATUS_LOW_INVERTED);
  assign status_clear = status_select && (status_write ^ STATUS_WRITE_INVERTED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incomplete_seen <= 1'b0;
    end else begin
      incomplete_seen <= incomplete_closed || (incomplete_seen && !status_clear);
    end
  end

  assign status_data_out = status_data_in || (status_select && incomplete_seen);

endmodule
