// Record readout: word fetch on the core clock and a 128-to-16 serializer on the divided readout clock.
module rec_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_clk_div,
  input  logic         rd_rst_n,

  input  logic         readout_start,
  input  logic [10:0]  readout_first,
  output logic         read_request,
  output logic [10:0]  read_address,
  input  logic [127:0] read_data,         // held from read_valid until the next request
  input  logic         read_valid,
  output logic         readout_done,

  input  logic         rd_ready,          // asynchronous
  output logic [15:0]  rd_data,
  output logic         rd_valid
);

  localparam logic [11:0] RECORD_WORDS = 12'd2048;

  // Serializer flags read by the fetch side
  logic load_toggle_q;
  logic done_toggle_q;

  // FETCH
  // One word is fetched at a time into the read register of rec_capture, which the serializer then
  // loads. The next fetch starts when the load is seen, so a fetch has 16 cycles to return before the
  // serializer needs the word again.
  logic        active_q;
  logic [11:0] remaining_q;         // words not yet requested
  logic        in_flight_q;
  logic        last_in_flight_q;
  logic        buffer_full_q;
  logic        buffer_last_q;
  logic        load_seen_q;
  logic        done_seen_q;
  logic        request_q;
  logic [10:0] address_q;
  logic        readout_done_q;

  logic word_loaded;
  logic record_sent;
  logic fetch;

  assign word_loaded = load_toggle_q ^ load_seen_q;
  assign record_sent = done_toggle_q ^ done_seen_q;
  assign fetch = active_q & (remaining_q != 12'd0) & ~in_flight_q & (~buffer_full_q | word_loaded);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      remaining_q <= '0;
      in_flight_q <= 1'b0;
      last_in_flight_q <= 1'b0;
      buffer_full_q <= 1'b0;
      buffer_last_q <= 1'b0;
      load_seen_q <= 1'b0;
      done_seen_q <= 1'b0;
      request_q <= 1'b0;
      address_q <= '0;
      readout_done_q <= 1'b0;
    end else begin
      load_seen_q <= load_toggle_q;
      done_seen_q <= done_toggle_q;
      request_q <= fetch & ~readout_start;
      readout_done_q <= record_sent & active_q;

      if (readout_start) begin
        active_q <= 1'b1;
        remaining_q <= RECORD_WORDS;
        in_flight_q <= 1'b0;
        buffer_full_q <= 1'b0;
        address_q <= readout_first;
      end else begin
        if (record_sent) begin
          active_q <= 1'b0;
        end

        if (request_q) begin
          address_q <= address_q + 11'd1;
        end

        if (fetch) begin
          remaining_q <= remaining_q - 12'd1;
          in_flight_q <= 1'b1;
          last_in_flight_q <= (remaining_q == 12'd1);
        end else if (read_valid) begin
          in_flight_q <= 1'b0;
        end

        if (read_valid) begin
          buffer_full_q <= 1'b1;
          buffer_last_q <= last_in_flight_q;
        end else if (word_loaded) begin
          buffer_full_q <= 1'b0;
        end
      end
    end
  end

  assign read_request = request_q;
  assign read_address = address_q;
  assign readout_done = readout_done_q;

  // READY SYNCHRONIZER
  logic ready_sync;

  sync_cell #(
    .STAGES(2)
  ) u_ready_sync (
    .clk(rd_clk_div),
    .rst_n(rd_rst_n),
    .d(rd_ready),
    .q(ready_sync)
  );

  // SERIALIZER
  // A launched beat is always taken, because every rd_clk rising edge with rd_valid high is a transfer.
  // The pause request acts through the synchronizer and the output register, so up to 3 beats follow a
  // falling rd_ready.
  logic [127:0] word_q;
  logic [2:0]   beat_q;
  logic         word_full_q;
  logic         word_last_q;
  logic [15:0]  rd_data_q;
  logic         rd_valid_q;

  logic launch;
  logic word_end;
  logic load;

  assign launch = ready_sync & word_full_q;
  assign word_end = launch & (beat_q == 3'd7);
  assign load = buffer_full_q & (~word_full_q | word_end);

  always_ff @(posedge rd_clk_div or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      word_q <= '0;
      beat_q <= '0;
      word_full_q <= 1'b0;
      word_last_q <= 1'b0;
      load_toggle_q <= 1'b0;
      done_toggle_q <= 1'b0;
      rd_data_q <= '0;
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= launch;
      rd_data_q <= word_q[16*beat_q +: 16];

      if (launch) begin
        beat_q <= beat_q + 3'd1;
      end

      if (load) begin
        word_q <= read_data;
        word_last_q <= buffer_last_q;
        word_full_q <= 1'b1;
        load_toggle_q <= ~load_toggle_q;
      end else if (word_end) begin
        word_full_q <= 1'b0;
      end

      if (word_end & word_last_q) begin
        done_toggle_q <= ~done_toggle_q;
      end
    end
  end

  assign rd_data = rd_data_q;
  assign rd_valid = rd_valid_q;

endmodule
