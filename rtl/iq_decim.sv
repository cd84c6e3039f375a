// Averaging decimator of the six channels by 50 sets, with the residual current.
module iq_decim (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         set_valid,               // cycle 2
  input  logic         set_restart,
  input  logic [95:0]  set_data,
  input  logic         break_pending,
  output logic         decimating,              // cycle 2, the 50th set of a window
  output logic [21:0]  residual,                // cycle 2, Ia + Ib + Ic of the sample, with decimating
  output logic         decimated_valid,         // cycle 3
  output logic         window_restart,          // cycle 3, on the first set after a loop break
  output logic [119:0] decimated_data           // channel c at [20c+19:20c], from cycle 3 to the next set
);

  localparam int CHANNELS = 6;
  localparam int WINDOW = 50;

  // WINDOW POSITION
  logic       restart;
  logic [5:0] window_count;       // sets accumulated in the window
  logic       window_last;

  assign restart = set_restart | break_pending;
  assign window_last = (window_count == 6'(WINDOW - 1)) & ~restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (set_valid) begin
      if (restart) begin
        window_count <= 6'd1;
      end else if (window_last) begin
        window_count <= '0;
      end else begin
        window_count <= window_count + 6'd1;
      end
    end
  end

  // ACCUMULATORS
  // The window sums stay in place after the 50th set, so they are the
  // decimated sample until the next set starts a new window. The start of a
  // window selects the new sample after the adder, so the restart input does
  // not have to reach every adder input first.
  logic               window_start;
  logic signed [21:0] window_sum [CHANNELS];

  assign window_start = restart | (window_count == 6'd0);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic signed [21:0] sample;
    logic signed [21:0] sum;

    assign sample = 22'($signed(set_data[16*c +: 16]));
    assign sum = window_sum[c] + sample;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_sum[c] <= '0;
      end else if (set_valid) begin
        window_sum[c] <= window_start ? sample : sum;
      end
    end

    assign decimated_data[20*c +: 20] = 20'(window_sum[c] >>> 2);
  end

  // RESIDUAL CURRENT
  // Each quarter sum is split as (window_sum >>> 2) + (sample >>> 2) plus the
  // carry out of their two low bits, so the three currents add in one tree
  // instead of after three adders. Registered by iq_loops as its first
  // multiplicand.
  logic [2:0]         quarter_carry;
  logic signed [21:0] carry_count;

  for (genvar c = 3; c < CHANNELS; c++) begin : g_carry
    logic [1:0] low_sum;
    logic [1:0] low_sample;

    assign low_sum = window_sum[c][1:0];
    assign low_sample = set_data[16*c +: 2];
    assign quarter_carry[c-3] = (low_sum[1] & low_sample[1])
                              | ((low_sum[1] ^ low_sample[1]) & low_sum[0] & low_sample[0]);
  end

  assign carry_count = 22'(quarter_carry[0]) + 22'(quarter_carry[1]) + 22'(quarter_carry[2]);
  assign decimating = set_valid & window_last;
  assign residual = (window_sum[3] >>> 2) + (window_sum[4] >>> 2) + (window_sum[5] >>> 2)
                  + 22'($signed(set_data[63:50])) + 22'($signed(set_data[79:66]))
                  + 22'($signed(set_data[95:82])) + carry_count;

  // STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimated_valid <= 1'b0;
      window_restart <= 1'b0;
    end else begin
      decimated_valid <= decimating;
      window_restart <= set_valid & restart;
    end
  end

endmodule
