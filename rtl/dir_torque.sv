// Directional element with the integrated torque of each loop under disturbance and overcurrent supervision.
module dir_torque (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               delta_valid,        // cycles 7 to 12, loop l at 7 + l
  input  logic signed [20:0] delta_v,
  input  logic signed [20:0] delta_i,
  input  logic signed [19:0] replica,
  input  logic               pick,               // loop l at 9 + l
  input  logic               sample_masked,
  input  logic [15:0]        sup_dist,
  input  logic [15:0]        sup_oc,
  input  logic [15:0]        dir_pickup,
  output logic               loop_valid,         // cycle 15
  output logic [5:0]         loop_trip,
  output logic [5:0]         loop_forward,
  output logic               loop_open
);

  localparam int LOOPS = 6;
  localparam logic signed [32:0] WIDE_MAX = 33'sh0_7FFF_FFFF;
  localparam logic signed [32:0] WIDE_MIN = -33'sh0_8000_0000;

  // PARTIAL PRODUCTS AND SUPERVISION (cycle 8 + l)
  // The torque product is formed as two halves of delta_i, added in the next
  // cycle, to keep each cycle well inside the period.
  logic               product_valid;
  logic signed [32:0] product_low;
  logic signed [30:0] product_high;
  logic [20:0]        delta_i_magnitude;
  logic [19:0]        replica_magnitude;
  logic               disturbance;
  logic               overcurrent;

  assign delta_i_magnitude = delta_i[20] ? 21'(-delta_i) : 21'(delta_i);
  assign replica_magnitude = replica[19] ? 20'(-replica) : 20'(replica);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_low <= '0;
      product_high <= '0;
      disturbance <= 1'b0;
      overcurrent <= 1'b0;
    end else begin
      product_valid <= delta_valid;
      if (delta_valid) begin
        product_low <= delta_v * $signed({1'b0, delta_i[10:0]});
        product_high <= delta_v * $signed(delta_i[20:11]);
        disturbance <= delta_i_magnitude > {1'b0, sup_dist, 4'b0000};
        overcurrent <= replica_magnitude > {sup_oc, 4'b0000};
      end
    end
  end

  // TORQUE (cycle 9 + l)
  logic signed [41:0] product;
  logic signed [41:0] product_negated;
  logic               torque_valid;
  logic signed [25:0] torque;
  logic               supervised;

  assign product = (42'(product_high) <<< 11) + 42'(product_low);
  assign product_negated = -product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      torque_valid <= 1'b0;
      torque <= '0;
      supervised <= 1'b0;
    end else begin
      torque_valid <= product_valid;
      if (product_valid) begin
        torque <= product_negated[41:16];
        supervised <= disturbance & overcurrent;
      end
    end
  end

  // TORQUE STEP (cycle 10 + l)
  // Integrator add, pickup compare and supervision decision share one cycle,
  // because the decision clears the integral that the next step of the loop
  // adds to. The integrators rotate once per step, so the head is the loop
  // in the step.
  logic signed [31:0] integral [LOOPS];
  logic signed [32:0] sum_wide;
  logic signed [31:0] sum;
  logic               above_pickup;
  logic               forward;
  logic               decision;

  assign sum_wide = 33'(integral[0]) + 33'(torque);
  assign sum = (sum_wide > WIDE_MAX) ? WIDE_MAX[31:0]
             : (sum_wide < WIDE_MIN) ? WIDE_MIN[31:0]
             : sum_wide[31:0];
  assign above_pickup = sum > $signed({8'h00, dir_pickup, 8'h00});
  assign forward = supervised & above_pickup;
  assign decision = forward & ~sample_masked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LOOPS; l++) begin
        integral[l] <= '0;
      end
    end else if (torque_valid) begin
      for (int l = 0; l < LOOPS - 1; l++) begin
        integral[l] <= integral[l+1];
      end
      integral[LOOPS-1] <= (supervised & ~sample_masked) ? sum : 32'sd0;
    end
  end

  // DECISIONS OF THE SAMPLE (cycle 15)
  logic [2:0] step_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
      loop_valid <= 1'b0;
      loop_trip <= '0;
      loop_forward <= '0;
      loop_open <= 1'b0;
    end else begin
      loop_valid <= torque_valid & (step_count == 3'(LOOPS - 1));
      if (torque_valid) begin
        step_count <= (step_count == 3'(LOOPS - 1)) ? 3'd0 : step_count + 3'd1;
        loop_trip <= {decision & pick, loop_trip[LOOPS-1:1]};
        loop_forward <= {decision, loop_forward[LOOPS-1:1]};
        loop_open <= ~sample_masked;
      end
    end
  end

endmodule
