// One power cycle of loop quantities in four single-port macros, read ahead and written after.
module iq_history (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               set_valid,          // cycle 2
  input  logic               window_restart,     // cycle 3
  input  logic               decimated_valid,    // cycle 3
  input  logic signed [19:0] quantity_v,         // loop l at 6 + l
  input  logic signed [19:0] quantity_r,
  output logic signed [19:0] history_v,          // v and r of sample k - 400, loop l at 6 + l
  output logic signed [19:0] history_r,
  output logic [15:0]        sample_count,       // decimated samples since the loop break
  output logic               sample_masked       // sample_count <= 401, for the sample in flight
);

  localparam int LOOPS = 6;
  localparam int PAIRS = 2;
  localparam int DEPTH = 400;
  localparam logic [15:0] LAST_MASKED_SAMPLE = 16'd401;
  localparam logic [3:0] READ_DELAY = 4'd11;    // set at cycle 2, read request at 14

  // SAMPLE SEQUENCE
  // sample_stage[n] is high in cycle 4 + n of a decimating set.
  logic [7:0] sample_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_stage <= '0;
    end else begin
      sample_stage <= {sample_stage[6:0], decimated_valid};
    end
  end

  // SAMPLE COUNT AND MASK
  logic [15:0] sample_next;

  assign sample_next = (sample_count == 16'hFFFF) ? sample_count : sample_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      sample_masked <= 1'b1;
    end else if (window_restart) begin
      sample_count <= '0;
    end else if (decimated_valid) begin
      sample_count <= sample_next;
      sample_masked <= (sample_next <= LAST_MASKED_SAMPLE);
    end
  end

  // WRITE POINTER
  // Sample k is written at the pointer, which first held sample k - 400.
  logic [8:0] write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (window_restart) begin
      write_pointer <= '0;
    end else if (sample_stage[7]) begin
      if (write_pointer == 9'(DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  // REQUESTS
  // The write of sample k goes out at cycle 11 and reaches the macros at 13.
  // Every set then reads the entry at the pointer at 16, so the next sample
  // finds sample k - 400 waiting and one port is enough.
  logic [3:0] read_countdown;
  logic       request_enable;
  logic       request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_countdown <= '0;
    end else if (set_valid) begin
      read_countdown <= READ_DELAY;
    end else if (read_countdown != 4'd0) begin
      read_countdown <= read_countdown - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_enable <= sample_stage[6] | (read_countdown == 4'd1);
      request_write <= sample_stage[6];
    end
  end

  // MACRO PAIRS
  // Pair 0 holds the loop voltages (macro 0 AG, BG, CG and macro 1 AB, BC, CA),
  // pair 1 the replica currents in the same order. Each pair has one register
  // stage next to it for requests, write fields and read data.
  logic [59:0] stored [PAIRS][2];     // read data, loop 3m + j of macro m at [20j+19:20j]

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic        station_enable;
    logic        station_write;
    logic [8:0]  station_address;
    logic [19:0] quantity;

    assign quantity = (p == 0) ? quantity_v : quantity_r;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        station_enable <= 1'b0;
        station_write <= 1'b0;
        station_address <= '0;
      end else begin
        station_enable <= request_enable;
        station_write <= request_write;
        station_address <= write_pointer;
      end
    end

    for (genvar m = 0; m < 2; m++) begin : g_macro
      logic [59:0] station_data;
      logic [63:0] read_data;
      logic [59:0] read_held;

      // Loop 3m + j arrives at cycle 6 + 3m + j
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          station_data <= '0;
        end else begin
          for (int j = 0; j < 3; j++) begin
            if (sample_stage[2 + 3*m + j]) begin
              station_data[20*j +: 20] <= quantity;
            end
          end
        end
      end

      sram_512x64 u_macro (
        .clk(clk),
        .enable(station_enable),
        .write(station_write),
        .address(station_address),
        .write_data({4'b0000, station_data}),
        .read_data(read_data)
      );

      // The macro holds its read data until the next read, so the station
      // register needs no enable. The write at cycle 13 comes after the last
      // use at 11 and before the next read at 16.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_held <= '0;
        end else begin
          read_held <= read_data[59:0];
        end
      end

      assign stored[p][m] = read_held;
    end
  end

  // HISTORY OF THE LOOP IN FLIGHT (cycle 6 + l)
  logic [19:0] select_v;
  logic [19:0] select_r;

  always_comb begin
    select_v = '0;
    select_r = '0;
    for (int l = 0; l < LOOPS; l++) begin
      if (sample_stage[1 + l]) begin
        select_v = stored[0][l / 3][20 * (l % 3) +: 20];
        select_r = stored[1][l / 3][20 * (l % 3) +: 20];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_v <= '0;
      history_r <= '0;
    end else if (|sample_stage[6:1]) begin
      history_v <= select_v;
      history_r <= select_r;
    end
  end

endmodule
