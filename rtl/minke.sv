// Chip top: the 80 pads in the board's bond order around the core.
module minke (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pps,
  output wire [6:0]  trip,
  input  wire        smp_clk,
  input  wire        smp_frame,
  input  wire        smp_valid,
  input  wire [15:0] smp_data,
  output wire        rd_clk,
  output wire        rd_valid,
  output wire [15:0] rd_data,
  input  wire        rd_ready,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in,
  output wire        ring_out,
  input  wire [3:0]  scan_in,
  input  wire        scan_en,
  input  wire        test_mode,
  output wire [3:0]  scan_out
);

  // CORE SIDE OF THE PADS
  logic        clk_core;
  logic        rst_n_core;
  logic        pps_core;
  logic [6:0]  trip_core;
  logic        smp_clk_core;
  logic        smp_frame_core;
  logic        smp_valid_core;
  logic [15:0] smp_data_core;
  logic        rd_clk_core;
  logic        rd_valid_core;
  logic [15:0] rd_data_core;
  logic        rd_ready_core;
  logic        ring_clk_core;
  logic        ring_rst_n_core;
  logic        ring_in_core;
  logic        ring_out_core;
  logic [3:0]  scan_in_core;
  logic        scan_en_core;
  logic        test_mode_core;
  logic [3:0]  scan_out_core;

  // PADS
  // Supply pads have no signal pins, so keep holds them through synthesis.

  // SOUTH, WEST TO EAST
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  sg13g2_IOPadIn u_pad_smp_data_0 (.pad(smp_data[0]), .p2c(smp_data_core[0]));
  sg13g2_IOPadIn u_pad_smp_data_1 (.pad(smp_data[1]), .p2c(smp_data_core[1]));
  sg13g2_IOPadIn u_pad_smp_data_2 (.pad(smp_data[2]), .p2c(smp_data_core[2]));
  sg13g2_IOPadIn u_pad_smp_data_3 (.pad(smp_data[3]), .p2c(smp_data_core[3]));
  sg13g2_IOPadIn u_pad_smp_data_4 (.pad(smp_data[4]), .p2c(smp_data_core[4]));
  sg13g2_IOPadIn u_pad_smp_data_5 (.pad(smp_data[5]), .p2c(smp_data_core[5]));
  sg13g2_IOPadIn u_pad_smp_data_6 (.pad(smp_data[6]), .p2c(smp_data_core[6]));
  sg13g2_IOPadIn u_pad_smp_data_7 (.pad(smp_data[7]), .p2c(smp_data_core[7]));
  sg13g2_IOPadIn u_pad_smp_frame (.pad(smp_frame), .p2c(smp_frame_core));
  sg13g2_IOPadIn u_pad_smp_clk (.pad(smp_clk), .p2c(smp_clk_core));
  sg13g2_IOPadIn u_pad_smp_valid (.pad(smp_valid), .p2c(smp_valid_core));
  sg13g2_IOPadIn u_pad_smp_data_8 (.pad(smp_data[8]), .p2c(smp_data_core[8]));
  sg13g2_IOPadIn u_pad_smp_data_9 (.pad(smp_data[9]), .p2c(smp_data_core[9]));
  sg13g2_IOPadIn u_pad_smp_data_10 (.pad(smp_data[10]), .p2c(smp_data_core[10]));
  sg13g2_IOPadIn u_pad_smp_data_11 (.pad(smp_data[11]), .p2c(smp_data_core[11]));
  sg13g2_IOPadIn u_pad_smp_data_12 (.pad(smp_data[12]), .p2c(smp_data_core[12]));
  sg13g2_IOPadIn u_pad_smp_data_13 (.pad(smp_data[13]), .p2c(smp_data_core[13]));
  sg13g2_IOPadIn u_pad_smp_data_14 (.pad(smp_data[14]), .p2c(smp_data_core[14]));
  sg13g2_IOPadIn u_pad_smp_data_15 (.pad(smp_data[15]), .p2c(smp_data_core[15]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  sg13g2_IOPadOut16mA u_pad_rd_data_0 (.pad(rd_data[0]), .c2p(rd_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_rd_data_1 (.pad(rd_data[1]), .c2p(rd_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_rd_data_2 (.pad(rd_data[2]), .c2p(rd_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_rd_data_3 (.pad(rd_data[3]), .c2p(rd_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_rd_data_4 (.pad(rd_data[4]), .c2p(rd_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_rd_data_5 (.pad(rd_data[5]), .c2p(rd_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_rd_data_6 (.pad(rd_data[6]), .c2p(rd_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_rd_data_7 (.pad(rd_data[7]), .c2p(rd_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_rd_valid (.pad(rd_valid), .c2p(rd_valid_core));
  sg13g2_IOPadOut16mA u_pad_rd_clk (.pad(rd_clk), .c2p(rd_clk_core));
  sg13g2_IOPadIn u_pad_rd_ready (.pad(rd_ready), .p2c(rd_ready_core));
  sg13g2_IOPadOut16mA u_pad_rd_data_8 (.pad(rd_data[8]), .c2p(rd_data_core[8]));
  sg13g2_IOPadOut16mA u_pad_rd_data_9 (.pad(rd_data[9]), .c2p(rd_data_core[9]));
  sg13g2_IOPadOut16mA u_pad_rd_data_10 (.pad(rd_data[10]), .c2p(rd_data_core[10]));
  sg13g2_IOPadOut16mA u_pad_rd_data_11 (.pad(rd_data[11]), .c2p(rd_data_core[11]));
  sg13g2_IOPadOut16mA u_pad_rd_data_12 (.pad(rd_data[12]), .c2p(rd_data_core[12]));
  sg13g2_IOPadOut16mA u_pad_rd_data_13 (.pad(rd_data[13]), .c2p(rd_data_core[13]));
  sg13g2_IOPadOut16mA u_pad_rd_data_14 (.pad(rd_data[14]), .c2p(rd_data_core[14]));
  sg13g2_IOPadOut16mA u_pad_rd_data_15 (.pad(rd_data[15]), .c2p(rd_data_core[15]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();

  // NORTH, WEST TO EAST
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  sg13g2_IOPadOut16mA u_pad_trip_0 (.pad(trip[0]), .c2p(trip_core[0]));
  sg13g2_IOPadOut16mA u_pad_trip_1 (.pad(trip[1]), .c2p(trip_core[1]));
  sg13g2_IOPadOut16mA u_pad_trip_2 (.pad(trip[2]), .c2p(trip_core[2]));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_pps (.pad(pps), .p2c(pps_core));
  sg13g2_IOPadOut16mA u_pad_trip_3 (.pad(trip[3]), .c2p(trip_core[3]));
  sg13g2_IOPadOut16mA u_pad_trip_4 (.pad(trip[4]), .c2p(trip_core[4]));
  sg13g2_IOPadOut16mA u_pad_trip_5 (.pad(trip[5]), .c2p(trip_core[5]));
  sg13g2_IOPadOut16mA u_pad_trip_6 (.pad(trip[6]), .c2p(trip_core[6]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();

  // WEST, SOUTH TO NORTH
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  sg13g2_IOPadIn u_pad_ring_rst_n (.pad(ring_rst_n), .p2c(ring_rst_n_core));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(ring_in_core));
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(ring_out_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  // EAST, SOUTH TO NORTH
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();

  // CORE
  minke_core u_core (
    .clk(clk_core),
    .rst_n(rst_n_core),
    .pps(pps_core),
    .trip(trip_core),
    .smp_clk(smp_clk_core),
    .smp_frame(smp_frame_core),
    .smp_valid(smp_valid_core),
    .smp_data(smp_data_core),
    .rd_clk(rd_clk_core),
    .rd_valid(rd_valid_core),
    .rd_data(rd_data_core),
    .rd_ready(rd_ready_core),
    .ring_clk(ring_clk_core),
    .ring_rst_n(ring_rst_n_core),
    .ring_in(ring_in_core),
    .ring_out(ring_out_core),
    .scan_in(scan_in_core),
    .scan_en(scan_en_core),
    .test_mode(test_mode_core),
    .scan_out(scan_out_core)
  );

endmodule
