// Arrival and forward decision against the partner lane.
module twlane_detect (
  input  logic clk,
  input  logic rst_n,
  input  logic decide,           // cycle 10 of a set
  input  logic pickup,           // own, cycle 9
  input  logic sign,             // own, cycle 9
  input  logic partner_pickup,
  input  logic partner_sign,
  output logic arrival,          // cycle 11
  output logic forward           // cycle 11
);

  logic partner_pickup_input;
  logic partner_sign_input;
  logic pickup_previous;         // pickup of the previous set
  logic arrival_next;

  // PARTNER INPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partner_pickup_input <= 1'b0;
      partner_sign_input <= 1'b0;
    end else begin
      partner_pickup_input <= partner_pickup;
      partner_sign_input <= partner_sign;
    end
  end

  // DECISION
  assign arrival_next = decide & pickup & ~pickup_previous & partner_pickup_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= 1'b0;
      forward <= 1'b0;
      pickup_previous <= 1'b0;
    end else begin
      arrival <= arrival_next;
      forward <= arrival_next & (sign != partner_sign_input);
      if (decide) begin
        pickup_previous <= pickup;
      end
    end
  end

endmodule
