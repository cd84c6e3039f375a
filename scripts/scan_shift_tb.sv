`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;
  localparam real CLK_HALF = 20.0;

  logic        clk = 1'b0;
  wire  [6:0]  trip;
  wire         rd_clk;
  wire         rd_valid;
  wire  [15:0] rd_data;
  wire         ring_out;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  // SHIFT MODE
  // Resets are held released and the functional clocks stay low, since the test clock muxes take clk.
  minke dut (
    .clk(clk),
    .rst_n(1'b1),
    .pps(1'b0),
    .trip(trip),
    .smp_clk(1'b0),
    .smp_frame(1'b0),
    .smp_valid(1'b0),
    .smp_data(16'h0000),
    .rd_clk(rd_clk),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(1'b1),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .scan_in(scan_in),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_out(scan_out)
  );

  // PATTERN
  // One maximal-length sequence for each chain, from its own seed. The first value shifted in is bit 1.
  // The run stops once every chain has shown COMPARED bits, or at the limit given by +cycles.
  localparam int COMPARED = 256;

  int          cycles;
  int          last_cycle;
  int          known_at [4];
  logic [15:0] lfsr [4];
  logic        shifted [4][MAX_CYCLES + 1];
  logic        observed [4][MAX_CYCLES + 1];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 64 || cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT ERROR: +cycles=N with 64 <= N <= %0d is needed", MAX_CYCLES);
      $finish;
    end
    lfsr[0] = 16'hACE1;
    lfsr[1] = 16'h1D87;
    lfsr[2] = 16'h5A3C;
    lfsr[3] = 16'hF00D;

    // Each input changes at the falling edge, and each output is read there, half a period after the
    // rising edge that moved it.
    known_at = '{0, 0, 0, 0};
    last_cycle = 0;
    for (int cycle = 1; cycle <= cycles && !all_compared(cycle - 1); cycle++) begin
      for (int chain = 0; chain < 4; chain++) begin
        shifted[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      scan_in = {shifted[3][cycle], shifted[2][cycle], shifted[1][cycle], shifted[0][cycle]};
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
      for (int chain = 0; chain < 4; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (known_at[chain] == 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) begin
          known_at[chain] = cycle;
        end
      end
      last_cycle = cycle;
    end

    judge();
    $finish;
  end

  function automatic logic all_compared(input int cycle);
    for (int chain = 0; chain < 4; chain++) begin
      if (known_at[chain] == 0 || cycle - known_at[chain] + 1 < COMPARED) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // JUDGEMENT
  // Every flop starts unknown, so scan_out[k] turns known at the cycle whose rising edge moved the first
  // bit into the last flop: that cycle number is the chain length. From then on scan_out[k] must repeat
  // scan_in[k] exactly that many cycles late.
  task automatic judge();
    int length [4];
    int mismatches [4];
    int failed;
    failed = 0;
    for (int chain = 0; chain < 4; chain++) begin
      length[chain] = known_at[chain];
      mismatches[chain] = 0;
      if (length[chain] == 0) begin
        $display("SCAN_SHIFT chain %0d: scan_out[%0d] never known in %0d cycles", chain, chain, last_cycle);
        failed++;
        continue;
      end
      for (int cycle = length[chain]; cycle <= last_cycle; cycle++) begin
        if (observed[chain][cycle] !== shifted[chain][cycle - length[chain] + 1]) begin
          if (mismatches[chain] < 4) begin
            $display("SCAN_SHIFT chain %0d: cycle %0d shows %b, expected bit %0d = %b", chain, cycle,
                     observed[chain][cycle], cycle - length[chain] + 1,
                     shifted[chain][cycle - length[chain] + 1]);
          end
          mismatches[chain]++;
        end
      end
      $display("SCAN_SHIFT chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, length[chain],
               last_cycle - length[chain] + 1, mismatches[chain]);
      if (mismatches[chain] != 0 || last_cycle - length[chain] + 1 < COMPARED) begin
        failed++;
      end
    end
    $display("SCAN_SHIFT lengths %0d %0d %0d %0d", length[0], length[1], length[2], length[3]);
    if (failed == 0) begin
      $display("SCAN_SHIFT DONE: 4 chains shift");
    end else begin
      $display("SCAN_SHIFT DONE: %0d chains fail", failed);
    end
  endtask

endmodule
