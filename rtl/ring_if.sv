// Register ring port on the ring clock, with the request handshake to the core clock.
module ring_if (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,         // core domain reset, copied into this domain
  input  logic        test_mode,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        hub_request,
  output logic        hub_write,
  output logic [7:0]  hub_address,
  output logic [15:0] hub_write_data,
  input  logic        hub_acknowledge,
  input  logic        hub_found,
  input  logic [15:0] hub_read_data
);

  localparam logic [5:0] LAST_BIT = 6'd49;

  // SYNCHRONIZERS
  logic core_run_early;
  logic core_run;
  logic acknowledge_seen;

  // Catches a core reset of any length, then settles it for use as data
  rst_sync u_core_reset_copy (
    .clk(ring_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_run_early)
  );

  sync_cell #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_run_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_run_early),
    .q(core_run)
  );

  // Reads busy until the synchronizer has seen the real level
  sync_cell #(.STAGES(2), .RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(hub_acknowledge),
    .q(acknowledge_seen)
  );

  // FRAME POSITION
  logic       frame_active;
  logic [5:0] bit_count;          // position of the bit on ring_in while a frame is active
  logic       start;

  assign start = !frame_active && ring_in;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_active <= 1'b0;
      bit_count <= '0;
    end else if (start) begin
      frame_active <= 1'b1;
      bit_count <= 6'd1;
    end else if (frame_active) begin
      frame_active <= (bit_count != LAST_BIT);
      bit_count <= bit_count + 6'd1;
    end
  end

  // FIELDS
  logic write_bit;
  logic hop_bit;
  logic address_bit;
  logic data_bit;
  logic read_bit;
  logic ack_bit;
  logic ready_bit;

  assign write_bit = frame_active && (bit_count == 6'd1);
  assign hop_bit = frame_active && (bit_count >= 6'd2) && (bit_count <= 6'd7);
  assign address_bit = frame_active && (bit_count >= 6'd8) && (bit_count <= 6'd15);
  assign data_bit = frame_active && (bit_count >= 6'd16) && (bit_count <= 6'd31);
  assign read_bit = frame_active && (bit_count >= 6'd32) && (bit_count <= 6'd47);
  assign ack_bit = frame_active && (bit_count == 6'd48);
  assign ready_bit = frame_active && (bit_count == LAST_BIT);

  // HOP COUNT
  // The decrement borrows through the low bits exactly while they are all zero,
  // so one flop is both the borrow and the address match.
  logic hop_zero;
  logic selected;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hop_zero <= 1'b0;
    end else if (start) begin
      hop_zero <= 1'b1;
    end else if (hop_bit) begin
      hop_zero <= hop_zero && !ring_in;
    end
  end

  assign selected = frame_active && (bit_count >= 6'd8) && hop_zero;

  // REQUEST FIELDS
  // No reset, so that a ring reset can't change them under a request that the
  // core clock is still sampling. They load only while no request is raised.
  logic [15:0] frame_data;         // write data in, read data out
  logic        request_point;

  always_ff @(posedge ring_clk) begin
    if (!hub_request) begin
      if (write_bit) begin
        hub_write <= ring_in;
      end

      if (selected && address_bit) begin
        hub_address <= {hub_address[6:0], ring_in};
      end

      if (selected && hub_write && data_bit) begin
        frame_data <= {frame_data[14:0], ring_in};
      end else if (selected && !hub_write && read_bit) begin
        frame_data <= {frame_data[14:0], 1'b0};
      end
    end

    // Read data lands as the request falls, after the core has taken the fields
    if (hub_request && acknowledge_seen && !hub_write) begin
      frame_data <= hub_read_data;
    end
  end

  assign hub_write_data = frame_data;

  assign request_point = selected && (hub_write ? (bit_count == 6'd31) : (bit_count == 6'd15));

  // HANDSHAKE
  logic done;
  logic found;
  logic core_lost;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hub_request <= 1'b0;
      done <= 1'b0;
      found <= 1'b0;
    end else begin
      if (start) begin
        done <= 1'b0;
        found <= 1'b0;
      end else if (hub_request && acknowledge_seen) begin
        done <= 1'b1;
        found <= hub_found;
      end

      // Raised only when both ends read idle. An unanswered request is withdrawn
      // at the end of its frame and not when the core reset is seen, because that
      // view lags by up to four cycles and the core may already have served it.
      if (request_point && !hub_request && !acknowledge_seen && core_run) begin
        hub_request <= 1'b1;
      end else if (hub_request && (acknowledge_seen || ready_bit)) begin
        hub_request <= 1'b0;
      end
    end
  end

  // A core reset seen from the request point to the status bits clears ready
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_lost <= 1'b0;
    end else if (start) begin
      core_lost <= 1'b0;
    end else if (request_point) begin
      core_lost <= !core_run;
    end else if (selected && !ready_bit) begin
      core_lost <= core_lost || !core_run;
    end
  end

  // FORWARD
  logic forward;

  always_comb begin
    forward = ring_in;
    if (hop_bit) begin
      forward = ring_in ^ hop_zero;
    end else if (selected && !hub_write && read_bit) begin
      forward = done && frame_data[15];
    end else if (selected && ack_bit) begin
      forward = done && found;
    end else if (selected && ready_bit) begin
      forward = !core_lost;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 1'b0;
    end else begin
      ring_out <= forward;
    end
  end

endmodule
