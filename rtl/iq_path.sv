// Incremental-quantity path with its decimator, loops, history, distance and directional elements.
module iq_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        set_valid,          // cycle 2
  input  logic        set_restart,
  input  logic [95:0] set_data,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic        reg_ack,
  output logic [15:0] reg_read_data,
  output logic        loop_valid,         // cycle 15 of a decimating set
  output logic [5:0]  loop_trip,
  output logic        loop_open,
  output logic        loop_open_state
);

  // SETTINGS
  logic [15:0] loop_r;
  logic [15:0] loop_l;
  logic [15:0] loop_k0;
  logic [15:0] dist_kd;
  logic [15:0] dist_min;
  logic [15:0] sup_dist;
  logic [15:0] sup_oc;
  logic [15:0] dir_pickup;
  logic        break_pending;
  logic [5:0]  loop_forward;
  logic [15:0] sample_count;
  logic        sample_masked;

  iq_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ack(reg_ack),
    .reg_read_data(reg_read_data),
    .set_valid(set_valid),
    .loop_valid(loop_valid),
    .loop_trip(loop_trip),
    .loop_forward(loop_forward),
    .loop_open(loop_open),
    .sample_count(sample_count),
    .loop_r(loop_r),
    .loop_l(loop_l),
    .loop_k0(loop_k0),
    .dist_kd(dist_kd),
    .dist_min(dist_min),
    .sup_dist(sup_dist),
    .sup_oc(sup_oc),
    .dir_pickup(dir_pickup),
    .break_pending(break_pending),
    .loop_open_state(loop_open_state)
  );

  // DECIMATOR
  logic         decimating;
  logic [21:0]  residual;
  logic         decimated_valid;
  logic         window_restart;
  logic [119:0] decimated_data;

  iq_decim u_decim (
    .clk(clk),
    .rst_n(rst_n),
    .set_valid(set_valid),
    .set_restart(set_restart),
    .set_data(set_data),
    .break_pending(break_pending),
    .decimating(decimating),
    .residual(residual),
    .decimated_valid(decimated_valid),
    .window_restart(window_restart),
    .decimated_data(decimated_data)
  );

  // LOOP QUANTITIES
  logic               quantity_valid;
  logic signed [19:0] quantity_v;
  logic signed [19:0] quantity_r;

  iq_loops u_loops (
    .clk(clk),
    .rst_n(rst_n),
    .set_valid(set_valid),
    .decimating(decimating),
    .residual(residual),
    .window_restart(window_restart),
    .decimated_valid(decimated_valid),
    .decimated_data(decimated_data),
    .loop_r(loop_r),
    .loop_l(loop_l),
    .loop_k0(loop_k0),
    .quantity_valid(quantity_valid),
    .quantity_v(quantity_v),
    .quantity_r(quantity_r)
  );

  // HISTORY
  logic signed [19:0] history_v;
  logic signed [19:0] history_r;

  iq_history u_history (
    .clk(clk),
    .rst_n(rst_n),
    .set_valid(set_valid),
    .window_restart(window_restart),
    .decimated_valid(decimated_valid),
    .quantity_v(quantity_v),
    .quantity_r(quantity_r),
    .history_v(history_v),
    .history_r(history_r),
    .sample_count(sample_count),
    .sample_masked(sample_masked)
  );

  // DISTANCE ELEMENT
  logic               delta_valid;
  logic signed [20:0] delta_v;
  logic signed [20:0] delta_i;
  logic signed [19:0] replica;
  logic               pick;

  iq_distance u_distance (
    .clk(clk),
    .rst_n(rst_n),
    .quantity_valid(quantity_valid),
    .quantity_v(quantity_v),
    .quantity_r(quantity_r),
    .history_v(history_v),
    .history_r(history_r),
    .dist_kd(dist_kd),
    .dist_min(dist_min),
    .delta_valid(delta_valid),
    .delta_v(delta_v),
    .delta_i(delta_i),
    .replica(replica),
    .pick(pick)
  );

  // DIRECTIONAL ELEMENT
  dir_torque u_torque (
    .clk(clk),
    .rst_n(rst_n),
    .delta_valid(delta_valid),
    .delta_v(delta_v),
    .delta_i(delta_i),
    .replica(replica),
    .pick(pick),
    .sample_masked(sample_masked),
    .sup_dist(sup_dist),
    .sup_oc(sup_oc),
    .dir_pickup(dir_pickup),
    .loop_valid(loop_valid),
    .loop_trip(loop_trip),
    .loop_forward(loop_forward),
    .loop_open(loop_open)
  );

endmodule
