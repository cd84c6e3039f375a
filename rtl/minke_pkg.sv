// Shared sizes and register addresses of the Minke-TWR core.
package minke_pkg;

  // SIZES
  localparam int DS_TAPS = 10;            // differentiator-smoother window, 10 to 20, even
  localparam int LANES = 6;
  localparam int SET_BITS = 96;
  localparam int FILTER_BITS = 21;
  localparam int TIME_BITS = 30;
  localparam int REG_ADDRESS_BITS = 8;
  localparam int REG_DATA_BITS = 16;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_VERSION = 8'h01;
  localparam logic [7:0] ADDR_STARTUP = 8'h02;
  localparam logic [7:0] ADDR_SET_COUNT = 8'h04;
  localparam logic [7:0] ADDR_GOOD_SETS = 8'h05;
  localparam logic [7:0] ADDR_BREAKS = 8'h06;
  localparam logic [7:0] ADDR_SETS_DROPPED = 8'h07;
  localparam logic [7:0] ADDR_REC_CTRL = 8'h08;
  localparam logic [7:0] ADDR_REC_STATUS = 8'h09;
  localparam logic [7:0] ADDR_REC0_FIRST = 8'h0A;
  localparam logic [7:0] ADDR_REC0_VALID = 8'h0B;
  localparam logic [7:0] ADDR_REC1_FIRST = 8'h0C;
  localparam logic [7:0] ADDR_REC1_VALID = 8'h0D;
  localparam logic [7:0] ADDR_LOST = 8'h0E;
  localparam logic [7:0] ADDR_TIME_LO = 8'h10;
  localparam logic [7:0] ADDR_TIME_HI = 8'h11;
  localparam logic [7:0] ADDR_TIME_STATUS = 8'h12;
  localparam logic [7:0] ADDR_PPS_CYCLES_LO = 8'h13;
  localparam logic [7:0] ADDR_PPS_CYCLES_HI = 8'h14;
  localparam logic [7:0] ADDR_PPS_TOL = 8'h15;
  localparam logic [7:0] ADDR_INC_INT = 8'h16;
  localparam logic [7:0] ADDR_INC_FRAC = 8'h17;
  localparam logic [7:0] ADDR_LOOP_R = 8'h20;
  localparam logic [7:0] ADDR_LOOP_L = 8'h21;
  localparam logic [7:0] ADDR_LOOP_K0 = 8'h22;
  localparam logic [7:0] ADDR_DIST_KD = 8'h23;
  localparam logic [7:0] ADDR_DIST_MIN = 8'h24;
  localparam logic [7:0] ADDR_SUP_DIST = 8'h25;
  localparam logic [7:0] ADDR_SUP_OC = 8'h26;
  localparam logic [7:0] ADDR_DIR_PICKUP = 8'h27;
  localparam logic [7:0] ADDR_LOOP_STATUS = 8'h28;
  localparam logic [7:0] ADDR_HIST_COUNT = 8'h29;
  localparam logic [7:0] ADDR_LANE_BASE = 8'h40;

  // IDENTITY
  localparam logic [15:0] CHIP_ID = 16'h4D4B;
  localparam logic [15:0] CHIP_VERSION = 16'h0100;

endpackage
