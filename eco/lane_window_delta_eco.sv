// the window delta as the metal-only ECO joins it to the routed lane of release 1.4
// previous_fresh is carried by no net of that lane, so it is rebuilt from the count's register outputs, and
// some entries carry their old cut term in place of its complement keep_n: their bit of CUT_POLARITY is 1,
// and their input and output are then cut and the patched cut
module lane_window_delta_eco #(
  parameter logic [7:0] CUT_POLARITY = 8'h00,
  parameter int         STREAM_LAG = 519
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       acc_clear,
  input  logic       aligned,
  input  logic       renumber,
  input  logic       start_previous,
  input  logic       age_previous,
  input  logic       age_fresh,
  input  logic       stream_fresh,
  input  logic [9:0] previous_cycles,
  input  logic [7:0] setup_enable,
  input  logic [7:0] previous,
  input  logic [7:0] fresh,
  input  logic [7:0] keep_in,
  output logic [7:0] fresh_next,
  output logic [7:0] keep_out
);

  logic [7:0] keep_n;
  logic [7:0] keep_patched_n;

  assign keep_n   = keep_in ^ CUT_POLARITY;
  assign keep_out = keep_patched_n ^ CUT_POLARITY;

  lane_window_delta u_delta (
    .clk            (clk),
    .rst_n          (rst_n),
    .acc_clear      (acc_clear),
    .aligned        (aligned),
    .renumber       (renumber),
    .start_previous (start_previous),
    .age_previous   (age_previous),
    .age_fresh      (age_fresh),
    .stream_fresh   (stream_fresh),
    .previous_fresh (previous_cycles == 10'(STREAM_LAG)),
    .setup_enable   (setup_enable),
    .previous       (previous),
    .fresh          (fresh),
    .keep_n         (keep_n),
    .fresh_next     (fresh_next),
    .keep_patched_n (keep_patched_n)
  );

endmodule
