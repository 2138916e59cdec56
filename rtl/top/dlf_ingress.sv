// Ingress port and admission

module dlf_ingress
  import dlf_lane_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  // tap port
  input  logic             tap_valid,
  output logic             tap_ready,
  input  logic [11:0]      tap_tag,
  input  logic [511:0]     tap_data,

  // admission limits
  input  logic             clear_block,
  input  logic [LANES-1:0] update_release,
  input  logic [LANES-1:0] measure_release,

  // admitted vector
  output logic [LANES-1:0] admit_lane,
  output logic [11:0]      admit_tag,
  output logic [511:0]     admit_data,

  output logic [31:0]      dropped
);

  localparam int WAIT_WIDTH = $clog2(WAIT_ALLOWANCE + PASSES + 1);
  localparam int SLOT_WIDTH = $clog2(SLOTS + 1);
  localparam logic [WAIT_WIDTH-1:0] WAIT_FLOOR = WAIT_WIDTH'(PREFETCH_CYCLES);
  localparam logic [WAIT_WIDTH-1:0] WAIT_STEP = WAIT_WIDTH'(PASSES - 1);

  logic                  accept;
  logic [LANES-1:0]      tap_lane;
  logic                  tap_tag_valid;
  logic [LANES-1:0]      port_lane;
  logic                  port_invalid;
  logic [11:0]           port_tag;
  logic [511:0]          port_data;

  logic [LANES-1:0][WAIT_WIDTH-1:0] lane_wait;
  logic [LANES-1:0][WAIT_WIDTH-1:0] wait_next;
  logic [LANES-1:0]      fits_other;
  logic [LANES-1:0]      fits_same;

  logic [LANES-1:0][SLOT_WIDTH-1:0] update_used;
  logic [LANES-1:0][SLOT_WIDTH-1:0] measure_used;
  logic [LANES-1:0]      room_other;
  logic [LANES-1:0]      room_same;
  logic [LANES-1:0]      open_other;
  logic [LANES-1:0]      open_same;

  logic                  ready_idle;
  logic [LANES-1:0]      ready_admit;
  logic                  ready_next;

  // decode the lane into the tap port register
  assign accept = tap_valid && tap_ready;

  dlf_lane_decode u_tap_decode (
    .tag   (tap_tag),
    .lane  (tap_lane),
    .valid (tap_tag_valid)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_lane <= '0;
      port_invalid <= 1'b0;
    end else begin
      port_lane <= tap_lane & {LANES{accept}};
      port_invalid <= accept && !tap_tag_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    port_tag <= tap_tag;
    port_data <= tap_data;
  end

  // The wait register of a lane holds the wait that a beat accepted at the
  // current edge would have, counted from its arrival at the lane input
  // register. It never drops below the prefetch time, and a beat of the lane
  // adds its passes less the one cycle that passes meanwhile.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (port_lane[lane]) begin
        wait_next[lane] = lane_wait[lane] + WAIT_STEP;
      end else if (lane_wait[lane] > WAIT_FLOOR) begin
        wait_next[lane] = lane_wait[lane] - 1'b1;
      end else begin
        wait_next[lane] = WAIT_FLOOR;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        lane_wait[lane] <= WAIT_FLOOR;
      end else begin
        lane_wait[lane] <= wait_next[lane];
      end
    end
  end

  // The beat after next must wait at most WAIT_ALLOWANCE in every lane, which
  // bounds wait_next by WAIT_ALLOWANCE + 1, or by WAIT_ALLOWANCE - PASSES + 1
  // in the lane of the beat being accepted. Both limits are compared on the
  // current wait and the decoded port beat only selects the result, to keep
  // the tag decode ahead of a short path.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (port_lane[lane]) begin
        fits_other[lane] = int'(lane_wait[lane]) <= WAIT_ALLOWANCE - PASSES + 2;
        fits_same[lane] = int'(lane_wait[lane]) <= WAIT_ALLOWANCE - 2 * PASSES + 2;
      end else begin
        fits_other[lane] = int'(lane_wait[lane]) <= WAIT_ALLOWANCE + 2;
        fits_same[lane] = (WAIT_ALLOWANCE - PASSES + 1 >= PREFETCH_CYCLES)
          && int'(lane_wait[lane]) <= WAIT_ALLOWANCE - PASSES + 2;
      end
    end
  end

  // count reserved slots of each lane
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        update_used[lane] <= '0;
        measure_used[lane] <= '0;
      end else begin
        update_used[lane] <= update_used[lane] + SLOT_WIDTH'(port_lane[lane]) - SLOT_WIDTH'(update_release[lane]);
        measure_used[lane] <= measure_used[lane] + SLOT_WIDTH'(port_lane[lane]) - SLOT_WIDTH'(measure_release[lane]);
      end
    end
  end

  // check for free slots, with the port beat and the releases applied last
  function automatic logic has_room(logic [SLOT_WIDTH-1:0] used, logic reserve, logic freed, int limit);
    if (reserve && !freed) begin
      return int'(used) <= limit - 1;
    end else if (freed && !reserve) begin
      return int'(used) <= limit + 1;
    end else begin
      return int'(used) <= limit;
    end
  endfunction

  // A beat of another lane needs one free slot of this lane after the beat
  // being accepted, and a beat of this lane needs two.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      room_other[lane] = has_room(update_used[lane], port_lane[lane], update_release[lane], SLOTS - 1)
        && has_room(measure_used[lane], port_lane[lane], measure_release[lane], SLOTS - 1);
      room_same[lane] = has_room(update_used[lane], port_lane[lane], update_release[lane], SLOTS - 2)
        && has_room(measure_used[lane], port_lane[lane], measure_release[lane], SLOTS - 2);
    end
  end

  assign open_other = fits_other & room_other;
  assign open_same = fits_same & room_same;

  // form ready for each lane of the beat being accepted
  always_comb begin
    ready_idle = (&open_other) && !clear_block;
    for (int lane = 0; lane < LANES; lane++) begin
      ready_admit[lane] = open_same[lane] && !clear_block;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          ready_admit[lane] = ready_admit[lane] && open_other[other];
        end
      end
    end
  end

  // The tag at the port arrives late, so the lane candidates are ordered by
  // the tag's residue modulo three before the residue is complete: first
  // picked by the tag parity, then rotated by the high nibble, while the low
  // byte is reduced, and finally selected with the low byte's residue.
  function automatic logic [2:0] nibble_residue(logic [3:0] nibble);
    logic [2:0] result;
    result = '0;
    result[int'(nibble) % 3] = 1'b1;
    return result;
  endfunction

  always_comb begin
    logic [2:0] low_residue;
    logic [2:0] middle_residue;
    logic [2:0] high_residue;
    logic [2:0] byte_residue;
    logic [2:0] by_parity;
    logic [2:0] rotated;
    logic       selected;

    low_residue = nibble_residue(tap_tag[3:0]);
    middle_residue = nibble_residue(tap_tag[7:4]);
    high_residue = nibble_residue(tap_tag[11:8]);

    byte_residue = '0;
    for (int middle = 0; middle < 3; middle++) begin
      for (int low = 0; low < 3; low++) begin
        byte_residue[(middle + low) % 3] |= middle_residue[middle] && low_residue[low];
      end
    end

    // lanes of residues 0, 1, 2 are 0, 4, 2 for even tags and 3, 1, 5 for odd
    by_parity = tap_tag[0] ? {ready_admit[5], ready_admit[1], ready_admit[3]}
                           : {ready_admit[2], ready_admit[4], ready_admit[0]};

    rotated = '0;
    for (int byte_part = 0; byte_part < 3; byte_part++) begin
      for (int high = 0; high < 3; high++) begin
        rotated[byte_part] |= high_residue[high] && by_parity[(byte_part + high) % 3];
      end
    end

    selected = |(byte_residue & rotated);

    if (accept && tap_tag_valid) begin
      ready_next = selected;
    end else begin
      ready_next = ready_idle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      tap_ready <= 1'b0;
    end else begin
      tap_ready <= ready_next;
    end
  end

  // register admitted vector
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      admit_lane <= '0;
    end else begin
      admit_lane <= port_lane;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|port_lane) begin
      admit_tag <= port_tag;
      admit_data <= port_data;
    end
  end

  // count invalid tags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (port_invalid) begin
      dropped <= dropped + 1'b1;
    end
  end

  // check admission limits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    wait_limit : assert property (@(posedge core_clk) disable iff (!rst_n)
      !port_lane[lane] || int'(lane_wait[lane]) <= WAIT_ALLOWANCE);

    update_slot_limit : assert property (@(posedge core_clk) disable iff (!rst_n)
      int'(update_used[lane]) <= SLOTS);

    measure_slot_limit : assert property (@(posedge core_clk) disable iff (!rst_n)
      int'(measure_used[lane]) <= SLOTS);
  end

endmodule
