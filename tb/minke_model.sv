package minke_model;

  // SIZES
  localparam int TAPS = minke_pkg::DS_TAPS;
  localparam int LANES = 6;
  localparam int LOOPS = 6;
  localparam int WINDOW = 50;
  localparam int HISTORY = 400;
  localparam int RECORD_WORDS = 2048;
  localparam int PRE_TRIGGER = 256;
  localparam int POST_TRIGGER = 1792;
  localparam longint FRACTION_ONE = 64'sd1 << 24;
  localparam longint SECOND_NS = 64'sd1000000000;
  localparam longint ROLLOVER = SECOND_NS << 24;
  localparam longint NOMINAL_INCREMENT = 64'sd186413511;
  localparam int TIME_HISTORY = 4096;

  // The chip takes a register access within these cycles of the bench's
  // snapshot of it, STARTUP a little before the counters of the set crossing.
  localparam int ACCESS_FROM = -3;
  localparam int ACCESS_TO = 4;

  // RECORD STATES
  localparam int FREE = 0;
  localparam int CAPTURE = 1;
  localparam int HELD = 2;

  // SET OUTCOME
  typedef struct packed {
    logic        loaded;
    logic        restart;
    logic        tw_open;
    logic        decimated;
    logic [5:0]  arrival;     // raw lane arrivals
    logic [5:0]  forward;
    logic [6:0]  trip;        // trip pins after this set
    logic        trigger;
    logic        lost;
  } set_outcome_t;

  // EXPECTED REGISTER VALUE
  typedef struct packed {
    logic [15:0] value;
    logic [15:0] known;       // bits that the model can predict
    logic        mapped;
  } register_t;

  function automatic longint saturate(longint value, int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint sign16(logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint increment_for(longint interval);
    return (FRACTION_ONE * SECOND_NS) / interval;
  endfunction

  class chip_model;

    // REGISTERS
    logic [15:0] threshold [LANES];
    logic [15:0] loop_r;
    logic [15:0] loop_l;
    logic [15:0] loop_k0;
    logic [15:0] dist_kd;
    logic [15:0] dist_min;
    logic [15:0] sup_dist;
    logic [15:0] sup_oc;
    logic [15:0] dir_pickup;
    logic [15:0] pps_cycles_lo;
    logic [15:0] pps_cycles_hi;
    logic [15:0] pps_tol;

    // SAMPLE FRAMING
    bit          smp_in_reset;
    int          word_count;
    logic [15:0] words [6];

    // SET CROSSING
    bit          in_reset;
    bit          have_last;
    longint      last_c0;
    bit          loss_fired;
    bit          pending_restart;
    bit          pending_loss;
    bit          loss_known;           // sample-loss flag of the next set is predictable
    logic [15:0] set_count;
    logic [15:0] good_sets;
    bit          good_sets_known;
    logic [15:0] sets_dropped;
    logic [3:0]  breaks;
    bit          breaks_loss_known;

    // BUS ERRORS
    // A frame or length error reaches the registers at a clk edge between
    // first and last. The model applies it at last, and a register access that
    // may fall in the window leaves the bits that it changes unknown.
    typedef struct {
      longint first;
      longint last;
      bit     length;
    } bus_error_t;

    bus_error_t  bus_errors [$];       // errors not applied yet, in order
    longint      error_last [2];       // window end of the last frame and length error
    longint      breaks_settled [2];   // window end of the last error that set BREAKS[0] or [1]
    longint      dropped_settled;
    longint      good_settled;
    bit [1:0]    breaks_error_known;

    // LANES
    longint      delay [LANES][TAPS];
    bit          pickup_prev [LANES];
    longint      level_prev [LANES];
    bit          searching [LANES];
    longint      search_a [LANES];
    longint      search_b [LANES];
    longint      search_time [LANES];
    bit          search_time_known [LANES];
    longint      stamp [LANES];
    bit          stamp_known [LANES];
    bit          stamp_valid [LANES];
    bit          status_forward [LANES];
    bit          status_pickup [LANES];
    logic [7:0]  arrival_count [LANES];
    longint      filter_out [LANES];
    longint      mode_out [LANES];

    // INCREMENTAL QUANTITIES
    longint      window_sum [6];
    int          window_count;
    longint      sample_k;
    longint      current_prev [LOOPS];
    longint      history_v [HISTORY][LOOPS];
    longint      history_r [HISTORY][LOOPS];
    int          write_pointer;
    longint      torque_acc [LOOPS];
    logic [5:0]  loop_trip_last;
    logic [5:0]  loop_forward_last;
    bit          loop_open_last;
    logic [5:0]  trip_loops;
    bit          loop_status_known;

    // RECORDS
    logic [127:0] memory [2][RECORD_WORDS];
    logic [127:0] memory_known [2][RECORD_WORDS];
    int          record_state [2];
    int          record_pointer [2];
    int          free_count [2];
    int          record_first [2];
    int          record_valid [2];
    int          post_left [2];
    bit          free_pending [2];
    bit          readout_active;
    int          readout_record;
    bit          start_rejected;
    logic [15:0] lost;

    // TIME BASE
    longint      cycle;
    longint      counter;
    longint      increment;
    longint      increment_next;
    longint      increment_change;
    longint      last_increment_change;
    longint      load_cycle;
    longint      last_seen;
    longint      last_accepted;
    bit          pps_lost;
    longint      pps_lost_change;
    bit          edge_rejected;
    longint      pps_seen [$];
    bit          time_known;
    longint      unknown_until;
    longint      last_restart;
    bit          index_restart;
    logic [19:0] sample_index;
    longint      time_ns_history [TIME_HISTORY];
    bit          time_known_history [TIME_HISTORY];

    function new();
      for (int r = 0; r < 2; r++) begin
        for (int a = 0; a < RECORD_WORDS; a++) begin
          memory[r][a] = '0;
          memory_known[r][a] = '0;
        end
      end
      for (int h = 0; h < HISTORY; h++) begin
        for (int l = 0; l < LOOPS; l++) begin
          history_v[h][l] = 0;
          history_r[h][l] = 0;
        end
      end
      cycle = 0;
      reset_assert();
    endfunction

    // RESET
    function void reset_assert();
      for (int l = 0; l < LANES; l++) begin
        threshold[l] = 16'hFFFF;
        for (int t = 0; t < TAPS; t++) delay[l][t] = 0;
        pickup_prev[l] = 0;
        level_prev[l] = 0;
        searching[l] = 0;
        search_a[l] = 0;
        search_b[l] = 0;
        search_time[l] = 0;
        search_time_known[l] = 0;
        stamp[l] = 0;
        stamp_known[l] = 1;
        stamp_valid[l] = 0;
        status_forward[l] = 0;
        status_pickup[l] = 0;
        arrival_count[l] = 0;
        filter_out[l] = 0;
        mode_out[l] = 0;
      end
      loop_r = 0;
      loop_l = 0;
      loop_k0 = 0;
      dist_kd = 0;
      dist_min = 16'hFFFF;
      sup_dist = 16'hFFFF;
      sup_oc = 16'hFFFF;
      dir_pickup = 16'hFFFF;
      pps_cycles_lo = 16'h4A80;
      pps_cycles_hi = 16'h055D;
      pps_tol = 16'd18000;

      smp_in_reset = 1;
      word_count = 0;
      for (int w = 0; w < 6; w++) words[w] = 0;

      in_reset = 1;
      have_last = 0;
      last_c0 = 0;
      loss_fired = 0;
      pending_restart = 1;
      pending_loss = 0;
      loss_known = 0;
      set_count = 0;
      good_sets = 0;
      good_sets_known = 1;
      sets_dropped = 0;
      breaks = 0;
      breaks_loss_known = 0;

      bus_errors.delete();
      error_last = '{-1000, -1000};
      breaks_settled = '{-1000, -1000};
      dropped_settled = -1000;
      good_settled = -1000;
      breaks_error_known = 2'b11;

      loop_break();
      for (int l = 0; l < LOOPS; l++) current_prev[l] = 0;
      loop_trip_last = 0;
      loop_forward_last = 0;
      loop_open_last = 0;
      trip_loops = 0;
      loop_status_known = 1;

      for (int r = 0; r < 2; r++) begin
        record_state[r] = FREE;
        record_pointer[r] = 0;
        free_count[r] = 0;
        record_first[r] = 0;
        record_valid[r] = 0;
        post_left[r] = 0;
        free_pending[r] = 0;
      end
      readout_active = 0;
      readout_record = 0;
      start_rejected = 0;
      lost = 0;

      counter = 0;
      increment = NOMINAL_INCREMENT;
      increment_next = NOMINAL_INCREMENT;
      increment_change = -1;
      last_increment_change = -1000;
      load_cycle = -1;
      last_seen = cycle;
      last_accepted = cycle;
      pps_lost = 1;
      pps_lost_change = -1000;
      edge_rejected = 0;
      pps_seen.delete();
      time_known = 1;
      unknown_until = -1;
      last_restart = -1000;
      index_restart = 1;
      sample_index = 0;
    endfunction

    // Cycle release_at is the first in which the core flip-flops see the
    // synchronized reset high. The time base reads zero in that cycle.
    function void reset_release(longint release_at);
      advance(release_at);
      in_reset = 0;
      last_seen = release_at;
      last_accepted = release_at;
      counter = 0;
    endfunction

    function void sample_reset_release();
      smp_in_reset = 0;
      word_count = 0;
    endfunction

    // LOOP BREAK
    function void loop_break();
      for (int c = 0; c < 6; c++) window_sum[c] = 0;
      window_count = 0;
      sample_k = 0;
      write_pointer = 0;
      for (int l = 0; l < LOOPS; l++) begin
        current_prev[l] = 0;
        torque_acc[l] = 0;
      end
      loop_status_known = 0;
    endfunction

    // TIME BASE
    function void restart_pulse(longint at_cycle);
      last_restart = at_cycle;
      index_restart = 1;
    endfunction

    function void step();
      longint e = cycle + 1;
      longint interval;
      longint window_high;
      bit seen;
      cycle = e;
      if (in_reset) begin
        counter = 0;
        time_ns_history[e % TIME_HISTORY] = 0;
        time_known_history[e % TIME_HISTORY] = 0;
        return;
      end

      // counter
      if (load_cycle == e) begin
        counter = 0;
        load_cycle = -1;
        restart_pulse(e);
      end else begin
        counter += increment;
        if (counter >= ROLLOVER) begin
          counter -= ROLLOVER;
          restart_pulse(e);
        end
      end

      // increment register
      if (increment_change == e) begin
        if (increment_next != increment) last_increment_change = e;
        increment = increment_next;
        increment_change = -1;
      end

      // pps edge
      seen = 0;
      while (pps_seen.size() > 0 && pps_seen[0] <= e) begin
        if (pps_seen[0] == e) seen = 1;
        void'(pps_seen.pop_front());
      end
      if (seen) begin
        interval = e - last_seen;
        last_seen = e;
        if (magnitude(interval - longint'({pps_cycles_hi, pps_cycles_lo})) <= longint'(pps_tol)) begin
          load_cycle = e + 1;
          increment_next = increment_for(interval);
          increment_change = e + 64;
          if (pps_lost) pps_lost_change = e;
          pps_lost = 0;
          edge_rejected = 0;
          last_accepted = e;
          if (e > unknown_until) time_known = 1;
        end else begin
          edge_rejected = 1;
        end
      end

      window_high = longint'({pps_cycles_hi, pps_cycles_lo}) + longint'(pps_tol);
      if (!pps_lost && e - last_accepted > window_high) begin
        pps_lost = 1;
        pps_lost_change = e;
      end

      // sample loss
      if (have_last && !loss_fired && e > last_c0 + 135) begin
        loss_fired = 1;
        breaks[3] = 1;
        pending_restart = 1;
        pending_loss = 1;
        good_sets_known = 0;
      end

      // bus errors
      while (bus_errors.size() > 0 && bus_errors[0].last <= e) apply_error(bus_errors.pop_front());

      time_ns_history[e % TIME_HISTORY] = counter >>> 24;
      time_known_history[e % TIME_HISTORY] = time_known;
    endfunction

    function void advance(longint to_cycle);
      while (cycle < to_cycle) step();
    endfunction

    // The bench tells the cycle in which the second synchronizer stage first
    // shows the edge.
    function void pps_edge(longint seen_cycle);
      pps_seen.push_back(seen_cycle);
    endfunction

    // Integer nanoseconds during a past cycle, or -1 when unknown.
    function longint time_at(longint at_cycle);
      if (at_cycle > cycle || cycle - at_cycle >= TIME_HISTORY) return -1;
      if (!time_known_history[at_cycle % TIME_HISTORY]) return -1;
      return time_ns_history[at_cycle % TIME_HISTORY];
    endfunction

    // SAMPLE FRAMING
    // Returns 1 when the word completes a set, and tells whether the word
    // itself is a frame error or drops a partial set.
    function bit take_word(bit frame, logic [15:0] data, output logic [95:0] set_data,
                           output bit error_frame, output bit error_length);
      set_data = '0;
      error_frame = 0;
      error_length = 0;
      if (smp_in_reset) return 0;
      if (frame) begin
        if (word_count != 0) error_length = 1;
        words[0] = data;
        word_count = 1;
      end else if (word_count == 0) begin
        error_frame = 1;
        return 0;
      end else begin
        words[word_count] = data;
        word_count++;
      end
      if (word_count < 6) return 0;
      for (int c = 0; c < 6; c++) set_data[16*c +: 16] = words[c];
      word_count = 0;
      return 1;
    endfunction

    function void sample_reset();
      smp_in_reset = 1;
      word_count = 0;
    endfunction

    // BUS ERROR
    // The bench gives the window of clk edges in which the error must reach
    // BREAKS, SETS_DROPPED and GOOD_SETS.
    function void bus_error(bit length, longint first, longint last);
      bus_error_t error;
      if (in_reset) return;
      error.first = first;
      error.last = last;
      error.length = length;
      bus_errors.push_back(error);
    endfunction

    // A break like an overrun, so the next loaded set restarts.
    function void apply_error(bus_error_t error);
      int kind = error.length;
      if (!breaks[kind]) breaks_settled[kind] = error.last;
      breaks[kind] = 1;
      error_last[kind] = error.last;
      if (error.length && sets_dropped != 16'hFFFF) begin
        sets_dropped++;
        dropped_settled = error.last;
      end
      if (good_sets != 0 || !good_sets_known) good_settled = error.last;
      good_sets = 0;
      good_sets_known = 1;
      pending_restart = 1;
    endfunction

    // Whether an access at at_cycle may meet a change in the window that ended at settled.
    function bit unsettled(longint settled, longint at_cycle);
      return settled >= at_cycle + ACCESS_FROM;
    endfunction

    // Whether an error not applied yet may reach the registers before an access at at_cycle.
    function bit error_ahead(longint at_cycle, int kind);
      foreach (bus_errors[i]) begin
        if (bus_errors[i].first <= at_cycle + ACCESS_TO && (kind < 0 || bus_errors[i].length == kind)) return 1;
      end
      return 0;
    endfunction

    // LANE STEP
    function void lanes_step(logic [95:0] set_data, longint set_time, bit set_time_known,
                             output logic [5:0] arrival, output logic [5:0] forward);
      longint level [LANES];
      bit pickup [LANES];
      bit sign_bit [LANES];
      longint first_half;
      longint second_half;
      longint a;
      longint b;
      longint c;
      longint den;
      longint num;
      longint q;

      // filter
      for (int l = 0; l < LANES; l++) begin
        for (int t = TAPS - 1; t > 0; t--) delay[l][t] = delay[l][t-1];
        delay[l][0] = sign16(set_data[16*l +: 16]);
        first_half = 0;
        second_half = 0;
        for (int t = 0; t < TAPS / 2; t++) first_half += delay[l][t];
        for (int t = TAPS / 2; t < TAPS; t++) second_half += delay[l][t];
        filter_out[l] = first_half - second_half;
      end

      // modes and pickup
      for (int g = 0; g < 2; g++) begin
        a = filter_out[3*g];
        b = filter_out[3*g + 1];
        c = filter_out[3*g + 2];
        mode_out[3*g] = 2*a - b - c;
        mode_out[3*g + 1] = b - c;
        mode_out[3*g + 2] = a + b + c;
      end
      for (int l = 0; l < LANES; l++) begin
        level[l] = magnitude(mode_out[l]);
        pickup[l] = level[l] > (longint'(threshold[l]) << 6);
        sign_bit[l] = mode_out[l] < 0;
      end

      // arrival and direction
      for (int l = 0; l < LANES; l++) begin
        int partner = (l < 3) ? l + 3 : l - 3;
        arrival[l] = pickup[l] & ~pickup_prev[l] & pickup[partner];
        forward[l] = arrival[l] & (sign_bit[l] != sign_bit[partner]);
      end

      // peak search and stamp
      for (int l = 0; l < LANES; l++) begin
        if (searching[l]) begin
          if (level[l] <= search_b[l]) begin
            a = search_a[l];
            b = search_b[l];
            c = level[l];
            den = 2 * (2*b - a - c);
            num = 1000 * magnitude(c - a);
            q = (den <= 0) ? 0 : num / den;
            stamp[l] = search_time[l] + ((c >= a) ? q : -q);
            stamp_known[l] = search_time_known[l];
            stamp_valid[l] = 1;
            searching[l] = 0;
          end else begin
            search_a[l] = search_b[l];
            search_b[l] = level[l];
            search_time[l] = set_time;
            search_time_known[l] = set_time_known;
          end
        end
        if (arrival[l]) begin
          arrival_count[l] = arrival_count[l] + 8'd1;
          status_forward[l] = forward[l];
          if (!searching[l]) begin
            searching[l] = 1;
            search_a[l] = level_prev[l];
            search_b[l] = level[l];
            search_time[l] = set_time;
            search_time_known[l] = set_time_known;
          end
        end
        status_pickup[l] = pickup[l];
        pickup_prev[l] = pickup[l];
        level_prev[l] = level[l];
      end
    endfunction

    // LOOP VOLTAGES AND CURRENTS OF DECIMATED CHANNELS
    function void loop_inputs(longint d [6], output longint v [LOOPS], output longint i [LOOPS]);
      longint i0;
      longint k0_term;
      i0 = d[3] + d[4] + d[5];
      k0_term = (longint'(loop_k0) * i0) >>> 15;
      v[0] = d[0];
      v[1] = d[1];
      v[2] = d[2];
      v[3] = d[0] - d[1];
      v[4] = d[1] - d[2];
      v[5] = d[2] - d[0];
      i[0] = d[3] + k0_term;
      i[1] = d[4] + k0_term;
      i[2] = d[5] + k0_term;
      i[3] = d[3] - d[4];
      i[4] = d[4] - d[5];
      i[5] = d[5] - d[3];
    endfunction

    // Replica current of a loop whose current has not changed since the
    // previous sample.
    function longint steady_replica(longint current);
      return saturate((longint'(loop_r) * current) >>> 15, 20);
    endfunction

    // DECIMATED SAMPLE
    function void loops_step(logic [95:0] set_data);
      longint d [6];
      longint v [LOOPS];
      longint i [LOOPS];
      longint r [LOOPS];
      longint dv;
      longint di;
      longint op;
      longint limit;
      longint torque;
      longint sum;
      bit masked;
      bit pick;
      bit sup;
      bit forward_bit;
      bit decision;
      logic [5:0] trip_now;
      logic [5:0] forward_now;
      int w;

      for (int c = 0; c < 6; c++) window_sum[c] += sign16(set_data[16*c +: 16]);
      window_count++;
      if (window_count < WINDOW) return;

      for (int c = 0; c < 6; c++) begin
        d[c] = window_sum[c] >>> 2;
        window_sum[c] = 0;
      end
      window_count = 0;
      if (sample_k < 65535) sample_k++;

      // loop quantities
      loop_inputs(d, v, i);
      for (int l = 0; l < LOOPS; l++) begin
        r[l] = (longint'(loop_r) * i[l] + longint'(loop_l) * (i[l] - current_prev[l])) >>> 15;
        current_prev[l] = i[l];
        v[l] = saturate(v[l], 20);
        r[l] = saturate(r[l], 20);
      end

      // deltas, distance, torque
      masked = sample_k <= 401;
      w = write_pointer;
      trip_now = 0;
      forward_now = 0;
      for (int l = 0; l < LOOPS; l++) begin
        if (masked) begin
          torque_acc[l] = 0;
        end else begin
          dv = v[l] - history_v[w][l];
          di = r[l] - history_r[w][l];
          op = dv - di;
          limit = ((longint'(dist_kd) * magnitude(history_v[w][l])) >>> 15) + (longint'(dist_min) << 4);
          pick = magnitude(op) > limit;
          torque = (-(dv * di)) >>> 16;
          sup = (magnitude(di) > (longint'(sup_dist) << 4)) && (magnitude(r[l]) > (longint'(sup_oc) << 4));
          sum = saturate(torque_acc[l] + torque, 32);
          forward_bit = sup && (sum > (longint'(dir_pickup) << 8));
          torque_acc[l] = sup ? sum : 0;
          decision = forward_bit;
          forward_now[l] = decision;
          trip_now[l] = decision & pick;
        end
      end

      // history write
      for (int l = 0; l < LOOPS; l++) begin
        history_v[w][l] = v[l];
        history_r[w][l] = r[l];
      end
      write_pointer = (write_pointer == HISTORY - 1) ? 0 : write_pointer + 1;

      loop_trip_last = trip_now;
      loop_forward_last = forward_now;
      loop_open_last = !masked;
      loop_status_known = 1;
      trip_loops = masked ? 6'b0 : trip_now;
    endfunction

    // RECORD WORD AND CAPTURE
    function void records_step(logic [95:0] set_data, logic [5:0] flags, bit index_known, bit loss_bit_known,
                               bit sample_loss, output bit trigger, output bit lost_arrival);
      logic [127:0] word;
      logic [127:0] known;
      bit pps_known;
      int chosen;

      trigger = 0;
      lost_arrival = 0;
      pps_known = cycle - pps_lost_change > 40;
      word = '0;
      known = '1;
      word[95:0] = set_data;
      word[115:96] = sample_index;
      if (!index_known) known[115:96] = '0;
      word[121:116] = flags;
      word[122] = pps_lost;
      if (!pps_known) known[122] = 0;
      word[123] = sample_loss;
      if (!loss_bit_known) known[123] = 0;

      // trigger
      if (flags != 0 && record_state[0] != CAPTURE && record_state[1] != CAPTURE) begin
        chosen = -1;
        if (record_state[0] == FREE) chosen = 0;
        else if (record_state[1] == FREE) chosen = 1;
        if (chosen < 0) begin
          lost_arrival = 1;
          if (lost != 16'hFFFF) lost++;
        end else begin
          trigger = 1;
          record_state[chosen] = CAPTURE;
          record_first[chosen] = (record_pointer[chosen] - (PRE_TRIGGER - 1)) & (RECORD_WORDS - 1);
          record_valid[chosen] = (free_count[chosen] + 1 > PRE_TRIGGER) ? PRE_TRIGGER : free_count[chosen] + 1;
          post_left[chosen] = POST_TRIGGER + 1;
        end
      end

      // writes
      for (int r = 0; r < 2; r++) begin
        if (record_state[r] == FREE || record_state[r] == CAPTURE) begin
          memory[r][record_pointer[r]] = word;
          memory_known[r][record_pointer[r]] = known;
          record_pointer[r] = (record_pointer[r] + 1) & (RECORD_WORDS - 1);
          if (record_state[r] == FREE) begin
            if (free_count[r] < RECORD_WORDS) free_count[r]++;
          end else begin
            post_left[r]--;
            if (post_left[r] == 0) record_state[r] = HELD;
          end
        end
      end
    endfunction

    // SET
    // Processes a set whose cycle 0 is c0 and returns the expected outcome.
    function set_outcome_t load_set(longint c0, logic [95:0] set_data);
      set_outcome_t outcome;
      bit sample_loss;
      bit loss_bit_known;
      bit index_known;
      bit time_ok;
      longint set_time;
      logic [5:0] arrival;
      logic [5:0] forward;
      logic [5:0] flags;
      bit trigger;
      bit lost_arrival;

      outcome = '0;
      advance(c0 + 1);
      outcome.trip = {1'b0, trip_loops};
      if (in_reset) return outcome;

      // crossing
      if (have_last && c0 - last_c0 < 80) begin
        breaks[2] = 1;
        if (sets_dropped != 16'hFFFF) sets_dropped++;
        pending_restart = 1;
        return outcome;
      end

      outcome.loaded = 1;
      outcome.restart = pending_restart;
      sample_loss = pending_loss;
      loss_bit_known = loss_known;
      set_count++;
      if (pending_restart) good_sets = 1;
      else if (good_sets != 16'hFFFF) good_sets++;
      good_sets_known = 1;
      have_last = 1;
      last_c0 = c0;
      loss_fired = 0;
      pending_restart = 0;
      pending_loss = 0;
      loss_known = 1;
      outcome.tw_open = good_sets >= TAPS + 1;

      // set time and sample index
      if (index_restart) begin
        sample_index = 0;
        index_restart = 0;
      end else begin
        sample_index++;
      end
      time_ok = time_known && (c0 + 1 - last_restart > 2) && (c0 + 1 - last_increment_change > 2);
      index_known = time_known && (c0 + 1 - last_restart > 2);
      set_time = counter >>> 24;

      // lanes
      lanes_step(set_data, set_time, time_ok, arrival, forward);
      outcome.arrival = arrival;
      outcome.forward = forward;
      flags = outcome.tw_open ? arrival : 6'b0;

      // loops
      if (outcome.restart) loop_break();
      loops_step(set_data);
      outcome.decimated = (window_count == 0);

      // records
      records_step(set_data, flags, index_known, loss_bit_known, sample_loss, trigger, lost_arrival);
      outcome.trigger = trigger;
      outcome.lost = lost_arrival;

      outcome.trip = {outcome.tw_open && ((arrival & forward) != 0), trip_loops};
      return outcome;
    endfunction

    // REGISTER WRITE
    function void write_register(longint at_cycle, logic [7:0] address, logic [15:0] data);
      advance(at_cycle);
      if (in_reset) return;
      case (address)
        8'h06: begin
          breaks = breaks & ~data[3:0];
          if (data[3]) breaks_loss_known = 1;
          for (int k = 0; k < 2; k++) begin
            if (data[k]) breaks_error_known[k] = !unsettled(error_last[k], at_cycle) && !error_ahead(at_cycle, k);
          end
        end
        8'h08: rec_control(data);
        8'h13: pps_cycles_lo = data;
        8'h14: begin
          pps_cycles_hi = data;
          increment_next = increment_for(longint'({pps_cycles_hi, pps_cycles_lo}));
          increment_change = at_cycle + 64;
          time_known = 0;
          unknown_until = at_cycle + 200;
        end
        8'h15: pps_tol = data;
        8'h20: begin
          if (data != loop_r) loop_break();
          loop_r = data;
        end
        8'h21: begin
          if (data != loop_l) loop_break();
          loop_l = data;
        end
        8'h22: begin
          if (data != loop_k0) loop_break();
          loop_k0 = data;
        end
        8'h23: dist_kd = data;
        8'h24: dist_min = data;
        8'h25: sup_dist = data;
        8'h26: sup_oc = data;
        8'h27: dir_pickup = data;
        default: begin
          if (address >= 8'h40 && address < 8'h58 && address[1:0] == 2'd0) begin
            threshold[(address - 8'h40) >> 2] = data;
          end
        end
      endcase
    endfunction

    function void rec_control(logic [15:0] data);
      for (int r = 0; r < 2; r++) begin
        if (data[r] && record_state[r] == HELD) begin
          if (readout_active && readout_record == r) begin
            free_pending[r] = 1;
          end else begin
            record_state[r] = FREE;
            free_count[r] = 0;
          end
        end
      end
      if (data[4]) begin
        if (record_state[data[5]] == HELD && !readout_active) begin
          readout_active = 1;
          readout_record = data[5];
          start_rejected = 0;
        end else begin
          start_rejected = 1;
        end
      end
    endfunction

    // The last beat of a readout has been seen on the port. The bench places
    // it clear of record writes when a free is pending.
    function void readout_done(longint at_cycle);
      advance(at_cycle);
      readout_active = 0;
      if (free_pending[readout_record]) begin
        free_pending[readout_record] = 0;
        record_state[readout_record] = FREE;
        free_count[readout_record] = 0;
      end
    endfunction

    function bit good_unsettled(longint at_cycle);
      return unsettled(good_settled, at_cycle) || ((good_sets != 0 || !good_sets_known) && error_ahead(at_cycle, -1));
    endfunction

    // REGISTER READ
    function register_t read_register(longint at_cycle, logic [7:0] address);
      register_t result;
      advance(at_cycle);
      result.value = 0;
      result.known = 16'hFFFF;
      result.mapped = 1;
      if (in_reset) begin
        result.known = 0;
        return result;
      end
      case (address)
        8'h00: result.value = minke_pkg::CHIP_ID;
        8'h01: result.value = minke_pkg::CHIP_VERSION;
        8'h02: begin
          result.value[0] = good_sets < TAPS + 1;
          result.value[1] = sample_k <= 401;
          if (!good_sets_known || good_unsettled(at_cycle)) result.known[0] = 0;
        end
        8'h04: result.value = set_count;
        8'h05: begin
          result.value = good_sets;
          if (!good_sets_known || good_unsettled(at_cycle)) result.known = 0;
        end
        8'h06: begin
          result.value[3:0] = breaks;
          if (!breaks_loss_known) result.known[3] = 0;
          for (int k = 0; k < 2; k++) begin
            if (!breaks_error_known[k] || unsettled(breaks_settled[k], at_cycle) || (!breaks[k] && error_ahead(at_cycle, k)))
              result.known[k] = 0;
          end
        end
        8'h07: begin
          result.value = sets_dropped;
          if (unsettled(dropped_settled, at_cycle) || (sets_dropped != 16'hFFFF && error_ahead(at_cycle, 1))) result.known = 0;
        end
        8'h08: result.value = 0;
        8'h09: begin
          result.value[1:0] = record_state[0];
          result.value[3:2] = record_state[1];
          result.value[4] = free_pending[0];
          result.value[5] = free_pending[1];
          result.value[6] = readout_active;
          result.value[7] = readout_record;
          result.value[8] = start_rejected;
          if (!readout_active) result.known[7] = 0;
        end
        8'h0A: result.value = record_first[0];
        8'h0B: result.value = record_valid[0];
        8'h0C: result.value = record_first[1];
        8'h0D: result.value = record_valid[1];
        8'h0E: result.value = lost;
        8'h10, 8'h11: result.known = 0;
        8'h12: begin
          result.value[0] = pps_lost;
          result.value[1] = edge_rejected;
          if (cycle - pps_lost_change <= 40) result.known[0] = 0;
        end
        8'h13: result.value = pps_cycles_lo;
        8'h14: result.value = pps_cycles_hi;
        8'h15: result.value = pps_tol;
        8'h16: begin
          result.value = increment >>> 24;
          if (increment_change >= 0 && increment_change - cycle < 400) result.known = 0;
        end
        8'h17: begin
          result.value = increment[23:8];
          if (increment_change >= 0 && increment_change - cycle < 400) result.known = 0;
        end
        8'h20: result.value = loop_r;
        8'h21: result.value = loop_l;
        8'h22: result.value = loop_k0;
        8'h23: result.value = dist_kd;
        8'h24: result.value = dist_min;
        8'h25: result.value = sup_dist;
        8'h26: result.value = sup_oc;
        8'h27: result.value = dir_pickup;
        8'h28: begin
          result.value[5:0] = loop_trip_last;
          result.value[13:8] = loop_forward_last;
          result.value[15] = loop_open_last;
          if (!loop_status_known) result.known = 0;
          else if (!loop_open_last) result.known[13:8] = 0;
        end
        8'h29: result.value = sample_k;
        default: begin
          if (address >= 8'h40 && address < 8'h58) begin
            int lane = (address - 8'h40) >> 2;
            case (address[1:0])
              2'd0: result.value = threshold[lane];
              2'd1: begin
                result.value[0] = stamp_valid[lane];
                result.value[1] = status_forward[lane];
                result.value[2] = status_pickup[lane];
                result.value[15:8] = arrival_count[lane];
              end
              2'd2: begin
                result.value = stamp[lane][15:0];
                if (!stamp_known[lane]) result.known = 0;
              end
              2'd3: begin
                result.value = stamp[lane][31:16];
                if (!stamp_known[lane]) result.known = 0;
                stamp_valid[lane] = 0;
              end
            endcase
          end else begin
            result.mapped = 0;
          end
        end
      endcase
      return result;
    endfunction

    // READOUT WORD
    function logic [127:0] record_word(int record, int address);
      return memory[record][address & (RECORD_WORDS - 1)];
    endfunction

    function logic [127:0] record_known(int record, int address);
      return memory_known[record][address & (RECORD_WORDS - 1)];
    endfunction

  endclass

endpackage
