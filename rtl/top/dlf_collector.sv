// Round-robin collector with output FIFO

module dlf_collector #(
  parameter int WIDTH = 76,
  parameter int DEPTH = 48,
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

  // one pulse for every entry that has left the port
  output logic                        release_credit
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [LANES-1:0]            slot_valid;
  logic [LANES-1:0]            slot_valid_next;
  logic [LANES-1:0][WIDTH-1:0] slot_data;
  logic [LANES-1:0]            first_lane;
  logic [LANES-1:0]            first_lane_next;
  logic [LANES-1:0]            grant;
  logic [LANES-1:0]            grant_next;
  logic                        granted;
  logic [WIDTH-1:0]            grant_data;

  logic [WIDTH-1:0]            storage [DEPTH];
  logic [DEPTH-1:0]            write_slot;
  logic [DEPTH-1:0]            read_slot;
  logic [COUNT_WIDTH-1:0]      count;
  logic [WIDTH-1:0]            head_data;
  logic                        stored;
  logic                        port_free;
  logic                        push;
  logic                        pop;

  // hold one entry per lane
  assign slot_valid_next = (slot_valid & ~grant) | in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_valid[lane]) begin
        slot_data[lane] <= in_data[lane];
      end
    end
  end

  // The grant of the next cycle is chosen from the next slot state and held
  // in a register, so that the data select starts at a flop. Every grant is
  // taken, because the credits leave room for every entry.
  assign granted = |grant;
  assign first_lane_next = granted ? {grant[LANES-2:0], grant[LANES-1]} : first_lane;

  always_comb begin
    logic blocked;
    grant_next = '0;
    for (int start = 0; start < LANES; start++) begin
      blocked = 1'b0;
      for (int offset = 0; offset < LANES; offset++) begin
        if (first_lane_next[start] && slot_valid_next[(start + offset) % LANES] && !blocked) begin
          grant_next[(start + offset) % LANES] = 1'b1;
        end
        blocked = blocked || slot_valid_next[(start + offset) % LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_lane <= LANES'(1);
      grant <= '0;
    end else begin
      first_lane <= first_lane_next;
      grant <= grant_next;
    end
  end

  always_comb begin
    grant_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_data = grant_data | (slot_data[lane] & {WIDTH{grant[lane]}});
    end
  end

  // The granted entry is always written at write_slot and committed only
  // when it does not go straight to the port. This keeps the port ready
  // input off the storage write enables.
  assign stored = (count != '0);
  assign port_free = !out_valid || out_ready;
  assign push = granted && (stored || !port_free);
  assign pop = port_free && stored;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (granted && write_slot[entry]) begin
        storage[entry] <= grant_data;
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | (storage[entry] & {WIDTH{read_slot[entry]}});
    end
  end

  // step one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // load port register from storage or straight from the grant
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else if (port_free) begin
      out_valid <= granted || stored;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && stored) begin
      out_data <= head_data;
    end else if (port_free && granted) begin
      out_data <= grant_data;
    end
  end

  // free the credit of an entry taken at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_credit <= 1'b0;
    end else begin
      release_credit <= out_valid && out_ready;
    end
  end

  // check overflow
  storage_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !granted || int'(count) < DEPTH);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    slot_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !in_valid[lane] || !slot_valid[lane] || grant[lane]);
  end

endmodule
