// Deltas against one power cycle earlier and the incremental distance element of each loop.
module iq_distance (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               quantity_valid,     // cycles 6 to 11, loop l at 6 + l
  input  logic signed [19:0] quantity_v,
  input  logic signed [19:0] quantity_r,
  input  logic signed [19:0] history_v,
  input  logic signed [19:0] history_r,
  input  logic [15:0]        dist_kd,
  input  logic [15:0]        dist_min,
  output logic               delta_valid,        // loop l at 7 + l
  output logic signed [20:0] delta_v,
  output logic signed [20:0] delta_i,
  output logic signed [19:0] replica,            // r of the loop, with the deltas
  output logic               pick                // loop l at 9 + l
);

  // DELTAS (cycle 7 + l)
  logic [19:0] history_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      delta_v <= '0;
      delta_i <= '0;
      replica <= '0;
      history_magnitude <= '0;
    end else begin
      delta_valid <= quantity_valid;
      if (quantity_valid) begin
        delta_v <= quantity_v - history_v;
        delta_i <= quantity_r - history_r;
        replica <= quantity_r;
        history_magnitude <= magnitude_20(history_v);
      end
    end
  end

  // OPERATING QUANTITY AND RESTRAINT PRODUCT (cycle 8 + l)
  logic signed [21:0] operating;
  logic               product_valid;
  logic [21:0]        operating_magnitude;
  logic [20:0]        restraint_product;  // DIST_KD * |v| >> 15
  logic [35:0]        product;

  assign operating = delta_v - delta_i;
  assign product = dist_kd * history_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      operating_magnitude <= '0;
      restraint_product <= '0;
    end else begin
      product_valid <= delta_valid;
      if (delta_valid) begin
        operating_magnitude <= operating[21] ? 22'(-operating) : 22'(operating);
        restraint_product <= product[35:15];
      end
    end
  end

  // PICK (cycle 9 + l)
  logic [21:0] restraint;

  assign restraint = 22'(restraint_product) + {2'b00, dist_min, 4'b0000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick <= 1'b0;
    end else if (product_valid) begin
      pick <= operating_magnitude > restraint;
    end
  end

  function automatic logic [19:0] magnitude_20(input logic signed [19:0] value);
    return value[19] ? 20'(-value) : 20'(value);
  endfunction

endmodule
