module hre_sync #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;
  logic              last_d;
  int                late_count = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage  <= {STAGES{RESET_VALUE}};
      last_d <= RESET_VALUE;
    end else begin
      last_d <= d;
      // a new level reaches the first stage a cycle late at random, as a first stage that resolves late would,
      // so that the bits of a crossed count arrive skewed
      if (d != last_d && $urandom_range(1) == 1) begin
        stage      <= {stage[STAGES-2:0], last_d};
        late_count <= late_count + 1;
      end else begin
        stage <= {stage[STAGES-2:0], d};
      end
    end
  end

  assign q = stage[STAGES-1];

  final begin
    if (late_count > 0) begin
      $display("SYNC LATE %0d %m", late_count);
    end
  end

endmodule
