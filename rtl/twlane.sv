// Traveling-wave lane of one channel, hardened once and placed six times.
module twlane #(
  parameter int DS_TAPS = minke_pkg::DS_TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         mode_select,          // tied: 0 alpha, 1 beta, 2 ground
  input  logic               set_valid,            // cycle 3
  input  logic [15:0]        smp_data,
  input  logic [29:0]        time_ns,
  output logic signed [20:0] ds_out,               // cycle 6
  input  logic signed [20:0] ds_a,
  input  logic signed [20:0] ds_b,
  input  logic signed [20:0] ds_c,
  output logic               pol_pickup,           // cycle 9
  output logic               pol_sign,             // cycle 9
  input  logic               pol_partner_pickup,
  input  logic               pol_partner_sign,
  input  logic               reg_valid,
  input  logic               reg_write,
  input  logic               reg_select,
  input  logic [1:0]         reg_address,
  input  logic [15:0]        reg_write_data,
  output logic               reg_ack,
  output logic [15:0]        reg_read_data,
  output logic               arr_valid,            // cycle 11
  output logic               arr_forward,          // cycle 11
  output logic               arr_stamp_ready,
  input  logic               scan_in,
  input  logic               scan_en,
  input  logic               test_mode,
  output logic               scan_out
);

  logic [11:4] set_cycle;                          // set_cycle[k] is high in cycle k of a set
  logic signed [15:0] sample_input;
  logic [29:0] set_time;
  logic shift_clk;
  logic [22:0] magnitude;
  logic [15:0] threshold;
  logic [31:0] stamp;
  logic stamp_valid;
  logic stamp_clear;

  // INPUT REGISTERS
  // Sample and time are held for the whole set. The delay line then reads a steady sample at its
  // gated edge, whatever order a simulator gives the two clocks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_cycle <= '0;
      sample_input <= '0;
      set_time <= '0;
    end else begin
      set_cycle <= {set_cycle[10:4], set_valid};
      if (set_valid) begin
        sample_input <= smp_data;
        set_time <= time_ns;
      end
    end
  end

  // DELAY LINE CLOCK
  clk_gate u_shift_gate (
    .clk(clk),
    .enable(set_cycle[4]),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  // FILTER
  twlane_filter #(
    .DS_TAPS(DS_TAPS)
  ) u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .shift_clk(shift_clk),
    .sample(sample_input),
    .filtered(ds_out)
  );

  // MODE AND PICKUP
  twlane_mode u_mode (
    .clk(clk),
    .rst_n(rst_n),
    .mode_select(mode_select),
    .ds_a(ds_a),
    .ds_b(ds_b),
    .ds_c(ds_c),
    .threshold(threshold),
    .pickup_load(set_cycle[8]),
    .pickup(pol_pickup),
    .sign(pol_sign),
    .magnitude(magnitude)
  );

  // ARRIVAL
  twlane_detect u_detect (
    .clk(clk),
    .rst_n(rst_n),
    .decide(set_cycle[10]),
    .pickup(pol_pickup),
    .sign(pol_sign),
    .partner_pickup(pol_partner_pickup),
    .partner_sign(pol_partner_sign),
    .arrival(arr_valid),
    .forward(arr_forward)
  );

  // STAMP
  twlane_stamp u_stamp (
    .clk(clk),
    .rst_n(rst_n),
    .step(set_cycle[11]),
    .arrival(arr_valid),
    .magnitude(magnitude),
    .set_time(set_time),
    .stamp_clear(stamp_clear),
    .stamp(stamp),
    .stamp_valid(stamp_valid),
    .stamp_ready(arr_stamp_ready)
  );

  // REGISTERS
  twlane_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_select(reg_select),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ack(reg_ack),
    .reg_read_data(reg_read_data),
    .arrival(arr_valid),
    .forward(arr_forward),
    .pickup(pol_pickup),
    .stamp(stamp),
    .stamp_valid(stamp_valid),
    .threshold(threshold),
    .stamp_clear(stamp_clear)
  );

  // SCAN
  // The flow stitches the chain segment, and the port stays constant outside test mode.
  assign scan_out = scan_in & test_mode;

endmodule
