// Two 2,048-word records of set words kept around a lane arrival, with their registers and read port.
module rec_capture (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         set_valid,         // cycle 2
  input  logic [95:0]  set_data,          // held from cycle 2 until the next set
  input  logic         set_tw_open,
  input  logic         set_sample_loss,
  input  logic [5:0]   arr_valid,         // cycle 12
  input  logic         time_restart,
  input  logic         pps_lost,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_address,
  input  logic [15:0]  reg_write_data,
  output logic         reg_ack,
  output logic [15:0]  reg_read_data,

  output logic         readout_start,
  output logic [10:0]  readout_first,
  input  logic         read_request,
  input  logic [10:0]  read_address,
  output logic [127:0] read_data,
  output logic         read_valid,
  input  logic         readout_done
);

  import minke_pkg::*;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] CAPTURE = 2'd1;
  localparam logic [1:0] HELD = 2'd2;

  localparam logic [10:0] PRE_TRIGGER_WORDS = 11'd255;
  localparam logic [10:0] POST_TRIGGER_WORDS = 11'd1792;
  localparam logic [8:0] VALID_LIMIT = 9'd256;

  localparam logic [3:0] ARRIVAL_STAGE = 4'd10;   // cycle 12
  localparam logic [3:0] LAST_STAGE = 4'd11;

  // SET FIELDS
  logic [3:0]  stage_q;             // cycle of the set in flight minus 2
  logic        tw_open_q;
  logic        sample_loss_q;
  logic        pps_lost_q;
  logic        restart_pending_q;
  logic [19:0] index_q;
  logic [5:0]  arrival_q;
  logic        decide_q;            // cycle 13

  // A reset counts as a restart, so the first set after it has index 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
      tw_open_q <= 1'b0;
      sample_loss_q <= 1'b0;
      pps_lost_q <= 1'b0;
      restart_pending_q <= 1'b1;
      index_q <= '0;
      arrival_q <= '0;
      decide_q <= 1'b0;
    end else begin
      if (set_valid) begin
        stage_q <= 4'd1;
      end else if (stage_q == LAST_STAGE) begin
        stage_q <= '0;
      end else if (stage_q != 4'd0) begin
        stage_q <= stage_q + 4'd1;
      end

      if (set_valid) begin
        tw_open_q <= set_tw_open;
        sample_loss_q <= set_sample_loss;
        pps_lost_q <= pps_lost;
      end

      // A pulse up to cycle 1 of a set restarts the index at that set, a pulse in cycle 2 at the next
      if (set_valid) begin
        index_q <= restart_pending_q ? 20'd0 : index_q + 20'd1;
        restart_pending_q <= time_restart;
      end else if (time_restart) begin
        restart_pending_q <= 1'b1;
      end

      if (stage_q == ARRIVAL_STAGE) begin
        arrival_q <= arr_valid & {6{tw_open_q}};
      end

      decide_q <= (stage_q == ARRIVAL_STAGE);
    end
  end

  // REGISTER ACCESS
  logic       access;
  logic       control_write;
  logic       start_request;
  logic       start_record;
  logic       start_accept;

  assign access = reg_valid & (reg_address >= ADDR_REC_CTRL) & (reg_address <= ADDR_LOST);
  assign control_write = access & reg_write & (reg_address == ADDR_REC_CTRL);
  assign start_request = control_write & reg_write_data[4];
  assign start_record = reg_write_data[5];

  // RECORD DECISIONS
  logic [1:0]  state_q [2];
  logic [10:0] pointer_q [2];
  logic [8:0]  count_q [2];        // words since the free, saturating at VALID_LIMIT
  logic [8:0]  valid_q [2];        // VALID of the latest capture
  logic [10:0] first_q [2];
  logic [1:0]  pending_q;
  logic [10:0] post_left_q;
  logic [15:0] lost_q;
  logic        readout_active_q;
  logic        readout_record_q;
  logic        start_rejected_q;
  logic        readout_start_q;

  logic [1:0] record_free;
  logic [1:0] record_capture;
  logic [1:0] record_held;
  logic [1:0] record_written;
  logic [1:0] capture_start;
  logic [1:0] being_read;
  logic [1:0] free_request;
  logic [1:0] done_free;
  logic [1:0] free_now;
  logic [1:0] read_now;
  logic       trigger;
  logic       arrival_lost;
  logic       capture_end;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      record_free[r] = (state_q[r] == FREE);
      record_capture[r] = (state_q[r] == CAPTURE);
      record_held[r] = (state_q[r] == HELD);
    end

    trigger = decide_q & (|arrival_q) & ~(|record_capture);
    capture_start[0] = trigger & record_free[0];
    capture_start[1] = trigger & ~record_free[0] & record_free[1];
    arrival_lost = trigger & ~(|record_free);
    capture_end = decide_q & (post_left_q == 11'd1);

    for (int r = 0; r < 2; r++) begin
      record_written[r] = decide_q & (record_free[r] | record_capture[r]);

      being_read[r] = readout_active_q & (readout_record_q == 1'(r));
      free_request[r] = control_write & reg_write_data[r] & record_held[r];
      done_free[r] = readout_done & readout_active_q & (readout_record_q == 1'(r)) & (pending_q[r] | free_request[r]);
      free_now[r] = (free_request[r] & ~being_read[r]) | done_free[r];

      read_now[r] = read_request & (readout_record_q == 1'(r));
    end

    // A write that frees and starts one record frees it first, so the start is rejected
    start_accept = start_request & ~readout_active_q & record_held[start_record] & ~free_request[start_record];
  end

  // RECORD STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        state_q[r] <= FREE;
        pointer_q[r] <= '0;
        count_q[r] <= '0;
        valid_q[r] <= '0;
        first_q[r] <= '0;
      end
      pending_q <= '0;
      post_left_q <= '0;
      lost_q <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (free_now[r]) begin
          state_q[r] <= FREE;
          count_q[r] <= '0;
        end else if (capture_start[r]) begin
          state_q[r] <= CAPTURE;
          first_q[r] <= pointer_q[r] - PRE_TRIGGER_WORDS;
          valid_q[r] <= (count_q[r] == VALID_LIMIT) ? VALID_LIMIT : count_q[r] + 9'd1;
        end else if (record_capture[r] & capture_end) begin
          state_q[r] <= HELD;
        end else if (record_written[r] & record_free[r] & (count_q[r] != VALID_LIMIT)) begin
          count_q[r] <= count_q[r] + 9'd1;
        end

        if (record_written[r]) begin
          pointer_q[r] <= pointer_q[r] + 11'd1;
        end

        if (free_request[r] & being_read[r]) begin
          pending_q[r] <= ~done_free[r];
        end else if (done_free[r]) begin
          pending_q[r] <= 1'b0;
        end
      end

      if (|capture_start) begin
        post_left_q <= POST_TRIGGER_WORDS;
      end else if (decide_q & (|record_capture)) begin
        post_left_q <= post_left_q - 11'd1;
      end

      if (arrival_lost & (lost_q != 16'hFFFF)) begin
        lost_q <= lost_q + 16'd1;
      end
    end
  end

  // READOUT CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active_q <= 1'b0;
      readout_record_q <= 1'b0;
      start_rejected_q <= 1'b0;
      readout_start_q <= 1'b0;
    end else begin
      readout_start_q <= start_accept;

      if (start_accept) begin
        readout_active_q <= 1'b1;
        readout_record_q <= start_record;
        start_rejected_q <= 1'b0;
      end else begin
        if (start_request) begin
          start_rejected_q <= 1'b1;
        end
        if (readout_done) begin
          readout_active_q <= 1'b0;
        end
      end
    end
  end

  assign readout_start = readout_start_q;
  assign readout_first = first_q[readout_record_q];

  // MACRO CONTROLS
  // The record being read is HELD, so it is never written and a read never meets a write on one macro.
  logic        enable_q [2];
  logic        write_q [2];
  logic [10:0] address_q [2];
  logic [63:0] write_low;
  logic [63:0] write_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        enable_q[r] <= 1'b0;
        write_q[r] <= 1'b0;
        address_q[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        enable_q[r] <= record_written[r] | read_now[r];
        write_q[r] <= record_written[r];
        address_q[r] <= record_written[r] ? pointer_q[r] : read_address;
      end
    end
  end

  // Every field is a register held until the next set, which comes at least 80 cycles later
  assign write_low = set_data[63:0];
  assign write_high = {4'b0000, sample_loss_q, pps_lost_q, arrival_q, index_q, set_data[95:64]};

  // MACROS
  logic [63:0] macro_read [4];

  sram_2048x64 u_macro0 (
    .clk(clk),
    .enable(enable_q[0]),
    .write(write_q[0]),
    .address(address_q[0]),
    .write_data(write_low),
    .read_data(macro_read[0])
  );

  sram_2048x64 u_macro1 (
    .clk(clk),
    .enable(enable_q[0]),
    .write(write_q[0]),
    .address(address_q[0]),
    .write_data(write_high),
    .read_data(macro_read[1])
  );

  sram_2048x64 u_macro2 (
    .clk(clk),
    .enable(enable_q[1]),
    .write(write_q[1]),
    .address(address_q[1]),
    .write_data(write_low),
    .read_data(macro_read[2])
  );

  sram_2048x64 u_macro3 (
    .clk(clk),
    .enable(enable_q[1]),
    .write(write_q[1]),
    .address(address_q[1]),
    .write_data(write_high),
    .read_data(macro_read[3])
  );

  // READ PIPELINE
  // The macro output goes straight into a register, because its clock-to-output delay takes most of the
  // period. The register loads every cycle: the macro holds its output between reads and the record being
  // read is never written, so the word stays until the next read of that record.
  logic [127:0] read_word_q [2];
  logic [1:0]   read_pipe_q;
  logic         read_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word_q[0] <= '0;
      read_word_q[1] <= '0;
      read_pipe_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      read_word_q[0] <= {macro_read[1], macro_read[0]};
      read_word_q[1] <= {macro_read[3], macro_read[2]};
      read_pipe_q <= {read_pipe_q[0], read_request};
      read_valid_q <= read_pipe_q[1];
    end
  end

  assign read_data = readout_record_q ? read_word_q[1] : read_word_q[0];
  assign read_valid = read_valid_q;

  // REGISTER ANSWER
  logic [15:0] register_value;

  always_comb begin
    case (reg_address)
      ADDR_REC_STATUS: register_value = {7'd0, start_rejected_q, readout_record_q, readout_active_q,
                                         pending_q, state_q[1], state_q[0]};
      ADDR_REC0_FIRST: register_value = {5'd0, first_q[0]};
      ADDR_REC0_VALID: register_value = {7'd0, valid_q[0]};
      ADDR_REC1_FIRST: register_value = {5'd0, first_q[1]};
      ADDR_REC1_VALID: register_value = {7'd0, valid_q[1]};
      ADDR_LOST:       register_value = lost_q;
      default:         register_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= access;
      reg_read_data <= (access & ~reg_write) ? register_value : 16'd0;
    end
  end

endmodule
