// Register slave of one lane.
module twlane_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic        reg_select,
  input  logic [1:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic        reg_ack,
  output logic [15:0] reg_read_data,
  input  logic        arrival,          // cycle 11
  input  logic        forward,          // cycle 11
  input  logic        pickup,           // latest set
  input  logic [31:0] stamp,
  input  logic        stamp_valid,
  output logic [15:0] threshold,
  output logic        stamp_clear
);

  localparam logic [1:0] ADDR_THRESHOLD = 2'd0;
  localparam logic [1:0] ADDR_STATUS = 2'd1;
  localparam logic [1:0] ADDR_STAMP_LO = 2'd2;
  localparam logic [1:0] ADDR_STAMP_HI = 2'd3;

  logic request_valid;
  logic request_write;
  logic request_select;
  logic [1:0] request_address;
  logic [15:0] request_data;
  logic hit;
  logic [7:0] arrival_count;
  logic forward_latest;
  logic [15:0] read_value;

  // REQUEST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_select <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_valid <= reg_valid;
      request_write <= reg_write;
      request_select <= reg_select;
      request_address <= reg_address;
      request_data <= reg_write_data;
    end
  end

  assign hit = request_valid & request_select;
  assign stamp_clear = hit & ~request_write & (request_address == ADDR_STAMP_HI);

  // THRESHOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'hFFFF;
    end else if (hit & request_write & (request_address == ADDR_THRESHOLD)) begin
      threshold <= request_data;
    end
  end

  // ARRIVAL STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_count <= '0;
      forward_latest <= 1'b0;
    end else if (arrival) begin
      arrival_count <= arrival_count + 8'd1;
      forward_latest <= forward;
    end
  end

  // RESPONSE
  always_comb begin
    case (request_address)
      ADDR_THRESHOLD: read_value = threshold;
      ADDR_STATUS: read_value = {arrival_count, 5'b00000, pickup, forward_latest, stamp_valid};
      ADDR_STAMP_LO: read_value = stamp[15:0];
      default: read_value = stamp[31:16];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= hit;
      reg_read_data <= (hit & ~request_write) ? read_value : 16'h0000;
    end
  end

endmodule
