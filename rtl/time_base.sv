// Nanosecond time since the last accepted PPS edge, with its increment measured from PPS.
module time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps,
  input  logic        set_valid,
  output logic [29:0] set_time,
  output logic        time_restart,
  output logic        pps_lost,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic        reg_ack,
  output logic [15:0] reg_read_data
);

  import minke_pkg::*;

  // 1e9 ns in the counter's fixed point, 30.24 bits
  localparam logic [53:0] BILLION = 54'd16777216000000000;
  localparam logic [39:0] NOMINAL_INCREMENT = 40'd186413511;
  localparam logic [15:0] PPS_CYCLES_LO_RESET = 16'h4A80;
  localparam logic [12:0] PPS_CYCLES_HI_RESET = 13'h055D;
  localparam logic [15:0] PPS_TOL_RESET = 16'd18000;
  localparam logic [28:0] COUNT_MAX = '1;

  // PPS EDGE
  // The synchronizer and edge register start high, so a PPS already high when
  // reset ends is not taken as an edge.
  logic pps_synced;
  logic pps_previous;
  logic edge_seen;

  sync_cell #(.STAGES(2), .RESET_VALUE(1'b1)) u_pps_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pps),
    .q(pps_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_previous <= 1'b1;
    end else begin
      pps_previous <= pps_synced;
    end
  end

  assign edge_seen = pps_synced & ~pps_previous;

  // SETTINGS
  logic [15:0] pps_cycles_lo;
  logic [12:0] pps_cycles_hi;     // bits above PPS_CYCLES[28] are not kept
  logic [15:0] pps_tolerance;
  logic [28:0] pps_cycles;
  logic [29:0] window_low;
  logic [29:0] window_high;

  assign pps_cycles = {pps_cycles_hi, pps_cycles_lo};

  // The window follows a settings write one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low <= {1'b0, PPS_CYCLES_HI_RESET, PPS_CYCLES_LO_RESET} - {14'd0, PPS_TOL_RESET};
      window_high <= {1'b0, PPS_CYCLES_HI_RESET, PPS_CYCLES_LO_RESET} + {14'd0, PPS_TOL_RESET};
    end else begin
      window_low <= {1'b0, pps_cycles} - {14'd0, pps_tolerance};
      window_high <= {1'b0, pps_cycles} + {14'd0, pps_tolerance};
    end
  end

  // INTERVAL AND ACCEPTANCE
  logic [28:0] interval;          // cycles since the last seen edge, saturating
  logic [28:0] since_accepted;    // cycles since the last accepted edge, saturating
  logic        accepted;
  logic        edge_rejected;

  // window_low wraps below zero when the tolerance exceeds PPS_CYCLES
  assign accepted = edge_seen
                  & ({1'b0, interval} <= window_high)
                  & (window_low[29] | ({1'b0, interval} >= window_low));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
      since_accepted <= '0;
      pps_lost <= 1'b1;
      edge_rejected <= 1'b0;
    end else begin
      if (edge_seen) begin
        interval <= 29'd1;
      end else if (interval != COUNT_MAX) begin
        interval <= interval + 29'd1;
      end

      if (accepted) begin
        since_accepted <= 29'd1;
      end else if (since_accepted != COUNT_MAX) begin
        since_accepted <= since_accepted + 29'd1;
      end

      if (accepted) begin
        pps_lost <= 1'b0;
      end else if ({1'b0, since_accepted} > window_high) begin
        pps_lost <= 1'b1;
      end

      if (accepted) begin
        edge_rejected <= 1'b0;
      end else if (edge_seen) begin
        edge_rejected <= 1'b1;
      end
    end
  end

  // INCREMENT DIVIDER
  // increment = floor(BILLION / divisor), one quotient bit a cycle. The quotient
  // fits 40 bits for every divisor from 2^14, so the top 14 numerator bits are
  // loaded as the first remainder and 40 steps remain. The result is held until
  // step 63, so the increment changes exactly 64 cycles after the start cycle.
  logic        write_start;       // PPS_CYCLES_HI written in the previous cycle
  logic        divide_start;
  logic [28:0] divide_source;
  logic        dividing;
  logic [5:0]  divide_step;
  logic [28:0] divisor;
  logic [28:0] remainder;
  logic [39:0] quotient;
  logic        numerator_bit;
  logic [29:0] trial;
  logic [29:0] difference;

  assign divide_start = accepted | write_start;
  assign divide_source = accepted ? interval : pps_cycles;

  // Numerator bits 39..0 are 0xCA00 followed by 24 zeros
  always_comb begin
    numerator_bit = 1'b0;
    if (divide_step >= 6'd1 && divide_step <= 6'd16) begin
      numerator_bit = BILLION[6'd40 - divide_step];
    end
  end

  assign trial = {remainder, numerator_bit};
  assign difference = trial - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      divide_step <= '0;
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
    end else begin
      if (divide_start) begin
        dividing <= 1'b1;
        divide_step <= 6'd1;
        divisor <= divide_source;
        remainder <= {15'd0, BILLION[53:40]};
        quotient <= '0;
      end else if (dividing) begin
        divide_step <= divide_step + 6'd1;
        if (divide_step == 6'd63) begin
          dividing <= 1'b0;
        end
        if (divide_step <= 6'd40) begin
          if (!difference[29]) begin
            remainder <= difference[28:0];
          end else begin
            remainder <= trial[28:0];
          end
          quotient <= {quotient[38:0], ~difference[29]};
        end
      end
    end
  end

  // INCREMENT
  // 1e9 has no fraction bits, so the rollover sum differs from the plain sum in
  // its integer part only. A copy of the integer increment less 1e9 is kept, and
  // the carry out of that integer sum decides the rollover.
  logic [39:0] increment;
  logic [29:0] increment_less_billion;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= NOMINAL_INCREMENT;
      increment_less_billion <= {14'd0, NOMINAL_INCREMENT[39:24]} - BILLION[53:24];
    end else if (dividing && divide_step == 6'd63 && !divide_start) begin
      increment <= quotient;
      increment_less_billion <= {14'd0, quotient[39:24]} - BILLION[53:24];
    end
  end

  // NANOSECOND COUNTER
  // The fraction carry enters each integer sum as the carry in of one adder.
  logic [53:0] time_count;        // integer ns [53:24], fraction [23:0]
  logic [24:0] fraction_sum;
  logic [30:0] integer_sum;
  logic [31:0] rollover_sum;
  logic        rollover;

  assign fraction_sum = {1'b0, time_count[23:0]} + {1'b0, increment[23:0]};
  assign integer_sum = {time_count[53:24], 1'b1} + {14'd0, increment[39:24], fraction_sum[24]};
  assign rollover_sum = {1'b0, time_count[53:24], 1'b1} + {1'b0, increment_less_billion, fraction_sum[24]};
  assign rollover = rollover_sum[31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
      time_restart <= 1'b0;
    end else begin
      if (accepted) begin
        time_count <= '0;
      end else if (rollover) begin
        time_count <= {rollover_sum[30:1], fraction_sum[23:0]};
      end else begin
        time_count <= {integer_sum[30:1], fraction_sum[23:0]};
      end
      time_restart <= accepted | rollover;
    end
  end

  // SET TIME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_time <= '0;
    end else if (set_valid) begin
      set_time <= time_count[53:24];
    end
  end

  // REGISTER SLAVE
  logic        select_time_lo;
  logic        select_time_hi;
  logic        select_time_status;
  logic        select_pps_cycles_lo;
  logic        select_pps_cycles_hi;
  logic        select_pps_tolerance;
  logic        select_inc_int;
  logic        select_inc_frac;
  logic        select_any;
  logic [13:0] time_high_held;

  assign select_time_lo = (reg_address == ADDR_TIME_LO);
  assign select_time_hi = (reg_address == ADDR_TIME_HI);
  assign select_time_status = (reg_address == ADDR_TIME_STATUS);
  assign select_pps_cycles_lo = (reg_address == ADDR_PPS_CYCLES_LO);
  assign select_pps_cycles_hi = (reg_address == ADDR_PPS_CYCLES_HI);
  assign select_pps_tolerance = (reg_address == ADDR_PPS_TOL);
  assign select_inc_int = (reg_address == ADDR_INC_INT);
  assign select_inc_frac = (reg_address == ADDR_INC_FRAC);
  assign select_any = select_time_lo | select_time_hi | select_time_status | select_pps_cycles_lo
                    | select_pps_cycles_hi | select_pps_tolerance | select_inc_int | select_inc_frac;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_cycles_lo <= PPS_CYCLES_LO_RESET;
      pps_cycles_hi <= PPS_CYCLES_HI_RESET;
      pps_tolerance <= PPS_TOL_RESET;
      write_start <= 1'b0;
      time_high_held <= '0;
    end else begin
      write_start <= reg_valid & reg_write & select_pps_cycles_hi;
      if (reg_valid && reg_write && select_pps_cycles_lo) begin
        pps_cycles_lo <= reg_write_data;
      end
      if (reg_valid && reg_write && select_pps_cycles_hi) begin
        pps_cycles_hi <= reg_write_data[12:0];
      end
      if (reg_valid && reg_write && select_pps_tolerance) begin
        pps_tolerance <= reg_write_data;
      end
      if (reg_valid && !reg_write && select_time_lo) begin
        time_high_held <= time_count[53:40];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= reg_valid & select_any;
      reg_read_data <= '0;
      if (reg_valid && !reg_write) begin
        if (select_time_lo) begin
          reg_read_data <= time_count[39:24];
        end
        if (select_time_hi) begin
          reg_read_data <= {2'd0, time_high_held};
        end
        if (select_time_status) begin
          reg_read_data <= {14'd0, edge_rejected, pps_lost};
        end
        if (select_pps_cycles_lo) begin
          reg_read_data <= pps_cycles_lo;
        end
        if (select_pps_cycles_hi) begin
          reg_read_data <= {3'd0, pps_cycles_hi};
        end
        if (select_pps_tolerance) begin
          reg_read_data <= pps_tolerance;
        end
        if (select_inc_int) begin
          reg_read_data <= increment[39:24];
        end
        if (select_inc_frac) begin
          reg_read_data <= increment[23:8];
        end
      end
    end
  end

endmodule
