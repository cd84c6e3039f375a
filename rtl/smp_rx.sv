// Sample bus receiver that assembles six-word sets into two alternating buffers.
module smp_rx (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_frame,
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  output logic        set_toggle,
  output logic        frame_toggle,
  output logic        length_toggle,
  output logic [95:0] buffer_data_0,
  output logic [95:0] buffer_data_1
);

  // CAPTURE AT THE PADS
  logic        capture_valid;
  logic        capture_frame;
  logic [15:0] capture_data;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      capture_valid <= 1'b0;
      capture_frame <= 1'b0;
      capture_data <= '0;
    end else begin
      capture_valid <= smp_valid;
      capture_frame <= smp_frame;
      capture_data <= smp_data;
    end
  end

  // FRAME AND LENGTH CHECK
  logic [2:0] word_index;         // next word position, 0 expects a framed word
  logic       write_select;       // buffer being assembled
  logic       frame_error;        // the word checked at the last edge was a frame error
  logic       length_error;       // the word checked at the last edge dropped a partial set

  logic       word_store;
  logic [2:0] word_position;
  logic       set_complete;
  logic       frame_missing;
  logic       set_short;

  always_comb begin
    frame_missing = capture_valid & ~capture_frame & (word_index == 3'd0);
    set_short = capture_valid & capture_frame & (word_index != 3'd0);
    word_store = capture_valid & ~frame_missing;
    word_position = capture_frame ? 3'd0 : word_index;
    set_complete = word_store & (word_position == 3'd5);
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      word_index <= 3'd0;
      write_select <= 1'b0;
      frame_error <= 1'b0;
      length_error <= 1'b0;
    end else begin
      if (set_complete) begin
        word_index <= 3'd0;
      end else if (word_store) begin
        word_index <= word_position + 3'd1;
      end

      if (set_complete) begin
        write_select <= ~write_select;
      end

      frame_error <= frame_missing;
      length_error <= set_short;
    end
  end

  // SET BUFFERS
  // Words are written straight into the buffer being assembled. The other buffer
  // holds the last complete set until the set after next starts, at least six
  // words later.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      buffer_data_0 <= '0;
      buffer_data_1 <= '0;
    end else begin
      for (int w = 0; w < 6; w++) begin
        if (word_store && word_position == 3'(w) && !write_select) begin
          buffer_data_0[16*w +: 16] <= capture_data;
        end
        if (word_store && word_position == 3'(w) && write_select) begin
          buffer_data_1[16*w +: 16] <= capture_data;
        end
      end
    end
  end

  // SET TOGGLE
  // The toggle follows the buffer select one edge later, so the last word is
  // written one sample clock before the core can see the set. A toggle of 1
  // marks buffer 0 as the newest set, 0 marks buffer 1.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      set_toggle <= 1'b0;
    end else begin
      set_toggle <= write_select;
    end
  end

  // ERROR TOGGLES
  // Each frame error and each dropped partial set flips its toggle on the
  // second sample clock edge after the edge that samples the word, as the set
  // toggle follows the last word of a set. An error in the word after a
  // complete set therefore flips one sample clock after that set's toggle,
  // and the core sees the set first.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      frame_toggle <= 1'b0;
      length_toggle <= 1'b0;
    end else begin
      frame_toggle <= frame_toggle ^ frame_error;
      length_toggle <= length_toggle ^ length_error;
    end
  end

endmodule
