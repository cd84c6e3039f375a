`timescale 1ps/1ps

module minke_tb;

  import minke_model::*;

  // CLOCK PLAN (ps)
  localparam longint CLK_START = 8000;
  localparam longint SMP_START = 25000;
  localparam longint SMP_PERIOD = 40000;
  localparam longint RING_START = 65000;
  localparam longint RING_PERIOD = 100000;
  localparam int SLOT_EDGES = 25;

  // A set slot is 25 sample clock periods (1 us). The runs that wait for the
  // loop mask to open use 23 (920 ns, 82.8 core cycles), which also holds the
  // chip to sets closer than nominal.
  int     slot_edges = SLOT_EDGES;
  longint slot_ps = SLOT_EDGES * SMP_PERIOD;
  localparam longint COINCIDENCE_PS = 2;
  localparam int LATENCY_LIMIT = 18;
  localparam int BEATS = 2048 * 8;

  // Register accesses start where their request edge falls in this part of
  // the set slot, so that they land between the end of one set's updates and
  // the next set's cycle 0.
  localparam longint QUIET_FROM = 750000;
  localparam longint QUIET_SPAN = 310000;

  // PINS
  logic        clk;
  logic        rst_n;
  logic        pps;
  logic        smp_clk;
  logic        smp_frame;
  logic        smp_valid;
  logic [15:0] smp_data;
  logic        rd_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in;
  logic [3:0]  scan_in;
  logic        scan_en;
  logic        test_mode;
  wire  [6:0]  trip;
  wire         rd_clk;
  wire         rd_valid;
  wire  [15:0] rd_data;
  wire         ring_out;
  wire  [3:0]  scan_out;

  minke dut (
    .clk(clk),
    .rst_n(rst_n),
    .pps(pps),
    .trip(trip),
    .smp_clk(smp_clk),
    .smp_frame(smp_frame),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .rd_clk(rd_clk),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out)
  );

  // RUN STATE
  chip_model   model;
  string       test_name = "";
  real         period_ns = 11.111;
  longint      clk_period = 11112;
  int          failures = 0;
  bit          finished = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL %0t ps: %s", $time, message);
    if (failures == 40) $display("further failures are counted only");
    if (failures == 400) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0t ps: %s", $time, message);
  endfunction

  function automatic longint slot_phase(longint t);
    return (t - SMP_START) % slot_ps;
  endfunction

  // The clk period is kept even in ps so that both halves are equal.
  function automatic void read_period();
    if ($value$plusargs("period_ns=%f", period_ns)) clk_period = 2 * longint'(period_ns * 500.0);
  endfunction

  function automatic longint edge_time(longint index);
    return CLK_START + index * clk_period;
  endfunction

  // CLOCKS
  initial begin : core_clock
    read_period();
    clk = 0;
    #(CLK_START - clk_period / 2);
    forever #(clk_period / 2) clk = ~clk;
  end

  function automatic longint clk_edge();
    return ($time - CLK_START) / clk_period;
  endfunction

  // Waits use delays to known edge times rather than event controls, which
  // keeps the simulator's trigger handling small.
  task automatic wait_until(longint t);
    if (t > $time) #(t - $time);
  endtask

  // Next falling ring_clk edge strictly after now.
  task automatic ring_negedge();
    longint phase;
    phase = ($time - RING_START - RING_PERIOD / 2) % RING_PERIOD;
    #(RING_PERIOD - phase);
  endtask

  // No sample clock edge falls in [smp_stop_from, smp_stop_to).
  longint smp_stop_from = -1;
  longint smp_stop_to = -1;

  function automatic bit sample_stopped(longint t);
    return t >= smp_stop_from && t < smp_stop_to;
  endfunction

  function automatic longint smp_edge_time(longint index);
    return SMP_START + index * SMP_PERIOD;
  endfunction

  initial begin : sample_clock
    smp_clk = 0;
    #(SMP_START);
    forever begin
      if (!sample_stopped($time)) smp_clk = 1;
      #(SMP_PERIOD / 2);
      smp_clk = 0;
      #(SMP_PERIOD / 2);
    end
  end

  initial begin : ring_clock
    ring_clk = 0;
    #(RING_START);
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2);
      ring_clk = 0;
      #(RING_PERIOD / 2);
    end
  end

  // SAMPLE WAVEFORMS
  real    v_amplitude = 20000.0;
  real    i_amplitude = 8000.0;
  real    i_lag = 0.5;
  int     noise = 40;
  real    offset [6] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};

  typedef struct {
    longint slot;
    int     channel;
    real    amount;
  } step_t;
  step_t  steps [$];

  bit     fault_on = 0;
  longint fault_from = 0;
  longint fault_to = 0;
  real    fault_amplitude [6] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  real    fault_phase [6] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};

  // A ramp adds rate * (slot - ramp_from) from ramp_from and holds its end
  // value from ramp_to on.
  longint ramp_from = -1;
  longint ramp_to = -1;
  real    ramp_rate [6] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};

  // Steady levels that replace the whole waveform from their slot on.
  typedef struct {
    longint slot;
    int     level [6];
  } hold_t;
  hold_t  holds [$];

  function automatic logic [15:0] clip(real value);
    longint rounded;
    rounded = longint'($floor(value + 0.5));
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return rounded[15:0];
  endfunction

  function automatic void slot_samples(longint slot, output logic [15:0] sample [6]);
    real theta;
    real value;
    real shift;
    theta = 2.0 * 3.14159265358979 * real'(slot % 20000) / 20000.0;
    while (steps.size() > 0 && steps[0].slot <= slot) begin
      offset[steps[0].channel] += steps[0].amount;
      void'(steps.pop_front());
    end
    for (int c = 0; c < 6; c++) begin
      shift = -2.0 * 3.14159265358979 * real'(c % 3) / 3.0;
      if (c < 3) value = v_amplitude * $sin(theta + shift);
      else value = i_amplitude * $sin(theta + shift - i_lag);
      value += offset[c];
      if (fault_on && slot >= fault_from && slot < fault_to) value += fault_amplitude[c] * $sin(theta + fault_phase[c]);
      if (ramp_from >= 0 && slot >= ramp_from) value += ramp_rate[c] * real'(((slot < ramp_to) ? slot : ramp_to) - ramp_from);
      if (noise > 0) value += real'($urandom_range(2 * noise, 0)) - real'(noise);
      sample[c] = clip(value);
    end
    while (holds.size() > 1 && holds[1].slot <= slot) void'(holds.pop_front());
    if (holds.size() > 0 && holds[0].slot <= slot) begin
      for (int c = 0; c < 6; c++) sample[c] = 16'(holds[0].level[c]);
    end
  endfunction

  // SLOT PLAN
  typedef enum int {
    SLOT_NORMAL,
    SLOT_SPREAD,
    SLOT_SHORT,
    SLOT_LONG,
    SLOT_UNFRAMED,
    SLOT_OVERRUN,
    SLOT_EMPTY,
    SLOT_BURST,
    SLOT_LONE,
    SLOT_CUT,
    SLOT_STUCK
  } slot_kind_t;

  slot_kind_t  slot_plan [$];
  slot_kind_t  slot_default = SLOT_NORMAL;
  bit          traffic_on = 0;
  longint      built_slot = -1;
  logic        slot_valid [SLOT_EDGES];
  logic        slot_frame [SLOT_EDGES];
  logic [15:0] slot_data [SLOT_EDGES];

  function automatic void place(int at_edge, logic frame, logic [15:0] data);
    slot_valid[at_edge] = 1;
    slot_frame[at_edge] = frame;
    slot_data[at_edge] = data;
  endfunction

  function automatic void place_set(int first_edge, int spacing, logic [15:0] sample [6]);
    for (int c = 0; c < 6; c++) place(first_edge + spacing * c, c == 0, sample[c]);
  endfunction

  function automatic void build_slot(longint slot);
    logic [15:0] sample [6];
    logic [15:0] extra [6];
    slot_kind_t kind;
    built_slot = slot;
    for (int e = 0; e < SLOT_EDGES; e++) begin
      slot_valid[e] = 0;
      slot_frame[e] = 0;
      slot_data[e] = 0;
    end
    slot_samples(slot, sample);
    if (!traffic_on) return;
    if (sample_stopped(smp_edge_time(slot * slot_edges)) || sample_stopped(smp_edge_time(slot * slot_edges + slot_edges - 1))) return;
    kind = slot_default;
    if (slot_plan.size() > 0) kind = slot_plan.pop_front();
    case (kind)
      SLOT_NORMAL: place_set(5, 1, sample);
      SLOT_SPREAD: place_set(0, 2, sample);
      SLOT_SHORT: begin
        for (int e = 0; e < 4; e++) place(e, e < 2, 16'($urandom));
        place_set(5, 1, sample);
      end
      SLOT_LONG: begin
        place_set(4, 1, sample);
        place(10, 0, 16'($urandom));
      end
      SLOT_UNFRAMED: begin
        for (int e = 0; e < 3; e++) place(e, 0, 16'($urandom));
        place_set(5, 1, sample);
      end
      SLOT_OVERRUN: begin
        place_set(5, 1, sample);
        for (int c = 0; c < 6; c++) extra[c] = 16'($urandom);
        place_set(11, 1, extra);
        for (int c = 0; c < 6; c++) extra[c] = 16'($urandom);
        place_set(17, 1, extra);
      end
      SLOT_BURST: for (int e = 0; e < SLOT_EDGES; e++) place(e, 1, 16'($urandom));
      SLOT_LONE: place(5, 0, 16'($urandom));
      SLOT_CUT: begin
        place(5, 1, sample[0]);
        place(6, 0, sample[1]);
        place(7, 1, sample[0]);
      end
      SLOT_STUCK: for (int e = 0; e < SLOT_EDGES; e++) place(e, 0, 16'($urandom));
      default: ;
    endcase
  endfunction

  // SAMPLE PORT
  typedef struct {
    longint      c0;
    longint      c0_other;
    bit          ambiguous;
    longint      slot;
    logic [95:0] data;
  } pending_set_t;

  pending_set_t set_queue [$];
  longint       smp_accept_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint       first_framed_edge = -1;     // first framed word taken since the last release
  int           sets_sent = 0;
  int           errors_sent = 0;            // words that are a frame or length error

  // Cycle 0 is the second clk edge after the toggle edge. When the toggle
  // edge meets a clk edge, either neighbour can be cycle 0.
  function automatic void cycle_zero(longint toggle_time, output longint c0, output bit ambiguous,
                                     output longint other);
    longint relative = toggle_time - CLK_START;
    longint index = relative / clk_period;
    longint remainder = relative % clk_period;
    c0 = index + 2;
    ambiguous = 0;
    other = c0;
    if (remainder <= COINCIDENCE_PS) begin
      ambiguous = 1;
      other = index + 1;
    end else if (clk_period - remainder <= COINCIDENCE_PS) begin
      ambiguous = 1;
      other = index + 3;
    end
  endfunction

  // Core reset as the bench drove it, for the sample edges.
  longint reset_from = 0;
  longint reset_to = 0;

  function automatic bit reset_at(longint t);
    return t >= reset_from && t < reset_to;
  endfunction

  // Takes the word that the chip sampled at edge index. A frame or length
  // error must reach the registers within two sample clock periods and four
  // clk periods of that edge.
  function automatic void take_word(longint index);
    logic [95:0] set_data;
    bit error_frame;
    bit error_length;
    longint sampled;
    pending_set_t entry;
    sampled = smp_edge_time(index);
    if (model == null || reset_at(sampled) || index < smp_accept_from) return;
    if (sample_stopped(sampled)) return;
    if (smp_frame && first_framed_edge < 0) first_framed_edge = index;
    if (model.take_word(smp_frame, smp_data, set_data, error_frame, error_length)) begin
      cycle_zero(smp_edge_time(index + 2), entry.c0, entry.ambiguous, entry.c0_other);
      entry.slot = index / slot_edges;
      entry.data = set_data;
      set_queue.push_back(entry);
      sets_sent++;
    end
    if (error_frame || error_length) begin
      model.bus_error(error_length, (sampled - CLK_START) / clk_period + 1,
                      (sampled + 2 * SMP_PERIOD + 4 * clk_period - CLK_START) / clk_period);
      errors_sent++;
    end
  endfunction

  // The port changes 10 ns after a sample edge, and only where a word starts,
  // continues or ends. The same process hands each set to the model half a
  // clk period after its cycle 0, before any trip change that it can cause.
  task automatic wait_sample_port(longint due);
    pending_set_t entry;
    longint set_due;
    forever begin
      if (set_queue.size() == 0) break;
      entry = set_queue[0];
      set_due = edge_time(entry.c0) + clk_period / 2;
      if (set_due > due) break;
      wait_until(set_due);
      if (set_queue.size() > 0 && set_queue[0].c0 == entry.c0) begin
        void'(set_queue.pop_front());
        process_set(entry);
      end
    end
    wait_until(due);
  endtask

  initial begin : sample_driver
    longint slot;
    longint index;
    smp_valid = 0;
    smp_frame = 0;
    smp_data = 0;
    slot = 1;
    #1;
    wait_until(smp_edge_time(slot_edges - 1) + 10000);
    forever begin
      build_slot(slot);
      for (int e = 0; e < slot_edges; e++) begin
        index = slot * slot_edges + e;
        if (slot_valid[e] || smp_valid) begin
          wait_sample_port(smp_edge_time(index - 1) + 10000);
          if (smp_valid) take_word(index - 1);
          smp_valid = slot_valid[e];
          smp_frame = slot_frame[e];
          smp_data = slot_valid[e] ? slot_data[e] : 16'($urandom);
        end
      end
      slot++;
      wait_sample_port(smp_edge_time(slot * slot_edges - 1) + 10000);
    end
  end

  // SET PROCESSING AND TRIP CHECK
  typedef struct {
    longint     c0;
    longint     c0_other;
    bit         ambiguous;
    logic [6:0] value;
  } trip_expect_t;

  trip_expect_t trip_current;
  bit           trip_current_done = 1;
  logic [6:0]   trip_expected = 0;
  bit           trip_checking = 0;
  int           latency_min = 1000;
  int           latency_max = -1;
  int           latency_count = 0;
  int           latency_reference = -1;
  int           ambiguous_sets = 0;
  int           sets_loaded = 0;
  int           trip6_sets = 0;
  int           forward_arrival_sets = 0;
  int           reverse_arrival_sets = 0;
  int           masked_arrival_sets = 0;
  logic [5:0]   loop_trips_seen = 0;
  int           decimated_sets = 0;
  longint       last_set_slot = 0;
  longint       last_request_cycle = 0;
  int           sets_at_snapshot = 0;
  int           sent_at_snapshot = 0;
  longint       slot_at_snapshot = 0;

  function automatic longint latest_edge(trip_expect_t expectation);
    return (expectation.c0_other > expectation.c0) ? expectation.c0_other : expectation.c0;
  endfunction

  function automatic longint earliest_edge(trip_expect_t expectation);
    return (expectation.c0_other < expectation.c0) ? expectation.c0_other : expectation.c0;
  endfunction

  // The previous set's decision must be on the pins by its deadline.
  function automatic void close_expectation(bit deadline_passed);
    if (!trip_current_done && deadline_passed && trip_current.value !== trip_expected)
      fail($sformatf("trip pins stay %b, the set with cycle 0 at edge %0d should give %b within %0d cycles",
                     trip_expected, trip_current.c0, trip_current.value, LATENCY_LIMIT));
    trip_current_done = 1;
  endfunction

  function automatic void process_set(pending_set_t entry);
    set_outcome_t outcome;
    outcome = model.load_set(entry.c0, entry.data);
    if (scan_out !== 4'b0000) fail($sformatf("scan_out %b outside test mode", scan_out));
    if (!outcome.loaded) return;
    sets_loaded++;
    last_set_slot = entry.slot;
    if (entry.ambiguous) ambiguous_sets++;
    if (outcome.trip[6]) trip6_sets++;
    if (outcome.arrival != 0) begin
      if (!outcome.tw_open) masked_arrival_sets++;
      else if ((outcome.arrival & outcome.forward) != 0) forward_arrival_sets++;
      else reverse_arrival_sets++;
    end
    if (outcome.decimated) decimated_sets++;
    loop_trips_seen |= outcome.trip[5:0];
    if (trip_checking) close_expectation(1);
    trip_current.c0 = entry.c0;
    trip_current.c0_other = entry.c0_other;
    trip_current.ambiguous = entry.ambiguous;
    trip_current.value = outcome.trip;
    trip_current_done = (outcome.trip == trip_expected);
  endfunction

  function automatic void record_latency(int latency);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    latency_count++;
  endfunction

  // Every change of the trip pins must be the latest set's decision, taken
  // at a clk edge within the latency limit after its cycle 0.
  always @(trip or rd_valid) begin
    logic [6:0] observed;
    longint e;
    int latency;
    if (readout_watch && rd_valid === 1'b1 && !readout_expected) fail("rd_valid rises with no readout started");
    observed = trip;
    e = ($time - CLK_START) / clk_period;
    if (trip_checking && observed !== trip_expected) begin
      if (!trip_current_done && observed === trip_current.value && e > earliest_edge(trip_current)
          && e <= latest_edge(trip_current) + LATENCY_LIMIT && ($time - CLK_START) % clk_period == 0) begin
        latency = int'(e - trip_current.c0);
        if (trip_current.ambiguous && latency_reference >= 0 && e - trip_current.c0_other == latency_reference)
          latency = int'(e - trip_current.c0_other);
        if (!trip_current.ambiguous && latency_reference < 0) latency_reference = latency;
        record_latency(latency);
        trip_expected = observed;
        trip_current_done = 1;
      end else begin
        fail($sformatf("trip pins change to %b at clk edge %0d, model expects %b", observed, e, trip_expected));
        trip_expected = observed;
      end
    end
  end

  // RESETS
  task automatic assert_core_reset();
    rst_n = 0;
    reset_from = $time;
    reset_to = 64'h7FFF_FFFF_FFFF_FFFF;
    model.reset_assert();
    set_queue.delete();
    close_expectation(edge_time(latest_edge(trip_current) + LATENCY_LIMIT) < $time);
    trip_expected = 0;
    smp_accept_from = 64'h7FFF_FFFF_FFFF_FFFF;
    rd_clk_last_rise = -1;
  endtask

  // The release falls half a clk period after an edge, at a set slot phase
  // between phase_from and phase_to.
  function automatic longint release_edge_in(longint phase_from, longint phase_to);
    longint release_edge;
    release_edge = clk_edge() + 1;
    while (slot_phase(edge_time(release_edge) + clk_period / 2) < phase_from ||
           slot_phase(edge_time(release_edge) + clk_period / 2) > phase_to) release_edge++;
    return release_edge;
  endfunction

  // The sample domain leaves reset on the second sample edge after the
  // release, so the third is the first whose word can be taken.
  task automatic release_core_reset_at(longint release_edge);
    wait_until(edge_time(release_edge) + clk_period / 2);
    rst_n = 1;
    reset_to = $time;
    rd_clk_last_rise = -1;
    model.reset_release(clk_edge() + 2);
    model.sample_reset_release();
    smp_accept_from = ($time - SMP_START) / SMP_PERIOD + 3;
    first_framed_edge = -1;
  endtask

  // The usual release is in the idle part of the set slot, so that both the
  // core and the sample domain start cleanly.
  task automatic release_core_reset();
    release_core_reset_at(release_edge_in(560000, 900000));
  endtask

  task automatic start_chip();
    rst_n = 1;
    ring_rst_n = 1;
    pps = 0;
    rd_ready = 1;
    ring_in = 0;
    scan_in = 0;
    scan_en = 0;
    test_mode = 0;
    model = new();
    #1000;
    ring_rst_n = 0;
    assert_core_reset();
    #400000;
    trip_checking = 1;
    readout_watch = 1;
    ring_negedge();
    ring_rst_n = 1;
    release_core_reset();
    traffic_on = 1;
  endtask

  // RING MASTER
  function automatic logic [49:0] frame_bits(bit write, logic [5:0] hop, logic [7:0] address, logic [15:0] data,
                                             logic [15:0] read_field, bit ack, bit ready);
    logic [49:0] bits;
    bits = '0;
    bits[0] = 1;
    bits[1] = write;
    for (int i = 0; i < 6; i++) bits[2 + i] = hop[i];
    for (int i = 0; i < 8; i++) bits[8 + i] = address[7 - i];
    for (int i = 0; i < 16; i++) bits[16 + i] = data[15 - i];
    for (int i = 0; i < 16; i++) bits[32 + i] = read_field[15 - i];
    bits[48] = ack;
    bits[49] = ready;
    return bits;
  endfunction

  function automatic logic [15:0] field16(logic [49:0] bits, int first);
    logic [15:0] value;
    for (int i = 0; i < 16; i++) value[15 - i] = bits[first + i];
    return value;
  endfunction

  // Kinds of frame are a checked write or read of this chip, a read whose
  // status alone is checked, an access whose status is left to the caller,
  // and a frame given bit by bit.
  localparam int RING_WRITE = 0;
  localparam int RING_READ = 1;
  localparam int RING_READ_STATUS = 2;
  localparam int RING_PROBE = 3;
  localparam int RING_RAW = 4;

  // Request and result of the one frame in flight.
  int          ring_kind = RING_READ;
  logic [49:0] ring_bits = '0;
  bit          ring_quiet = 1;
  bit          ring_wait_start = 1;
  logic [7:0]  ring_address = 0;
  logic [15:0] ring_data = 0;
  logic [49:0] ring_received = '0;
  logic [15:0] ring_value = 0;
  register_t   ring_expected = '0;
  longint      ring_request_cycle = 0;
  bit          ring_pending = 0;

  // Waits for the falling ring_clk edge that drives bit 0. A quiet start
  // puts the request edge in the quiet window.
  task automatic ring_start(int request_bit, bit quiet);
    longint start_edge;
    forever begin
      ring_negedge();
      if (!quiet) break;
      start_edge = $time + RING_PERIOD / 2;
      if ((slot_phase(start_edge + request_bit * RING_PERIOD) - QUIET_FROM + slot_ps) % slot_ps <= QUIET_SPAN) break;
    end
  endtask

  // At the falling edge after the request edge the model is read or written.
  function automatic void ring_snapshot();
    ring_request_cycle = clk_edge();
    last_request_cycle = clk_edge();
    sets_at_snapshot = sets_loaded;
    sent_at_snapshot = sets_sent;
    slot_at_snapshot = last_set_slot;
    if (ring_kind == RING_READ) ring_expected = model.read_register(clk_edge(), ring_address);
    if (ring_kind == RING_WRITE) model.write_register(clk_edge(), ring_address, ring_data);
  endfunction

  // Drives ring_bits from the current falling edge and collects what the
  // chip forwards, one ring_clk cycle later.
  task automatic ring_frame(int request_bit);
    logic out [52];
    ring_expected = '0;
    ring_request_cycle = -1;
    for (int j = 0; j < 52; j++) begin
      if (j > 0) ring_negedge();
      out[j] = ring_out;
      ring_in = (j < 50) ? ring_bits[j] : 1'b0;
      if (j == request_bit + 1) ring_snapshot();
    end
    if (out[0] !== 1'b0) fail("ring_out is not idle in the cycle before a forwarded frame");
    for (int i = 0; i < 50; i++) ring_received[i] = out[i + 1];
  endtask

  function automatic void ring_check();
    string access;
    access = (ring_kind == RING_WRITE) ? "write to" : "read of";
    ring_value = field16(ring_received, 32);
    if (ring_kind == RING_RAW) return;
    if (ring_received[1:0] !== ring_bits[1:0] || ring_received[7:2] !== 6'b111111 || ring_received[31:8] !== ring_bits[31:8])
      fail($sformatf("frame to %02h forwarded as %050b, sent %050b", ring_address, ring_received, ring_bits));
    if (ring_kind == RING_WRITE && ring_received[47:32] !== ring_bits[47:32])
      fail($sformatf("write frame to %02h had its read data field rewritten", ring_address));
    if (ring_kind == RING_PROBE) return;
    if (ring_received[48] !== 1'b1 || ring_received[49] !== 1'b1)
      fail($sformatf("%s %02h returned ack %b ready %b", access, ring_address, ring_received[48], ring_received[49]));
    else if (ring_kind == RING_READ && (((ring_value ^ ring_expected.value) & ring_expected.known) != 0 || $isunknown(ring_value)))
      fail($sformatf("register %02h reads %04h, model expects %04h (bits %04h known)",
                     ring_address, ring_value, ring_expected.value, ring_expected.known));
  endfunction

  initial begin : ring_master
    int request_bit;
    forever begin
      while (!ring_pending) ring_negedge();
      if (ring_kind != RING_RAW) ring_bits = frame_bits(ring_kind == RING_WRITE, 6'd0, ring_address, ring_data, 16'h0000, 1'b0, 1'b0);
      request_bit = ring_bits[1] ? 31 : 15;
      if (ring_wait_start) ring_start(request_bit, ring_quiet);
      ring_frame(request_bit);
      ring_check();
      ring_pending = 0;
    end
  end

  task automatic ring_call(int kind, logic [7:0] address, logic [15:0] data);
    ring_kind = kind;
    ring_address = address;
    ring_data = data;
    ring_pending = 1;
    while (ring_pending) #(RING_PERIOD / 4);
    ring_quiet = 1;
    ring_wait_start = 1;
  endtask

  task automatic write_reg(logic [7:0] address, logic [15:0] data);
    ring_call(RING_WRITE, address, data);
  endtask

  task automatic check_reg(logic [7:0] address);
    ring_call(RING_READ, address, 16'h0000);
  endtask

  // Reads a register and also holds it to a value that the test sets up.
  task automatic expect_reg(logic [7:0] address, logic [15:0] value, string reason);
    ring_call(RING_READ, address, 16'h0000);
    if (ring_value !== value) fail($sformatf("%s: register %02h reads %04h, test expects %04h", reason, address, ring_value, value));
  endtask

  function automatic void check_time_value(longint value, longint request_cycle);
    longint candidate;
    bit match;
    bit known;
    match = 0;
    known = 1;
    for (longint c = request_cycle - 4; c <= request_cycle + 30; c++) begin
      candidate = model.time_at(c);
      if (candidate < 0) known = 0;
      else if (candidate == value) match = 1;
    end
    if (known && !match) fail($sformatf("time reads %0d ns, not the model's counter near cycle %0d (%0d ns)",
                                        value, request_cycle, model.time_at(request_cycle)));
  endfunction

  // TIME_LO then TIME_HI, held to the model's counter over the cycles in
  // which the chip may have sampled it.
  task automatic check_time();
    logic [15:0] low;
    longint request_cycle;
    ring_call(RING_READ_STATUS, 8'h10, 16'h0000);
    low = ring_value;
    request_cycle = ring_request_cycle;
    ring_call(RING_READ_STATUS, 8'h11, 16'h0000);
    check_time_value({ring_value & 16'h3FFF, low}, request_cycle);
  endtask

  // LANES
  function automatic logic [7:0] lane_register(int lane, int register_index);
    return 8'h40 + 8'(4 * lane + register_index);
  endfunction

  task automatic set_thresholds(logic [15:0] value);
    for (int l = 0; l < 6; l++) write_reg(lane_register(l, 0), value);
  endtask

  task automatic check_lanes();
    for (int l = 0; l < 6; l++) begin
      check_reg(lane_register(l, 1));
      check_reg(lane_register(l, 2));
      check_reg(lane_register(l, 3));
    end
  endtask

  // Schedules a traveling-wave step on one phase, voltage and current
  // together. A first sample at a fraction of the step gives the peak
  // interpolation something to find.
  task automatic tw_event_at(longint slot, int phase, bit forward, real size, real fraction);
    real v_step;
    real i_step;
    step_t s;
    v_step = (offset[phase] > 0.0) ? -size : size;
    i_step = forward ? -v_step : v_step;
    s.slot = slot;
    s.channel = phase;
    s.amount = v_step * fraction;
    steps.push_back(s);
    s.channel = phase + 3;
    s.amount = i_step * fraction;
    steps.push_back(s);
    s.slot = slot + 1;
    s.channel = phase;
    s.amount = v_step * (1.0 - fraction);
    steps.push_back(s);
    s.channel = phase + 3;
    s.amount = i_step * (1.0 - fraction);
    steps.push_back(s);
  endtask

  task automatic tw_event(int phase, bit forward, real size, real fraction);
    tw_event_at(($time - SMP_START) / slot_ps + 3, phase, forward, size, fraction);
  endtask

  task automatic wait_sets(int count);
    int target;
    target = sets_loaded + count;
    while (sets_loaded < target) #(slot_ps / 5);
  endtask

  task automatic wait_edge(longint index);
    if (edge_time(index) > $time) #(edge_time(index) - $time);
  endtask

  task automatic wait_slots(int count);
    #(longint'(count) * slot_ps);
  endtask

  // LOOPS
  task automatic loop_settings(logic [15:0] sup_dist, logic [15:0] dir_pickup);
    write_reg(8'h20, 16'd16384);
    write_reg(8'h21, 16'd8192);
    write_reg(8'h22, 16'd16384);
    write_reg(8'h23, 16'd3277);
    write_reg(8'h24, 16'd1000);
    write_reg(8'h25, sup_dist);
    write_reg(8'h26, 16'd100);
    write_reg(8'h27, dir_pickup);
  endtask

  task automatic wait_loops_open();
    while (model.sample_k < 403) wait_sets(1);
  endtask

  task automatic wait_record(int record, int state);
    while (model.record_state[record] != state) wait_sets(1);
  endtask

  // Loop faults are 50 Hz increments, voltage against current, that start a
  // few slots ahead at the crest of phase a (three-phase) or of the faulted
  // pair, so that supervision picks up at once.
  function automatic real crest_phase(longint slot);
    return 3.14159265358979 / 2.0 - 2.0 * 3.14159265358979 * real'(slot % 20000) / 20000.0;
  endfunction

  task automatic loop_fault(real current, real voltage_gain, int duration_slots);
    longint slot;
    slot = ($time - SMP_START) / slot_ps + 3;
    for (int p = 0; p < 3; p++) begin
      fault_amplitude[p + 3] = current;
      fault_amplitude[p] = -voltage_gain * current;
      fault_phase[p] = crest_phase(slot) - 2.0 * 3.14159265358979 * real'(p) / 3.0;
      fault_phase[p + 3] = fault_phase[p];
    end
    fault_from = slot;
    fault_to = slot + duration_slots;
    fault_on = 1;
  endtask

  task automatic phase_fault(real current_1, real current_2, int first, int second, real voltage_gain, int duration_slots);
    longint slot;
    slot = ($time - SMP_START) / slot_ps + 3;
    for (int c = 0; c < 6; c++) begin
      fault_amplitude[c] = 0.0;
      fault_phase[c] = crest_phase(slot);
    end
    fault_amplitude[first + 3] = current_1;
    fault_amplitude[second + 3] = current_2;
    fault_amplitude[first] = -voltage_gain * current_1;
    fault_amplitude[second] = -voltage_gain * current_2;
    fault_from = slot;
    fault_to = slot + duration_slots;
    fault_on = 1;
  endtask

  // READOUT PORT
  bit           readout_watch = 0;
  bit           readout_expected = 0;
  int           readout_record = 0;
  int           readout_first = 0;
  int           beats = 0;
  int           word_errors = 0;
  int           words_checked = 0;
  logic [127:0] beat_word = 0;
  longint       last_beat_time = 0;
  longint       ready_fall_time = 0;
  int           beats_at_fall = 0;
  longint       ready_rise_time = 0;
  bit           resume_pending = 0;
  int           max_beats_after_fall = 0;
  int           pauses = 0;
  bit           pause_inside_word [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  longint       rd_clk_last_rise = -1;
  int           readouts_done = 0;

  // Runs for one readout and a few cycles after its last beat.
  task automatic collect_readout();
    logic [127:0] expected_word;
    logic [127:0] known;
    int word_index;
    int trailing;
    rd_clk_last_rise = -1;
    trailing = 0;
    while (trailing < 16) begin
      @(posedge rd_clk);
      if (rd_clk_last_rise >= 0 && $time - rd_clk_last_rise != 2 * clk_period)
        fail($sformatf("rd_clk period %0d ps, not twice the clk period", $time - rd_clk_last_rise));
      rd_clk_last_rise = $time;
      if (!readout_expected) trailing++;
      if ($isunknown(rd_valid)) begin
        fail("rd_valid is unknown");
      end else if (rd_valid) begin
        if (!readout_expected) begin
          fail("readout beat after the last word");
        end else begin
          if (!rd_ready && beats - beats_at_fall >= 3) fail("more than three beats after rd_ready fell");
          if (!rd_ready && beats - beats_at_fall + 1 > max_beats_after_fall) max_beats_after_fall = beats - beats_at_fall + 1;
          resume_pending = 0;
          beat_word[16 * (beats % 8) +: 16] = rd_data;
          beats++;
          last_beat_time = $time;
          if (beats % 8 == 0) begin
            word_index = beats / 8 - 1;
            expected_word = model.record_word(readout_record, readout_first + word_index);
            known = model.record_known(readout_record, readout_first + word_index);
            words_checked++;
            if (((beat_word ^ expected_word) & known) != 0 || $isunknown(beat_word)) begin
              word_errors++;
              if (word_errors <= 5) fail($sformatf("record %0d word %0d reads %032h, model %032h (known %032h)",
                                                   readout_record, word_index, beat_word, expected_word, known));
            end
          end
          if (beats == BEATS) begin
            readout_expected = 0;
            readouts_done++;
            model.readout_done(clk_edge());
          end
        end
      end else if (resume_pending && $time - ready_rise_time > 7 * clk_period + 1000) begin
        fail("no beat within three rd_clk cycles after rd_ready rose");
        resume_pending = 0;
      end
    end
  endtask

  task automatic ready_fall();
    rd_ready = 0;
    ready_fall_time = $time;
    beats_at_fall = beats;
    resume_pending = 0;
    pauses++;
  endtask

  // The resume check applies after a pause long enough for the port to have
  // its next beat waiting.
  task automatic ready_rise();
    rd_ready = 1;
    ready_rise_time = $time;
    resume_pending = readout_expected && beats > 0 && ($time - ready_fall_time > 20 * clk_period);
  endtask

  task automatic start_readout(int record);
    readout_record = record;
    readout_first = model.record_first[record];
    beats = 0;
    readout_expected = 1;
    fork
      collect_readout();
    join_none
    write_reg(8'h08, record ? 16'h0030 : 16'h0010);
    if (!model.readout_active) fail($sformatf("model refused the readout of record %0d", record));
  endtask

  // Stretches a delay so that it ends clear of every clk edge, where the
  // count of beats around a ready change would be a matter of ordering.
  function automatic longint off_edge(longint delay);
    longint half = clk_period / 2;
    while ((($time + delay - CLK_START) % half) < 300 || half - (($time + delay - CLK_START) % half) < 300) delay += 700;
    return delay;
  endfunction

  // Random pauses, plus one pause that starts before each beat position of a
  // word in turn.
  task automatic random_ready();
    int position;
    position = 0;
    while (readout_expected) begin
      if (position < 8 && beats >= 64 + 24 * position) begin
        while (beats % 8 != position && readout_expected) @(posedge rd_clk);
        if (!readout_expected) break;
        #($urandom_range(6000, 500));
        if (beats % 8 == position) pause_inside_word[position] = 1;
        ready_fall();
        #(off_edge($urandom_range(40, 10) * 2 * clk_period + $urandom_range(9000, 0)));
        ready_rise();
        position++;
      end else begin
        #(off_edge($urandom_range(60, 1) * 2 * clk_period + $urandom_range(20000, 0)));
        if (!readout_expected) break;
        ready_fall();
        #(off_edge($urandom_range(30, 1) * 2 * clk_period + $urandom_range(20000, 0)));
        ready_rise();
      end
    end
    rd_ready = 1;
  endtask

  // PPS
  task automatic pps_pulse(longint at_edge);
    wait_edge(at_edge);
    #(clk_period / 2);
    pps = 1;
    model.pps_edge(at_edge + 2);
    #(2000 * clk_period);
    pps = 0;
  endtask

  // Picks an edge near the wanted one whose accepted load would fall near the
  // start of a set slot, far from any set's cycle 1.
  function automatic longint pps_edge_near(longint wanted);
    longint candidate = wanted;
    while (slot_phase(edge_time(candidate + 3)) > 100000) candidate++;
    return candidate;
  endfunction

  // RUN END
  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (trip_checking) close_expectation(edge_time(latest_edge(trip_current) + LATENCY_LIMIT) < $time);
    note($sformatf("%0d sets loaded, %0d decimated, %0d trip 6 sets, %0d masked arrival sets, loop trips %b, %0d ambiguous cycle 0",
                   sets_loaded, decimated_sets, trip6_sets, masked_arrival_sets, loop_trips_seen, ambiguous_sets));
    if (latency_count > 0) begin
      $display("FIGURE trip_latency %0d", latency_max);
      $display("FIGURE trip_latency_spread %0d", latency_max - latency_min);
      note($sformatf("%0d trip changes measured, latency %0d to %0d", latency_count, latency_min, latency_max));
      if (latency_max > LATENCY_LIMIT) fail($sformatf("trip latency %0d over %0d", latency_max, LATENCY_LIMIT));
      if (latency_max != latency_min) fail($sformatf("trip latency not constant: %0d to %0d", latency_min, latency_max));
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  function automatic void require(bit condition, string message);
    if (!condition) fail($sformatf("test did not do what it needs: %s", message));
  endfunction

  // TESTS
  task automatic test_workload();
    logic [15:0] count_start;
    logic [15:0] count_end;
    longint cycle_start;
    longint cycle_end;
    int sent_end;
    int cycles_per_set;
    check_reg(8'h00);
    check_reg(8'h01);
    check_reg(8'h02);
    set_thresholds(16'd64);
    wait_sets(20);
    tw_event(0, 1, 10000.0, 0.35);
    wait_sets(20);
    loop_settings(16'd2188, 16'd1000);
    check_lanes();
    check_reg(8'h04);
    count_start = ring_value;
    cycle_start = last_request_cycle;
    wait_loops_open();
    check_reg(8'h02);
    check_reg(8'h29);
    check_reg(8'h28);
    phase_fault(4000.0, -4000.0, 1, 2, 0.75, 750);
    wait_slots(800);
    check_reg(8'h28);
    check_reg(8'h04);
    count_end = ring_value;
    cycle_end = last_request_cycle;
    sent_end = sent_at_snapshot;
    cycles_per_set = int'((real'(cycle_end - cycle_start) / real'(16'(count_end - count_start))) + 0.5);
    $display("FIGURE cycles_per_set %0d", cycles_per_set);
    $display("FIGURE sets_lost %0d", sent_end - int'(count_end));
    if (sent_end != int'(count_end)) fail($sformatf("%0d sets sent, the chip counted %0d", sent_end, count_end));
    check_reg(8'h06);
    check_reg(8'h07);
    require(trip6_sets > 0, "a traveling-wave trip");
    require(loop_trips_seen[4], "a trip on loop BC");
  endtask

  // Lowers the thresholds of one group and then of the other under modes
  // that a ramp holds flat, so that the second group's lanes arrive with a
  // zero interpolation denominator.
  task automatic flat_arrivals(bit voltage_first);
    int first;
    set_thresholds(16'hFFFF);
    wait_sets(3);
    first = voltage_first ? 0 : 3;
    for (int l = first; l < first + 3; l++) write_reg(lane_register(l, 0), 16'd4);
    wait_sets(3);
    for (int l = 3 - first; l < 6 - first; l++) write_reg(lane_register(l, 0), 16'd4);
    wait_sets(5);
    check_lanes();
  endtask

  // Writes to every read-only register, then reads them and the thresholds.
  task automatic write_read_only();
    logic [7:0] addresses [$] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h05, 8'h07, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D,
                                  8'h0E, 8'h10, 8'h11, 8'h12, 8'h16, 8'h17, 8'h28, 8'h29};
    for (int l = 0; l < 6; l++) begin
      for (int r = 1; r < 4; r++) addresses.push_back(lane_register(l, r));
    end
    foreach (addresses[a]) write_reg(addresses[a], 16'hA5A5);
    foreach (addresses[a]) check_reg(addresses[a]);
    for (int l = 0; l < 6; l++) check_reg(lane_register(l, 0));
  endtask

  task automatic test_tw();
    int arrivals;
    check_reg(8'h02);
    set_thresholds(16'd64);
    write_read_only();
    wait_sets(30);
    check_reg(8'h02);
    tw_event(0, 1, 10000.0, 0.3);
    wait_sets(40);
    check_lanes();
    tw_event(1, 0, 10000.0, 0.8);
    wait_sets(40);
    check_lanes();
    tw_event(2, 1, 12000.0, 0.75);
    wait_sets(40);
    check_lanes();
    tw_event(0, 0, 10000.0, 1.0);
    wait_sets(40);
    check_lanes();
    require(forward_arrival_sets >= 2, "forward arrivals");
    require(reverse_arrival_sets >= 2, "reverse arrivals");
    require(trip6_sets >= 2, "traveling-wave trips");

    // flat modes on a quiet line, phase a voltage rising and current falling
    set_thresholds(16'hFFFF);
    noise = 0;
    v_amplitude = 0.0;
    i_amplitude = 0.0;
    ramp_rate = '{20.0, 0.0, 0.0, -20.0, 0.0, 0.0};
    ramp_from = ($time - SMP_START) / slot_ps + 3;
    ramp_to = ramp_from + 600;
    wait_sets(minke_pkg::DS_TAPS + 5);
    arrivals = forward_arrival_sets;
    flat_arrivals(1);
    flat_arrivals(0);
    require(forward_arrival_sets >= arrivals + 2, "arrivals on flat modes");
  endtask

  // LOOP_L is read a second time, after the bus has moved on, so that a read
  // that changed a setting would show.
  task automatic check_loop_settings();
    for (int a = 8'h20; a <= 8'h27; a++) check_reg(8'(a));
    check_reg(8'h21);
  endtask

  // Voltage level, of the opposite sign to the current level, for which
  // every ground loop has |v - r| - 16 * DIST_MIN equal to margin.
  function automatic int edge_voltage(int current_level, int margin, output logic [15:0] dist_min);
    longint d [6];
    longint v [6];
    longint i [6];
    longint difference;
    int level;
    for (int step = 0; step < 200; step++) begin
      level = (current_level < 0) ? 4000 + step : -4000 - step;
      for (int c = 0; c < 6; c++) d[c] = (64'sd50 * ((c < 3) ? level : current_level)) >>> 2;
      model.loop_inputs(d, v, i);
      difference = v[0] - model.steady_replica(i[0]);
      if (difference < 0) difference = -difference;
      if (difference % 16 == margin) begin
        dist_min = 16'(difference >>> 4);
        return level;
      end
    end
    fail("no voltage level gives the distance margin");
    return 0;
  endfunction

  // COMPARATOR EDGES
  // All six channels go to steady levels, one voltage on every phase and one
  // current of the opposite sign. The replica history of the unloaded line is
  // zero, so a ground loop whose old voltage vh has the sign of the current
  // has |dv - di| = |v - r| + |vh| against a restraint |vh| + 16 * DIST_MIN
  // (DIST_KD 1.0), with supervision and torque well inside. Its distance
  // element sits one count inside its edge for the first levels and exactly
  // on it for the second. The phase loops carry no current and, with both
  // supervision thresholds at 0, are one count from picking up, so LOOP_STATUS
  // is read after every sample.
  task automatic edge_pair(int current_level);
    localparam int STEADY = 5;
    hold_t inside_levels;
    hold_t edge_levels;
    logic [15:0] min_inside;
    logic [15:0] min_on_edge;
    longint first_sample;
    longint k;
    logic [5:0] inside_trips;
    logic [5:0] edge_trips;

    inside_levels.level[0] = edge_voltage(current_level, 1, min_inside);
    edge_levels.level[0] = edge_voltage(current_level, 0, min_on_edge);
    for (int c = 0; c < 6; c++) begin
      inside_levels.level[c] = (c < 3) ? inside_levels.level[0] : current_level;
      edge_levels.level[c] = (c < 3) ? edge_levels.level[0] : current_level;
    end
    write_reg(8'h24, min_inside);

    // The levels start with the window after the next one. Its sample has the
    // previous current in its replica, and the samples after it are steady.
    inside_levels.slot = last_set_slot + (50 - model.window_count) + 51;
    edge_levels.slot = inside_levels.slot + 50 * (STEADY + 1);
    first_sample = model.sample_k + 3;
    holds.push_back(inside_levels);
    holds.push_back(edge_levels);

    inside_trips = 0;
    edge_trips = 0;
    k = model.sample_k;
    while (model.sample_k < first_sample + 2 * STEADY + 1) begin
      wait_sets(1);
      if (model.sample_k == k) continue;
      k = model.sample_k;
      if (k > first_sample && k <= first_sample + STEADY) inside_trips |= model.loop_trip_last;
      if (k > first_sample + STEADY) edge_trips |= model.loop_trip_last;
      if (k == first_sample + STEADY) write_reg(8'h24, min_on_edge);
      check_reg(8'h28);
    end
    note($sformatf("current level %0d: loop trips %b one count inside the distance edge, %b on it",
                   current_level, inside_trips, edge_trips));
    require(inside_trips[2:0] != 0 && inside_trips[5:3] == 0, "ground loop trips one count inside the edge");
    require(edge_trips == 0, "no trip on the edge");
  endtask

  // The two current levels are odd, so that the lowest bit counts, and of
  // opposite signs, so that the loop currents differ from the zero history
  // in every bit between them.
  task automatic loop_edges();
    write_reg(8'h23, 16'd32768);
    write_reg(8'h25, 16'd0);
    write_reg(8'h26, 16'd0);
    write_reg(8'h27, 16'd0);
    check_loop_settings();
    edge_pair(-2001);
    edge_pair(2001);
  endtask

  // The line is unloaded and free of noise, so that the replica history that
  // the comparator edges rely on is exactly zero.
  task automatic test_loop_ca();
    noise = 0;
    i_amplitude = 0.0;
    set_thresholds(16'd64);
    loop_settings(16'd2188, 16'd1000);
    check_loop_settings();
    wait_loops_open();
    check_reg(8'h02);
    check_reg(8'h28);
    phase_fault(-4000.0, 4000.0, 0, 2, 0.75, 750);
    wait_slots(800);
    check_reg(8'h28);
    require(loop_trips_seen == 6'b100000, "trips on loop CA and on no other loop");
    loop_edges();
  endtask

  task automatic test_loop_all();
    set_thresholds(16'd64);
    loop_settings(16'd750, 16'd250);
    wait_loops_open();
    check_reg(8'h02);
    loop_fault(8000.0, 1.0, 8000);
    while (loop_trips_seen != 6'b111111 && model.sample_k < 403 + 120) wait_sets(1);
    note($sformatf("loop trips %b by decimated sample %0d", loop_trips_seen, model.sample_k));
    wait_slots(100);
    check_reg(8'h28);
    require(loop_trips_seen == 6'b111111, "a trip on every loop");
    write_reg(8'h20, 16'd20000);
    wait_sets(10);
    expect_reg(8'h02, 16'h0002, "a changed LOOP_R closes the loop mask");
    check_reg(8'h29);
    wait_slots(60);
    loop_trips_seen = 0;
    wait_slots(150);
    check_reg(8'h28);
    check_reg(8'h29);
    require(loop_trips_seen == 0, "no loop trip while the mask is closed again");
  endtask

  task automatic test_readout();
    set_thresholds(16'd64);
    wait_sets(300);
    tw_event(1, 1, 10000.0, 0.8);
    wait_record(0, HELD);
    wait_sets(5);
    check_reg(8'h09);
    check_reg(8'h0A);
    check_reg(8'h0B);
    start_readout(0);
    check_reg(8'h09);
    random_ready();
    while (readout_expected) #(slot_ps);
    wait_sets(5);
    check_reg(8'h09);

    // free of the held record once its readout is over
    write_reg(8'h08, 16'h0001);
    check_reg(8'h09);
    wait_sets(5);
    check_reg(8'h09);
    note($sformatf("%0d words read, %0d pauses, at most %0d beats after a fall", words_checked, pauses, max_beats_after_fall));
    require(readouts_done == 1, "a complete readout");
    for (int p = 0; p < 8; p++) require(pause_inside_word[p], $sformatf("a pause before beat %0d of a word", p));
  endtask

  task automatic test_records();
    int lost_before;
    set_thresholds(16'd64);
    wait_sets(300);
    tw_event(1, 1, 10000.0, 1.0);
    wait_record(0, HELD);
    wait_sets(20);
    tw_event(1, 1, 10000.0, 1.0);
    wait_record(1, HELD);
    wait_sets(5);
    check_reg(8'h09);
    check_reg(8'h0A);
    check_reg(8'h0B);
    check_reg(8'h0C);
    check_reg(8'h0D);
    check_reg(8'h08);

    // readout of record 1 with the port always ready
    start_readout(1);
    check_reg(8'h09);
    while (readout_expected) #(slot_ps);
    wait_sets(3);
    check_reg(8'h09);

    // readout of record 0, held back at first
    ready_fall();
    start_readout(0);
    check_reg(8'h09);
    wait_slots(3);
    ready_rise();
    write_reg(8'h08, 16'h0030);
    expect_reg(8'h09, 16'h014A, "a second start during a readout is rejected");

    // two arrivals with both records held
    lost_before = model.lost;
    tw_event(1, 1, 10000.0, 1.0);
    wait_sets(20);
    tw_event(1, 1, 10000.0, 1.0);
    wait_sets(20);
    check_reg(8'h0E);
    require(model.lost >= lost_before + 2, "two arrivals lost during the readout");

    // free of the record being read stays pending, the other is freed
    write_reg(8'h08, 16'h0001);
    check_reg(8'h09);
    write_reg(8'h08, 16'h0002);
    tw_event_at(slot_at_snapshot + 21, 1, 1, 10000.0, 1.0);
    while (sets_loaded < sets_at_snapshot + 25) wait_sets(1);
    check_reg(8'h09);
    check_reg(8'h0C);
    expect_reg(8'h0D, 16'd21, "an arrival 20 sets after a free");

    // the last beat falls between record writes
    require(readout_expected, "the readout still running after the frees");
    while (beats < BEATS - 6) @(posedge rd_clk);
    ready_fall();
    wait_sets(1);
    wait_until($time + (740000 - slot_phase($time) + slot_ps) % slot_ps + 1100);
    ready_rise();
    while (readout_expected) #(slot_ps);
    require(slot_phase(last_beat_time) >= 740000 && slot_phase(last_beat_time) <= 1000000,
            "the last beat between record writes");
    wait_sets(5);
    check_reg(8'h09);
    check_reg(8'h0E);
    require(readouts_done == 2, "complete readouts of both records");
  endtask

  task automatic test_reset_traffic();
    v_amplitude = 31000.0;
    i_amplitude = 30000.0;
    noise = 60;
    set_thresholds(16'd64);
    loop_settings(16'd100, 16'd1000);
    wait_sets(50);

    // core reset under traffic
    assert_core_reset();
    #(4 * slot_ps + 123000);
    release_core_reset();
    expect_reg(8'h02, 16'h0003, "masks after a core reset");
    expect_reg(lane_register(0, 0), 16'hFFFF, "threshold after a core reset");
    set_thresholds(16'd64);
    write_reg(8'h23, 16'd0);
    write_reg(8'h24, 16'd200);
    write_reg(8'h25, 16'd100);
    write_reg(8'h26, 16'd10);
    write_reg(8'h27, 16'd0);
    write_reg(8'h21, 16'd32767);
    write_reg(8'h20, 16'd16384);
    write_reg(8'h22, 16'd16384);
    check_reg(8'h02);
    write_reg(8'h06, 16'h000F);
    check_reg(8'h06);

    // sample clock stopped for 1 ms
    wait_sets(20);
    masked_arrival_sets = 0;
    smp_stop_from = SMP_START + ((($time - SMP_START) / slot_ps) + 2) * slot_ps + 20 * SMP_PERIOD;
    smp_stop_to = smp_stop_from + (64'd1_000_000_000 + slot_ps - 1) / slot_ps * slot_ps;
    #(smp_stop_to - $time + 1000);
    check_reg(8'h02);
    wait_sets(20);
    check_reg(8'h02);
    check_reg(8'h06);
    check_reg(8'h05);
    check_lanes();
    require(masked_arrival_sets > 0, "arrivals held back by the mask after the gap");
    wait_loops_open();
    check_reg(8'h02);
    wait_slots(150);
    check_reg(8'h28);
    check_reg(8'h29);
    require(trip6_sets == 0 && loop_trips_seen == 0, "no trip");
  endtask

  // A ring reset 30 ns after the edge that samples bit phase of a write to
  // PPS_TOL, held for three ring cycles. The read that follows has its bit 0
  // sampled at the first edge after the reset synchronizer lets go.
  task automatic ring_reset_during_write(int phase, logic [15:0] value);
    logic [49:0] bits;
    logic [15:0] old_value;
    logic [15:0] read_value;

    check_reg(8'h15);
    old_value = ring_value;
    bits = frame_bits(1, 6'd0, 8'h15, value, 16'h0000, 1'b0, 1'b0);
    ring_start(31, 1);
    for (int j = 0; j <= phase; j++) begin
      if (j > 0) ring_negedge();
      ring_in = bits[j];
    end
    #(RING_PERIOD / 2 + 30000);
    ring_rst_n = 0;
    ring_in = 0;
    for (int k = 0; k < 3; k++) begin
      ring_negedge();
      if (ring_out !== 1'b0) fail($sformatf("ring_out %b during a ring reset", ring_out));
    end
    #30000;
    ring_rst_n = 1;
    ring_negedge();
    ring_negedge();

    ring_wait_start = 0;
    ring_call(RING_PROBE, 8'h15, 16'h0000);
    read_value = ring_value;
    if (ring_received[48] !== 1'b1 || ring_received[49] !== 1'b1)
      fail($sformatf("first frame after a ring reset at bit %0d: ack %b ready %b", phase, ring_received[48], ring_received[49]));
    if (phase <= 30 && read_value !== old_value)
      fail($sformatf("ring reset at bit %0d, before the request: PPS_TOL reads %04h, was %04h", phase, read_value, old_value));
    if (phase >= 38 && read_value !== value)
      fail($sformatf("ring reset at bit %0d, after the write: PPS_TOL reads %04h, wrote %04h", phase, read_value, value));
    if (read_value !== old_value && read_value !== value)
      fail($sformatf("ring reset at bit %0d: PPS_TOL reads %04h, neither %04h nor %04h", phase, read_value, old_value, value));
    if (read_value === value) model.write_register(clk_edge(), 8'h15, value);
  endtask

  // A core reset 30 ns after the edge that samples bit phase of a write to
  // PPS_TOL. A long reset lasts past the frame, and a read starts in the
  // first ring cycle after it. The frame reports no ready once the reset has
  // crossed into the ring domain (three ring cycles), and no ack if the reset
  // came before the request. A write done before the reset may report ack,
  // and the reset clears the register in either case. A short reset ends
  // before the request, and the write is then either done and acknowledged
  // or not done and not acknowledged.
  task automatic core_reset_during_write(int phase, bit long_reset, logic [15:0] value);
    logic [49:0] bits;
    logic [15:0] read_value;
    logic out [52];

    bits = frame_bits(1, 6'd0, 8'h15, value, 16'h0000, 1'b0, 1'b0);
    ring_start(31, 1);
    for (int j = 0; j < 52; j++) begin
      if (j > 0) ring_negedge();
      out[j] = ring_out;
      ring_in = (j < 50) ? bits[j] : 1'b0;
      if (j == phase) begin
        #(RING_PERIOD / 2 + 30000);
        assert_core_reset();
      end
      if (!long_reset && j == phase + 5) begin
        fork
          release_core_reset();
        join_none
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (out[i + 1] !== bits[i] && !(i >= 2 && i < 8))
        fail($sformatf("frame bit %0d not forwarded during a core reset", i));
    end
    if (long_reset) begin
      release_core_reset();
      ring_negedge();
    end else begin
      while (rst_n !== 1'b1) #(RING_PERIOD / 4);
    end

    ring_wait_start = !long_reset;
    ring_quiet = 0;
    ring_call(RING_PROBE, 8'h15, 16'h0000);
    read_value = ring_value;
    if (ring_received[48] !== 1'b1 || ring_received[49] !== 1'b1)
      fail($sformatf("first frame after a core reset at bit %0d: ack %b ready %b", phase, ring_received[48], ring_received[49]));
    if (long_reset) begin
      if (phase < 31 && out[49] !== 1'b0)
        fail($sformatf("write met by a core reset at bit %0d, before its request, reports ack %b", phase, out[49]));
      if (phase <= 45 && out[50] !== 1'b0)
        fail($sformatf("write met by a core reset at bit %0d reports ready %b", phase, out[50]));
      if (read_value !== 16'd18000)
        fail($sformatf("PPS_TOL reads %04h after a core reset at bit %0d", read_value, phase));
    end else begin
      if (out[50] !== 1'b1)
        fail($sformatf("write after a core reset that ended at bit %0d reports ready %b", phase + 5, out[50]));
      if (!((out[49] === 1'b1 && read_value === value) || (out[49] === 1'b0 && read_value === 16'd18000)))
        fail($sformatf("core reset before the request: ack %b, PPS_TOL %04h", out[49], read_value));
    end
    if (read_value === value) model.write_register(clk_edge(), 8'h15, value);
    set_thresholds(16'd64);
  endtask

  task automatic test_ring_resets();
    int phases [6] = '{5, 12, 24, 32, 40, 48};
    logic [49:0] bits;

    set_thresholds(16'd64);

    // a later chip's frame passes with its hop count reduced
    bits = frame_bits(1, 6'd5, 8'hA5, 16'h5A3C, 16'hC3E1, 1'b1, 1'b0);
    ring_bits = bits;
    ring_quiet = 0;
    ring_call(RING_RAW, 8'hA5, 16'h0000);
    if (ring_received[1:0] !== bits[1:0] || ring_received[7:2] !== 6'd4 || ring_received[49:8] !== bits[49:8])
      fail($sformatf("frame for a later chip forwarded as %050b, sent %050b", ring_received, bits));

    // no such register
    ring_call(RING_PROBE, 8'h3F, 16'h0000);
    if (ring_received[48] !== 1'b0 || ring_received[49] !== 1'b1 || field16(ring_received, 32) !== 16'h0000)
      fail($sformatf("read of an unused address: ack %b ready %b data %04h", ring_received[48], ring_received[49],
                     field16(ring_received, 32)));

    // ring resets, with a traveling wave during each
    for (int p = 0; p < 6; p++) begin
      tw_event(p % 3, 1, 10000.0, 0.5);
      ring_reset_during_write(phases[p], 16'(16'h1234 * (p + 3)));
      wait_sets(30);
    end
    check_reg(8'h04);
    check_reg(8'h05);
    check_reg(8'h06);
    check_reg(8'h29);

    // core resets
    for (int p = 0; p < 6; p++) begin
      core_reset_during_write(phases[p], 1, 16'(16'h2B1D * (p + 5)));
      wait_sets(20);
      tw_event(p % 3, 1, 10000.0, 0.5);
      wait_sets(20);
    end
    core_reset_during_write(3, 0, 16'h0F0F);
    wait_sets(20);
    tw_event(0, 1, 10000.0, 0.5);
    wait_sets(20);
    check_reg(8'h04);
    check_reg(8'h05);
    check_lanes();
    require(trip6_sets >= 13, "traveling-wave trips around the resets");

    // Lane and loop registers after a core reset while no set arrives, with
    // every lane picked up and every loop setting away from its reset value
    // before it. With no set, no decimated sample follows the reset, so
    // LOOP_STATUS still holds its reset value when it is read.
    set_thresholds(16'd0);
    wait_sets(5);
    check_lanes();
    write_reg(8'h20, 16'h0123);
    write_reg(8'h21, 16'h0234);
    write_reg(8'h22, 16'h0345);
    write_reg(8'h23, 16'h0456);
    write_reg(8'h24, 16'hFF01);
    write_reg(8'h25, 16'hFF02);
    write_reg(8'h26, 16'hFF03);
    write_reg(8'h27, 16'hFF04);
    check_loop_settings();
    traffic_on = 0;
    wait_slots(3);
    assert_core_reset();
    #(2 * slot_ps);
    release_core_reset();
    for (int l = 0; l < 6; l++) begin
      check_reg(lane_register(l, 0));
      check_reg(lane_register(l, 1));
    end
    check_loop_settings();
    check_reg(8'h28);
    check_reg(8'h29);
    traffic_on = 1;
    wait_sets(20);
    check_lanes();
  endtask

  // Bit 0 of the frame is sampled at the ring_clk rising edge at time rise.
  // The request goes to the ring master a quarter period before the falling
  // edge that drives it.
  task automatic ring_frame_from(longint rise, int kind, logic [7:0] address, logic [15:0] data);
    wait_until(rise - RING_PERIOD / 2 - RING_PERIOD / 4);
    ring_wait_start = 0;
    ring_call(kind, address, data);
  endtask

  task automatic test_reset_ports();
    longint release_edge;
    longint release_time;
    longint ring_rise;
    int beats_at_reset;

    // record 0 held and read out
    set_thresholds(16'd64);
    wait_sets(minke_pkg::DS_TAPS + 5);
    tw_event(1, 1, 10000.0, 0.8);
    wait_record(0, HELD);
    wait_sets(3);
    start_readout(0);

    // ring reset during the readout, which goes on word for word
    while (beats < 1600) @(posedge rd_clk);
    ring_reset_during_write(40, 16'h2468);
    check_reg(8'h09);
    while (beats < 4003) @(posedge rd_clk);
    require(readout_expected, "the readout running through the ring reset");

    // Core reset during the readout. It comes just after a rising edge of
    // rd_clk, which then stays high without another edge.
    #3000;
    assert_core_reset();
    readout_expected = 0;
    beats_at_reset = beats;
    #(20 * clk_period);
    if (trip !== 7'd0) fail($sformatf("trip %b during a core reset", trip));
    if (rd_valid !== 1'b0 || rd_clk !== 1'b1) fail($sformatf("rd_valid %b rd_clk %b during a core reset", rd_valid, rd_clk));

    // Release between the second and third sample edges of a slot, so that
    // the set at edges 5 to 10 is the first the sample port can take, and a
    // readout start on the ring whose bit 0 is sampled at the first ring_clk
    // rising edge after the release.
    wait_slots(2);
    wait_until($time + (700000 - slot_phase($time) + slot_ps) % slot_ps);
    release_edge = release_edge_in(85000, 115000);
    release_time = edge_time(release_edge) + clk_period / 2;
    ring_rise = RING_START + ((release_time - RING_START) / RING_PERIOD + 1) * RING_PERIOD;
    fork
      ring_frame_from(ring_rise, RING_WRITE, 8'h08, 16'h0010);
      release_core_reset_at(release_edge);
    join
    expect_reg(8'h09, 16'h0100, "readout start in the first ring cycle after a core reset");
    wait_sets(5);
    check_reg(8'h04);
    check_reg(8'h05);
    check_reg(8'h06);
    note($sformatf("core reset released at slot phase %0d ps, ring bit 0 sampled %0d ps later, first set from sample edge %0d after it",
                   slot_phase(release_time), ring_rise - release_time, first_framed_edge - (release_time - SMP_START) / SMP_PERIOD));
    require(first_framed_edge == smp_accept_from, "a set from the first sample edge after the reset");
    require(beats == beats_at_reset, "no beat after the core reset");

    // a release two sample edges later cuts the first set after it
    wait_sets(5);
    assert_core_reset();
    wait_slots(2);
    release_core_reset_at(release_edge_in(165000, 195000));
    wait_sets(5);
    check_reg(8'h06);
    check_reg(8'h04);
    require(model.breaks[0] == 1, "a frame error from the set cut by the reset");
    write_reg(8'h06, 16'h000F);

    // the first readout after the resets
    set_thresholds(16'd64);
    wait_sets(minke_pkg::DS_TAPS + 5);
    tw_event(2, 1, 10000.0, 0.5);
    wait_record(0, HELD);
    wait_sets(3);
    check_reg(8'h09);
    check_reg(8'h0A);
    check_reg(8'h0B);
    start_readout(0);
    while (readout_expected) #(slot_ps);
    wait_sets(3);
    check_reg(8'h09);
    require(readouts_done == 1, "a complete readout after the core resets");
  endtask

  task automatic test_pps();
    longint start;
    longint first;
    longint spurious;
    set_thresholds(16'd64);
    check_reg(8'h16);
    check_reg(8'h17);
    check_reg(8'h12);
    write_reg(8'h15, 16'd18);
    write_reg(8'h13, 16'h5F90);
    write_reg(8'h14, 16'h0001);
    check_reg(8'h13);
    check_reg(8'h14);
    check_reg(8'h15);
    start = clk_edge();

    // the first edge is out of phase with reset and is rejected
    first = pps_edge_near(start + 5000);
    pps_pulse(first);
    wait_sets(20);
    check_reg(8'h12);

    // lock at the second edge
    pps_pulse(first + 90000);
    wait_sets(30);
    check_reg(8'h12);
    check_reg(8'h16);
    check_reg(8'h17);
    check_time();
    tw_event(0, 1, 10000.0, 0.3);
    wait_sets(40);
    check_lanes();

    // missing edge, the counter rolls over by itself and sets pps_lost
    wait_edge(first + 180000 + 200);
    wait_sets(5);
    check_reg(8'h12);
    check_time();
    tw_event(1, 1, 10000.0, 0.8);
    wait_sets(40);
    check_lanes();

    // spurious edge, rejected, with the counter undisturbed
    spurious = pps_edge_near(first + 225000);
    pps_pulse(spurious);
    wait_sets(20);
    check_reg(8'h12);
    check_time();
    tw_event(2, 1, 12000.0, 0.4);
    wait_sets(40);
    check_lanes();

    // an edge 10 cycles over one interval after the spurious one is accepted
    // and corrects the increment
    pps_pulse(spurious + 90010);
    wait_sets(30);
    check_reg(8'h12);
    check_reg(8'h16);
    check_reg(8'h17);
    check_time();
    tw_event(0, 1, 10000.0, 0.6);
    wait_sets(40);
    check_lanes();
    require(forward_arrival_sets >= 4, "arrivals with stamps in every part of the test");
  endtask

  task automatic test_framing();
    set_thresholds(16'd64);
    wait_sets(30);
    write_reg(8'h06, 16'h000F);
    check_reg(8'h06);
    check_reg(8'h07);

    // legal idle cycles between words
    slot_default = SLOT_SPREAD;
    wait_sets(30);
    tw_event(0, 1, 10000.0, 0.5);
    wait_sets(30);
    slot_default = SLOT_NORMAL;
    wait_sets(5);
    check_reg(8'h06);
    check_reg(8'h05);

    // two short sets, and an arrival inside the mask that follows
    slot_plan.push_back(SLOT_SHORT);
    wait_sets(4);
    tw_event(1, 1, 10000.0, 0.5);
    wait_sets(30);
    check_reg(8'h06);
    check_reg(8'h07);
    check_reg(8'h05);
    write_reg(8'h06, 16'h000F);

    // long set, and an arrival after the mask opens
    slot_plan.push_back(SLOT_LONG);
    wait_sets(25);
    tw_event(2, 1, 10000.0, 0.5);
    wait_sets(20);
    check_reg(8'h06);
    check_reg(8'h05);
    write_reg(8'h06, 16'h000F);

    // word 0 without frame
    slot_plan.push_back(SLOT_UNFRAMED);
    wait_sets(30);
    check_reg(8'h06);
    check_reg(8'h05);
    write_reg(8'h06, 16'h000F);

    // overrun
    slot_plan.push_back(SLOT_OVERRUN);
    wait_sets(10);
    tw_event(0, 1, 10000.0, 0.5);
    wait_sets(30);
    check_reg(8'h06);
    check_reg(8'h07);
    check_reg(8'h05);
    write_reg(8'h06, 16'h000F);

    // a burst of framed words that drops over 255 partial sets before the next complete set
    repeat (11) slot_plan.push_back(SLOT_BURST);
    wait_sets(30);
    check_reg(8'h07);
    check_reg(8'h06);
    write_reg(8'h06, 16'h000F);

    // sample loss
    slot_plan.push_back(SLOT_EMPTY);
    slot_plan.push_back(SLOT_EMPTY);
    wait_sets(30);
    check_reg(8'h06);
    check_reg(8'h05);
    check_reg(8'h04);
    check_reg(8'h07);
    check_reg(8'h02);
    require(trip6_sets >= 3 && masked_arrival_sets >= 1, "arrivals both masked and unmasked after breaks");
  endtask

  // BUS ERRORS WITHOUT A LATER SET
  // Each case reads the break registers while no set completes after the
  // error, then checks that sets resume with a restart.
  logic [15:0] dropped_expected = 0;
  int          sent_before = 0;

  task automatic expect_breaks(logic [15:0] breaks, logic [15:0] good_sets, string reason);
    expect_reg(8'h06, breaks, reason);
    expect_reg(8'h07, dropped_expected, reason);
    expect_reg(8'h05, good_sets, reason);
    check_reg(8'h04);
    check_reg(8'h02);
    require(sent_at_snapshot == sent_before, $sformatf("no set sent before the reads after %s", reason));
  endtask

  task automatic resume_sets(string reason);
    int loaded;
    loaded = sets_loaded;
    slot_default = SLOT_NORMAL;
    wait_sets(3);
    check_reg(8'h05);
    if (ring_value !== 16'(sets_at_snapshot - loaded))
      fail($sformatf("GOOD_SETS reads %0d after %0d sets that follow %s", ring_value, sets_at_snapshot - loaded, reason));
    expect_reg(8'h29, 16'h0000, $sformatf("loops restarted by the first set after %s", reason));
    check_reg(8'h06);
    write_reg(8'h06, 16'h000F);
  endtask

  // Silence until sample loss, then a cleared BREAKS and one slot of the given kind.
  task automatic error_after_loss(slot_kind_t kind);
    int errors;
    slot_default = SLOT_EMPTY;
    wait_slots(3);
    write_reg(8'h06, 16'h000F);
    expect_reg(8'h06, 16'h0000, "BREAKS after a clearing write in silence");
    sent_before = sets_sent;
    errors = errors_sent;
    slot_plan.push_back(kind);
    while (errors_sent == errors) #(SMP_PERIOD);
  endtask

  task automatic test_bus_errors();
    longint stuck_from;
    longint next_slot;

    wait_sets(55);
    check_reg(8'h29);
    require(ring_value != 0, "a decimated sample before the first break");
    write_reg(8'h06, 16'h000F);
    check_reg(8'h05);
    require(ring_value >= 4, "four sets since the last break");
    expect_reg(8'h06, 16'h0000, "BREAKS after a clearing write");
    expect_reg(8'h07, 16'h0000, "SETS_DROPPED with no error yet");

    // smp_frame held low under valid words for 80 us
    stuck_from = $time;
    slot_default = SLOT_STUCK;
    wait_slots(3);
    sent_before = sets_sent;
    expect_breaks(16'h0009, 16'h0000, "smp_frame held low");
    repeat (2) expect_reg(8'h06, 16'h0009, "smp_frame held low");
    wait_until(stuck_from + 80 * slot_ps);
    resume_sets("smp_frame held low");

    // a long set, then silence; GOOD_SETS is read between its frame error and sample loss
    next_slot = ($time - SMP_START) / slot_ps + 1;
    wait_until(SMP_START + next_slot * slot_ps + 200000);
    slot_plan.push_back(SLOT_LONG);
    slot_default = SLOT_EMPTY;
    expect_reg(8'h05, 16'h0000, "a long set then silence, before sample loss");
    require(ring_expected.known == 16'hFFFF && ring_expected.value == 16'h0000,
            "GOOD_SETS read after the long set and before sample loss");
    sent_before = sent_at_snapshot;
    expect_breaks(16'h0009, 16'h0000, "a long set then silence");
    resume_sets("a long set");

    // one word without smp_frame, then silence
    error_after_loss(SLOT_LONE);
    expect_breaks(16'h0001, 16'h0000, "a lone word without smp_frame then silence");
    resume_sets("a lone word without smp_frame");

    // a short set, then silence; the framed word that starts the next set drops the rest
    error_after_loss(SLOT_CUT);
    dropped_expected++;
    expect_breaks(16'h0002, 16'h0000, "a short set then silence");
    dropped_expected++;
    resume_sets("a short set");
    expect_reg(8'h07, dropped_expected, "a partial set dropped by the next framed word");
  endtask

  // MAIN
  longint watchdog_ps = 0;

  initial begin : main
    read_period();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (test_name == "loop_ca" || test_name == "loop_all" || test_name == "reset_traffic") begin
      slot_edges = 23;
      slot_ps = 23 * SMP_PERIOD;
    end
    case (test_name)
      "workload", "loop_ca", "loop_all", "reset_traffic": watchdog_ps = 64'd40_000_000_000;
      "readout", "records", "pps", "reset_ports": watchdog_ps = 64'd12_000_000_000;
      default: watchdog_ps = 64'd3_000_000_000;
    endcase
    note($sformatf("test %s, clk period %0d ps, DS_TAPS %0d", test_name, clk_period, minke_pkg::DS_TAPS));
    start_chip();
    case (test_name)
      "workload": test_workload();
      "tw": test_tw();
      "loop_ca": test_loop_ca();
      "loop_all": test_loop_all();
      "readout": test_readout();
      "records": test_records();
      "reset_traffic": test_reset_traffic();
      "ring_resets": test_ring_resets();
      "reset_ports": test_reset_ports();
      "pps": test_pps();
      "framing": test_framing();
      "bus_errors": test_bus_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_sets(30);
    #(30 * clk_period);
    finish_run();
  end

  initial begin : watchdog
    #1;
    #(watchdog_ps);
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  end


endmodule
