// Modal mixing of the group's filtered values and the pickup compare.
module twlane_mode (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         mode_select,   // 0 alpha, 1 beta, 2 ground
  input  logic signed [20:0] ds_a,
  input  logic signed [20:0] ds_b,
  input  logic signed [20:0] ds_c,
  input  logic [15:0]        threshold,
  input  logic               pickup_load,   // cycle 8 of a set
  output logic               pickup,        // cycle 9
  output logic               sign,          // cycle 9
  output logic [22:0]        magnitude      // cycle 9
);

  logic signed [20:0] phase_a;
  logic signed [20:0] phase_b;
  logic signed [20:0] phase_c;
  logic [22:0] term_a;
  logic [22:0] term_b;
  logic [22:0] term_c;
  logic invert_b;
  logic invert_c;
  logic signed [22:0] mode_value;
  logic [22:0] magnitude_next;

  // GROUP INPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_a <= '0;
      phase_b <= '0;
      phase_c <= '0;
    end else begin
      phase_a <= ds_a;
      phase_b <= ds_b;
      phase_c <= ds_c;
    end
  end

  // MODE
  // One three-input adder serves every mode. A subtracted term is inverted here and its carry
  // is added below.
  always_comb begin
    case (mode_select)
      2'd0: begin
        term_a = {phase_a[20], phase_a, 1'b0};
        invert_b = 1'b1;
        invert_c = 1'b1;
      end
      2'd1: begin
        term_a = '0;
        invert_b = 1'b0;
        invert_c = 1'b1;
      end
      default: begin
        term_a = {{2{phase_a[20]}}, phase_a};
        invert_b = 1'b0;
        invert_c = 1'b0;
      end
    endcase

    term_b = {{2{phase_b[20]}}, phase_b} ^ {23{invert_b}};
    term_c = {{2{phase_c[20]}}, phase_c} ^ {23{invert_c}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_value <= '0;
    end else begin
      mode_value <= term_a + term_b + term_c + 23'(invert_b) + 23'(invert_c);
    end
  end

  // PICKUP AND SIGN
  assign magnitude_next = mode_value[22] ? 23'(-mode_value) : 23'(mode_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pickup <= 1'b0;
      sign <= 1'b0;
      magnitude <= '0;
    end else begin
      if (pickup_load) begin
        pickup <= magnitude_next > {1'b0, threshold, 6'b0};
      end
      sign <= mode_value[22];
      magnitude <= magnitude_next;
    end
  end

endmodule
