// Lane parameters

package dlf_lane_pkg;

  // multiply array size
  localparam int MULTIPLIERS = 12;
  localparam int PASSES = (128 + MULTIPLIERS - 1) / MULTIPLIERS;

  // lane timing seen by the ingress
  localparam int PREFETCH_CYCLES = 4;
  localparam int WAIT_ALLOWANCE = 14;
  localparam int START_TO_UPDATE = PASSES + 18;

  // datapath memory timing, cycles after a start
  localparam int MAG_READ = 1;
  localparam int MAG_WRITE = 4;
  localparam int FS_READ_OPEN = PASSES + 7;
  localparam int FS_USE = PASSES + 15;
  localparam int FS_WRITE = PASSES + 17;

  // channel organisation
  localparam int LANES = 6;
  localparam int CHANNELS = 512;
  localparam int VALID_TAGS = LANES * CHANNELS;

endpackage
