// Lane parameters

package dlf_lane_pkg;

  // multiply array size
  localparam int MULTIPLIERS = 12;
  localparam int PASSES = (128 + MULTIPLIERS - 1) / MULTIPLIERS;

  // lane timing seen by the ingress
  localparam int PREFETCH_CYCLES = 4;
  localparam int WAIT_ALLOWANCE = 14;
  localparam int START_TO_UPDATE = PASSES + 18;

  // channel organisation
  localparam int LANES = 6;
  localparam int CHANNELS = 512;
  localparam int VALID_TAGS = LANES * CHANNELS;

endpackage
