// Engine top-level testbench

module dlf_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dlf_lane_pkg::*;

  localparam int LATENCY_BOUND = 48 + PASSES;
  localparam int EPOCH_LIMIT = 5760;
  localparam int LANE_SLOTS = 8;
  localparam int WAIT_LIMIT = 14;
  localparam int PREFETCH_EDGES = 4;
  localparam int TAGS = 4096;
  localparam int MAX_PROGRAM = 16384;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_ROWS = 8192;
  localparam int QUEUE_SIZE = 8192;
  localparam int FOREVER = 32'h3FFF_FFFF;
  localparam int AXI_TIMEOUT = 5000;
  localparam int MAX_ERRORS = 400;

  // A slot freed at the output port reaches the ingress, in the other band, a few edges later.
  localparam int RELEASE_LAG = 4;
  localparam int RELEASE_HISTORY = 8;

  // Reset timing at the ports, in edges after the reset input falls or rises
  localparam int CORE_LOW_EDGE = 4;
  localparam int CORE_READY_EDGE = 4;
  localparam int CORE_ADDRESS_EDGE = 5;
  localparam int REG_LOW_EDGE = 3;
  localparam int REG_ADDRESS_EDGE = 5;

  // A memory clear holds tap_ready low from shortly after its address handshake until shortly before its response
  localparam int CLEAR_START_EDGE = 8;
  localparam int CLEAR_END_EDGE = 6;

  // A response within eight edges of a core reset may still carry the result that the core side had formed before it
  localparam int CORE_RESPONSE_EDGE = 8;

  // program operations, as written by the case generator
  localparam bit [7:0] OP_BEAT = 8'h01;
  localparam bit [7:0] OP_DRAIN = 8'h02;
  localparam bit [7:0] OP_WRITE = 8'h03;
  localparam bit [7:0] OP_READ = 8'h04;
  localparam bit [7:0] OP_WAIT = 8'h05;
  localparam bit [7:0] OP_READY = 8'h06;
  localparam bit [7:0] OP_LATENCY = 8'h07;
  localparam bit [7:0] OP_EPOCH = 8'h08;
  localparam bit [7:0] OP_RESET = 8'h09;
  localparam bit [7:0] OP_RESET_ACCESS = 8'h0A;
  localparam bit [7:0] OP_RACE = 8'h0B;
  localparam bit [7:0] OP_PAIR = 8'h0C;
  localparam bit [7:0] OP_PEAK = 8'h0D;
  localparam bit [7:0] OP_WATCHDOG = 8'h0E;
  localparam bit [7:0] OP_SCAN = 8'h0F;
  localparam bit [7:0] OP_HELD_RESET = 8'h10;
  localparam bit [7:0] OP_STREAMING = 8'h11;
  localparam bit [7:0] OP_RESET_ADDRESS = 8'h12;
  localparam bit [7:0] OP_END = 8'hFF;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ALTERNATE = 3;

  localparam int RESET_CORE = 1;
  localparam int RESET_REG = 2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks and resets
  real period_ns = 0.724;
  real quarter_ns = 0.181;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  int cycle = 0;
  int watchdog_limit = 400000;
  string test_name = "";

  // correlator array side
  logic tap_valid = 1'b0;
  logic tap_ready;
  logic [11:0] tap_tag = '0;
  logic [511:0] tap_data = '0;
  logic nco_valid;
  logic nco_ready = 1'b1;
  logic [11:0] nco_tag;
  logic [31:0] nco_code_rate;
  logic [31:0] nco_carr_rate;

  // navigation processor side
  logic meas_valid;
  logic meas_ready = 1'b1;
  logic [127:0] meas_data;
  logic reg_clk_out;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [17:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [17:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  // scan held off but for the clock-gate check
  logic [7:0] scan_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_out;
  bit scan_active = 1'b0;

  dlf_top dut (.*);

  // stimulus and expected results
  logic [127:0] program_mem [MAX_PROGRAM];
  logic [511:0] beat_mem [MAX_BEATS];
  logic [191:0] expect_mem [MAX_ROWS];

  // beats by index
  int beat_tag [MAX_BEATS];
  int beat_row [MAX_BEATS];
  int beat_gap [MAX_BEATS];
  int beat_not_before [MAX_BEATS];
  int beat_accept [MAX_BEATS];
  int beat_race [MAX_BEATS];
  int beat_link [MAX_BEATS];
  bit beat_timed [MAX_BEATS];
  int next_beat = 0;

  // outstanding beats of each tag, in beat order
  int head_update [TAGS];
  int head_measure [TAGS];
  int tail [TAGS];

  // beats waiting to be offered
  int queue_beat [QUEUE_SIZE];
  int queue_head = 0;
  int queue_tail = 0;
  bit queue_flush = 1'b0;
  int current_beat = -1;
  int last_accept = -FOREVER;

  // counts
  int errors = 0;
  int max_reported = 40;
  int beats_accepted = 0;
  int updates_seen = 0;
  int measurements_seen = 0;
  int dropped_seen = 0;
  int pending_updates = 0;
  int pending_measurements = 0;
  int peak_updates = 0;
  int peak_measurements = 0;
  int run_peak_updates = 0;
  int run_peak_measurements = 0;
  int max_latency = 0;
  int timed_vectors = 0;

  // outstanding outputs of each lane and its array in the admission model
  int lane_updates [LANES];
  int lane_measurements [LANES];
  int lane_peak_updates [LANES];
  int lane_peak_measurements [LANES];
  int run_lane_peak_updates [LANES];
  int run_lane_peak_measurements [LANES];
  int updates_released [LANES];
  int measurements_released [LANES];
  int update_history [RELEASE_HISTORY][LANES];
  int measurement_history [RELEASE_HISTORY][LANES];
  int lane_free [LANES];
  int blocked_alone [2][LANES];
  int ready_high_checks = 0;
  int ready_low_checks = 0;
  bit scan_dirty = 1'b0;
  bit clear_running = 1'b0;
  int clear_end_edge = -FOREVER;
  bit latency_on = 1'b1;
  int reported_beats = 0;

  // outputs of each kind that must come from other lanes than a full one, once its port is released
  int others_first [2];
  int others_lane [2];

  // workload figures
  bit epoch_on = 1'b0;
  int epoch_first = -1;
  int epoch_last = -1;
  int epoch_max_latency = 0;
  real epoch_first_ns = 0.0;
  real epoch_last_ns = 0.0;

  // ready patterns
  int nco_mode = READY_HIGH;
  int meas_mode = READY_HIGH;
  int bready_mode = READY_HIGH;
  int rready_mode = READY_HIGH;
  bit [31:0] pattern_state = 32'h1234_5678;

  // core outputs as sampled before the next edge
  bit sampled_tap_ready = 1'b0;
  bit sampled_nco_valid = 1'b0;
  logic [11:0] sampled_nco_tag = '0;
  logic [31:0] sampled_nco_code = '0;
  logic [31:0] sampled_nco_carr = '0;
  bit sampled_meas_valid = 1'b0;
  logic [127:0] sampled_meas_data = '0;
  bit nco_held = 1'b0;
  bit meas_held = 1'b0;

  // Outputs are judged only after the power-up reset, since the start state is arbitrary.
  localparam int POWER_UP_EDGES = 8;
  localparam int RESET_EDGES = 16;
  bit judging = 1'b0;

  // A scan shift leaves arbitrary state, so outputs go unjudged until both resets after it have acted.
  bit scan_recovery = 1'b0;

  // reset windows, in core edges, and in register edges for the register reset
  int core_fall = 0;
  int core_window_start = POWER_UP_EDGES;
  int core_window_end = FOREVER;
  int core_address_start = POWER_UP_EDGES;
  int core_address_end = FOREVER;
  int flush_edge = -1;
  int reg_fall = 0;
  int reg_fall_count = POWER_UP_EDGES / 2 - REG_LOW_EDGE;
  int reg_rise_count = FOREVER;

  // AXI4-Lite manager
  bit write_request = 1'b0;
  logic [17:0] write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strb = '0;
  int write_aw_delay = 0;
  int write_w_delay = 0;
  bit write_busy = 1'b0;
  bit write_aw_done = 1'b0;
  bit write_w_done = 1'b0;
  bit write_finished = 1'b0;
  bit write_aborted = 1'b0;
  bit write_stale = 1'b0;
  logic [1:0] write_resp = '0;
  int write_start_edge = 0;
  int write_aw_edge = 0;
  int write_w_edge = 0;
  int write_b_edge = 0;
  int write_aw_wait = 0;
  int write_w_wait = 0;
  bit read_request = 1'b0;
  logic [17:0] read_addr = '0;
  bit read_busy = 1'b0;
  bit read_ar_done = 1'b0;
  bit read_finished = 1'b0;
  bit read_aborted = 1'b0;
  bit read_stale = 1'b0;
  logic [1:0] read_resp = '0;
  logic [31:0] read_data = '0;
  int read_start_edge = 0;
  int read_ar_edge = 0;
  int read_r_edge = 0;

  // AXI4-Lite outputs as sampled before the next register edge
  bit sampled_awready = 1'b0;
  bit sampled_wready = 1'b0;
  bit sampled_bvalid = 1'b0;
  logic [1:0] sampled_bresp = '0;
  bit sampled_arready = 1'b0;
  bit sampled_rvalid = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic [1:0] sampled_rresp = '0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  int reg_edges = 0;
  int reg_edges_served = 0;
  int last_reg_edge = -FOREVER;

  // race trial
  bit race_active = 1'b0;
  int race_count = 0;
  int race_base = 0;
  int race_first = 0;
  int race_candidates = 0;
  int race_trials = 0;
  int race_offset_min = FOREVER;
  int race_offset_max = -FOREVER;
  bit [127:0] race_offsets_hit = '0;
  int race_outcome_new = 0;
  int race_outcome_old = 0;

  // memory clears
  int clears = 0;
  int clear_longest = 0;

  // access times, from the request to its response
  int accesses = 0;
  int access_longest = 0;
  int access_shortest = FOREVER;

  // reset trials
  logic [31:0] target_value = '0;
  bit target_known = 1'b0;
  int reset_trials = 0;
  int reset_slverr = 0;

  // address trials at a core reset, by the divider phase at the fall: 1 where a register edge just passed
  realtime reg_rise_ns = 0.0;
  int address_trials [2] = '{0, 0};
  int address_waiting [2] = '{0, 0};
  int address_in_reset [2] = '{0, 0};
  int address_latest [2] = '{0, 0};
  int address_after_reset = 0;
  int address_rise_min = FOREVER;
  int address_rise_max = -FOREVER;

  // reporting

  function automatic void report_error(string text);
    errors++;
    if (errors <= max_reported)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  task automatic fail_now(string text);
    $display("BENCH FAIL: %s (cycle %0d, %0d errors before)", text, cycle, errors);
    $finish;

    // The time step still runs to its end after $finish, so the caller must not go on.
    forever
      @(negedge core_clk);
  endtask

  function automatic bit pattern_bit(int mode);
    pattern_state = pattern_state ^ (pattern_state << 13);
    pattern_state = pattern_state ^ (pattern_state >> 17);
    pattern_state = pattern_state ^ (pattern_state << 5);
    case (mode)
      READY_LOW: return 1'b0;
      READY_RANDOM: return pattern_state[7] | pattern_state[19];
      READY_ALTERNATE: return cycle[0];
      default: return 1'b1;
    endcase
  endfunction

  // clock, counters and watchdog

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL: watchdog expired at cycle %0d", cycle);
      $finish;
    end
  end

  // A clock gate whose enable is still unknown at power-up drives reg_clk_out to X, which is no register edge.
  always @(posedge reg_clk_out) begin
    if (reg_clk_out === 1'b1) begin
      reg_edges <= reg_edges + 1;
      reg_rise_ns = $realtime;
    end
  end

  // expected results

  function automatic logic [191:0] expected_row(int row);
    if (row < 0 || row >= MAX_ROWS)
      return '0;
    return expect_mem[row];
  endfunction

  function automatic int race_row(int split, int position);
    return race_base + split * (race_count + 1) + position;
  endfunction

  function automatic void race_update(int position, logic [31:0] code, logic [31:0] carr, int tag);
    int matched = 0;
    logic [191:0] row;
    for (int split = 0; split <= race_count; split++) begin
      row = expected_row(race_row(split, position));
      if (race_candidates[split] && row[191:160] == code && row[159:128] == carr)
        matched |= 1 << split;
    end
    if (matched == 0) begin
      row = expected_row(race_row(0, position));
      report_error($sformatf("update of tag %0d, vector %0d of its race trial: code %08x carr %08x matches no permitted order (all old: %08x %08x)",
                             tag, position, code, carr, row[191:160], row[159:128]));
    end else
      race_candidates = matched;
  endfunction

  function automatic void race_measure(int position, logic [127:0] data);
    int matched = 0;
    logic [191:0] row;
    for (int split = 0; split <= race_count; split++) begin
      row = expected_row(race_row(split, position));
      if (race_candidates[split] && row[127:0] == data)
        matched |= 1 << split;
    end
    if (matched == 0) begin
      row = expected_row(race_row(0, position));
      report_error($sformatf("measurement of tag %0d, vector %0d of its race trial: %032x matches no permitted order (all old: %032x)",
                             data[11:0], position, data, row[127:0]));
    end else
      race_candidates = matched;
  endfunction

  function automatic void note_output(int edge_number);
    if (epoch_on) begin
      epoch_last = edge_number;
      epoch_last_ns = $realtime - quarter_ns;
    end
  endfunction

  function automatic void take_update(int edge_number);
    int tag = int'(sampled_nco_tag);
    int beat;
    int latency;
    logic [191:0] row;
    updates_seen++;
    note_output(edge_number);
    if (tag >= VALID_TAGS || head_update[tag] < 0) begin
      report_error($sformatf("update for tag %0d with no vector of that tag outstanding (code %08x carr %08x)",
                             tag, sampled_nco_code, sampled_nco_carr));
      return;
    end
    if (others_first[0] > 0) begin
      others_first[0]--;
      if (tag % LANES == others_lane[0])
        report_error($sformatf("update of tag %0d left ahead of the entries of other lanes that held the port and the skid register in front of the full lane %0d",
                               tag, others_lane[0]));
    end
    beat = head_update[tag];
    head_update[tag] = beat_link[beat];
    pending_updates--;
    lane_updates[tag % LANES]--;
    updates_released[tag % LANES]++;
    latency = edge_number - beat_accept[beat];
    if (beat_timed[beat]) begin
      timed_vectors++;
      if (latency > max_latency)
        max_latency = latency;
      if (epoch_on && latency > epoch_max_latency)
        epoch_max_latency = latency;
      if (latency > LATENCY_BOUND)
        report_error($sformatf("update of tag %0d (beat %0d) took %0d edges, bound %0d", tag, beat, latency, LATENCY_BOUND));
    end
    if (beat_race[beat] >= 0) begin
      race_update(beat_race[beat], sampled_nco_code, sampled_nco_carr, tag);
      return;
    end
    row = expected_row(beat_row[beat]);
    if (row[191:160] != sampled_nco_code || row[159:128] != sampled_nco_carr)
      report_error($sformatf("update of tag %0d (beat %0d): code %08x carr %08x, expected %08x %08x",
                             tag, beat, sampled_nco_code, sampled_nco_carr, row[191:160], row[159:128]));
  endfunction

  function automatic void take_measurement(int edge_number);
    int tag = int'(sampled_meas_data[11:0]);
    int beat;
    logic [191:0] row;
    measurements_seen++;
    note_output(edge_number);
    if (tag >= VALID_TAGS || head_measure[tag] < 0) begin
      report_error($sformatf("measurement for tag %0d with no vector of that tag outstanding (%032x)", tag, sampled_meas_data));
      return;
    end
    if (others_first[1] > 0) begin
      others_first[1]--;
      if (tag % LANES == others_lane[1])
        report_error($sformatf("measurement of tag %0d left ahead of the entries of other lanes that held the port and the skid register in front of the full lane %0d",
                               tag, others_lane[1]));
    end
    beat = head_measure[tag];
    head_measure[tag] = beat_link[beat];
    pending_measurements--;
    lane_measurements[tag % LANES]--;
    measurements_released[tag % LANES]++;
    if (beat_race[beat] >= 0) begin
      race_measure(beat_race[beat], sampled_meas_data);
      return;
    end
    row = expected_row(beat_row[beat]);
    if (row[127:0] != sampled_meas_data)
      report_error($sformatf("measurement of tag %0d (beat %0d): %032x, expected %032x", tag, beat, sampled_meas_data, row[127:0]));
  endfunction

  function automatic void accept_beat(int edge_number);
    int beat = current_beat;
    int tag = beat_tag[beat];
    int lane = tag % LANES;
    int start;
    beat_accept[beat] = edge_number;
    beat_timed[beat] = latency_on;
    beats_accepted++;
    last_accept = edge_number;
    current_beat = -1;
    if (epoch_on && epoch_first < 0) begin
      epoch_first = edge_number;
      epoch_first_ns = $realtime - quarter_ns;
    end
    if (tag >= VALID_TAGS) begin
      dropped_seen++;
      return;
    end

    // append to the tag's list
    beat_link[beat] = -1;
    if (tail[tag] >= 0)
      beat_link[tail[tag]] = beat;
    tail[tag] = beat;
    if (head_update[tag] < 0)
      head_update[tag] = beat;
    if (head_measure[tag] < 0)
      head_measure[tag] = beat;
    pending_updates++;
    pending_measurements++;
    if (pending_updates > peak_updates)
      peak_updates = pending_updates;
    if (pending_measurements > peak_measurements)
      peak_measurements = pending_measurements;
    if (pending_updates > run_peak_updates)
      run_peak_updates = pending_updates;
    if (pending_measurements > run_peak_measurements)
      run_peak_measurements = pending_measurements;

    // reserve the lane's slots
    lane_updates[lane]++;
    lane_measurements[lane]++;
    if (lane_updates[lane] > lane_peak_updates[lane])
      lane_peak_updates[lane] = lane_updates[lane];
    if (lane_measurements[lane] > lane_peak_measurements[lane])
      lane_peak_measurements[lane] = lane_measurements[lane];
    if (lane_updates[lane] > run_lane_peak_updates[lane])
      run_lane_peak_updates[lane] = lane_updates[lane];
    if (lane_measurements[lane] > run_lane_peak_measurements[lane])
      run_lane_peak_measurements[lane] = lane_measurements[lane];
    if (lane_updates[lane] > LANE_SLOTS || lane_measurements[lane] > LANE_SLOTS)
      report_error($sformatf("beat %0d of tag %0d accepted with %0d updates and %0d measurements of lane %0d outstanding, over its %0d slots",
                             beat, tag, lane_updates[lane], lane_measurements[lane], lane, LANE_SLOTS));

    // start the vector in the admission model
    start = edge_number + PREFETCH_EDGES;
    if (lane_free[lane] > start)
      start = lane_free[lane];
    lane_free[lane] = start + PASSES;
  endfunction

  function automatic void flush_expectations();
    for (int tag = 0; tag < TAGS; tag++) begin
      head_update[tag] = -1;
      head_measure[tag] = -1;
      tail[tag] = -1;
    end
    pending_updates = 0;
    pending_measurements = 0;
    others_first[0] = 0;
    others_first[1] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_updates[lane] = 0;
      lane_measurements[lane] = 0;
      lane_free[lane] = -FOREVER;
    end
  endfunction

  function automatic void offer_beat(int edge_number);
    int beat;
    if (current_beat < 0 && queue_head != queue_tail) begin
      beat = queue_beat[queue_head % QUEUE_SIZE];
      if (edge_number + 1 >= last_accept + beat_gap[beat] && edge_number + 1 >= beat_not_before[beat]) begin
        queue_head++;
        current_beat = beat;
        tap_valid = 1'b1;
        tap_tag = 12'(beat_tag[beat]);
        tap_data = beat_mem[beat];
      end
    end
    if (current_beat < 0) begin
      tap_valid = 1'b0;
      tap_tag = 12'($urandom);
      tap_data = {16{$urandom}};
    end
  endfunction

  // core-side drive and sample

  function automatic bit in_core_window(int edge_number);
    return edge_number >= core_window_start && edge_number <= core_window_end;
  endfunction

  function automatic void core_drive();
    int edge_number = cycle;

    // handshakes at this edge
    nco_held = judging && sampled_nco_valid && !nco_ready;
    meas_held = judging && sampled_meas_valid && !meas_ready;
    if (judging && sampled_nco_valid && nco_ready)
      take_update(edge_number);
    if (judging && sampled_meas_valid && meas_ready)
      take_measurement(edge_number);
    if (judging && tap_valid && sampled_tap_ready)
      accept_beat(edge_number);
    for (int lane = 0; lane < LANES; lane++) begin
      update_history[edge_number % RELEASE_HISTORY][lane] = updates_released[lane];
      measurement_history[edge_number % RELEASE_HISTORY][lane] = measurements_released[lane];
    end

    // vectors in flight are lost once a core reset acts
    if (edge_number == flush_edge)
      flush_expectations();
    if (queue_flush) begin
      queue_head = queue_tail;
      current_beat = -1;
      queue_flush = 1'b0;
    end

    // next beat and ready levels
    offer_beat(edge_number);
    nco_ready = pattern_bit(nco_mode);
    meas_ready = pattern_bit(meas_mode);
  endfunction

  function automatic string lane_counts();
    string counts = "";
    for (int lane = 0; lane < LANES; lane++)
      counts = {counts, $sformatf(" %0d/%0d", lane_updates[lane], lane_measurements[lane])};
    return counts;
  endfunction

  // Judge tap_ready for the next edge against the admission rule, from the lanes' arrays and reserved slots.
  function automatic void check_ready_rule(int edge_number);
    int next_edge = edge_number + 1;
    int past = (edge_number - RELEASE_LAG) % RELEASE_HISTORY;
    int held_updates;
    int held_measurements;
    int full_lanes = 0;
    int full_lane = -1;
    int slow_lane = -1;
    bit exempt;

    if (!judging || scan_dirty)
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      held_updates = lane_updates[lane] + updates_released[lane] - update_history[past][lane];
      held_measurements = lane_measurements[lane] + measurements_released[lane] - measurement_history[past][lane];
      if (held_updates >= LANE_SLOTS || held_measurements >= LANE_SLOTS) begin
        full_lanes++;
        full_lane = lane;
      end
      if (lane_free[lane] > next_edge + WAIT_LIMIT)
        slow_lane = lane;
    end

    // high only if every lane can start a beat in time and has both slots free
    for (int lane = 0; lane < LANES; lane++)
      if (tap_ready && (lane_updates[lane] >= LANE_SLOTS || lane_measurements[lane] >= LANE_SLOTS))
        report_error($sformatf("tap_ready high for edge %0d with all %0d slots of lane %0d reserved (updates/measurements by lane:%s)",
                               next_edge, LANE_SLOTS, lane, lane_counts()));
    if (tap_ready && slow_lane >= 0)
      report_error($sformatf("tap_ready high for edge %0d, where a beat of lane %0d would wait %0d edges for its array, allowance %0d",
                             next_edge, slow_lane, lane_free[slow_lane] - next_edge, WAIT_LIMIT));
    if (slow_lane >= 0 || full_lanes > 0)
      ready_low_checks++;

    // low only for a reason that the rule gives
    exempt = (edge_number >= core_fall && edge_number <= core_window_end) || clear_running || edge_number <= clear_end_edge;
    if (slow_lane < 0 && full_lanes == 0 && !exempt) begin
      ready_high_checks++;
      if (!tap_ready)
        report_error($sformatf("tap_ready low for edge %0d, though every lane can start a beat in time and has free slots (updates/measurements by lane:%s)",
                               next_edge, lane_counts()));
    end

    // count cycles that one lane's full slots block alone
    if (!tap_ready && slow_lane < 0 && full_lanes == 1 && !exempt) begin
      if (lane_updates[full_lane] >= LANE_SLOTS)
        blocked_alone[0][full_lane]++;
      if (lane_measurements[full_lane] >= LANE_SLOTS)
        blocked_alone[1][full_lane]++;
    end
  endfunction

  function automatic void core_sample();
    int edge_number = cycle;
    bit quiet = core_rst_n && edge_number > core_window_end;

    // held outputs keep their payload
    if (nco_held && quiet && (!nco_valid || nco_tag != sampled_nco_tag || nco_code_rate != sampled_nco_code ||
                              nco_carr_rate != sampled_nco_carr))
      report_error($sformatf("update of tag %0d changed or left while nco_ready was low", sampled_nco_tag));
    if (meas_held && quiet && (!meas_valid || meas_data != sampled_meas_data))
      report_error($sformatf("measurement of tag %0d changed or left while meas_ready was low", sampled_meas_data[11:0]));

    sampled_tap_ready = tap_ready;
    sampled_nco_valid = nco_valid;
    sampled_nco_tag = nco_tag;
    sampled_nco_code = nco_code_rate;
    sampled_nco_carr = nco_carr_rate;
    sampled_meas_valid = meas_valid;
    sampled_meas_data = meas_data;
    check_ready_rule(edge_number);

    // outputs during a core reset
    if (in_core_window(edge_number) && (tap_ready || nco_valid || meas_valid))
      report_error($sformatf("core reset fell before edge %0d: tap_ready %0b nco_valid %0b meas_valid %0b after edge %0d, low required from edge %0d",
                             core_fall, tap_ready, nco_valid, meas_valid, edge_number, core_window_start));
  endfunction

  always begin
    @(posedge core_clk);
    #(quarter_ns);
    core_drive();
    #(2.0 * quarter_ns);
    core_sample();
    if (errors >= MAX_ERRORS)
      fail_now("too many errors");
  end

  // AXI4-Lite manager on reg_clk_out

  function automatic void check_address_edge(int edge_number, string channel);
    if (edge_number >= core_address_start && edge_number <= core_address_end)
      report_error($sformatf("%s address taken at edge %0d, while the core domain was in reset (fell before edge %0d)",
                             channel, edge_number, core_fall));
    if (reg_edges_served >= reg_fall_count + REG_LOW_EDGE + 1 && reg_edges_served < reg_rise_count + REG_ADDRESS_EDGE)
      report_error($sformatf("%s address taken at register edge %0d, register reset fell after edge %0d and rose after edge %0d",
                             channel, reg_edges_served, reg_fall_count, reg_rise_count));
  endfunction

  function automatic void axi_drive();
    int edge_number = cycle;
    if (scan_active) begin
      reg_edges_served = reg_edges;
      last_reg_edge = edge_number;
      return;
    end
    reg_edges_served++;
    if (reg_edges_served != reg_edges)
      report_error($sformatf("reg_clk_out edge missed: %0d edges, %0d served", reg_edges, reg_edges_served));
    if (edge_number - last_reg_edge < 2)
      report_error($sformatf("reg_clk_out period of %0d core cycles", edge_number - last_reg_edge));
    last_reg_edge = edge_number;
    b_held = judging && sampled_bvalid && !s_axil_bready;
    r_held = judging && sampled_rvalid && !s_axil_rready;

    // handshakes at this edge
    if (s_axil_awvalid && sampled_awready) begin
      write_aw_done = 1'b1;
      write_aw_edge = edge_number;
      s_axil_awvalid = 1'b0;
      check_address_edge(edge_number, "write");
    end
    if (s_axil_wvalid && sampled_wready) begin
      write_w_done = 1'b1;
      write_w_edge = edge_number;
      s_axil_wvalid = 1'b0;
    end
    if (judging && sampled_bvalid && s_axil_bready) begin
      if (write_busy) begin
        if (!write_aw_done || !write_w_done)
          report_error($sformatf("write response before its address and data were taken (address %05x)", write_addr));
        write_resp = sampled_bresp;
        write_b_edge = edge_number;
        write_busy = 1'b0;
        write_finished = 1'b1;
      end else if (write_stale)
        write_stale = 1'b0;
      else
        report_error("write response with no write outstanding");
    end
    if (s_axil_arvalid && sampled_arready) begin
      read_ar_done = 1'b1;
      read_ar_edge = edge_number;
      s_axil_arvalid = 1'b0;
      check_address_edge(edge_number, "read");
    end
    if (judging && sampled_rvalid && s_axil_rready) begin
      if (read_busy) begin
        if (!read_ar_done)
          report_error($sformatf("read data before its address was taken (address %05x)", read_addr));
        read_resp = sampled_rresp;
        read_data = sampled_rdata;
        read_r_edge = edge_number;
        read_busy = 1'b0;
        read_finished = 1'b1;
      end else if (read_stale)
        read_stale = 1'b0;
      else
        report_error("read data with no read outstanding");
    end

    // The manager shares ARESETn, so it drops its requests while the register domain is in reset.
    if (!reg_rst_n) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      if (write_busy) begin
        write_busy = 1'b0;
        write_aborted = 1'b1;
        write_stale = 1'b1;
        write_finished = 1'b1;
      end
      if (read_busy) begin
        read_busy = 1'b0;
        read_aborted = 1'b1;
        read_stale = 1'b1;
        read_finished = 1'b1;
      end
    end else begin

      // start requests
      if (write_request && !write_busy) begin
        write_request = 1'b0;
        write_busy = 1'b1;
        write_aw_done = 1'b0;
        write_w_done = 1'b0;
        write_aborted = 1'b0;
        write_start_edge = edge_number;
        write_aw_wait = write_aw_delay;
        write_w_wait = write_w_delay;
      end
      if (read_request && !read_busy) begin
        read_request = 1'b0;
        read_busy = 1'b1;
        read_ar_done = 1'b0;
        read_aborted = 1'b0;
        read_start_edge = edge_number;
      end

      // drive address and data
      if (write_busy && !write_aw_done && !s_axil_awvalid) begin
        if (write_aw_wait == 0) begin
          s_axil_awvalid = 1'b1;
          s_axil_awaddr = write_addr;
        end else
          write_aw_wait--;
      end
      if (write_busy && !write_w_done && !s_axil_wvalid) begin
        if (write_w_wait == 0) begin
          s_axil_wvalid = 1'b1;
          s_axil_wdata = write_data;
          s_axil_wstrb = write_strb;
        end else
          write_w_wait--;
      end
      if (read_busy && !read_ar_done && !s_axil_arvalid) begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = read_addr;
      end
    end

    // idle channels carry noise
    if (!s_axil_awvalid)
      s_axil_awaddr = 18'($urandom);
    if (!s_axil_wvalid) begin
      s_axil_wdata = $urandom;
      s_axil_wstrb = 4'($urandom);
    end
    if (!s_axil_arvalid)
      s_axil_araddr = 18'($urandom);
    s_axil_bready = pattern_bit(bready_mode);
    s_axil_rready = pattern_bit(rready_mode);
  endfunction

  function automatic void axi_sample();
    bit quiet = reg_rst_n && reg_edges_served > reg_rise_count;
    if (scan_active)
      return;

    // held responses keep their payload
    if (b_held && quiet && (!s_axil_bvalid || s_axil_bresp != sampled_bresp))
      report_error("write response changed or left while bready was low");
    if (r_held && quiet && (!s_axil_rvalid || s_axil_rresp != sampled_rresp || s_axil_rdata != sampled_rdata))
      report_error("read data changed or left while rready was low");

    sampled_awready = s_axil_awready;
    sampled_wready = s_axil_wready;
    sampled_bvalid = s_axil_bvalid;
    sampled_bresp = s_axil_bresp;
    sampled_arready = s_axil_arready;
    sampled_rvalid = s_axil_rvalid;
    sampled_rdata = s_axil_rdata;
    sampled_rresp = s_axil_rresp;

    // outputs during a register reset
    if (reg_edges_served >= reg_fall_count + REG_LOW_EDGE && reg_edges_served < reg_rise_count + REG_ADDRESS_EDGE - 1 &&
        (s_axil_bvalid || s_axil_rvalid || s_axil_awready || s_axil_wready || s_axil_arready))
      report_error($sformatf("register reset fell before edge %0d: bvalid %0b rvalid %0b awready %0b wready %0b arready %0b after register edge %0d, low required from register edge %0d",
                             reg_fall, s_axil_bvalid, s_axil_rvalid, s_axil_awready, s_axil_wready, s_axil_arready,
                             reg_edges_served, reg_fall_count + REG_LOW_EDGE));
  endfunction

  // The sample point is 1.75 core periods after the register edge, before the next one at two periods or later.
  always begin
    do
      @(posedge reg_clk_out);
    while (reg_clk_out !== 1'b1);
    #(quarter_ns);
    axi_drive();
    #(6.0 * quarter_ns);
    axi_sample();
  end

  // program steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Return at a quarter period after the given edge, or at three quarters for phase 1.
  task automatic wait_edge(int edge_number, int phase);
    forever begin
      @(posedge core_clk);
      #(quarter_ns);
      if (cycle >= edge_number)
        break;
    end
    if (phase != 0)
      #(2.0 * quarter_ns);
  endtask

  task automatic wait_axi_idle();
    int start = cycle;
    while (write_busy || write_request || read_busy || read_request) begin
      @(negedge core_clk);
      if (cycle - start > AXI_TIMEOUT)
        fail_now("AXI4-Lite manager never became idle");
    end
  endtask

  task automatic start_write(logic [17:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay, int w_delay);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_finished = 1'b0;
    write_aborted = 1'b0;
    write_request = 1'b1;
  endtask

  task automatic start_read(logic [17:0] addr);
    read_addr = addr;
    read_finished = 1'b0;
    read_aborted = 1'b0;
    read_request = 1'b1;
  endtask

  task automatic finish_write();
    int start = cycle;
    while (!write_finished) begin
      @(negedge core_clk);
      if (cycle - start > AXI_TIMEOUT)
        fail_now($sformatf("write to %05x got no response", write_addr));
    end
  endtask

  task automatic finish_read();
    int start = cycle;
    while (!read_finished) begin
      @(negedge core_clk);
      if (cycle - start > AXI_TIMEOUT)
        fail_now($sformatf("read of %05x got no response", read_addr));
    end
  endtask

  task automatic axi_write(logic [17:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay, int w_delay);
    wait_axi_idle();
    start_write(addr, data, strb, aw_delay, w_delay);
    finish_write();
  endtask

  task automatic axi_read(logic [17:0] addr);
    wait_axi_idle();
    start_read(addr);
    finish_read();
  endtask

  function automatic void note_access(int start_edge, int response_edge);
    accesses++;
    if (response_edge - start_edge > access_longest)
      access_longest = response_edge - start_edge;
    if (response_edge - start_edge < access_shortest)
      access_shortest = response_edge - start_edge;
  endfunction

  // Beats offered during a memory clear must wait, since tap_ready is low while it runs.
  task automatic check_clear();
    int during = 0;
    for (int beat = 0; beat < next_beat; beat++)
      if (beat_accept[beat] >= write_aw_edge + CLEAR_START_EDGE && beat_accept[beat] <= write_b_edge - CLEAR_END_EDGE)
        during++;
    if (during != 0)
      report_error($sformatf("%0d beats accepted during the memory clear from edge %0d to %0d", during, write_aw_edge, write_b_edge));
    clears++;
    if (write_b_edge - write_aw_edge > clear_longest)
      clear_longest = write_b_edge - write_aw_edge;
  endtask

  task automatic check_write(logic [1:0] expected);
    if (write_aborted)
      report_error($sformatf("write to %05x was cut off by a register reset", write_addr));
    else if (write_resp != expected)
      report_error($sformatf("write to %05x: response %02b, expected %02b", write_addr, write_resp, expected));
  endtask

  task automatic check_read(logic [31:0] expected, logic [31:0] mask, logic [1:0] expected_resp);
    if (read_aborted)
      report_error($sformatf("read of %05x was cut off by a register reset", read_addr));
    else if (read_resp != expected_resp || ((read_data ^ expected) & mask) != 0)
      report_error($sformatf("read of %05x: %08x response %02b, expected %08x response %02b (mask %08x)",
                             read_addr, read_data, read_resp, expected, expected_resp, mask));
  endtask

  task automatic push_beat(int beat);
    while (queue_tail - queue_head >= QUEUE_SIZE)
      @(negedge core_clk);
    queue_beat[queue_tail % QUEUE_SIZE] = beat;
    queue_tail++;
  endtask

  task automatic drain(int timeout);
    int start = cycle;
    while (queue_head != queue_tail || current_beat >= 0 || pending_updates != 0 || pending_measurements != 0) begin
      @(negedge core_clk);
      if (cycle - start > timeout)
        fail_now($sformatf("drain timed out: %0d beats queued, %0d updates and %0d measurements outstanding",
                           queue_tail - queue_head, pending_updates, pending_measurements));
    end
  endtask

  // resets

  task automatic assert_reset(int kind);
    int fall = cycle + 1;
    if (kind & RESET_CORE) begin
      core_rst_n = 1'b0;
      core_fall = fall;
      core_window_start = fall + CORE_LOW_EDGE - 1;
      core_window_end = FOREVER;
      core_address_start = fall + CORE_ADDRESS_EDGE - 1;
      core_address_end = FOREVER;
      flush_edge = fall + CORE_LOW_EDGE - 1;
      queue_flush = 1'b1;
    end
    if (kind & RESET_REG) begin
      reg_rst_n = 1'b0;
      reg_fall = fall;
      reg_fall_count = reg_edges;
      reg_rise_count = FOREVER;
    end
  endtask

  task automatic release_reset(int kind);
    int rise = cycle + 1;
    if (kind & RESET_CORE) begin
      core_rst_n = 1'b1;
      scan_dirty = 1'b0;
      core_window_end = rise + CORE_READY_EDGE - 2;
      core_address_end = rise + CORE_ADDRESS_EDGE - 2;
    end
    if (kind & RESET_REG) begin
      reg_rst_n = 1'b1;
      reg_rise_count = reg_edges;
      write_stale = 1'b0;
      read_stale = 1'b0;
    end
  endtask

  function automatic string reset_name(int kind);
    if (kind == RESET_CORE)
      return "core";
    if (kind == RESET_REG)
      return "register";
    return "core and register";
  endfunction

  // Judge outputs again once both resets after a scan shift have acted, and never on one reset alone.
  task automatic resume_after_scan(int kind, int length);
    if (kind != (RESET_CORE | RESET_REG) || length < RESET_EDGES)
      fail_now($sformatf("scan shift followed by a %s reset of %0d edges, where both resets for at least %0d are required",
                         reset_name(kind), length, RESET_EDGES));
    while (cycle < flush_edge || reg_edges < reg_fall_count + REG_LOW_EDGE)
      @(negedge core_clk);
    judging = 1'b1;
    scan_recovery = 1'b0;
    $asserton(0, dut);
    $display("outputs and assertions judged again from edge %0d, after both resets acted", cycle + 1);
  endtask

  task automatic apply_reset(int kind, int phase, int length, int delay);
    int fall = 1;

    // The power-up reset is low from time zero, so it holds for exactly length edges.
    if (!judging && !scan_recovery) begin
      wait_edge(length, phase);
      judging = 1'b1;
      $asserton(0, dut);
    end else begin
      wait_cycles(delay);
      wait_edge(cycle + 1, phase);
      assert_reset(kind);
      fall = cycle + 1;
      if (scan_recovery)
        resume_after_scan(kind, length);
      wait_edge(fall + length - 1, phase);
    end
    release_reset(kind);
    $display("%s reset low for %0d edges from edge %0d; %0d beats, %0d updates, %0d measurements so far",
             reset_name(kind), length, fall, beats_accepted, updates_seen, measurements_seen);
  endtask

  // A reset in a given cycle of an access, then an access in the first cycle after it.
  task automatic reset_access(int kind, int phase, bit is_read, int offset, logic [17:0] addr, logic [31:0] data);
    int fall;
    int address_edge;
    int response_edge;
    bit completed;
    bit taken;
    logic [1:0] resp;
    bit allow_old;
    bit allow_new;
    string access = "write";

    if (is_read)
      access = "read";

    // learn the target word once
    if (!target_known) begin
      axi_read(addr);
      check_read('0, '0, OKAY);
      target_value = read_data;
      target_known = 1'b1;
    end
    wait_axi_idle();
    @(posedge reg_clk_out);
    @(negedge core_clk);
    if (is_read)
      start_read(addr);
    else
      start_write(addr, data, 4'hF, 0, 0);
    while (is_read ? !(read_busy || read_finished) : !(write_busy || write_finished))
      @(negedge core_clk);

    // assert the reset offset edges after the request started
    wait_edge((is_read ? read_start_edge : write_start_edge) + offset, phase);
    assert_reset(kind);
    fall = cycle + 1;
    wait_edge(fall + 15, phase);
    release_reset(kind);

    // the access ends with a response, or is dropped with the register domain
    if (kind == RESET_CORE) begin
      if (is_read)
        finish_read();
      else
        finish_write();
    end
    completed = is_read ? read_finished && !read_aborted : write_finished && !write_aborted;
    taken = is_read ? read_ar_done : write_aw_done;
    resp = is_read ? read_resp : write_resp;
    address_edge = is_read ? read_ar_edge : write_aw_edge;
    response_edge = is_read ? read_r_edge : write_b_edge;
    if (completed) begin
      if (resp == SLVERR)
        reset_slverr++;
      if (resp != OKAY && resp != SLVERR)
        report_error($sformatf("reset trial: response %02b", resp));
      else if (!(kind & RESET_CORE) || response_edge < fall) begin
        if (resp != OKAY)
          report_error($sformatf("access ended with SLVERR at edge %0d before the reset fell at edge %0d", response_edge, fall));
      end else if (address_edge >= fall + CORE_ADDRESS_EDGE - 1) begin
        if (resp != OKAY)
          report_error($sformatf("access taken at edge %0d, after the core reset at edge %0d, ended with SLVERR", address_edge, fall));
      end else if (response_edge > fall + CORE_RESPONSE_EDGE && resp != SLVERR)
        report_error($sformatf("access taken at edge %0d and answered at edge %0d across a core reset at edge %0d ended with OKAY",
                               address_edge, response_edge, fall));
      if (is_read && resp == OKAY && read_data != target_value)
        report_error($sformatf("read of %05x around a reset returned %08x, expected %08x", addr, read_data, target_value));
    end

    // which values the word may now hold
    allow_old = is_read || !(completed && resp == OKAY);
    allow_new = !is_read && taken;

    // access in the first cycle after the reset
    axi_read(addr);
    check_read('0, '0, OKAY);
    if (!((allow_old && read_data == target_value) || (allow_new && read_data == data)))
      report_error($sformatf("%s reset at offset %0d of a %s: word %05x holds %08x, old %08x, new %08x, old allowed %0b, new allowed %0b",
                             reset_name(kind), offset, access, addr, read_data, target_value, data,
                             allow_old, allow_new));
    target_value = read_data;
    reset_trials++;
  endtask

  // A core reset that falls while the idle slave is offered an address, which the manager holds.
  // The fall comes lead edges and some tenths of a period after the register edge that offers it.
  task automatic reset_address(bit is_read, int lead, int tenths, logic [17:0] addr, logic [31:0] data,
                               logic [1:0] expected_resp, logic [31:0] after);
    int offer_edge;
    int fall;
    int rise;
    int address_edge;
    int data_edge;
    int response_edge;
    int position;
    int phase;
    logic [1:0] resp;
    string access = is_read ? "read" : "write";
    string where;

    // The manager drives its request a quarter period after the register edge.
    if (10 * lead + tenths <= 2)
      fail_now($sformatf("reset address trial with the fall %0d.%0d edges after the offer, before the address is driven",
                         lead, tenths));

    // offer the address from a register edge
    wait_axi_idle();
    @(posedge reg_clk_out);
    @(negedge core_clk);
    if (is_read)
      start_read(addr);
    else
      start_write(addr, data, 4'hF, 0, 0);
    @(posedge reg_clk_out);

    // drop the core reset inside the chosen cycle
    #((10.0 * lead + tenths) * period_ns / 10.0);
    offer_edge = is_read ? read_start_edge : write_start_edge;
    if (!(is_read ? read_busy || read_finished : write_busy || write_finished) || cycle != offer_edge + lead)
      fail_now($sformatf("reset address trial: %s not offered from the register edge before the fall", access));
    phase = $realtime - reg_rise_ns < period_ns;
    assert_reset(RESET_CORE);
    fall = cycle + 1;
    wait_edge(fall + RESET_EDGES - 1, 0);
    release_reset(RESET_CORE);
    rise = cycle + 1;

    // the held address is taken after the reset at the latest
    if (is_read)
      finish_read();
    else
      finish_write();
    address_edge = is_read ? read_ar_edge : write_aw_edge;
    data_edge = is_read ? read_ar_edge : write_w_edge;
    response_edge = is_read ? read_r_edge : write_b_edge;
    resp = is_read ? read_resp : write_resp;
    position = address_edge - fall + 1;
    where = phase ? "after a register edge" : "between register edges";

    // no transfer from the fifth edge after the fall until the fifth after the rise
    if (address_edge >= fall + CORE_ADDRESS_EDGE - 1 && address_edge <= rise + CORE_ADDRESS_EDGE - 2)
      report_error($sformatf("%s address of %05x taken at edge %0d after the fall of a core reset %0d.%0d edges after its offer (%s), before edge %0d after the rise",
                             access, addr, position, lead, tenths, where, CORE_ADDRESS_EDGE));
    if (!is_read && data_edge >= fall + CORE_ADDRESS_EDGE - 1 && data_edge <= rise + CORE_ADDRESS_EDGE - 2)
      report_error($sformatf("write data to %05x taken at edge %0d after the fall of a core reset %0d.%0d edges after its offer (%s)",
                             addr, data_edge - fall + 1, lead, tenths, where));

    // response by when the address was taken
    if (address_edge < fall) begin
      if (response_edge < fall && resp != expected_resp)
        report_error($sformatf("%s of %05x answered at edge %0d, before the core reset fell, with %02b, expected %02b",
                               access, addr, response_edge, resp, expected_resp));
      else if (response_edge > fall + CORE_RESPONSE_EDGE && resp != SLVERR)
        report_error($sformatf("%s of %05x taken at edge %0d and answered at edge %0d across the core reset at edge %0d with %02b, expected SLVERR",
                               access, addr, address_edge, response_edge, fall, resp));
    end else if (address_edge < fall + CORE_ADDRESS_EDGE - 1) begin
      address_in_reset[phase]++;
      if (position > address_latest[phase])
        address_latest[phase] = position;
      if (resp != SLVERR)
        report_error($sformatf("%s of %05x taken at edge %0d after the fall of a core reset (%s) ended with %02b, expected SLVERR",
                               access, addr, position, where, resp));
    end else if (address_edge > rise + CORE_ADDRESS_EDGE - 2) begin
      address_after_reset++;
      note_rise_edge(address_edge - rise + 1);
      if (resp != expected_resp)
        report_error($sformatf("%s of %05x taken at edge %0d after the core reset ended with %02b, expected %02b",
                               access, addr, address_edge, resp, expected_resp));
    end
    if (is_read && resp == OKAY && read_data != data)
      report_error($sformatf("read of %05x around a core reset returned %08x, expected %08x", addr, read_data, data));
    address_trials[phase]++;
    if (address_edge >= fall)
      address_waiting[phase]++;
    $display("core reset %0d.%0d edges after a %s offer of %05x (%s): address at edge %0d and response %02b at edge %0d, counted from the fall",
             lead, tenths, access, addr, where, position, resp, response_edge - fall + 1);

    // access right after the reset
    axi_read(addr);
    check_read(after, '1, OKAY);
    note_rise_edge(read_ar_edge - rise + 1);
  endtask

  function automatic void note_rise_edge(int position);
    if (position < address_rise_min)
      address_rise_min = position;
    if (position > address_rise_max)
      address_rise_max = position;
  endfunction

  // The trials must reach both divider phases with the address still waiting at the fall.
  function automatic void check_address_trials();
    string where;
    $display("reset address trials: %0d after a register edge (%0d with the address waiting at the fall, %0d taken during the reset, latest at edge %0d), %0d between register edges (%0d waiting, %0d taken during the reset, latest at edge %0d); %0d held until after the reset; first address after the reset taken at edge %0d to %0d after the rise",
             address_trials[1], address_waiting[1], address_in_reset[1], address_latest[1], address_trials[0],
             address_waiting[0], address_in_reset[0], address_latest[0], address_after_reset, address_rise_min, address_rise_max);
    for (int phase = 0; phase < 2; phase++) begin
      where = phase ? "after a register edge" : "between register edges";
      if (address_waiting[phase] == 0)
        report_error($sformatf("no reset address trial %s had its address waiting at the fall", where));
    end
  endfunction

  // A core reset while a response waits for its ready; the register domain keeps the response unchanged.
  task automatic held_reset(bit is_read, logic [17:0] addr, logic [31:0] data, logic [31:0] mask, logic [1:0] expected_resp);
    int start;
    int bready_before = bready_mode;
    int rready_before = rready_mode;
    wait_axi_idle();
    if (is_read) begin
      rready_mode = READY_LOW;
      start_read(addr);
    end else begin
      bready_mode = READY_LOW;
      start_write(addr, data, 4'hF, 0, 0);
    end

    // wait for the response, then reset the core domain under it
    start = cycle;
    while (!(is_read ? r_held : b_held)) begin
      @(negedge core_clk);
      if (cycle - start > AXI_TIMEOUT)
        fail_now($sformatf("no response to hold for %05x", addr));
    end
    wait_cycles(3);
    wait_edge(cycle + 1, 0);
    assert_reset(RESET_CORE);
    wait_edge(cycle + 16, 0);
    release_reset(RESET_CORE);
    wait_cycles(12);

    // take the response as it was before the reset
    rready_mode = rready_before;
    bready_mode = bready_before;
    if (is_read) begin
      finish_read();
      check_read(data, mask, expected_resp);
    end else begin
      finish_write();
      check_write(expected_resp);
    end
    if (is_read)
      $display("core reset under a held read response of %05x done", addr);
    else
      $display("core reset under a held write response of %05x done", addr);
  endtask

  // Scan shift forces the register-clock gate on, so reg_clk_out follows every core edge.
  task automatic scan_shift(int length);
    int first;
    wait_axi_idle();
    drain(4000);
    scan_active = 1'b1;
    scan_dirty = 1'b1;

    // Stop judging ahead of the first shift edge, because every flop then takes chain data.
    judging = 1'b0;
    scan_recovery = 1'b1;
    $assertoff(0, dut);
    @(negedge core_clk);
    scan_en = 1'b1;
    test_mode = 1'b1;
    wait_cycles(2);
    first = reg_edges;
    wait_cycles(length);
    if (reg_edges - first != length)
      report_error($sformatf("reg_clk_out rose %0d times in %0d core cycles of scan shift", reg_edges - first, length));
    scan_en = 1'b0;
    test_mode = 1'b0;
    wait_cycles(4);
    scan_active = 1'b0;
    $display("scan shift for %0d cycles done", length);
  endtask

  // An access against vectors of its channel; each order that the access rules permit has its own expected results.
  task automatic race(logic [127:0] first_word, logic [127:0] second_word);
    int tag = int'(first_word[107:96]);
    int count = int'(first_word[111:108]);
    bit shared = first_word[112];
    bit is_read = first_word[116];
    int axi_delay = int'(first_word[95:64]);
    logic [17:0] addr = first_word[49:32];
    logic [31:0] data = first_word[31:0];
    logic [3:0] strb = second_word[99:96];
    int delays [2];
    int start;
    int address_edge;
    int response_edge;
    int offset;
    int permitted = 0;
    bit ok;
    logic [191:0] row;
    delays[0] = int'(second_word[63:32]);
    delays[1] = int'(second_word[31:0]);

    // racing vectors, then one after the response
    race_active = 1'b1;
    race_count = count;
    race_base = int'(second_word[95:64]);
    race_first = next_beat;
    race_candidates = (1 << (count + 1)) - 1;
    for (int j = 0; j <= count; j++) begin
      beat_tag[next_beat + j] = tag;
      beat_row[next_beat + j] = -1;
      beat_gap[next_beat + j] = 1;
      beat_not_before[next_beat + j] = 0;
      beat_race[next_beat + j] = j;
    end
    next_beat += count + 1;

    // start from a register edge, so that the offsets are repeatable
    wait_axi_idle();
    @(posedge reg_clk_out);
    @(negedge core_clk);
    start = cycle;
    for (int j = 0; j < count; j++) begin
      beat_not_before[race_first + j] = start + 2 + delays[j];
      push_beat(race_first + j);
    end
    wait_cycles(axi_delay);
    if (is_read) begin
      start_read(addr);
      finish_read();
      address_edge = read_ar_edge;
      response_edge = read_r_edge;
      if (read_resp != OKAY)
        report_error($sformatf("race read of %05x: response %02b", addr, read_resp));
      permitted = 0;
      for (int split = 0; split <= count; split++) begin
        row = expected_row(race_base + (count + 1) * (count + 1) + split);
        if (race_candidates[split] && row[191:160] == read_data)
          permitted |= 1 << split;
      end
      if (permitted == 0)
        report_error($sformatf("race read of %05x returned %08x, which no permitted order gives", addr, read_data));
      race_candidates = permitted;
    end else begin
      start_write(addr, data, strb, 0, 0);
      finish_write();
      address_edge = write_aw_edge;
      response_edge = write_b_edge;
      check_write(OKAY);
    end
    push_beat(race_first + count);
    drain(4000);

    // keep the orders that agree with the handshake times
    permitted = 0;
    for (int split = 0; split <= count; split++) begin
      ok = race_candidates[split];
      for (int j = 0; j < count; j++) begin
        if (!shared && beat_accept[race_first + j] < address_edge && j >= split)
          ok = 1'b0;
        if (beat_accept[race_first + j] > response_edge && j < split)
          ok = 1'b0;
      end
      if (ok)
        permitted |= 1 << split;
    end
    if (permitted == 0)
      report_error($sformatf("race on %05x, tag %0d: results fit orders %b only, against beats at edges %0d/%0d, address at %0d, response at %0d",
                             addr, tag, race_candidates, beat_accept[race_first], count > 1 ? beat_accept[race_first + 1] : -1,
                             address_edge, response_edge));
    if (permitted[0])
      race_outcome_new++;
    else
      race_outcome_old++;

    // record the offset of the address handshake from the first beat
    offset = address_edge - beat_accept[race_first];
    if (offset < race_offset_min)
      race_offset_min = offset;
    if (offset > race_offset_max)
      race_offset_max = offset;
    if (!shared && offset >= -16 && offset < 112)
      race_offsets_hit[offset + 16] = 1'b1;
    race_trials++;
    race_active = 1'b0;
    for (int j = 0; j <= count; j++)
      beat_race[race_first + j] = -1;
  endtask

  task automatic print_figures();
    int epoch_cycles = epoch_last - epoch_first;
    $display("FIGURE epoch_cycles %0d", epoch_cycles);
    $display("FIGURE update_latency %0d", epoch_max_latency);
    $display("FIGURE epoch_start_ns %0d", $rtoi(epoch_first_ns));
    $display("FIGURE epoch_end_ns %0d", $rtoi(epoch_last_ns + 0.999));
    $display("epoch: first beat at edge %0d, last output at edge %0d, limit %0d cycles; longest update latency %0d, bound %0d",
             epoch_first, epoch_last, EPOCH_LIMIT, epoch_max_latency, LATENCY_BOUND);
    if (epoch_first < 0 || epoch_last < 0)
      report_error("epoch saw no beat or no output");
    if (epoch_cycles > EPOCH_LIMIT)
      report_error($sformatf("epoch took %0d cycles, limit %0d", epoch_cycles, EPOCH_LIMIT));
    if (epoch_max_latency > LATENCY_BOUND)
      report_error($sformatf("longest update latency %0d, bound %0d", epoch_max_latency, LATENCY_BOUND));
    epoch_on = 1'b0;
  endtask

  task automatic finish_run();
    int missing = 0;
    string lane_peaks = "";
    drain(20000);
    wait_cycles(200);
    wait_axi_idle();
    if (race_trials > 0) begin
      for (int offset = -8; offset <= 64; offset++)
        if (!race_offsets_hit[offset + 16]) begin
          missing++;
          $display("race offset %0d not reached", offset);
        end
      $display("race trials %0d: address handshake from %0d to %0d edges after the first beat, %0d offsets of -8 to 64 not reached; %0d took the new values first, %0d the old",
               race_trials, race_offset_min, race_offset_max, missing, race_outcome_new, race_outcome_old);
    end
    if (reset_trials > 0)
      $display("reset trials %0d, %0d of them ended with SLVERR", reset_trials, reset_slverr);
    if (address_trials[0] + address_trials[1] > 0)
      check_address_trials();
    if (clears > 0)
      $display("memory clears %0d, longest %0d edges from address to response", clears, clear_longest);
    if (accesses > 0)
      $display("AXI4-Lite accesses %0d, from %0d to %0d edges from request to response", accesses, access_shortest, access_longest);
    for (int lane = 0; lane < LANES; lane++)
      lane_peaks = {lane_peaks, $sformatf(" %0d/%0d", run_lane_peak_updates[lane], run_lane_peak_measurements[lane])};
    $display("tap_ready judged %0d times where it had to be high, %0d where it had to be low; peak outstanding updates/measurements by lane:%s",
             ready_high_checks, ready_low_checks, lane_peaks);
    $display("summary: %0d beats (%0d dropped), %0d updates, %0d measurements, longest latency %0d of %0d timed vectors (bound %0d), peak outstanding %0d updates %0d measurements, %0d cycles",
             beats_accepted, dropped_seen, updates_seen, measurements_seen, max_latency, timed_vectors, LATENCY_BOUND,
             run_peak_updates, run_peak_measurements, cycle);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
    forever
      @(negedge core_clk);
  endtask

  function automatic int lane_peak(bit measurements, int lane);
    return measurements ? lane_peak_measurements[lane] : lane_peak_updates[lane];
  endfunction

  task automatic run_program();
    int pc = 0;
    int peak;
    int peak_lane;
    int blocker;
    int held;
    int ahead;
    bit port_valid;
    int port_tag;
    bit is_clear;
    string lane_peaks;
    string outputs;
    logic [127:0] word;
    logic [127:0] second;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    forever begin
      if (pc >= MAX_PROGRAM)
        fail_now("program has no end");
      word = program_mem[pc];
      pc++;
      op = word[127:120];
      if (scan_recovery && op != OP_RESET && op != OP_WAIT)
        fail_now($sformatf("operation %02x at program word %0d comes after a scan shift and before both resets", op, pc - 1));
      a = word[119:96];
      b = word[95:64];
      c = word[63:32];
      d = word[31:0];
      case (op)
        OP_BEAT: begin
          if (next_beat >= MAX_BEATS)
            fail_now("too many beats");
          beat_tag[next_beat] = int'(a[11:0]);
          beat_row[next_beat] = c == '1 ? -1 : int'(c);
          beat_gap[next_beat] = int'(b);
          beat_not_before[next_beat] = 0;
          beat_race[next_beat] = -1;
          push_beat(next_beat);
          next_beat++;
        end
        OP_DRAIN: begin
          drain(int'(b));
          if (beats_accepted - reported_beats >= 500) begin
            $display("cycle %0d: %0d beats, %0d updates, %0d measurements, longest latency %0d", cycle, beats_accepted,
                     updates_seen, measurements_seen, max_latency);
            reported_beats = beats_accepted;
          end
        end
        OP_SCAN: begin
          scan_shift(int'(b));
        end
        OP_HELD_RESET: begin
          held_reset(a[20], a[17:0], b, c, d[1:0]);
        end
        OP_RESET_ADDRESS: begin
          reset_address(a[0], int'(a[7:4]), int'(a[11:8]), b[17:0], c, a[13:12], d);
        end
        OP_WRITE: begin
          is_clear = a[14:2] == 13'h0408 && (a[17:15] < 3'd6 || a[17:13] == 5'b11000);
          clear_running = is_clear;
          axi_write(a[17:0], b, c[3:0], int'(c[23:16]), int'(c[31:24]));
          clear_running = 1'b0;
          check_write(c[9:8]);
          if (is_clear) begin
            clear_end_edge = write_b_edge;
            check_clear();
          end else if (c[31:16] == 0)
            note_access(write_start_edge, write_b_edge);
        end
        OP_READ: begin
          axi_read(a[17:0]);
          check_read(b, c, d[1:0]);
          note_access(read_start_edge, read_r_edge);
        end
        OP_PAIR: begin
          second = program_mem[pc];
          pc++;
          wait_axi_idle();
          start_write(a[17:0], b, c[3:0], 0, 0);
          start_read(second[113:96]);
          finish_write();
          finish_read();
          check_write(c[9:8]);
          check_read(second[95:64], second[63:32], second[1:0]);
          if (read_ar_edge <= write_aw_edge || read_r_edge <= write_b_edge || read_ar_edge < write_b_edge)
            report_error($sformatf("read taken at edge %0d and answered at %0d, write taken at %0d and answered at %0d: the write must go first",
                                   read_ar_edge, read_r_edge, write_aw_edge, write_b_edge));
        end
        OP_WAIT: begin
          wait_cycles(int'(b));
        end
        OP_READY: begin
          nco_mode = int'(a[3:0]);
          meas_mode = int'(a[7:4]);
          bready_mode = int'(a[11:8]);
          rready_mode = int'(a[15:12]);
          pattern_state = b | 32'h1;
        end
        OP_LATENCY: begin
          latency_on = a[0];
        end
        OP_EPOCH: begin
          if (a[0])
            print_figures();
          else begin
            epoch_on = 1'b1;
            epoch_first = -1;
            epoch_last = -1;
            epoch_max_latency = 0;
          end
        end
        OP_RESET: begin
          apply_reset(int'(a[1:0]), int'(a[4]), int'(b), int'(c));
        end
        OP_RESET_ACCESS: begin
          reset_access(int'(a[1:0]), int'(a[4]), a[8], int'(b), c[17:0], d);
        end
        OP_RACE: begin
          second = program_mem[pc];
          pc++;
          race(word, second);
        end
        OP_PEAK: begin
          peak = a[0] ? peak_measurements : peak_updates;
          outputs = "updates";
          if (a[0])
            outputs = "measurements";

          // busiest lane, and the lane expected to hold tap_ready low alone
          peak_lane = 0;
          lane_peaks = "";
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane_peak(a[0], lane) > lane_peak(a[0], peak_lane))
              peak_lane = lane;
            lane_peaks = {lane_peaks, $sformatf(" %0d", lane_peak(a[0], lane))};
          end
          $display("peak of %0d outstanding %s while its ready was held low, by lane:%s", peak, outputs, lane_peaks);
          if (lane_peak(a[0], peak_lane) < int'(b))
            report_error($sformatf("at most %0d %s of one lane outstanding, so no lane used up its %0d slots",
                                   lane_peak(a[0], peak_lane), outputs, int'(b)));
          if (a[11:8] != 0) begin
            blocker = int'(a[11:8]) - 1;
            $display("tap_ready held low by the full %s slots of lane %0d alone for %0d cycles", outputs, blocker,
                     blocked_alone[a[0]][blocker]);
            if (blocked_alone[a[0]][blocker] == 0)
              report_error($sformatf("tap_ready was never held low by the %s slots of lane %0d alone", outputs, blocker));
          end

          // entries of other lanes held in the port and the skid register, ahead of a full lane
          if (a[15:12] != 0) begin
            blocker = int'(a[11:8]) - 1;

            // Judge the fill only when every entry must have reached its collector, since the
            // outputs of a vector are formed at most the latency bound after its beat.
            if (cycle - last_accept < LATENCY_BOUND)
              report_error($sformatf("fill of lane %0d judged %0d edges after the last beat, before the %0d edges in which its entries reach the collector",
                                     blocker, cycle - last_accept, LATENCY_BOUND));
            held = a[0] ? lane_measurements[blocker] : lane_updates[blocker];
            ahead = (a[0] ? pending_measurements : pending_updates) - held;
            port_valid = a[0] ? sampled_meas_valid : sampled_nco_valid;
            port_tag = a[0] ? int'(sampled_meas_data[11:0]) : int'(sampled_nco_tag);
            $display("lane %0d holds %0d %s behind %0d of other lanes, %0d edges after the last beat, with tag %0d (valid %0b) in the port",
                     blocker, held, outputs, ahead, cycle - last_accept, port_tag, port_valid);
            if (held < int'(b) || ahead != int'(a[15:12]))
              report_error($sformatf("lane %0d holds %0d %s behind %0d of other lanes, where %0d behind %0d were required",
                                     blocker, held, outputs, ahead, int'(b), int'(a[15:12])));
            if (!port_valid || port_tag % LANES == blocker)
              report_error($sformatf("the %s port holds tag %0d (valid %0b) ahead of the full lane %0d, where an entry of another lane was required",
                                     outputs, port_tag, port_valid, blocker));

            // The skid register's entry follows the port's, so both leave before the full lane's.
            others_first[a[0]] = int'(a[15:12]);
            others_lane[a[0]] = blocker;
          end

          // Start the next stretch from the current counts. The blocked cycles restart for this
          // kind of output alone, so that the update and measurement checks of one stall both count them.
          peak_updates = pending_updates;
          peak_measurements = pending_measurements;
          for (int lane = 0; lane < LANES; lane++) begin
            lane_peak_updates[lane] = lane_updates[lane];
            lane_peak_measurements[lane] = lane_measurements[lane];
            blocked_alone[a[0]][lane] = 0;
          end
        end
        OP_STREAMING: begin
          if (queue_head == queue_tail && current_beat < 0)
            report_error("every beat queued before the accesses was taken before their last response, so the accesses waited for the traffic");
          else
            $display("accesses done with %0d beats of the traffic still queued", queue_tail - queue_head);
        end
        OP_WATCHDOG: begin
          watchdog_limit = cycle + int'(b);
        end
        OP_END: begin
          finish_run();
        end
        default: fail_now($sformatf("unknown operation %02x at program word %0d", op, pc - 1));
      endcase
    end
  endtask

  // run selection

  // Hold the design's own assertions off until the power-up reset has cleared
  // its state, because a random start state can break them before that.
  initial begin
    string folder = "tests/cases/bench/";
    $assertoff(0, dut);
    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test= given");
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.724;
    quarter_ns = period_ns / 4.0;
    void'($value$plusargs("report_limit=%d", max_reported));
    flush_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_peak_updates[lane] = 0;
      lane_peak_measurements[lane] = 0;
      run_lane_peak_updates[lane] = 0;
      run_lane_peak_measurements[lane] = 0;
      updates_released[lane] = 0;
      measurements_released[lane] = 0;
      blocked_alone[0][lane] = 0;
      blocked_alone[1][lane] = 0;
      for (int index = 0; index < RELEASE_HISTORY; index++) begin
        update_history[index][lane] = 0;
        measurement_history[index][lane] = 0;
      end
    end
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      beat_race[beat] = -1;
      beat_accept[beat] = 0;
      beat_link[beat] = -1;
      beat_timed[beat] = 1'b0;
    end
    for (int index = 0; index < MAX_PROGRAM; index++)
      program_mem[index] = '0;
    void'($value$plusargs("cases=%s", folder));
    $readmemh({folder, test_name, ".prog"}, program_mem);
    $readmemh({folder, test_name, ".beats"}, beat_mem);
    $readmemh({folder, test_name, ".expect"}, expect_mem);
    if (program_mem[0][127:120] == 8'h00)
      fail_now($sformatf("no program for test %s", test_name));
    $display("test %s: core clock %0.3f ns, latency bound %0d edges (P = %0d)", test_name, period_ns, LATENCY_BOUND, PASSES);
    fork
      forever #(2.0 * quarter_ns) core_clk = ~core_clk;
    join_none
    run_program();
  end

endmodule
