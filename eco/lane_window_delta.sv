// logic that the functional ECO adds to the window selector of release 1.2
// Each output replaces the D input of a release 1.2 register, whose old next
// state comes in on the matching input, so that the register takes the
// patched RTL's next state (Hit readout engine implementation plan, section
// Windows ahead of their accept).
module lane_window_delta #(
  parameter int WINDOWS = 8
) (
  input  logic [11:0]        age,
  input  logic [1:0]         phase,
  input  logic               age_previous,
  input  logic               check_absent,
  input  logic               stream_fresh,
  input  logic               renumber,
  input  logic [WINDOWS-1:0] setup_enable,
  input  logic [WINDOWS-1:0] state_low_next,
  input  logic [WINDOWS-1:0] state_high_next,
  input  logic [WINDOWS-1:0] late_next,
  input  logic [WINDOWS-1:0] previous_next,
  input  logic [WINDOWS-1:0] in_range,
  input  logic [WINDOWS-1:0] past,
  output logic [WINDOWS-1:0] state_high_patched,
  output logic [WINDOWS-1:0] late_patched,
  output logic [WINDOWS-1:0] in_range_patched,
  output logic [WINDOWS-1:0] past_patched
);

  localparam int ORBIT = 3564;
  localparam int HALF_ORBIT = ORBIT / 2;
  localparam int AHEAD_MAX = 7;

  // far ahead
  logic count_ahead;
  logic far_ahead;
  logic far_late;

  assign count_ahead = !age_previous && phase != 2'd1;
  assign far_ahead   = age >= 12'(HALF_ORBIT) + 12'(count_ahead) && age < 12'(ORBIT - AHEAD_MAX) + 12'(count_ahead);
  assign far_late  = far_ahead && !check_absent;

  // The state's bit 0 is 1 under the setup enable unless the entry's fragment
  // is taken in the same cycle, which frees the entry.
  assign state_high_patched = state_high_next | (setup_enable & {WINDOWS{far_ahead}} & state_low_next);
  assign late_patched       = late_next | (setup_enable & {WINDOWS{far_late}});

  // slots after a renumbering counter reset
  logic [WINDOWS-1:0] cut;

  assign cut              = previous_next & {WINDOWS{stream_fresh && !renumber}};
  assign in_range_patched = in_range & ~cut;
  assign past_patched     = past | cut;

endmodule
