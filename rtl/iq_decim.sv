// Averaging decimator of the six channels by 50 sets, with the residual current.
module iq_decim (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         set_valid,               // cycle 2
  input  logic         set_restart,
  input  logic [95:0]  set_data,
  input  logic         break_pending,
  output logic         decimated_valid,         // cycle 3, on the 50th set of a window
  output logic         window_restart,          // cycle 3, on the first set after a loop break
  output logic [119:0] decimated_data,          // channel c at [20c+19:20c]
  output logic [21:0]  residual                 // Ia + Ib + Ic of the decimated sample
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
  // A restart set starts a new window, so its sample is added to a cleared sum.
  logic signed [21:0] window_sum [CHANNELS];
  logic signed [21:0] sum [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic signed [21:0] base;

    assign base = restart ? 22'sd0 : window_sum[c];
    assign sum[c] = base + 22'($signed(set_data[16*c +: 16]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_sum[c] <= '0;
      end else if (set_valid) begin
        if (window_last) begin
          window_sum[c] <= '0;
        end else begin
          window_sum[c] <= sum[c];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        decimated_data[20*c +: 20] <= '0;
      end else if (set_valid && window_last) begin
        decimated_data[20*c +: 20] <= 20'(sum[c] >>> 2);
      end
    end
  end

  // RESIDUAL CURRENT
  logic signed [21:0] residual_sum;

  assign residual_sum = (sum[3] >>> 2) + (sum[4] >>> 2) + (sum[5] >>> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else if (set_valid && window_last) begin
      residual <= residual_sum;
    end
  end

  // STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimated_valid <= 1'b0;
      window_restart <= 1'b0;
    end else begin
      decimated_valid <= set_valid & window_last;
      window_restart <= set_valid & restart;
    end
  end

endmodule
