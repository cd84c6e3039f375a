// Loop voltages and replica currents of the six fault loops, one loop per cycle.
module iq_loops (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                set_valid,          // cycle 2
  input  logic                decimating,         // cycle 2
  input  logic [21:0]         residual,           // cycle 2, with decimating
  input  logic                window_restart,     // cycle 3
  input  logic                decimated_valid,    // cycle 3
  input  logic [119:0]        decimated_data,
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
  // halfway through the loops. The multiplier operand holds K0 in cycle 3 and
  // R + L in cycles 4 to 9.
  logic [16:0] coefficient_sum;       // R + L
  logic [15:0] coefficient_l;
  logic [16:0] multiplier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_sum <= '0;
      coefficient_l <= '0;
      multiplier <= '0;
    end else if (set_valid) begin
      coefficient_sum <= {1'b0, loop_r} + {1'b0, loop_l};
      coefficient_l <= loop_l;
      multiplier <= {1'b0, loop_k0};
    end else if (decimated_valid) begin
      multiplier <= coefficient_sum;
    end
  end

  // LOOP SEQUENCE
  // select[l] is high in cycle 3 + l, when loop l is formed.
  logic [LOOPS-1:0] select_delay;
  logic [LOOPS-1:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_delay <= '0;
    end else begin
      select_delay <= {select_delay[LOOPS-2:0], decimated_valid};
    end
  end

  assign select = {select_delay[LOOPS-2:0], decimated_valid};

  // DECIMATED CHANNELS
  logic signed [19:0] voltage_a;
  logic signed [19:0] voltage_b;
  logic signed [19:0] voltage_c;
  logic signed [19:0] current_a;
  logic signed [19:0] current_b;
  logic signed [19:0] current_c;

  assign voltage_a = decimated_data[19:0];
  assign voltage_b = decimated_data[39:20];
  assign voltage_c = decimated_data[59:40];
  assign current_a = decimated_data[79:60];
  assign current_b = decimated_data[99:80];
  assign current_c = decimated_data[119:100];

  // PRODUCT
  // One multiplier with an added term serves the whole sequence. In cycle 3 it
  // forms K0 * i0 + Ia * 2^15, whose shift is the AG loop current exactly. In
  // cycles 4 to 9 it forms (R + L) * i - L * i_prev for the loop entered the
  // cycle before, with -L * i_prev taken from the previous-product ring. Both
  // factors come straight from registers.
  logic signed [23:0] entry_current;          // i0 in cycle 3, then the loop current of cycle 4 + l
  logic signed [39:0] previous [LOOPS];       // -L * i_prev of each loop, head first
  logic               first_product;          // cycle 3
  logic signed [39:0] addend;
  logic signed [41:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_product <= 1'b0;
    end else begin
      first_product <= decimating;
    end
  end

  assign addend = first_product ? (40'(current_a) <<< 15) : previous[0];
  assign product = $signed({1'b0, multiplier}) * entry_current + 42'(addend);

  // LOOP CURRENT AND VOLTAGE (cycle 4 + l)
  // BG and CG reuse the K0 term of the loop before: i_BG = i_AG - Ia + Ib and
  // i_CG = i_BG - Ib + Ic. AB, BC and CA are phase differences.
  logic signed [19:0] voltage_first;
  logic signed [19:0] voltage_second;
  logic signed [19:0] current_plus;
  logic signed [19:0] current_minus;
  logic signed [23:0] current_base;
  logic signed [23:0] current_next;
  logic signed [20:0] voltage_difference;
  logic               entry_valid;
  logic signed [19:0] entry_voltage;

  assign voltage_first = ({20{select[0] | select[3]}} & voltage_a)
                       | ({20{select[1] | select[4]}} & voltage_b)
                       | ({20{select[2] | select[5]}} & voltage_c);
  assign voltage_second = ({20{select[3]}} & voltage_b)
                        | ({20{select[4]}} & voltage_c)
                        | ({20{select[5]}} & voltage_a);
  assign current_plus = ({20{select[3]}} & current_a)
                      | ({20{select[1] | select[4]}} & current_b)
                      | ({20{select[2] | select[5]}} & current_c);
  assign current_minus = ({20{select[1] | select[5]}} & current_a)
                       | ({20{select[2] | select[3]}} & current_b)
                       | ({20{select[4]}} & current_c);
  assign current_base = (select[1] | select[2]) ? entry_current : 24'sd0;
  assign current_next = current_base + 24'(current_plus) - 24'(current_minus);
  assign voltage_difference = voltage_first - voltage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_current <= '0;
      entry_voltage <= '0;
    end else begin
      entry_valid <= |select;
      if (decimating) begin
        entry_current <= 24'(signed'(residual));
      end else if (select[0]) begin
        entry_current <= product[38:15];
      end else if (|select) begin
        entry_current <= current_next;
      end
      if (|select) begin
        entry_voltage <= saturate_20(27'(voltage_difference));
      end
    end
  end

  // REPLICA PRODUCT (cycle 5 + l)
  logic               product_valid;
  logic signed [26:0] product_sum;        // product >>> 15
  logic signed [19:0] product_voltage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_sum <= '0;
      product_voltage <= '0;
    end else begin
      product_valid <= entry_valid;
      if (entry_valid) begin
        product_sum <= product[41:15];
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

  // PREVIOUS-PRODUCT RING
  // While the loops pass, the ring rotates once per loop and takes each new
  // loop current. Afterwards a shift-and-subtract multiplier turns every entry
  // into -L * i, one bit of L per cycle, about 100 cycles in all, long before
  // the next decimated sample. A loop break clears the ring, which is the
  // product of cleared currents.
  logic               converting;
  logic [2:0]         convert_loop;
  logic [4:0]         convert_bit;
  logic signed [25:0] convert_high;
  logic [15:0]        convert_low;        // bits of L not yet used, then product bits
  logic signed [25:0] convert_difference;
  logic signed [23:0] convert_current;

  assign convert_current = previous[0][23:0];
  assign convert_difference = convert_high - (convert_low[0] ? 26'(convert_current) : 26'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LOOPS; l++) begin
        previous[l] <= '0;
      end
      converting <= 1'b0;
      convert_loop <= '0;
      convert_bit <= '0;
      convert_high <= '0;
      convert_low <= '0;
    end else if (window_restart) begin
      for (int l = 0; l < LOOPS; l++) begin
        previous[l] <= '0;
      end
      converting <= 1'b0;
    end else if (entry_valid) begin
      for (int l = 0; l < LOOPS - 1; l++) begin
        previous[l] <= previous[l+1];
      end
      previous[LOOPS-1] <= 40'(entry_current);
      converting <= select_delay[LOOPS-1];
      convert_loop <= '0;
      convert_bit <= '0;
      convert_high <= '0;
      convert_low <= coefficient_l;
    end else if (converting) begin
      if (convert_bit == 5'd16) begin
        for (int l = 0; l < LOOPS - 1; l++) begin
          previous[l] <= previous[l+1];
        end
        previous[LOOPS-1] <= {convert_high[23:0], convert_low};
        converting <= (convert_loop != 3'(LOOPS - 1));
        convert_loop <= convert_loop + 3'd1;
        convert_bit <= '0;
        convert_high <= '0;
        convert_low <= coefficient_l;
      end else begin
        convert_high <= convert_difference >>> 1;
        convert_low <= {convert_difference[0], convert_low[15:1]};
        convert_bit <= convert_bit + 5'd1;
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
