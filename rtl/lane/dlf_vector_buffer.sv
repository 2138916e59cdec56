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

  // vectors held here
  output logic                input_valid,
  output logic [2:0]          slot_valid,
  output logic [2:0][8:0]     slot_channel,

  // datapath start
  output logic                start,
  output logic [11:0]         start_tag,
  output logic [8:0]          start_channel,
  output logic [4:0]          start_profile,
  output logic [2:0]          start_gain_set,
  output logic [511:0]        taps,
  output logic [1023:0]       weights
);

  localparam int SLOTS = 3;
  localparam int COUNT_BITS = $clog2(PASSES);
  localparam logic [COUNT_BITS-1:0] LAST_PASS = COUNT_BITS'(PASSES - 1);
  localparam logic [3:0] AGE_LIMIT = 4'd15;
  localparam logic [3:0] AGE_READY = 4'(PREFETCH_CYCLES - 1);

  // With five prefetch cycles the channel is registered before the prefetch read.
  localparam bit STAGED = (PREFETCH_CYCLES > 4);

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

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
  logic [1:0]   read_slot;

  // buffer entries
  logic [SLOTS-1:0]          slot_known;
  logic [SLOTS-1:0]          slot_fetched;
  logic [SLOTS-1:0]          slot_started;
  logic [SLOTS-1:0]          slot_buffer;
  logic [SLOTS-1:0][3:0]     slot_age;
  logic [SLOTS-1:0][11:0]    slot_tag;
  logic [SLOTS-1:0][511:0]   slot_taps;
  logic [SLOTS-1:0][4:0]     slot_profile;
  logic [SLOTS-1:0][2:0]     slot_gain_set;
  logic [1:0]                load_ptr;
  logic [1:0]                start_ptr;
  logic [1:0]                active_ptr;

  // state word on the macro output one cycle after the prefetch read
  logic         fresh_valid;
  logic [1:0]   fresh_ptr;
  logic         fresh_macro;
  logic [4:0]   fresh_profile;
  logic [2:0]   fresh_gain_set;

  // weight reads
  logic [1:0]   fetch_ptr;
  logic [1:0]   fetch_after;
  logic         fetch_ready;
  logic         fetch_fresh;
  logic [4:0]   fetch_held;
  logic         fetch_first;
  logic [4:0]   fetch_profile;
  logic         stay_ready;
  logic         move_ready;
  logic [4:0]   stay_profile;
  logic [4:0]   move_profile;
  logic         odd_phase;
  logic [4:0]   odd_profile;
  logic         odd_buffer;
  logic         odd_capture;
  logic         capture_buffer;

  // weight buffers
  logic [1:0][3:0][255:0] weight_buffer;
  logic [1:0]             buffer_busy;
  logic [1:0]             buffer_ready;
  logic                   buffer_next;

  // array schedule
  logic                   active;
  logic                   active_buffer;
  logic [COUNT_BITS-1:0]  array_count;
  logic                   start_ready;
  logic                   release_active;

  // Register the lane inputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= vec_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_tag <= vec_tag;
    in_data <= vec_data;
  end

  // Find the channel; tags reaching the lane are below 3072, so the quotient fits 9 bits.
  assign in_channel = 9'(in_tag / 12'd6);

  // Take the macro select straight from the tag to keep it off the divider.
  assign in_macro = (in_tag >= 12'd1536);

  assign input_valid = in_valid;

  // Read the filter state in the arrival cycle, or one cycle later from a
  // registered channel when the prefetch has five cycles.
  if (STAGED) begin : g_staged
    logic       stage_valid;
    logic [7:0] stage_row;
    logic       stage_macro;
    logic [1:0] stage_slot;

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

  // Read the weights of the oldest entry without them, into a free buffer
  assign fetch_first = fetch_ready & ~odd_phase & ~buffer_busy[buffer_next];
  assign weight_read = fetch_first | odd_phase;

  // Take the profile index straight from the macro in the cycle after the
  // prefetch read, and from registers otherwise, so that only this bypass lies
  // between the two macros.
  assign fetch_profile = fetch_fresh ? fresh_profile : fetch_held;
  assign weight_row = (fetch_fresh & ~odd_phase) ? {fresh_profile, 1'b0} : (odd_phase ? {odd_profile, 1'b1} : {fetch_held, 1'b0});

  // Look ahead at the entry of the next weight read, both for the entry now
  // waiting and for the one after it, and let fetch_first pick at the end.
  assign fetch_after = next_slot(fetch_ptr);
  assign stay_ready = fetch_ready | (read_valid & (read_slot == fetch_ptr));
  assign move_ready = (read_valid & (read_slot == fetch_after)) | (slot_valid[fetch_after] & slot_known[fetch_after] & ~slot_fetched[fetch_after]);
  assign stay_profile = fetch_fresh ? fresh_profile : fetch_held;
  assign move_profile = (fresh_valid && fresh_ptr == fetch_after) ? fresh_profile : slot_profile[fetch_after];

  // Schedule the array: s = max(a + PREFETCH_CYCLES, previous s + P)
  assign start_ready = slot_valid[start_ptr] & ~slot_started[start_ptr] & (slot_age[start_ptr] >= AGE_READY) & (array_count == '0);
  assign release_active = active & (array_count == '0);

  // Track entries, weight buffers and the array
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_known <= '0;
      slot_fetched <= '0;
      slot_started <= '0;
      slot_buffer <= '0;
      slot_age <= '0;
      load_ptr <= '0;
      start_ptr <= '0;
      active_ptr <= '0;
      fresh_valid <= 1'b0;
      fresh_ptr <= '0;
      fresh_macro <= 1'b0;
      fetch_ptr <= '0;
      fetch_ready <= 1'b0;
      fetch_fresh <= 1'b0;
      odd_phase <= 1'b0;
      odd_buffer <= 1'b0;
      odd_capture <= 1'b0;
      capture_buffer <= 1'b0;
      buffer_busy <= '0;
      buffer_ready <= '0;
      buffer_next <= 1'b0;
      active <= 1'b0;
      active_buffer <= 1'b0;
      array_count <= '0;
      start <= 1'b0;
    end else begin
      // count the wait of every entry
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_valid[i] && !slot_started[i] && slot_age[i] != AGE_LIMIT) begin
          slot_age[i] <= slot_age[i] + 4'd1;
        end
      end

      // free the entry and weight buffer after the last pass
      if (release_active) begin
        slot_valid[active_ptr] <= 1'b0;
        buffer_busy[active_buffer] <= 1'b0;
        buffer_ready[active_buffer] <= 1'b0;
        active <= 1'b0;
      end

      // start the next vector
      start <= start_ready;
      if (start_ready) begin
        active <= 1'b1;
        active_ptr <= start_ptr;
        active_buffer <= slot_buffer[start_ptr];
        slot_started[start_ptr] <= 1'b1;
        start_ptr <= next_slot(start_ptr);
        array_count <= LAST_PASS;
      end else if (array_count != '0) begin
        array_count <= array_count - 1'b1;
      end

      // issue the two weight reads and move to the next entry
      odd_phase <= fetch_first;
      odd_capture <= odd_phase;
      capture_buffer <= odd_buffer;
      if (fetch_first) begin
        slot_fetched[fetch_ptr] <= 1'b1;
        slot_buffer[fetch_ptr] <= buffer_next;
        buffer_busy[buffer_next] <= 1'b1;
        buffer_next <= ~buffer_next;
        odd_buffer <= buffer_next;
        fetch_ptr <= fetch_after;
        fetch_ready <= move_ready;
        fetch_fresh <= read_valid & (read_slot == fetch_after);
      end else begin
        fetch_ready <= stay_ready;
        fetch_fresh <= read_valid & (read_slot == fetch_ptr);
      end
      if (odd_capture) begin
        buffer_ready[capture_buffer] <= 1'b1;
      end

      // load an arriving vector
      if (in_valid) begin
        slot_valid[load_ptr] <= 1'b1;
        slot_known[load_ptr] <= 1'b0;
        slot_fetched[load_ptr] <= 1'b0;
        slot_started[load_ptr] <= 1'b0;
        slot_age[load_ptr] <= 4'd1;
        load_ptr <= next_slot(load_ptr);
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
      fetch_held <= stay_profile;
    end
    if (odd_phase) begin
      weight_buffer[odd_buffer][0] <= weight_rdata[0];
      weight_buffer[odd_buffer][2] <= weight_rdata[1];
    end
    if (odd_capture) begin
      weight_buffer[capture_buffer][1] <= weight_rdata[0];
      weight_buffer[capture_buffer][3] <= weight_rdata[1];
    end
  end

  // Drive the active vector to the datapath
  assign start_tag = slot_tag[active_ptr];
  assign start_channel = slot_channel[active_ptr];
  assign start_profile = slot_profile[active_ptr];
  assign start_gain_set = slot_gain_set[active_ptr];
  assign taps = slot_taps[active_ptr];
  assign weights = weight_buffer[active_buffer];

  // Check the admission guarantees and the prefetch deadline
  buffer_room: assert property (@(posedge core_clk) disable iff (!rst_n)
    !in_valid || !slot_valid[load_ptr] || (release_active && active_ptr == load_ptr));

  wait_allowance: assert property (@(posedge core_clk) disable iff (!rst_n)
    !start_ready || slot_age[start_ptr] < 4'(WAIT_ALLOWANCE));

  fetch_lookahead: assert property (@(posedge core_clk) disable iff (!rst_n)
    fetch_ready == (slot_valid[fetch_ptr] && slot_known[fetch_ptr] && !slot_fetched[fetch_ptr]));

  weights_on_time: assert property (@(posedge core_clk) disable iff (!rst_n)
    !start || buffer_ready[active_buffer]);

endmodule
