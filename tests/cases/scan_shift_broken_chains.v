module minke (clk, rst_n, pps, trip, smp_clk, smp_frame, smp_valid, smp_data, rd_clk, rd_valid, rd_data,
  rd_ready, ring_clk, ring_rst_n, ring_in, ring_out, scan_in, scan_en, test_mode, scan_out);
  input clk;
  input rst_n;
  input pps;
  output [6:0] trip;
  input smp_clk;
  input smp_frame;
  input smp_valid;
  input [15:0] smp_data;
  output rd_clk;
  output rd_valid;
  output [15:0] rd_data;
  input rd_ready;
  input ring_clk;
  input ring_rst_n;
  input ring_in;
  output ring_out;
  input [3:0] scan_in;
  input scan_en;
  input test_mode;
  output [3:0] scan_out;

  wire low;
  wire [11:0] q;
  wire inverted;

  sg13g2_tielo u_low (.L_LO(low));

  // CHAIN 0
  sg13g2_sdfrbpq_1 u_flop_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q[0]));
  sg13g2_sdfrbpq_1 u_flop_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q[0]), .SCE(scan_en), .Q(q[1]));
  sg13g2_sdfrbpq_1 u_flop_2 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q[1]), .SCE(scan_en), .Q(q[2]));
  sg13g2_and2_1 u_scan_out_0 (.A(q[2]), .B(test_mode), .X(scan_out[0]));

  // CHAIN 1
  sg13g2_sdfrbpq_1 u_flop_3 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q[3]));
  sg13g2_sdfrbpq_1 u_flop_4 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q[3]), .SCE(scan_en), .Q(q[4]));
  sg13g2_sdfrbpq_1 u_flop_5 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q[4]), .SCE(scan_en), .Q(q[5]));
  sg13g2_and2_1 u_scan_out_1 (.A(q[5]), .B(test_mode), .X(scan_out[1]));

  // CHAIN 2 IS CUT AFTER ITS FIRST FLOP
  sg13g2_sdfrbpq_1 u_flop_6 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(q[6]));
  sg13g2_sdfrbpq_1 u_flop_7 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(low), .SCE(scan_en), .Q(q[7]));
  sg13g2_sdfrbpq_1 u_flop_8 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q[7]), .SCE(scan_en), .Q(q[8]));
  sg13g2_and2_1 u_scan_out_2 (.A(q[8]), .B(test_mode), .X(scan_out[2]));

  // CHAIN 3 INVERTS BETWEEN ITS FIRST AND SECOND FLOP
  sg13g2_sdfrbpq_1 u_flop_9 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(q[9]));
  sg13g2_inv_1 u_invert (.A(q[9]), .Y(inverted));
  sg13g2_sdfrbpq_1 u_flop_10 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(inverted), .SCE(scan_en), .Q(q[10]));
  sg13g2_sdfrbpq_1 u_flop_11 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q[10]), .SCE(scan_en), .Q(q[11]));
  sg13g2_and2_1 u_scan_out_3 (.A(q[11]), .B(test_mode), .X(scan_out[3]));

  assign trip = 7'b0000000;
  assign rd_clk = 1'b0;
  assign rd_valid = 1'b0;
  assign rd_data = 16'h0000;
  assign ring_out = 1'b0;
endmodule
