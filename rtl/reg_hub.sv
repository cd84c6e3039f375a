// Register bus master for the ring, holding the chip identity and start-up registers.
module reg_hub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,         // ring domain reset, copied into this domain
  input  logic        test_mode,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [7:0]  ring_address,
  input  logic [15:0] ring_write_data,
  output logic        ring_acknowledge,
  output logic        ring_found,
  output logic [15:0] ring_read_data,
  input  logic        tw_open,
  input  logic        loop_open,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic        reg_ack,
  input  logic [15:0] reg_read_data
);

  import minke_pkg::*;

  localparam logic [5:0] TIMEOUT = 6'd32;

  // SYNCHRONIZERS
  logic request_seen;
  logic ring_run_early;
  logic ring_run;

  // Reads raised until the synchronizer has seen the real level, so that a
  // request left over from before a core reset is never served
  sync_cell #(.STAGES(2), .RESET_VALUE(1'b1)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_request),
    .q(request_seen)
  );

  // Catches a ring reset of any length, then settles it for use as data
  rst_sync u_ring_reset_copy (
    .clk(clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_run_early)
  );

  sync_cell #(.STAGES(2), .RESET_VALUE(1'b0)) u_ring_run_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_run_early),
    .q(ring_run)
  );

  // CHIP REGISTERS
  logic        local_hit;
  logic [15:0] local_data;

  assign local_hit = (reg_address == ADDR_ID) || (reg_address == ADDR_VERSION) || (reg_address == ADDR_STARTUP);

  always_comb begin
    case (reg_address)
      ADDR_ID: local_data = CHIP_ID;
      ADDR_VERSION: local_data = CHIP_VERSION;
      ADDR_STARTUP: local_data = {14'd0, !loop_open, !tw_open};
      default: local_data = 16'd0;
    endcase
  end

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    RELEASE,          // wait for the request to fall
    IDLE,
    DECODE,
    BUS,
    DONE
  } state_t;

  state_t     state;
  logic [5:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      wait_count <= '0;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
      ring_acknowledge <= 1'b0;
      ring_found <= 1'b0;
      ring_read_data <= '0;
    end else begin
      reg_valid <= 1'b0;

      case (state)
        RELEASE: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end

        // The ring holds the fields stable while its request is high
        IDLE: begin
          if (request_seen && ring_run) begin
            reg_write <= ring_write;
            reg_address <= ring_address;
            reg_write_data <= ring_write_data;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (local_hit) begin
            ring_read_data <= reg_write ? 16'd0 : local_data;
            ring_found <= 1'b1;
            ring_acknowledge <= 1'b1;
            state <= DONE;
          end else begin
            reg_valid <= 1'b1;
            wait_count <= '0;
            state <= BUS;
          end
        end

        // A started access runs to its end whatever the ring does
        BUS: begin
          if (reg_ack) begin
            ring_read_data <= reg_read_data;
            ring_found <= 1'b1;
            ring_acknowledge <= 1'b1;
            state <= DONE;
          end else if (wait_count == TIMEOUT) begin
            ring_read_data <= 16'd0;
            ring_found <= 1'b0;
            ring_acknowledge <= 1'b1;
            state <= DONE;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end

        DONE: begin
          if (!request_seen) begin
            ring_acknowledge <= 1'b0;
            state <= IDLE;
          end else if (!ring_run) begin
            ring_acknowledge <= 1'b0;
            state <= RELEASE;
          end
        end

        default: begin
          state <= RELEASE;
        end
      endcase
    end
  end

endmodule
