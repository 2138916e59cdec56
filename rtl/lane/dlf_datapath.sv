// Lane datapath

module dlf_datapath
  import dlf_lane_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [11:0]   start_tag,
  input  logic [8:0]    start_channel,
  input  logic [4:0]    start_profile,
  input  logic [2:0]    start_gain_set,
  input  logic [511:0]  taps,
  input  logic [1023:0] weights,
  output logic          mag_rd,
  output logic [8:0]    mag_rd_channel,
  input  logic [255:0]  mag_rdata,
  output logic          mag_wr,
  output logic [8:0]    mag_wr_channel,
  output logic [255:0]  mag_wdata,
  output logic          fs_rd,
  output logic [8:0]    fs_rd_channel,
  input  logic [95:0]   fs_rdata,
  output logic          fs_wr,
  output logic [8:0]    fs_wr_channel,
  output logic [127:0]  fs_wdata,
  input  logic [199:0]  gain_table,
  output logic          upd_valid,
  output logic [11:0]   upd_tag,
  output logic [31:0]   upd_code_rate,
  output logic [31:0]   upd_carr_rate,
  output logic          msr_valid,
  output logic [127:0]  msr_data
);

  localparam int LAST = PASSES + 17;
  localparam int CONTEXT_STAGES = (LAST + 1) / 8 + 1;

  // Context stage i is loaded 8 i - 1 cycles after the start and holds for at
  // least 8 cycles, because starts are at least PASSES >= 8 apart.
  function automatic int context_at(int offset);
    return (offset <= 6) ? 0 : (offset + 1) / 8;
  endfunction

  // track each vector's cycle after its start
  logic [LAST:1] phase_q;
  logic [LAST:0] phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= {phase_q[LAST-1:1], start};
    end
  end

  assign phase = {phase_q, start};

  // carry the vector's tag, channel, profile, gain set and slopes
  typedef struct packed {
    logic [11:0] tag;
    logic [8:0]  channel;
    logic [4:0]  profile;
    logic [2:0]  gain_set;
  } identity_t;

  identity_t [CONTEXT_STAGES-1:0]  identity_q;
  logic [CONTEXT_STAGES-1:1][41:0] slopes_q;
  logic [20:0]                     slope_early;
  logic [20:0]                     slope_late;

  always_ff @(posedge core_clk) begin
    if (start) begin
      identity_q[0] <= '{tag: start_tag, channel: start_channel, profile: start_profile, gain_set: start_gain_set};
    end
  end

  for (genvar i = 1; i < CONTEXT_STAGES; i++) begin : gen_context
    always_ff @(posedge core_clk) begin
      if (phase[8*i-2]) begin
        identity_q[i] <= identity_q[i-1];
        slopes_q[i] <= (i == 1) ? {slope_late, slope_early} : slopes_q[i-1];
      end
    end
  end

  // multiply array
  logic [7:0][39:0] sums;

  dlf_mul_array u_mul_array (
    .core_clk (core_clk),
    .phase    (phase[PASSES+1:0]),
    .taps     (taps),
    .weights  (weights),
    .sums     (sums)
  );

  // operand formation
  logic [4:0]  exponent;
  logic [31:0] power;
  logic [32:0] code_magnitude;
  logic        code_negative;
  logic [30:0] carrier_magnitude;
  logic        carrier_negative;
  logic [31:0] slope_magnitude;
  logic        slope_negative;

  dlf_operands u_operands (
    .core_clk          (core_clk),
    .sums_valid        (phase[PASSES+3]),
    .products_valid    (phase[PASSES+6]),
    .sums              (sums),
    .exponent          (exponent),
    .power             (power),
    .code_magnitude    (code_magnitude),
    .code_negative     (code_negative),
    .carrier_magnitude (carrier_magnitude),
    .carrier_negative  (carrier_negative),
    .slope_magnitude   (slope_magnitude),
    .slope_negative    (slope_negative)
  );

  // Feed the carrier numerator first, because its loop filter needs two add
  // stages after the divider, then the code and the slope numerators.
  logic [32:0] numerator;
  logic        negative;

  always_comb begin
    if (phase[PASSES+8]) begin
      numerator = code_magnitude;
      negative = code_negative;
    end else if (phase[PASSES+9]) begin
      numerator = {1'b0, slope_magnitude};
      negative = slope_negative;
    end else begin
      numerator = {2'b00, carrier_magnitude};
      negative = carrier_negative;
    end
  end

  // Load the carrier shifts for the divider's last stage, then the code shifts one
  // cycle later, both from one read of the gain set.
  logic [24:0]     gains;
  logic [2:0][4:0] shift_q;
  logic [1:0][4:0] code_shift_q;

  assign gains = gain_table[25*identity_q[context_at(PASSES+13)].gain_set +: 25];

  always_ff @(posedge core_clk) begin
    if (phase[PASSES+13]) begin
      shift_q <= {gains[14:10], gains[19:15], gains[24:20]};
      code_shift_q <= {gains[4:0], gains[9:5]};
    end else if (phase[PASSES+14]) begin
      shift_q[2:1] <= code_shift_q;
    end
  end

  // divider
  logic [15:0]      quotient;
  logic [2:0][31:0] term;
  logic [2:0]       term_carry;
  logic [31:15]     divided_power;

  dlf_divider u_divider (
    .core_clk     (core_clk),
    .numerator    (numerator),
    .negative     (negative),
    .divisor      (power),
    .shift        (shift_q),
    .quotient     (quotient),
    .term         (term),
    .term_carry   (term_carry),
    .divisor_high (divided_power)
  );

  // loop filters
  logic [31:0] code_rate;
  logic [31:0] carrier_rate;
  logic [95:0] state_next;
  logic [15:0] code_disc;
  logic [15:0] carrier_disc;
  logic [2:0]  lock;

  dlf_loop_filter u_loop_filter (
    .core_clk      (core_clk),
    .carrier_valid (phase[FS_USE]),
    .quotient      (quotient),
    .term          (term),
    .term_carry    (term_carry),
    .present       (divided_power[31:20] != 12'd0),
    .state         (fs_rdata),
    .code_rate     (code_rate),
    .carrier_rate  (carrier_rate),
    .state_next    (state_next),
    .code_disc     (code_disc),
    .carrier_disc  (carrier_disc),
    .lock          (lock)
  );

  // slope estimator
  logic [15:0][15:0] smoothed;

  dlf_slope u_slope (
    .core_clk    (core_clk),
    .taps        (taps),
    .magnitudes  (mag_rdata),
    .smoothed    (smoothed),
    .slope_early (slope_early),
    .slope_late  (slope_late)
  );

  // hold the exponent for the measurement
  logic [4:0] exponent_q;

  always_ff @(posedge core_clk) begin
    if (phase[PASSES+10]) begin
      exponent_q <= exponent;
    end
  end

  // magnitude memory
  assign mag_rd = phase[MAG_READ];
  assign mag_rd_channel = identity_q[context_at(MAG_READ)].channel;
  assign mag_wr = phase[MAG_WRITE];
  assign mag_wr_channel = identity_q[context_at(MAG_WRITE)].channel;
  assign mag_wdata = smoothed;

  // filter state
  identity_t   finished;
  logic [15:0] power_field;
  logic [41:0] slopes;

  assign finished = identity_q[context_at(LAST)];
  assign fs_rd = phase[FS_READ_OPEN];
  assign fs_rd_channel = identity_q[context_at(FS_READ_OPEN)].channel;
  assign fs_wr = phase[FS_WRITE];
  assign fs_wr_channel = finished.channel;
  assign fs_wdata = {21'b0, lock, finished.gain_set, finished.profile, state_next};

  // update and measurement
  assign power_field = divided_power[31] ? 16'hFFFF : divided_power[30:15];
  assign upd_valid = phase[LAST];
  assign upd_tag = finished.tag;
  assign upd_code_rate = code_rate;
  assign upd_carr_rate = carrier_rate;
  assign msr_valid = phase[LAST];
  assign slopes = slopes_q[context_at(LAST)];
  assign msr_data = {22'($signed(slopes[41:21])), 22'($signed(slopes[20:0])), quotient, power_field,
                     carrier_disc, code_disc, exponent_q, lock, finished.tag};

endmodule
