// Core of the chip inside the pad ring: units, lanes, bus stations, clocks, resets and scan.
module minke_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps,
  output logic [6:0]  trip,
  input  logic        smp_clk,
  input  logic        smp_frame,
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  output logic        rd_clk,
  output logic        rd_valid,
  output logic [15:0] rd_data,
  input  logic        rd_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic [3:0]  scan_in,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [3:0]  scan_out
);

  import minke_pkg::*;

  // CLOCKS
  // In test mode every clock root takes the clk pin, so that shift has one clock.
  logic smp_clk_root;
  logic ring_clk_root;
  logic rd_divider;
  logic rd_clk_div;

  clk_mux u_smp_clk_mux (
    .clk_function(smp_clk),
    .clk_test(clk),
    .test_mode(test_mode),
    .clk_out(smp_clk_root)
  );

  clk_mux u_ring_clk_mux (
    .clk_function(ring_clk),
    .clk_test(clk),
    .test_mode(test_mode),
    .clk_out(ring_clk_root)
  );

  // RESETS
  logic core_rst_n;
  logic smp_rst_n;
  logic rd_rst_n;
  logic ring_domain_rst_n;

  rst_sync u_core_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  rst_sync u_smp_rst_sync (
    .clk(smp_clk_root),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(smp_rst_n)
  );

  rst_sync u_rd_rst_sync (
    .clk(rd_clk_div),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rd_rst_n)
  );

  rst_sync u_ring_rst_sync (
    .clk(ring_clk_root),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_domain_rst_n)
  );

  // READOUT CLOCK
  // The register rd_divider is the source of the generated clock rd_clk_div.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_divider <= 1'b0;
    end else begin
      rd_divider <= ~rd_divider;
    end
  end

  clk_mux u_rd_clk_mux (
    .clk_function(rd_divider),
    .clk_test(clk),
    .test_mode(test_mode),
    .clk_out(rd_clk_div)
  );

  // Data leaves on the rising edge of rd_clk_div, so the forwarded clock rises mid-beat
  assign rd_clk = ~rd_clk_div;

  // SAMPLE INPUT
  logic        set_toggle;
  logic        frame_toggle;
  logic        length_toggle;
  logic [95:0] buffer_data_0;
  logic [95:0] buffer_data_1;

  smp_rx u_smp_rx (
    .smp_clk(smp_clk_root),
    .smp_rst_n(smp_rst_n),
    .smp_frame(smp_frame),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .set_toggle(set_toggle),
    .frame_toggle(frame_toggle),
    .length_toggle(length_toggle),
    .buffer_data_0(buffer_data_0),
    .buffer_data_1(buffer_data_1)
  );

  // REGISTER BUS
  // Three stations run east from reg_hub. The lanes take the bus after station 0,
  // the units by the channel after station 1 and iq_path after station 2. Answers
  // are ORed on the way back, because a unit answers only its own addresses.
  localparam int REQUEST_BITS = 26;    // valid, write, address, write data
  localparam int ANSWER_BITS = 17;     // ack, read data

  logic                     hub_valid;
  logic                     hub_write;
  logic [7:0]               hub_address;
  logic [15:0]              hub_write_data;
  logic                     hub_ack;
  logic [15:0]              hub_read_data;
  logic [REQUEST_BITS-1:0]  request [4];    // request[k + 1] leaves request station k
  logic [ANSWER_BITS-1:0]   answer [3];     // answer[k] leaves answer station k
  logic [ANSWER_BITS-1:0]   answer_west;
  logic [ANSWER_BITS-1:0]   answer_middle;
  logic [ANSWER_BITS-1:0]   answer_east;

  assign request[0] = {hub_valid, hub_write, hub_address, hub_write_data};
  assign {hub_ack, hub_read_data} = answer[0];

  bus_station #(.WIDTH(REQUEST_BITS)) u_request_station0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request[0]),
    .q(request[1])
  );

  bus_station #(.WIDTH(REQUEST_BITS)) u_request_station1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request[1]),
    .q(request[2])
  );

  bus_station #(.WIDTH(REQUEST_BITS)) u_request_station2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request[2]),
    .q(request[3])
  );

  bus_station #(.WIDTH(ANSWER_BITS)) u_answer_station2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(answer_east),
    .q(answer[2])
  );

  bus_station #(.WIDTH(ANSWER_BITS)) u_answer_station1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(answer[2] | answer_middle),
    .q(answer[1])
  );

  bus_station #(.WIDTH(ANSWER_BITS)) u_answer_station0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(answer[1] | answer_west),
    .q(answer[0])
  );

  // Request fields at each tap
  logic        west_valid;
  logic        west_write;
  logic [7:0]  west_address;
  logic [15:0] west_write_data;
  logic        middle_valid;
  logic        middle_write;
  logic [7:0]  middle_address;
  logic [15:0] middle_write_data;
  logic        east_valid;
  logic        east_write;
  logic [7:0]  east_address;
  logic [15:0] east_write_data;

  assign {west_valid, west_write, west_address, west_write_data} = request[1];
  assign {middle_valid, middle_write, middle_address, middle_write_data} = request[2];
  assign {east_valid, east_write, east_address, east_write_data} = request[3];

  // SET CROSSING
  logic        set_valid;           // cycle 1
  logic [95:0] set_data;
  logic        set_restart;
  logic        set_tw_open;
  logic        set_sample_loss;
  logic        tw_open_state;
  logic        set_cdc_ack;
  logic [15:0] set_cdc_read_data;

  set_cdc u_set_cdc (
    .clk(clk),
    .rst_n(core_rst_n),
    .set_toggle(set_toggle),
    .frame_toggle(frame_toggle),
    .length_toggle(length_toggle),
    .buffer_data_0(buffer_data_0),
    .buffer_data_1(buffer_data_1),
    .set_valid(set_valid),
    .set_data(set_data),
    .set_restart(set_restart),
    .set_tw_open(set_tw_open),
    .set_sample_loss(set_sample_loss),
    .tw_open_state(tw_open_state),
    .reg_valid(middle_valid),
    .reg_write(middle_write),
    .reg_address(middle_address),
    .reg_write_data(middle_write_data),
    .reg_ack(set_cdc_ack),
    .reg_read_data(set_cdc_read_data)
  );

  // SET BUS
  // Two stations carry the set up the channel to the lane array. iq_path and
  // trip_out take it from the first, and rec_capture from its own station in the strip.
  logic        top_valid;           // cycle 2
  logic [95:0] top_data;
  logic        top_restart;
  logic        top_tw_open;
  logic        lane_set_valid;      // cycle 3
  logic [95:0] lane_set_data;
  logic        record_valid;        // cycle 2
  logic [95:0] record_data;
  logic        record_tw_open;
  logic        record_sample_loss;

  bus_station #(.WIDTH(99)) u_set_top_station (
    .clk(clk),
    .rst_n(core_rst_n),
    .d({set_valid, set_restart, set_tw_open, set_data}),
    .q({top_valid, top_restart, top_tw_open, top_data})
  );

  bus_station #(.WIDTH(97)) u_set_lane_station (
    .clk(clk),
    .rst_n(core_rst_n),
    .d({top_valid, top_data}),
    .q({lane_set_valid, lane_set_data})
  );

  bus_station #(.WIDTH(99)) u_record_write_station (
    .clk(clk),
    .rst_n(core_rst_n),
    .d({set_valid, set_tw_open, set_sample_loss, set_data}),
    .q({record_valid, record_tw_open, record_sample_loss, record_data})
  );

  // TIME BASE
  logic [29:0] set_time;            // cycle 2
  logic [29:0] lane_time;           // cycle 3
  logic        time_restart;
  logic        pps_lost;
  logic        time_ack;
  logic [15:0] time_read_data;

  // Sees the set strobe in cycle 1, so the stamp counts from that cycle
  time_base u_time_base (
    .clk(clk),
    .rst_n(core_rst_n),
    .pps(pps),
    .set_valid(set_valid),
    .set_time(set_time),
    .time_restart(time_restart),
    .pps_lost(pps_lost),
    .reg_valid(middle_valid),
    .reg_write(middle_write),
    .reg_address(middle_address),
    .reg_write_data(middle_write_data),
    .reg_ack(time_ack),
    .reg_read_data(time_read_data)
  );

  bus_station #(.WIDTH(30)) u_time_station (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(set_time),
    .q(lane_time)
  );

  // LANE ARRAY
  // Lanes 0 to 2 are the voltage group and 3 to 5 the current group, in phase
  // order a, b, c. Lane k and lane k + 3 are partners.
  logic signed [20:0] ds_out [6];
  logic [5:0]         pol_pickup;
  logic [5:0]         pol_sign;
  logic [5:0]         arr_valid;          // cycle 11
  logic [5:0]         arr_forward;
  logic [5:0]         arr_stamp_ready;
  logic [5:0]         lane_select;
  logic [5:0]         lane_ack;
  logic [15:0]        lane_read_data [6];
  logic [5:0]         lane_scan_in;
  logic [5:0]         lane_scan_out;

  // Lane k owns 0x40 + 4k to 0x43 + 4k
  for (genvar k = 0; k < 6; k++) begin : g_lane_select
    assign lane_select[k] = (west_address[7:2] == ADDR_LANE_BASE[7:2] + 6'(k));
  end

  twlane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .mode_select(2'd0),
    .set_valid(lane_set_valid),
    .smp_data(lane_set_data[15:0]),
    .time_ns(lane_time),
    .ds_out(ds_out[0]),
    .ds_a(ds_out[0]),
    .ds_b(ds_out[1]),
    .ds_c(ds_out[2]),
    .pol_pickup(pol_pickup[0]),
    .pol_sign(pol_sign[0]),
    .pol_partner_pickup(pol_pickup[3]),
    .pol_partner_sign(pol_sign[3]),
    .reg_valid(west_valid),
    .reg_write(west_write),
    .reg_select(lane_select[0]),
    .reg_address(west_address[1:0]),
    .reg_write_data(west_write_data),
    .reg_ack(lane_ack[0]),
    .reg_read_data(lane_read_data[0]),
    .arr_valid(arr_valid[0]),
    .arr_forward(arr_forward[0]),
    .arr_stamp_ready(arr_stamp_ready[0]),
    .scan_in(lane_scan_in[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(lane_scan_out[0])
  );

  twlane u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .mode_select(2'd1),
    .set_valid(lane_set_valid),
    .smp_data(lane_set_data[31:16]),
    .time_ns(lane_time),
    .ds_out(ds_out[1]),
    .ds_a(ds_out[0]),
    .ds_b(ds_out[1]),
    .ds_c(ds_out[2]),
    .pol_pickup(pol_pickup[1]),
    .pol_sign(pol_sign[1]),
    .pol_partner_pickup(pol_pickup[4]),
    .pol_partner_sign(pol_sign[4]),
    .reg_valid(west_valid),
    .reg_write(west_write),
    .reg_select(lane_select[1]),
    .reg_address(west_address[1:0]),
    .reg_write_data(west_write_data),
    .reg_ack(lane_ack[1]),
    .reg_read_data(lane_read_data[1]),
    .arr_valid(arr_valid[1]),
    .arr_forward(arr_forward[1]),
    .arr_stamp_ready(arr_stamp_ready[1]),
    .scan_in(lane_scan_in[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(lane_scan_out[1])
  );

  twlane u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .mode_select(2'd2),
    .set_valid(lane_set_valid),
    .smp_data(lane_set_data[47:32]),
    .time_ns(lane_time),
    .ds_out(ds_out[2]),
    .ds_a(ds_out[0]),
    .ds_b(ds_out[1]),
    .ds_c(ds_out[2]),
    .pol_pickup(pol_pickup[2]),
    .pol_sign(pol_sign[2]),
    .pol_partner_pickup(pol_pickup[5]),
    .pol_partner_sign(pol_sign[5]),
    .reg_valid(west_valid),
    .reg_write(west_write),
    .reg_select(lane_select[2]),
    .reg_address(west_address[1:0]),
    .reg_write_data(west_write_data),
    .reg_ack(lane_ack[2]),
    .reg_read_data(lane_read_data[2]),
    .arr_valid(arr_valid[2]),
    .arr_forward(arr_forward[2]),
    .arr_stamp_ready(arr_stamp_ready[2]),
    .scan_in(lane_scan_in[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(lane_scan_out[2])
  );

  twlane u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .mode_select(2'd0),
    .set_valid(lane_set_valid),
    .smp_data(lane_set_data[63:48]),
    .time_ns(lane_time),
    .ds_out(ds_out[3]),
    .ds_a(ds_out[3]),
    .ds_b(ds_out[4]),
    .ds_c(ds_out[5]),
    .pol_pickup(pol_pickup[3]),
    .pol_sign(pol_sign[3]),
    .pol_partner_pickup(pol_pickup[0]),
    .pol_partner_sign(pol_sign[0]),
    .reg_valid(west_valid),
    .reg_write(west_write),
    .reg_select(lane_select[3]),
    .reg_address(west_address[1:0]),
    .reg_write_data(west_write_data),
    .reg_ack(lane_ack[3]),
    .reg_read_data(lane_read_data[3]),
    .arr_valid(arr_valid[3]),
    .arr_forward(arr_forward[3]),
    .arr_stamp_ready(arr_stamp_ready[3]),
    .scan_in(lane_scan_in[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(lane_scan_out[3])
  );

  twlane u_lane4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .mode_select(2'd1),
    .set_valid(lane_set_valid),
    .smp_data(lane_set_data[79:64]),
    .time_ns(lane_time),
    .ds_out(ds_out[4]),
    .ds_a(ds_out[3]),
    .ds_b(ds_out[4]),
    .ds_c(ds_out[5]),
    .pol_pickup(pol_pickup[4]),
    .pol_sign(pol_sign[4]),
    .pol_partner_pickup(pol_pickup[1]),
    .pol_partner_sign(pol_sign[1]),
    .reg_valid(west_valid),
    .reg_write(west_write),
    .reg_select(lane_select[4]),
    .reg_address(west_address[1:0]),
    .reg_write_data(west_write_data),
    .reg_ack(lane_ack[4]),
    .reg_read_data(lane_read_data[4]),
    .arr_valid(arr_valid[4]),
    .arr_forward(arr_forward[4]),
    .arr_stamp_ready(arr_stamp_ready[4]),
    .scan_in(lane_scan_in[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(lane_scan_out[4])
  );

  twlane u_lane5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .mode_select(2'd2),
    .set_valid(lane_set_valid),
    .smp_data(lane_set_data[95:80]),
    .time_ns(lane_time),
    .ds_out(ds_out[5]),
    .ds_a(ds_out[3]),
    .ds_b(ds_out[4]),
    .ds_c(ds_out[5]),
    .pol_pickup(pol_pickup[5]),
    .pol_sign(pol_sign[5]),
    .pol_partner_pickup(pol_pickup[2]),
    .pol_partner_sign(pol_sign[2]),
    .reg_valid(west_valid),
    .reg_write(west_write),
    .reg_select(lane_select[5]),
    .reg_address(west_address[1:0]),
    .reg_write_data(west_write_data),
    .reg_ack(lane_ack[5]),
    .reg_read_data(lane_read_data[5]),
    .arr_valid(arr_valid[5]),
    .arr_forward(arr_forward[5]),
    .arr_stamp_ready(arr_stamp_ready[5]),
    .scan_in(lane_scan_in[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(lane_scan_out[5])
  );

  // LANE REPORTS
  logic [5:0] report_valid;         // cycle 12
  logic [5:0] report_forward;

  bus_station #(.WIDTH(12)) u_report_station (
    .clk(clk),
    .rst_n(core_rst_n),
    .d({arr_valid, arr_forward}),
    .q({report_valid, report_forward})
  );

  // INCREMENTAL-QUANTITY PATH
  logic       loop_valid;           // cycle 15
  logic [5:0] loop_trip;
  logic       loop_open;
  logic       loop_open_state;
  logic       iq_ack;
  logic [15:0] iq_read_data;

  iq_path u_iq_path (
    .clk(clk),
    .rst_n(core_rst_n),
    .set_valid(top_valid),
    .set_restart(top_restart),
    .set_data(top_data),
    .reg_valid(east_valid),
    .reg_write(east_write),
    .reg_address(east_address),
    .reg_write_data(east_write_data),
    .reg_ack(iq_ack),
    .reg_read_data(iq_read_data),
    .loop_valid(loop_valid),
    .loop_trip(loop_trip),
    .loop_open(loop_open),
    .loop_open_state(loop_open_state)
  );

  // TRIPS
  trip_out #(.SET_CYCLE(2)) u_trip_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .set_valid(top_valid),
    .set_tw_open(top_tw_open),
    .arr_valid(report_valid),
    .arr_forward(report_forward),
    .loop_valid(loop_valid),
    .loop_trip(loop_trip),
    .loop_open(loop_open),
    .trip(trip)
  );

  // RECORDS
  logic         readout_start;
  logic [10:0]  readout_first;
  logic         read_request;
  logic [10:0]  read_address;
  logic [127:0] read_data;
  logic         read_valid;
  logic         readout_done;
  logic [128:0] record_read [3];    // record_read[k + 1] leaves read station k
  logic         record_ack;
  logic [15:0]  record_read_data;

  rec_capture u_rec_capture (
    .clk(clk),
    .rst_n(core_rst_n),
    .set_valid(record_valid),
    .set_data(record_data),
    .set_tw_open(record_tw_open),
    .set_sample_loss(record_sample_loss),
    .arr_valid(report_valid),
    .time_restart(time_restart),
    .pps_lost(pps_lost),
    .reg_valid(middle_valid),
    .reg_write(middle_write),
    .reg_address(middle_address),
    .reg_write_data(middle_write_data),
    .reg_ack(record_ack),
    .reg_read_data(record_read_data),
    .readout_start(readout_start),
    .readout_first(readout_first),
    .read_request(read_request),
    .read_address(read_address),
    .read_data(record_read[0][127:0]),
    .read_valid(record_read[0][128]),
    .readout_done(readout_done)
  );

  // Two stations carry the read word along the strip, with its valid beside it
  bus_station #(.WIDTH(129)) u_read_station0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(record_read[0]),
    .q(record_read[1])
  );

  bus_station #(.WIDTH(129)) u_read_station1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(record_read[1]),
    .q(record_read[2])
  );

  assign read_data = record_read[2][127:0];
  assign read_valid = record_read[2][128];

  rec_readout u_rec_readout (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_clk_div(rd_clk_div),
    .rd_rst_n(rd_rst_n),
    .readout_start(readout_start),
    .readout_first(readout_first),
    .read_request(read_request),
    .read_address(read_address),
    .read_data(read_data),
    .read_valid(read_valid),
    .readout_done(readout_done),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_valid(rd_valid)
  );

  // REGISTER RING
  logic        ring_request;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [15:0] ring_write_data;
  logic        ring_acknowledge;
  logic        ring_found;
  logic [15:0] ring_read_data;

  ring_if u_ring_if (
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_domain_rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .hub_request(ring_request),
    .hub_write(ring_write),
    .hub_address(ring_address),
    .hub_write_data(ring_write_data),
    .hub_acknowledge(ring_acknowledge),
    .hub_found(ring_found),
    .hub_read_data(ring_read_data)
  );

  reg_hub u_reg_hub (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_rst_n(ring_domain_rst_n),
    .test_mode(test_mode),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data),
    .ring_acknowledge(ring_acknowledge),
    .ring_found(ring_found),
    .ring_read_data(ring_read_data),
    .tw_open(tw_open_state),
    .loop_open(loop_open_state),
    .reg_valid(hub_valid),
    .reg_write(hub_write),
    .reg_address(hub_address),
    .reg_write_data(hub_write_data),
    .reg_ack(hub_ack),
    .reg_read_data(hub_read_data)
  );

  // REGISTER ANSWERS
  always_comb begin
    answer_west = '0;
    for (int k = 0; k < 6; k++) begin
      answer_west = answer_west | {lane_ack[k], lane_read_data[k]};
    end
  end

  assign answer_middle = {set_cdc_ack, set_cdc_read_data} | {time_ack, time_read_data} | {record_ack, record_read_data};
  assign answer_east = {iq_ack, iq_read_data};

  // SCAN
  // Chains 0 and 1 hold two lane segments and chains 2 and 3 one each. The flow
  // adds the top's own flops to balance them, in front of the lanes. The way into
  // a chain's first lane is open only in test mode, so that the lanes' scan inputs
  // stay 0 in functional operation, before and after the flow's stitching.
  logic [3:0] chain_end;

  assign lane_scan_in[0] = scan_in[0] & test_mode;
  assign lane_scan_in[1] = lane_scan_out[0];
  assign lane_scan_in[2] = scan_in[1] & test_mode;
  assign lane_scan_in[3] = lane_scan_out[2];
  assign lane_scan_in[4] = scan_in[2] & test_mode;
  assign lane_scan_in[5] = scan_in[3] & test_mode;

  assign chain_end = {lane_scan_out[5], lane_scan_out[4], lane_scan_out[3], lane_scan_out[1]};
  assign scan_out = chain_end & {4{test_mode}};

endmodule
