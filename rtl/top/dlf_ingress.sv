// Ingress port and admission

module dlf_ingress
  import dlf_lane_pkg::*;
#(
  parameter int CREDITS = 48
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
  input  logic             update_release,
  input  logic             measure_release,

  // admitted vector
  output logic [LANES-1:0] admit_lane,
  output logic [11:0]      admit_tag,
  output logic [511:0]     admit_data,

  output logic [31:0]      dropped
);

  localparam int WAIT_WIDTH = $clog2(WAIT_ALLOWANCE + PASSES + 1);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam logic [WAIT_WIDTH-1:0] WAIT_FLOOR = WAIT_WIDTH'(PREFETCH_CYCLES);
  localparam logic [WAIT_WIDTH-1:0] WAIT_STEP = WAIT_WIDTH'(PASSES - 1);

  logic                  accept;
  logic                  port_valid;
  logic [11:0]           port_tag;
  logic [511:0]          port_data;
  logic [LANES-1:0]      port_decode;
  logic                  port_tag_valid;
  logic [LANES-1:0]      port_lane;
  logic                  port_reserve;

  logic [LANES-1:0][WAIT_WIDTH-1:0] lane_wait;
  logic [LANES-1:0][WAIT_WIDTH-1:0] wait_next;
  logic [LANES-1:0]      fits_other;
  logic [LANES-1:0]      fits_same;

  logic [CREDIT_WIDTH-1:0] update_used;
  logic [CREDIT_WIDTH-1:0] update_next;
  logic [CREDIT_WIDTH-1:0] measure_used;
  logic [CREDIT_WIDTH-1:0] measure_next;
  logic                  room_idle;
  logic                  room_admit;

  logic                  ready_idle;
  logic [LANES-1:0]      ready_admit;
  logic [LANES-1:0]      tap_lane;
  logic                  tap_tag_valid;
  logic                  ready_next;

  // capture tap port
  assign accept = tap_valid && tap_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    port_tag <= tap_tag;
    port_data <= tap_data;
  end

  // decode lane of the port beat
  dlf_lane_decode u_port_decode (
    .tag   (port_tag),
    .lane  (port_decode),
    .valid (port_tag_valid)
  );

  assign port_lane = port_decode & {LANES{port_valid}};
  assign port_reserve = |port_lane;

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

  // check each lane for the beat after next
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fits_other[lane] = int'(wait_next[lane]) <= WAIT_ALLOWANCE + 1;
      fits_same[lane] = int'(wait_next[lane]) <= WAIT_ALLOWANCE - PASSES + 1;
    end
  end

  // count reserved update and measurement slots
  always_comb begin
    update_next = update_used + CREDIT_WIDTH'(port_reserve) - CREDIT_WIDTH'(update_release);
    measure_next = measure_used + CREDIT_WIDTH'(port_reserve) - CREDIT_WIDTH'(measure_release);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      update_used <= '0;
      measure_used <= '0;
    end else begin
      update_used <= update_next;
      measure_used <= measure_next;
    end
  end

  assign room_idle = (int'(update_next) <= CREDITS - 1) && (int'(measure_next) <= CREDITS - 1);
  assign room_admit = (int'(update_next) <= CREDITS - 2) && (int'(measure_next) <= CREDITS - 2);

  // form ready for each lane of the beat being accepted
  always_comb begin
    ready_idle = (&fits_other) && room_idle;
    for (int lane = 0; lane < LANES; lane++) begin
      ready_admit[lane] = fits_same[lane] && room_admit;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          ready_admit[lane] = ready_admit[lane] && fits_other[other];
        end
      end
    end
  end

  // select with the tag at the port
  dlf_lane_decode u_tap_decode (
    .tag   (tap_tag),
    .lane  (tap_lane),
    .valid (tap_tag_valid)
  );

  always_comb begin
    ready_next = ready_idle;
    if (accept && tap_tag_valid) begin
      ready_next = |(tap_lane & ready_admit);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      tap_ready <= 1'b0;
    end else begin
      tap_ready <= ready_next && !clear_block;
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
    if (port_reserve) begin
      admit_tag <= port_tag;
      admit_data <= port_data;
    end
  end

  // count invalid tags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (port_valid && !port_tag_valid) begin
      dropped <= dropped + 1'b1;
    end
  end

  // check admission limits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    wait_limit : assert property (@(posedge core_clk) disable iff (!rst_n)
      !port_lane[lane] || int'(lane_wait[lane]) <= WAIT_ALLOWANCE);
  end

  update_credit_limit : assert property (@(posedge core_clk) disable iff (!rst_n)
    int'(update_used) <= CREDITS);

  measure_credit_limit : assert property (@(posedge core_clk) disable iff (!rst_n)
    int'(measure_used) <= CREDITS);

endmodule
