`timescale 1ns/1ps

module xcheck_tb;

  // TIMES (ns)
  localparam real CLK_HALF = 11.111 / 2.0;
  localparam real SMP_HALF = 20.0;
  localparam real RING_HALF = 50.0;
  localparam real RESET_ASSERT = 200.0;
  localparam real RESET_RELEASE = 2000.0;
  localparam real CHECK_START = RESET_ASSERT + 3.0 * 2.0 * RING_HALF;
  localparam real RUN_END = 200000.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pps = 1'b0;
  wire  [6:0]  trip;
  logic        smp_clk = 1'b0;
  logic        smp_frame = 1'b0;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_data = '0;
  wire         rd_clk;
  wire         rd_valid;
  wire  [15:0] rd_data;
  logic        rd_ready = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in = 1'b0;
  wire         ring_out;
  logic [3:0]  scan_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  wire  [3:0]  scan_out;

  minke dut (
    .clk(clk),
    .rst_n(rst_n),
    .pps(pps),
    .trip(trip),
    .smp_clk(smp_clk),
    .smp_frame(smp_frame),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .rd_clk(rd_clk),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Different start phases, since the three clocks are asynchronous on the board.
  initial begin
    #3.0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #7.0;
    forever #(SMP_HALF) smp_clk = ~smp_clk;
  end

  initial begin
    #11.0;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // RESETS
  initial begin
    #(RESET_ASSERT) rst_n = 1'b0;
    #(RESET_RELEASE - RESET_ASSERT) rst_n = 1'b1;
  end

  initial begin
    #(RESET_ASSERT + 37.0) ring_rst_n = 1'b0;
    #(RESET_RELEASE - RESET_ASSERT) ring_rst_n = 1'b1;
  end

  // SAMPLE BUS
  // One set of six words every 25 sample clocks (1 us), with pseudo-random data.
  logic [15:0] lfsr = 16'hACE1;
  int          slot = 0;

  always @(negedge smp_clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    smp_valid <= (slot < 6);
    smp_frame <= (slot == 0);
    smp_data <= (slot < 6) ? lfsr : 16'h0000;
    slot <= (slot == 24) ? 0 : slot + 1;
  end

  // PPS
  // A pulse far from the expected interval, which the time base rejects.
  initial begin
    #50000.0 pps = 1'b1;
    #1000.0 pps = 1'b0;
  end

  // READOUT
  // Ready drops for a while, as the receiver may pause at any time.
  initial begin
    #120000.0 rd_ready = 1'b0;
    #3000.0 rd_ready = 1'b1;
  end

  // RING
  // Frames to this chip (hop 0): a read of the identity and of the record status, then a low threshold
  // in every lane so that arrivals and trip 6 occur, then a read back.
  task automatic ring_frame(input logic write, input logic [7:0] address, input logic [15:0] data);
    logic [49:0] bits;
    bits = '0;
    bits[0] = 1'b1;
    bits[1] = write;
    for (int j = 0; j < 8; j++) begin
      bits[8 + j] = address[7 - j];
    end
    for (int j = 0; j < 16; j++) begin
      bits[16 + j] = data[15 - j];
    end
    for (int j = 0; j < 50; j++) begin
      @(negedge ring_clk);
      ring_in = bits[j];
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    repeat (10) @(negedge ring_clk);
  endtask

  initial begin
    #10000.0;
    ring_frame(1'b0, 8'h00, 16'h0000);
    ring_frame(1'b0, 8'h09, 16'h0000);
    for (int lane = 0; lane < 6; lane++) begin
      ring_frame(1'b1, 8'h40 + 8'(4 * lane), 16'h0001);
    end
    ring_frame(1'b0, 8'h40, 16'h0000);
  end

  // CHECK
  // Every change of a control output is judged 1 ps later, once reset has acted, and once more at the
  // start of the check window.
  wire  [13:0] control = {trip, rd_valid, rd_clk, ring_out, scan_out};
  logic        armed = 1'b0;
  int          unknown_events = 0;
  logic [13:0] unknown_seen = '0;
  real         first_unknown = -1.0;

  function automatic string control_name(input int bit_index);
    case (bit_index)
      13, 12, 11, 10, 9, 8, 7: return $sformatf("trip[%0d]", bit_index - 7);
      6: return "rd_valid";
      5: return "rd_clk";
      4: return "ring_out";
      default: return $sformatf("scan_out[%0d]", bit_index);
    endcase
  endfunction

  task automatic judge();
    for (int j = 0; j < 14; j++) begin
      if (control[j] !== 1'b0 && control[j] !== 1'b1) begin
        unknown_events++;
        if (!unknown_seen[j]) begin
          $display("XCHECK unknown %s = %b at %0.3f ns", control_name(j), control[j], $realtime);
        end
        unknown_seen[j] = 1'b1;
        if (first_unknown < 0.0) begin
          first_unknown = $realtime;
        end
      end
    end
  endtask

  initial begin
    #(CHECK_START);
    armed = 1'b1;
    judge();
  end

  always @(control) begin
    if (armed) begin
      #0.001;
      judge();
    end
  end

  // END
  int ring_ones = 0;
  int rd_valid_rises = 0;
  int trip_rises = 0;

  always @(posedge ring_clk) begin
    if (ring_out === 1'b1) begin
      ring_ones++;
    end
  end

  always @(posedge rd_valid) begin
    rd_valid_rises++;
  end

  always @(posedge trip[6]) begin
    trip_rises++;
  end

  initial begin
    #(RUN_END);
    $display("XCHECK activity: ring_out high in %0d ring cycles, trip[6] rises %0d, rd_valid rises %0d",
             ring_ones, trip_rises, rd_valid_rises);
    if (unknown_seen == '0) begin
      $display("XCHECK PASS: 0 of 14 control outputs unknown from %0.1f to %0.1f us", CHECK_START / 1000.0,
               RUN_END / 1000.0);
    end else begin
      $display("XCHECK FAIL: %0d of 14 control outputs unknown (%0d events, first at %0.3f us)",
               $countones(unknown_seen), unknown_events, first_unknown / 1000.0);
    end
    $finish;
  end

endmodule
