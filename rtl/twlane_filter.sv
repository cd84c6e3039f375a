// Differentiator-smoother over the last DS_TAPS samples of one channel.
module twlane_filter #(
  parameter int DS_TAPS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               shift_clk,   // one edge per set, edge 5
  input  logic signed [15:0] sample,      // newest sample, cycle 4
  output logic signed [20:0] filtered     // cycle 6
);

  localparam int HALF = DS_TAPS / 2;
  localparam int SUM_WIDTH = 16 + $clog2(HALF);

  logic signed [15:0] taps [DS_TAPS-1];   // x[n-1] to x[n-DS_TAPS+1] before the shift
  logic [HALF-1:0][15:0] newer_operands;
  logic [HALF-1:0][15:0] older_operands;
  logic signed [SUM_WIDTH-1:0] newer_next;
  logic signed [SUM_WIDTH-1:0] older_next;
  logic signed [SUM_WIDTH-1:0] newer_sum;
  logic signed [SUM_WIDTH-1:0] older_sum;

  // DELAY LINE
  // The newest sample stays in the input register, so the line holds one sample fewer than the
  // window and the oldest sample of the window is read from the last tap before the shift.
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DS_TAPS - 1; k++) begin
        taps[k] <= '0;
      end
    end else begin
      taps[0] <= sample;
      for (int k = 1; k < DS_TAPS - 1; k++) begin
        taps[k] <= taps[k-1];
      end
    end
  end

  // HALF SUMS
  // The two half-window trees run in the delay-line cycle and only their difference is left for
  // the output cycle, which keeps a 20-tap window inside one clock period.
  always_comb begin
    newer_operands[0] = sample;
    for (int k = 1; k < HALF; k++) begin
      newer_operands[k] = taps[k-1];
    end

    for (int k = 0; k < HALF; k++) begin
      older_operands[k] = taps[HALF+k-1];
    end
  end

  twlane_sum #(
    .COUNT(HALF),
    .WIDTH(16)
  ) u_newer (
    .operands(newer_operands),
    .sum(newer_next)
  );

  twlane_sum #(
    .COUNT(HALF),
    .WIDTH(16)
  ) u_older (
    .operands(older_operands),
    .sum(older_next)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_sum <= '0;
      older_sum <= '0;
    end else begin
      newer_sum <= newer_next;
      older_sum <= older_next;
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered <= '0;
    end else begin
      filtered <= 21'(newer_sum) - 21'(older_sum);
    end
  end

endmodule
