// Core clock side of the set crossing, with break detection and the set counters.
module set_cdc #(
  parameter int DS_TAPS = minke_pkg::DS_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        set_toggle,
  input  logic        frame_toggle,
  input  logic        length_toggle,
  input  logic [95:0] buffer_data_0,
  input  logic [95:0] buffer_data_1,
  output logic        set_valid,
  output logic [95:0] set_data,
  output logic        set_restart,
  output logic        set_tw_open,
  output logic        set_sample_loss,
  output logic        tw_open_state,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic        reg_ack,
  output logic [15:0] reg_read_data
);

  import minke_pkg::*;

  localparam logic [7:0] OVERRUN_CYCLES = 8'd80;
  localparam logic [7:0] TIMEOUT_CYCLES = 8'd135;
  localparam logic [15:0] OPEN_SETS = 16'(DS_TAPS + 1);

  // TOGGLE SYNCHRONIZER
  logic toggle_synced;
  logic toggle_previous;
  logic set_seen;

  sync_cell #(.STAGES(2), .RESET_VALUE(1'b0)) u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(set_toggle),
    .q(toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_previous <= 1'b0;
    end else begin
      toggle_previous <= toggle_synced;
    end
  end

  // High in cycle 0 of every set
  assign set_seen = toggle_synced ^ toggle_previous;

  // ERROR TOGGLE SYNCHRONIZERS
  // A frame error or a dropped partial set is seen one cycle after its
  // toggle leaves the synchronizer, as a set is.
  logic frame_synced;
  logic frame_previous;
  logic frame_seen;
  logic length_synced;
  logic length_previous;
  logic length_seen;

  sync_cell #(.STAGES(2), .RESET_VALUE(1'b0)) u_frame_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(frame_toggle),
    .q(frame_synced)
  );

  sync_cell #(.STAGES(2), .RESET_VALUE(1'b0)) u_length_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(length_toggle),
    .q(length_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_previous <= 1'b0;
      length_previous <= 1'b0;
    end else begin
      frame_previous <= frame_synced;
      length_previous <= length_synced;
    end
  end

  assign frame_seen = frame_synced ^ frame_previous;
  assign length_seen = length_synced ^ length_previous;

  // BUFFER SELECT
  // The buffers cross without synchronizers as qualified data. They are selected
  // by the synchronized toggle and loaded only at edge 1, enabled by its change.
  // smp_rx writes the last word one sample clock before it moves the toggle and
  // rewrites that buffer no earlier than six sample clocks after it, while edge 1
  // follows the toggle by two to three core cycles, so the buffer is stable at
  // the load.
  logic [95:0] incoming_data;

  assign incoming_data = toggle_synced ? buffer_data_0 : buffer_data_1;

  // SET SPACING
  logic [7:0] since_set;          // cycles since cycle 0 of the last loaded set, saturating
  logic       armed;              // a loaded set started the no-set timeout
  logic       overrun;
  logic       timeout;
  logic       set_load;

  assign overrun = set_seen & (since_set < OVERRUN_CYCLES);
  assign set_load = set_seen & ~overrun;
  assign timeout = armed & ~set_seen & (since_set == TIMEOUT_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_set <= 8'hFF;
      armed <= 1'b0;
    end else begin
      if (set_load) begin
        since_set <= 8'd1;
      end else if (since_set != 8'hFF) begin
        since_set <= since_set + 8'd1;
      end

      if (set_load) begin
        armed <= 1'b1;
      end else if (timeout) begin
        armed <= 1'b0;
      end
    end
  end

  // BREAKS
  logic        break_pending;     // a break since the last loaded set, reset included
  logic        loss_pending;      // a sample-loss break since the last loaded set
  logic [15:0] good_sets;
  logic        restart;
  logic        set_break;         // a break of any kind in this cycle

  assign restart = break_pending;
  assign set_break = overrun | timeout | frame_seen | length_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_pending <= 1'b1;
      loss_pending <= 1'b0;
      good_sets <= '0;
    end else begin
      if (set_break) begin
        break_pending <= 1'b1;
      end else if (set_load) begin
        break_pending <= 1'b0;
      end

      if (set_load) begin
        loss_pending <= 1'b0;
      end else if (timeout) begin
        loss_pending <= 1'b1;
      end

      if (set_break) begin
        good_sets <= '0;
      end else if (set_load && restart) begin
        good_sets <= 16'd1;
      end else if (set_load && good_sets != 16'hFFFF) begin
        good_sets <= good_sets + 16'd1;
      end
    end
  end

  assign tw_open_state = (good_sets >= OPEN_SETS);

  // SET REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      set_data <= '0;
      set_restart <= 1'b0;
      set_tw_open <= 1'b0;
      set_sample_loss <= 1'b0;
    end else begin
      set_valid <= set_load;
      if (set_load) begin
        set_data <= incoming_data;
        set_restart <= restart;
        set_tw_open <= ~restart & (good_sets >= OPEN_SETS - 16'd1);
        set_sample_loss <= loss_pending;
      end
    end
  end

  // REGISTER SLAVE
  logic [15:0] set_count;
  logic [3:0]  breaks;            // frame, length, overrun, sample loss
  logic [15:0] sets_dropped;
  logic        select_set_count;
  logic        select_good_sets;
  logic        select_breaks;
  logic        select_sets_dropped;
  logic        breaks_clear;
  logic [16:0] dropped_sum;

  assign select_set_count = (reg_address == ADDR_SET_COUNT);
  assign select_good_sets = (reg_address == ADDR_GOOD_SETS);
  assign select_breaks = (reg_address == ADDR_BREAKS);
  assign select_sets_dropped = (reg_address == ADDR_SETS_DROPPED);
  assign breaks_clear = reg_valid & reg_write & select_breaks;

  // A partial set dropped in the sample domain and an overrun set can count in one cycle
  assign dropped_sum = {1'b0, sets_dropped} + {16'd0, length_seen} + {16'd0, overrun};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_count <= '0;
      breaks <= '0;
      sets_dropped <= '0;
    end else begin
      if (set_load) begin
        set_count <= set_count + 16'd1;
      end

      // An event in the cycle of a clearing write stays set
      breaks[0] <= (breaks[0] & ~(breaks_clear & reg_write_data[0])) | frame_seen;
      breaks[1] <= (breaks[1] & ~(breaks_clear & reg_write_data[1])) | length_seen;
      breaks[2] <= (breaks[2] & ~(breaks_clear & reg_write_data[2])) | overrun;
      breaks[3] <= (breaks[3] & ~(breaks_clear & reg_write_data[3])) | timeout;

      sets_dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= reg_valid & (select_set_count | select_good_sets | select_breaks | select_sets_dropped);
      reg_read_data <= '0;
      if (reg_valid && !reg_write) begin
        if (select_set_count) begin
          reg_read_data <= set_count;
        end
        if (select_good_sets) begin
          reg_read_data <= good_sets;
        end
        if (select_breaks) begin
          reg_read_data <= {12'd0, breaks};
        end
        if (select_sets_dropped) begin
          reg_read_data <= sets_dropped;
        end
      end
    end
  end

endmodule
