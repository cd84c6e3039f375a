// Trip outputs at a fixed latency, with the start-up masks applied at fixed stages.
module trip_out #(
  parameter int SET_CYCLE = 2     // cycle of set_valid at this unit, 1 to 12
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       set_valid,
  input  logic       set_tw_open,
  input  logic [5:0] arr_valid,
  input  logic [5:0] arr_forward,
  input  logic       loop_valid,
  input  logic [5:0] loop_trip,
  input  logic       loop_open,
  output logic [6:0] trip
);

  localparam int SET_DELAY = 15 - SET_CYCLE;

  // SET STROBE TO CYCLE 15
  logic [SET_DELAY-1:0] set_delay;
  logic                 tw_open;    // open state of the set in flight

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_delay <= '0;
      tw_open <= 1'b0;
    end else begin
      set_delay <= {set_delay[SET_DELAY-2:0], set_valid};
      if (set_valid) begin
        tw_open <= set_tw_open;
      end
    end
  end

  // TRAVELING-WAVE PATH
  logic [5:0] arrival;            // cycle 13
  logic [5:0] forward;            // cycle 13
  logic       tw_masked;          // cycle 14
  logic       tw_aligned;         // cycle 15

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= '0;
      forward <= '0;
      tw_masked <= 1'b0;
      tw_aligned <= 1'b0;
    end else begin
      arrival <= arr_valid;
      forward <= arr_forward;
      tw_masked <= tw_open & (|(arrival & forward));
      tw_aligned <= tw_masked;
    end
  end

  // TRIP REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trip <= '0;
    end else begin
      if (set_delay[SET_DELAY-1]) begin
        trip[6] <= tw_aligned;
      end
      if (loop_valid) begin
        trip[5:0] <= loop_trip & {6{loop_open}};
      end
    end
  end

endmodule
