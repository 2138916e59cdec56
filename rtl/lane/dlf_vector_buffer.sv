// Lane vector buffer and profile prefetch

module dlf_vector_buffer
  import dlf_lane_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,

  // lane input port
  input  logic                vec_valid,
  input  logic [11:0]         vec_tag,
  input  logic [511:0]        vec_data,

  // filter-state prefetch read
  output logic                prefetch_valid,
  output logic                prefetch_macro,
  output logic [7:0]          prefetch_row,
  input  logic [1:0][127:0]   state_rdata,

  // weight reads, both macros at once
  output logic                weight_read,
  output logic [5:0]          weight_row,
  input  logic [1:0][255:0]   weight_rdata,

  // vectors waiting here
  output logic                input_valid,
  output logic [1:0]          slot_valid,
  output logic [1:0][8:0]     slot_channel,

  // datapath start
  output logic                start,
  output logic [11:0]         start_tag,
  output logic [8:0]          start_channel,
  output logic [4:0]          start_profile,
  output logic [2:0]          start_gain_set,
  output logic [511:0]        taps,
  output logic [1023:0]       weights
);

  // Two entries wait; the third entry is the active register set that feeds the array.
  localparam int SLOTS = 2;
  localparam int COUNT_BITS = $clog2(PASSES);
  localparam logic [COUNT_BITS-1:0] LAST_PASS = COUNT_BITS'(PASSES - 1);
  localparam logic [3:0] AGE_LIMIT = 4'd15;
  localparam logic [3:0] AGE_READY = 4'(PREFETCH_CYCLES - 1);

  // With five prefetch cycles the channel is registered before the prefetch read.
  localparam bit STAGED = (PREFETCH_CYCLES > 4);

  // lane input register
  logic         in_valid;
  logic [11:0]  in_tag;
  logic [511:0] in_data;
  logic [8:0]   in_channel;
  logic         in_macro;

  // prefetch read
  logic         read_valid;
  logic [7:0]   read_row;
  logic         read_macro;
  logic         read_slot;

  // waiting entries
  logic [SLOTS-1:0]          slot_known;
  logic [SLOTS-1:0]          slot_fetched;
  logic [SLOTS-1:0][3:0]     slot_age;
  logic [SLOTS-1:0][11:0]    slot_tag;
  logic [SLOTS-1:0][511:0]   slot_taps;
  logic [SLOTS-1:0][4:0]     slot_profile;
  logic [SLOTS-1:0][2:0]     slot_gain_set;
  logic                      load_ptr;
  logic                      start_ptr;

  // state word on the macro output one cycle after the prefetch read
  logic         fresh_valid;
  logic         fresh_ptr;
  logic         fresh_macro;
  logic [4:0]   fresh_profile;
  logic [2:0]   fresh_gain_set;

  // weight reads
  logic         fetch_ptr;
  logic         fetch_ready;
  logic         fetch_fresh;
  logic [4:0]   fetch_held;
  logic         fetch_first;
  logic [4:0]   fetch_profile;
  logic         stay_ready;
  logic         move_ready;
  logic [4:0]   move_profile;
  logic         odd_phase;
  logic [4:0]   odd_profile;
  logic         odd_capture;

  // weights of the next vector, and of the active one
  logic [3:0][255:0] next_weights;
  logic              next_busy;
  logic              next_ready;
  logic [3:0][255:0] active_weights;
  logic [511:0]      active_taps;

  // array schedule
  logic                   start_ready;
  logic [COUNT_BITS-1:0]  array_count;

  // Register the lane inputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= vec_valid;
    end
  end

  // Divide the tag on its way into the input register, because the prefetch
  // read leaves from that register in the arrival cycle. Tags reaching the lane
  // are below 3072, so the quotient fits 9 bits.
  always_ff @(posedge core_clk) begin
    in_tag <= vec_tag;
    in_channel <= 9'(vec_tag / 12'd6);
    in_macro <= (vec_tag >= 12'd1536);
    in_data <= vec_data;
  end

  assign input_valid = in_valid;

  // Read the filter state in the arrival cycle, or one cycle later from a
  // registered channel when the prefetch has five cycles.
  if (STAGED) begin : g_staged
    logic       stage_valid;
    logic [7:0] stage_row;
    logic       stage_macro;
    logic       stage_slot;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= in_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      stage_row <= in_channel[7:0];
      stage_macro <= in_macro;
      stage_slot <= load_ptr;
    end

    assign read_valid = stage_valid;
    assign read_row = stage_row;
    assign read_macro = stage_macro;
    assign read_slot = stage_slot;
  end else begin : g_direct
    assign read_valid = in_valid;
    assign read_row = in_channel[7:0];
    assign read_macro = in_macro;
    assign read_slot = load_ptr;
  end

  assign prefetch_valid = read_valid;
  assign prefetch_macro = read_macro;
  assign prefetch_row = read_row;

  // Select the prefetched state word
  assign fresh_profile = state_rdata[fresh_macro][100:96];
  assign fresh_gain_set = state_rdata[fresh_macro][103:101];

  // Read the weights of the oldest entry without them once the next-vector
  // buffer is free, which is when its owner starts.
  assign fetch_first = fetch_ready & ~odd_phase & ~next_busy;
  assign weight_read = fetch_first | odd_phase;

  // Take the profile index straight from the macro in the cycle after the
  // prefetch read, and from registers otherwise, so that only this bypass lies
  // between the two macros.
  assign fetch_profile = fetch_fresh ? fresh_profile : fetch_held;
  assign weight_row = (fetch_fresh & ~odd_phase) ? {fresh_profile, 1'b0} : (odd_phase ? {odd_profile, 1'b1} : {fetch_held, 1'b0});

  // Look ahead at the entry of the next weight read, both for the entry now
  // waiting and for the other one, and let fetch_first pick at the end.
  assign stay_ready = fetch_ready | (read_valid & (read_slot == fetch_ptr));
  assign move_ready = (read_valid & (read_slot == ~fetch_ptr)) | (slot_valid[~fetch_ptr] & slot_known[~fetch_ptr] & ~slot_fetched[~fetch_ptr]);
  assign move_profile = (fresh_valid && fresh_ptr == ~fetch_ptr) ? fresh_profile : slot_profile[~fetch_ptr];

  // Schedule the array: s = max(a + PREFETCH_CYCLES, previous s + P)
  assign start_ready = slot_valid[start_ptr] & (slot_age[start_ptr] >= AGE_READY) & (array_count == '0);

  // Track entries, weight reads and the array
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_known <= '0;
      slot_fetched <= '0;
      slot_age <= '0;
      load_ptr <= 1'b0;
      start_ptr <= 1'b0;
      fresh_valid <= 1'b0;
      fresh_ptr <= 1'b0;
      fresh_macro <= 1'b0;
      fetch_ptr <= 1'b0;
      fetch_ready <= 1'b0;
      fetch_fresh <= 1'b0;
      odd_phase <= 1'b0;
      odd_capture <= 1'b0;
      next_busy <= 1'b0;
      next_ready <= 1'b0;
      array_count <= '0;
      start <= 1'b0;
    end else begin
      // count the wait of every entry
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_valid[i] && slot_age[i] != AGE_LIMIT) begin
          slot_age[i] <= slot_age[i] + 4'd1;
        end
      end

      // issue the two weight reads and move to the other entry
      odd_phase <= fetch_first;
      odd_capture <= odd_phase;
      if (fetch_first) begin
        slot_fetched[fetch_ptr] <= 1'b1;
        next_busy <= 1'b1;
        fetch_ptr <= ~fetch_ptr;
        fetch_ready <= move_ready;
        fetch_fresh <= read_valid & (read_slot == ~fetch_ptr);
      end else begin
        fetch_ready <= stay_ready;
        fetch_fresh <= read_valid & (read_slot == fetch_ptr);
      end
      if (odd_capture) begin
        next_ready <= 1'b1;
      end

      // start the next vector, which frees its entry and the next-vector buffer
      start <= start_ready;
      if (start_ready) begin
        slot_valid[start_ptr] <= 1'b0;
        start_ptr <= ~start_ptr;
        next_busy <= 1'b0;
        next_ready <= 1'b0;
        array_count <= LAST_PASS;
      end else if (array_count != '0) begin
        array_count <= array_count - 1'b1;
      end

      // load an arriving vector
      if (in_valid) begin
        slot_valid[load_ptr] <= 1'b1;
        slot_known[load_ptr] <= 1'b0;
        slot_fetched[load_ptr] <= 1'b0;
        slot_age[load_ptr] <= 4'd1;
        load_ptr <= ~load_ptr;
      end

      // mark the entry whose state word the macro shows next cycle
      fresh_valid <= read_valid;
      fresh_ptr <= read_slot;
      fresh_macro <= read_macro;
      if (read_valid) begin
        slot_known[read_slot] <= 1'b1;
      end
    end
  end

  // Hold the vectors and their prefetched words
  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      slot_tag[load_ptr] <= in_tag;
      slot_channel[load_ptr] <= in_channel;
      slot_taps[load_ptr] <= in_data;
    end
    if (fresh_valid) begin
      slot_profile[fresh_ptr] <= fresh_profile;
      slot_gain_set[fresh_ptr] <= fresh_gain_set;
    end
    if (fetch_first) begin
      odd_profile <= fetch_profile;
      fetch_held <= move_profile;
    end else begin
      fetch_held <= fetch_profile;
    end
    if (odd_phase) begin
      next_weights[0] <= weight_rdata[0];
      next_weights[2] <= weight_rdata[1];
    end
    if (odd_capture) begin
      next_weights[1] <= weight_rdata[0];
      next_weights[3] <= weight_rdata[1];
    end
  end

  // Load the active register set at the start. The odd rows may arrive at the
  // start edge itself, so they bypass the next-vector buffer then.
  always_ff @(posedge core_clk) begin
    if (start_ready) begin
      start_tag <= slot_tag[start_ptr];
      start_channel <= slot_channel[start_ptr];
      start_profile <= slot_profile[start_ptr];
      start_gain_set <= slot_gain_set[start_ptr];
      active_taps <= slot_taps[start_ptr];
      active_weights[0] <= next_weights[0];
      active_weights[2] <= next_weights[2];
      active_weights[1] <= odd_capture ? weight_rdata[0] : next_weights[1];
      active_weights[3] <= odd_capture ? weight_rdata[1] : next_weights[3];
    end
  end

  assign taps = active_taps;
  assign weights = active_weights;

  // Check the admission guarantees and the prefetch deadline
  buffer_room: assert property (@(posedge core_clk) disable iff (!rst_n)
    !in_valid || !slot_valid[load_ptr] || (start_ready && start_ptr == load_ptr));

  wait_allowance: assert property (@(posedge core_clk) disable iff (!rst_n)
    !start_ready || slot_age[start_ptr] < 4'(WAIT_ALLOWANCE));

  fetch_lookahead: assert property (@(posedge core_clk) disable iff (!rst_n)
    fetch_ready == (slot_valid[fetch_ptr] && slot_known[fetch_ptr] && !slot_fetched[fetch_ptr]));

  weights_on_time: assert property (@(posedge core_clk) disable iff (!rst_n)
    !start_ready || (next_busy && slot_fetched[start_ptr] && (next_ready || odd_capture)));

endmodule
