// Peak search and interpolated time stamp of an arrival.
module twlane_stamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,          // cycle 11 of a set
  input  logic        arrival,       // cycle 11
  input  logic [22:0] magnitude,     // |m| of the set, held from cycle 9
  input  logic [29:0] set_time,      // time of the set, held from cycle 4
  input  logic        stamp_clear,   // STAMP_HI read
  output logic [31:0] stamp,
  output logic        stamp_valid,
  output logic        stamp_ready    // one-cycle pulse on store
);

  typedef enum logic [2:0] {
    IDLE,
    RISE,
    CURVE,
    ABSOLUTE,
    SCALE,
    DIVIDE,
    STORE
  } phase_t;

  phase_t phase;
  logic [4:0] count;
  logic searching;
  logic [22:0] magnitude_previous;   // B while searching
  logic [23:0] peak_rise;            // B - A of the candidate peak
  logic [29:0] peak_time;            // T of the candidate peak
  logic not_rising;                  // delta <= 0, registered in the cycle before the step
  logic peak_found;
  logic negative;                    // C < A
  logic divisor_positive;
  logic [23:0] divisor;              // C - B, then 2B - A - C
  logic [30:0] work;                 // C - A, then 500|C - A|, then the quotient
  logic [22:0] remainder;
  logic [24:0] operand_p;
  logic [24:0] operand_q;
  logic invert;
  logic [24:0] sum;
  logic [31:0] wide_p;
  logic [31:0] wide_q;
  logic wide_carry;
  logic [31:0] wide_sum;
  logic [23:0] partial;
  logic [24:0] trial;
  logic fits;

  // NARROW ADDER
  // One adder serves the search and the interpolation terms. While idle it forms delta = |m| of
  // this set minus |m| of the previous set, which is C - B when a peak is found and B - A when a
  // candidate is chosen.
  always_comb begin
    operand_p = '0;
    operand_q = '0;
    invert = 1'b0;

    case (phase)
      IDLE: begin
        operand_p = 25'(magnitude);
        operand_q = 25'(magnitude_previous);
        invert = 1'b1;
      end
      RISE: begin
        operand_p = {peak_rise[23], peak_rise};
        operand_q = {divisor[23], divisor};
      end
      CURVE: begin
        operand_p = {peak_rise[23], peak_rise};
        operand_q = {divisor[23], divisor};
        invert = 1'b1;
      end
      ABSOLUTE: begin
        operand_q = work[24:0];
        invert = negative;
      end
      default: begin
      end
    endcase
  end

  assign sum = operand_p + (operand_q ^ {25{invert}}) + 25'(invert);

  // WIDE ADDER
  // Multiplies by 5 while scaling and adds the offset to the time on the store.
  assign wide_p = (phase == SCALE) ? {1'b0, work[28:0], 2'b00} : {2'b00, peak_time};
  assign wide_q = {negative & (phase == STORE), work};
  assign wide_carry = negative & (phase == STORE);
  assign wide_sum = wide_p + wide_q + 32'(wide_carry);

  // DIVIDER STEP
  assign partial = {remainder, work[30]};
  assign trial = {1'b0, partial} - {1'b0, divisor};
  assign fits = divisor_positive & ~trial[24];

  // PEAK SEARCH
  // The candidate peak is the previous set, and it is the peak when the newest magnitude does
  // not rise above it. Both magnitudes are steady from cycle 9 to the step, so the compare is
  // registered one cycle early to keep the adder out of the enable path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      not_rising <= 1'b0;
    end else begin
      not_rising <= sum[23] | (sum[23:0] == 24'd0);
    end
  end

  assign peak_found = searching & not_rising;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      magnitude_previous <= '0;
      peak_rise <= '0;
      peak_time <= '0;
    end else if (step) begin
      magnitude_previous <= magnitude;

      if (searching) begin
        if (peak_found) begin
          searching <= 1'b0;
        end else begin
          peak_rise <= sum[23:0];
          peak_time <= set_time;
        end
      end else if (arrival) begin
        searching <= 1'b1;
        peak_rise <= sum[23:0];
        peak_time <= set_time;
      end
    end
  end

  // INTERPOLATION
  // |C - A| is held four times over, so that three multiplications by 5 give 500|C - A|, which
  // divided by 2B - A - C gives the same quotient as num / den. A divisor that is not positive
  // forces every quotient bit to 0. The quotient bits are stored inverted for a negative offset,
  // so the store only adds the carry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
      negative <= 1'b0;
      divisor_positive <= 1'b0;
      divisor <= '0;
      work <= '0;
      remainder <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (step & peak_found) begin
            divisor <= sum[23:0];
            phase <= RISE;
          end
        end

        RISE: begin
          work <= {{7{sum[23]}}, sum[23:0]};
          negative <= sum[23];
          phase <= CURVE;
        end

        CURVE: begin
          divisor <= sum[23:0];
          divisor_positive <= ~sum[24] & (sum != 25'd0);
          phase <= ABSOLUTE;
        end

        ABSOLUTE: begin
          work <= {6'b000000, sum[22:0], 2'b00};
          remainder <= '0;
          count <= 5'd2;
          phase <= SCALE;
        end

        SCALE: begin
          work <= wide_sum[30:0];
          count <= count - 5'd1;
          if (count == 5'd0) begin
            count <= 5'd30;
            phase <= DIVIDE;
          end
        end

        DIVIDE: begin
          remainder <= fits ? trial[22:0] : partial[22:0];
          work <= {work[29:0], fits ^ negative};
          count <= count - 5'd1;
          if (count == 5'd0) begin
            phase <= STORE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // STAMP
  // A store and a STAMP_HI read at the same edge leave the new stamp valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
      stamp_valid <= 1'b0;
      stamp_ready <= 1'b0;
    end else begin
      stamp_ready <= phase == STORE;
      if (phase == STORE) begin
        stamp <= wide_sum;
        stamp_valid <= 1'b1;
      end else if (stamp_clear) begin
        stamp_valid <= 1'b0;
      end
    end
  end

endmodule
