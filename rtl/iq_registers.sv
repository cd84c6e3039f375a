// Settings and status registers of the incremental-quantity path.
module iq_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic        reg_ack,
  output logic [15:0] reg_read_data,
  input  logic        set_valid,          // cycle 2
  input  logic        loop_valid,         // cycle 15
  input  logic [5:0]  loop_trip,
  input  logic [5:0]  loop_forward,
  input  logic        loop_open,
  input  logic [15:0] sample_count,
  output logic [15:0] loop_r,
  output logic [15:0] loop_l,
  output logic [15:0] loop_k0,
  output logic [15:0] dist_kd,
  output logic [15:0] dist_min,
  output logic [15:0] sup_dist,
  output logic [15:0] sup_oc,
  output logic [15:0] dir_pickup,
  output logic        break_pending,
  output logic        loop_open_state
);

  import minke_pkg::*;

  localparam logic [15:0] FIRST_OPEN_SAMPLE = 16'd402;

  // ADDRESS DECODE
  logic select_loop_r;
  logic select_loop_l;
  logic select_loop_k0;
  logic select_dist_kd;
  logic select_dist_min;
  logic select_sup_dist;
  logic select_sup_oc;
  logic select_dir_pickup;
  logic select_loop_status;
  logic select_hist_count;
  logic select_any;
  logic write_loop_r;
  logic write_loop_l;
  logic write_loop_k0;
  logic coefficient_change;

  assign select_loop_r = (reg_address == ADDR_LOOP_R);
  assign select_loop_l = (reg_address == ADDR_LOOP_L);
  assign select_loop_k0 = (reg_address == ADDR_LOOP_K0);
  assign select_dist_kd = (reg_address == ADDR_DIST_KD);
  assign select_dist_min = (reg_address == ADDR_DIST_MIN);
  assign select_sup_dist = (reg_address == ADDR_SUP_DIST);
  assign select_sup_oc = (reg_address == ADDR_SUP_OC);
  assign select_dir_pickup = (reg_address == ADDR_DIR_PICKUP);
  assign select_loop_status = (reg_address == ADDR_LOOP_STATUS);
  assign select_hist_count = (reg_address == ADDR_HIST_COUNT);
  assign select_any = select_loop_r | select_loop_l | select_loop_k0 | select_dist_kd | select_dist_min
                    | select_sup_dist | select_sup_oc | select_dir_pickup | select_loop_status
                    | select_hist_count;

  assign write_loop_r = reg_valid & reg_write & select_loop_r;
  assign write_loop_l = reg_valid & reg_write & select_loop_l;
  assign write_loop_k0 = reg_valid & reg_write & select_loop_k0;

  assign coefficient_change = (write_loop_r & (reg_write_data != loop_r))
                            | (write_loop_l & (reg_write_data != loop_l))
                            | (write_loop_k0 & (reg_write_data != loop_k0));

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_r <= '0;
      loop_l <= '0;
      loop_k0 <= '0;
      dist_kd <= '0;
      dist_min <= '1;
      sup_dist <= '1;
      sup_oc <= '1;
      dir_pickup <= '1;
    end else if (reg_valid && reg_write) begin
      if (select_loop_r) begin
        loop_r <= reg_write_data;
      end
      if (select_loop_l) begin
        loop_l <= reg_write_data;
      end
      if (select_loop_k0) begin
        loop_k0 <= reg_write_data;
      end
      if (select_dist_kd) begin
        dist_kd <= reg_write_data;
      end
      if (select_dist_min) begin
        dist_min <= reg_write_data;
      end
      if (select_sup_dist) begin
        sup_dist <= reg_write_data;
      end
      if (select_sup_oc) begin
        sup_oc <= reg_write_data;
      end
      if (select_dir_pickup) begin
        dir_pickup <= reg_write_data;
      end
    end
  end

  // LOOP BREAK BY A COEFFICIENT WRITE
  // The break takes effect with the next set, which restarts the path as after
  // any other break. A sample already in flight finishes with the coefficients
  // it took with its own set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_pending <= 1'b0;
    end else if (coefficient_change) begin
      break_pending <= 1'b1;
    end else if (set_valid) begin
      break_pending <= 1'b0;
    end
  end

  // The mask state and HIST_COUNT show a pending break at once.
  assign loop_open_state = (sample_count >= FIRST_OPEN_SAMPLE) & ~break_pending;

  // STATUS OF THE LATEST DECIMATED SAMPLE
  logic [15:0] loop_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_status <= '0;
    end else if (loop_valid) begin
      loop_status <= {loop_open, 1'b0, loop_forward, 2'b00, loop_trip};
    end
  end

  // ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= reg_valid & select_any;
      reg_read_data <= '0;
      if (reg_valid && !reg_write) begin
        if (select_loop_r) begin
          reg_read_data <= loop_r;
        end
        if (select_loop_l) begin
          reg_read_data <= loop_l;
        end
        if (select_loop_k0) begin
          reg_read_data <= loop_k0;
        end
        if (select_dist_kd) begin
          reg_read_data <= dist_kd;
        end
        if (select_dist_min) begin
          reg_read_data <= dist_min;
        end
        if (select_sup_dist) begin
          reg_read_data <= sup_dist;
        end
        if (select_sup_oc) begin
          reg_read_data <= sup_oc;
        end
        if (select_dir_pickup) begin
          reg_read_data <= dir_pickup;
        end
        if (select_loop_status) begin
          reg_read_data <= loop_status;
        end
        if (select_hist_count && !break_pending) begin
          reg_read_data <= sample_count;
        end
      end
    end
  end

endmodule
