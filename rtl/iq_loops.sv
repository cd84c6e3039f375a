// Loop voltages and replica currents of the six fault loops, one loop per cycle.
module iq_loops (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                set_valid,          // cycle 2
  input  logic                window_restart,     // cycle 3
  input  logic                decimated_valid,    // cycle 3
  input  logic [119:0]        decimated_data,
  input  logic [21:0]         residual,
  input  logic [15:0]         loop_r,
  input  logic [15:0]         loop_l,
  input  logic [15:0]         loop_k0,
  output logic                quantity_valid,     // cycles 6 to 11, loop l at 6 + l
  output logic signed [19:0]  quantity_v,
  output logic signed [19:0]  quantity_r
);

  localparam int LOOPS = 6;

  // COEFFICIENTS OF THE SAMPLE IN FLIGHT
  // Taken with every set, so a coefficient write never reaches a sample
  // halfway through the loops.
  logic [15:0] coefficient_k0;
  logic [16:0] coefficient_sum;       // R + L
  logic [15:0] coefficient_l;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_k0 <= '0;
      coefficient_sum <= '0;
      coefficient_l <= '0;
    end else if (set_valid) begin
      coefficient_k0 <= loop_k0;
      coefficient_sum <= {1'b0, loop_r} + {1'b0, loop_l};
      coefficient_l <= loop_l;
    end
  end

  // LOOP SEQUENCE
  // select[l] is high in cycle 3 + l, when loop l is formed.
  logic [LOOPS-2:0] select_delay;
  logic [LOOPS-1:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_delay <= '0;
    end else begin
      select_delay <= {select_delay[LOOPS-3:0], decimated_valid};
    end
  end

  assign select = {select_delay, decimated_valid};

  // LOOP OPERANDS
  // AG, BG, CG take the phase quantity and K0 times the residual current;
  // AB, BC, CA take the difference of two phases.
  logic signed [19:0] voltage_a;
  logic signed [19:0] voltage_b;
  logic signed [19:0] voltage_c;
  logic signed [19:0] current_a;
  logic signed [19:0] current_b;
  logic signed [19:0] current_c;
  logic               ground;
  logic signed [19:0] voltage_first;
  logic signed [19:0] voltage_second;
  logic signed [19:0] current_first;
  logic signed [19:0] current_second;
  logic [15:0]        k0_selected;

  assign voltage_a = decimated_data[19:0];
  assign voltage_b = decimated_data[39:20];
  assign voltage_c = decimated_data[59:40];
  assign current_a = decimated_data[79:60];
  assign current_b = decimated_data[99:80];
  assign current_c = decimated_data[119:100];

  assign ground = select[0] | select[1] | select[2];

  assign voltage_first = ({20{select[0] | select[3]}} & voltage_a)
                       | ({20{select[1] | select[4]}} & voltage_b)
                       | ({20{select[2] | select[5]}} & voltage_c);
  assign voltage_second = ({20{select[3]}} & voltage_b)
                        | ({20{select[4]}} & voltage_c)
                        | ({20{select[5]}} & voltage_a);
  assign current_first = ({20{select[0] | select[3]}} & current_a)
                       | ({20{select[1] | select[4]}} & current_b)
                       | ({20{select[2] | select[5]}} & current_c);
  assign current_second = ({20{select[3]}} & current_b)
                        | ({20{select[4]}} & current_c)
                        | ({20{select[5]}} & current_a);
  assign k0_selected = ground ? coefficient_k0 : 16'd0;

  // LOOP CURRENT AND VOLTAGE (cycle 4 + l)
  // The phase currents are added at 2^15 inside the K0 product, so one
  // shift gives (K0 * i0 >>> 15) + first - second exactly.
  logic signed [39:0] current_scaled;
  logic signed [20:0] voltage_difference;
  logic               entry_valid;
  logic signed [23:0] entry_current;
  logic signed [19:0] entry_voltage;

  assign current_scaled = $signed({1'b0, k0_selected}) * $signed(residual)
                        + (40'(current_first) <<< 15)
                        - (40'(current_second) <<< 15);
  assign voltage_difference = voltage_first - voltage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_current <= '0;
      entry_voltage <= '0;
    end else begin
      entry_valid <= |select;
      if (|select) begin
        entry_current <= current_scaled[38:15];
        entry_voltage <= saturate_20(27'(voltage_difference));
      end
    end
  end

  // PREVIOUS LOOP CURRENTS
  // Rotated once per loop, so the head always holds the loop being formed.
  logic signed [23:0] previous [LOOPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LOOPS; l++) begin
        previous[l] <= '0;
      end
    end else if (window_restart) begin
      for (int l = 0; l < LOOPS; l++) begin
        previous[l] <= '0;
      end
    end else if (entry_valid) begin
      for (int l = 0; l < LOOPS - 1; l++) begin
        previous[l] <= previous[l+1];
      end
      previous[LOOPS-1] <= entry_current;
    end
  end

  // REPLICA PRODUCTS (cycle 5 + l)
  // R * i + L * (i - i_prev) is formed as (R + L) * i - L * i_prev, so the
  // two multipliers start from registers.
  logic signed [41:0] replica_sum;
  logic               product_valid;
  logic signed [26:0] product_sum;        // replica_sum >>> 15
  logic signed [19:0] product_voltage;

  assign replica_sum = $signed({1'b0, coefficient_sum}) * entry_current
                     - $signed({1'b0, coefficient_l}) * previous[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_sum <= '0;
      product_voltage <= '0;
    end else begin
      product_valid <= entry_valid;
      if (entry_valid) begin
        product_sum <= replica_sum[41:15];
        product_voltage <= entry_voltage;
      end
    end
  end

  // LOOP QUANTITIES (cycle 6 + l)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quantity_valid <= 1'b0;
      quantity_v <= '0;
      quantity_r <= '0;
    end else begin
      quantity_valid <= product_valid;
      if (product_valid) begin
        quantity_v <= product_voltage;
        quantity_r <= saturate_20(product_sum);
      end
    end
  end

  function automatic logic signed [19:0] saturate_20(input logic signed [26:0] value);
    if (value > 27'sd524287) begin
      return 20'sd524287;
    end else if (value < -27'sd524288) begin
      return -20'sd524288;
    end else begin
      return value[19:0];
    end
  endfunction

endmodule
