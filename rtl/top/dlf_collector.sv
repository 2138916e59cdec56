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

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  logic [LANES-1:0]            slot_valid;
  logic [LANES-1:0][WIDTH-1:0] slot_data;
  logic [LANES-1:0]            first_lane;
  logic [LANES-1:0]            grant;
  logic                        granted;
  logic [WIDTH-1:0]            grant_data;

  logic [WIDTH-1:0]            storage [DEPTH];
  logic [INDEX_WIDTH-1:0]      write_index;
  logic [INDEX_WIDTH-1:0]      read_index;
  logic [COUNT_WIDTH-1:0]      count;
  logic                        stored;
  logic                        port_free;
  logic                        bypass;
  logic                        push;
  logic                        pop;

  // hold one entry per lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        slot_valid[lane] <= 1'b0;
      end else if (in_valid[lane]) begin
        slot_valid[lane] <= 1'b1;
      end else if (grant[lane]) begin
        slot_valid[lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_valid[lane]) begin
        slot_data[lane] <= in_data[lane];
      end
    end
  end

  // grant one slot a cycle, starting at first_lane
  always_comb begin
    logic blocked;
    grant = '0;
    for (int start = 0; start < LANES; start++) begin
      blocked = 1'b0;
      for (int offset = 0; offset < LANES; offset++) begin
        if (first_lane[start] && slot_valid[(start + offset) % LANES] && !blocked) begin
          grant[(start + offset) % LANES] = 1'b1;
        end
        blocked = blocked || slot_valid[(start + offset) % LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_lane <= LANES'(1);
    end else if (granted) begin
      first_lane <= {grant[LANES-2:0], grant[LANES-1]};
    end
  end

  assign granted = |grant;

  always_comb begin
    grant_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_data = grant_data | (slot_data[lane] & {WIDTH{grant[lane]}});
    end
  end

  // The credits reserved at admission keep the entries behind the port at
  // DEPTH or fewer, so the granted entry is always written at write_index and
  // committed only when it does not go straight to the port. This keeps the
  // port ready input off the storage write enables.
  assign stored = (count != '0);
  assign port_free = !out_valid || out_ready;
  assign bypass = granted && port_free && !stored;
  assign push = granted && !bypass;
  assign pop = port_free && stored;

  always_ff @(posedge clk) begin
    if (granted) begin
      storage[write_index] <= grant_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (push) begin
      write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (pop) begin
      read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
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
    if (pop) begin
      out_data <= storage[read_index];
    end else if (bypass) begin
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
