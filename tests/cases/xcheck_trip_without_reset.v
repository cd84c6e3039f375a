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

  wire high;
  wire low;
  wire divider;
  wire divider_next;
  wire trip_next;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));

  // READOUT CLOCK
  sg13g2_inv_1 u_divider_inv (.A(divider), .Y(divider_next));
  sg13g2_dfrbpq_1 u_divider (.CLK(clk), .D(divider_next), .RESET_B(rst_n), .Q(divider));
  sg13g2_inv_1 u_rd_clk (.A(divider), .Y(rd_clk));

  // TRIP 0 TOGGLES FROM A FLOP THAT NO RESET REACHES
  sg13g2_inv_1 u_trip_inv (.A(trip[0]), .Y(trip_next));
  sg13g2_dfrbpq_1 u_trip_0 (.CLK(clk), .D(trip_next), .RESET_B(high), .Q(trip[0]));

  sg13g2_dfrbpq_1 u_trip_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .Q(trip[1]));
  sg13g2_dfrbpq_1 u_trip_2 (.CLK(clk), .D(low), .RESET_B(rst_n), .Q(trip[2]));
  sg13g2_dfrbpq_1 u_trip_3 (.CLK(clk), .D(low), .RESET_B(rst_n), .Q(trip[3]));
  sg13g2_dfrbpq_1 u_trip_4 (.CLK(clk), .D(low), .RESET_B(rst_n), .Q(trip[4]));
  sg13g2_dfrbpq_1 u_trip_5 (.CLK(clk), .D(low), .RESET_B(rst_n), .Q(trip[5]));
  sg13g2_dfrbpq_1 u_trip_6 (.CLK(clk), .D(low), .RESET_B(rst_n), .Q(trip[6]));
  sg13g2_dfrbpq_1 u_rd_valid (.CLK(divider), .D(low), .RESET_B(rst_n), .Q(rd_valid));
  sg13g2_dfrbpq_1 u_ring_out (.CLK(ring_clk), .D(ring_in), .RESET_B(ring_rst_n), .Q(ring_out));
  sg13g2_and2_1 u_scan_out_0 (.A(scan_in[0]), .B(test_mode), .X(scan_out[0]));
  sg13g2_and2_1 u_scan_out_1 (.A(scan_in[1]), .B(test_mode), .X(scan_out[1]));
  sg13g2_and2_1 u_scan_out_2 (.A(scan_in[2]), .B(test_mode), .X(scan_out[2]));
  sg13g2_and2_1 u_scan_out_3 (.A(scan_in[3]), .B(test_mode), .X(scan_out[3]));
  assign rd_data = 16'h0000;
endmodule
