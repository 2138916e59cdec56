// Round-robin collector with lane FIFOs

module dlf_collector #(
  parameter int WIDTH = 76,
  parameter int DEPTH = 8,
  parameter int LANES = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,

  // lane entries from the return band
  input  logic [LANES-1:0]            in_valid,
  input  logic [LANES-1:0][WIDTH-1:0] in_data,

  // output port
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [WIDTH-1:0]            out_data,

  // one pulse in the lane of every entry that has left the port
  output logic [LANES-1:0]            release_credit
);

  // Every select register is copied once for each slice of 32 data bits, to
  // keep its fanout on the wide buses short. Synthesis keeps the copies.
  localparam int SLICE = 32;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;
  localparam int STORE = DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(STORE + 1);

  logic [LANES-1:0]              head_valid;
  logic [LANES-1:0][WIDTH-1:0]   head_data;
  logic [LANES-1:0]              stored;
  logic [LANES-1:0]              pop;
  logic [LANES-1:0]              candidate;

  logic                          accept;
  logic                          taken;
  logic [LANES-1:0]              grant;
  logic [SLICES-1:0][LANES-1:0]  grant_copy;
  logic                          granted;
  logic [LANES-1:0]              grant_idle;
  logic [LANES-1:0]              grant_after;
  logic [LANES-1:0]              grant_next;
  logic [LANES-1:0]              first_lane;
  logic [LANES-1:0]              first_lane_next;
  logic [WIDTH-1:0]              port_select;
  logic                          port_free;
  logic                          skid_valid;
  logic [WIDTH-1:0]              skid_data;
  logic [LANES-1:0]              skid_lane;
  logic [LANES-1:0]              port_lane;

  function automatic logic [LANES-1:0] rotate(logic [LANES-1:0] lanes);
    return {lanes[LANES-2:0], lanes[LANES-1]};
  endfunction

  function automatic logic [STORE-1:0] advance(logic [STORE-1:0] slot);
    return {slot[STORE-2:0], slot[STORE-1]};
  endfunction

  // The head register of a lane is entry 0 of its FIFO and the other entries
  // sit in a small store behind it. An entry that finds the head empty and the
  // store empty goes straight into the head, so the head is also the
  // collector input register. The head reloads from the store only while it
  // is empty, which keeps the port ready input off the head enables and costs
  // one idle cycle after a lane's head leaves.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [WIDTH-1:0]             storage [STORE];
    logic [SLICES-1:0][STORE-1:0] write_slot;
    logic [STORE-1:0]             read_slot;
    logic [STORE-1:0]             read_slot_next;
    logic [SLICES-1:0][STORE:0]   source;
    logic [STORE:0]               source_next;
    logic [COUNT_WIDTH-1:0]       count;
    logic [COUNT_WIDTH-1:0]       count_next;
    logic                         valid;
    logic                         any_stored;
    logic                         push;
    logic                         pull;
    logic [SLICES-1:0]            load;
    logic [WIDTH-1:0]             head_select;
    logic [WIDTH-1:0]             head;

    // count stored entries
    assign push = in_valid[lane] && (valid || any_stored);
    assign pull = !valid && any_stored;
    assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pull);
    assign read_slot_next = pull ? advance(read_slot) : read_slot;

    // The head takes the oldest stored entry, or the band input when the
    // store is empty. The choice is a one-hot register with one bit for each
    // store entry and a last bit for the band input.
    assign source_next = (count_next != '0) ? {1'b0, read_slot_next} : {1'b1, STORE'(0)};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= {SLICES{STORE'(1)}};
        read_slot <= STORE'(1);
        source <= {SLICES{1'b1, STORE'(0)}};
        count <= '0;
        any_stored <= 1'b0;
        valid <= 1'b0;
      end else begin
        if (push) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            write_slot[slice] <= advance(write_slot[slice]);
          end
        end
        read_slot <= read_slot_next;
        source <= {SLICES{source_next}};
        count <= count_next;
        any_stored <= (count_next != '0);
        valid <= (valid && !pop[lane]) || (!valid && (any_stored || in_valid[lane]));
      end
    end

    // The band input is written at the write slot in every cycle that it is
    // valid and kept only when pushed. This keeps the head state off the
    // store write enables.
    always_ff @(posedge clk) begin
      for (int entry = 0; entry < STORE; entry++) begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          if (in_valid[lane] && write_slot[bit_index / SLICE][entry]) begin
            storage[entry][bit_index] <= in_data[lane][bit_index];
          end
        end
      end
    end

    // select and load the head
    always_comb begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        head_select[bit_index] = source[bit_index / SLICE][STORE] && in_data[lane][bit_index];
        for (int entry = 0; entry < STORE; entry++) begin
          head_select[bit_index] = head_select[bit_index]
            || (source[bit_index / SLICE][entry] && storage[entry][bit_index]);
        end
      end
    end

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_load
      assign load[slice] = !valid && (!source[slice][STORE] || in_valid[lane]);
    end

    always_ff @(posedge clk) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (load[bit_index / SLICE]) begin
          head[bit_index] <= head_select[bit_index];
        end
      end
    end

    assign head_valid[lane] = valid;
    assign head_data[lane] = head;
    assign stored[lane] = any_stored;

    // check overflow
    store_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !push || int'(count) < STORE);
  end

  // The grant register names the head that leaves its FIFO at the next edge,
  // which it does whenever the skid register is empty. The port ready input
  // never reaches the arbiter, so it only loads the output stage. A lane is a
  // candidate when its head is valid or will be loaded at this edge.
  assign accept = !skid_valid;
  assign granted = |grant;
  assign pop = grant & {LANES{accept}};
  assign candidate = head_valid | stored | in_valid;

  function automatic logic [LANES-1:0] round_robin(logic [LANES-1:0] request, logic [LANES-1:0] first);
    logic [LANES-1:0] choice;
    logic             blocked;
    choice = '0;
    for (int start = 0; start < LANES; start++) begin
      blocked = 1'b0;
      for (int offset = 0; offset < LANES; offset++) begin
        if (first[start] && request[(start + offset) % LANES] && !blocked) begin
          choice[(start + offset) % LANES] = 1'b1;
        end
        blocked = blocked || request[(start + offset) % LANES];
      end
    end
    return choice;
  endfunction

  assign grant_idle = round_robin(candidate, first_lane);
  assign grant_after = round_robin(candidate & ~grant, rotate(grant));

  always_comb begin
    if (!granted) begin
      grant_next = grant_idle;
      first_lane_next = first_lane;
    end else if (accept) begin
      grant_next = grant_after;
      first_lane_next = rotate(grant);
    end else begin
      grant_next = grant;
      first_lane_next = first_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_lane <= LANES'(1);
      grant <= '0;
      grant_copy <= '0;
    end else begin
      first_lane <= first_lane_next;
      grant <= grant_next;
      grant_copy <= {SLICES{grant_next}};
    end
  end

  // select the granted head
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      port_select[bit_index] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        port_select[bit_index] = port_select[bit_index]
          || (grant_copy[bit_index / SLICE][lane] && head_data[lane][bit_index]);
      end
    end
  end

  // The skid register takes the entry that leaves the FIFOs in a cycle in
  // which the port holds its own entry. Its data is loaded in every cycle in
  // which it is empty, so that only its valid bit depends on out_ready.
  assign port_free = !out_valid || out_ready;
  assign taken = granted && accept;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= skid_valid || taken || !port_free;
      skid_valid <= (skid_valid || taken) && !port_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= port_select;
      skid_lane <= grant;
    end
  end

  // load port register
  always_ff @(posedge clk) begin
    if (port_free) begin
      out_data <= skid_valid ? skid_data : port_select;
      port_lane <= skid_valid ? skid_lane : grant;
    end
  end

  // free the slot of an entry taken at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_credit <= '0;
    end else begin
      release_credit <= port_lane & {LANES{out_valid && out_ready}};
    end
  end

  // check that a grant always names a valid head
  grant_valid : assert property (@(posedge clk) disable iff (!rst_n)
    (grant & ~head_valid) == '0);

  // check that the skid register fills only behind a held port entry
  skid_behind_port : assert property (@(posedge clk) disable iff (!port_rst_n)
    !skid_valid || out_valid);

endmodule
