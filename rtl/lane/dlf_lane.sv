// Lane partition

module dlf_lane
  import dlf_lane_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // vector input, south
  input  logic         vec_valid,
  input  logic [11:0]  vec_tag,
  input  logic [511:0] vec_data,

  // update output, south
  output logic         upd_valid,
  output logic [11:0]  upd_tag,
  output logic [31:0]  upd_code_rate,
  output logic [31:0]  upd_carr_rate,

  // measurement output, north
  output logic         msr_valid,
  output logic [127:0] msr_data,

  // configuration bus, north
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [12:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_done,
  output logic         cfg_error,
  output logic [31:0]  cfg_rdata,

  // scan
  input  logic [7:0]   scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [7:0]   scan_out
);

  // lane reset
  logic                lane_rst_n;

  // vector buffer and prefetch
  logic                prefetch_valid;
  logic                prefetch_macro;
  logic [7:0]          prefetch_row;
  logic                weight_read;
  logic [5:0]          weight_row;
  logic                input_valid;
  logic [1:0]          slot_valid;
  logic [1:0][8:0]     slot_channel;

  // datapath
  logic                start;
  logic [11:0]         start_tag;
  logic [8:0]          start_channel;
  logic [4:0]          start_profile;
  logic [2:0]          start_gain_set;
  logic [511:0]        taps;
  logic [1023:0]       weights;
  logic                mag_rd;
  logic [8:0]          mag_rd_channel;
  logic [255:0]        mag_rdata;
  logic                mag_wr;
  logic [8:0]          mag_wr_channel;
  logic [255:0]        mag_wdata;
  logic                fs_rd;
  logic [8:0]          fs_rd_channel;
  logic [95:0]         fs_rdata;
  logic                fs_wr;
  logic [8:0]          fs_wr_channel;
  logic [127:0]        fs_wdata;
  logic [199:0]        gain_table;
  logic                result_upd_valid;
  logic [11:0]         result_upd_tag;
  logic [31:0]         result_code_rate;
  logic [31:0]         result_carr_rate;
  logic                result_msr_valid;
  logic [127:0]        result_msr_data;

  // configuration path
  logic [8:0]          query_channel;
  logic                channel_busy;
  logic                lane_busy;
  logic                parked_valid;
  logic                config_weight_request;
  logic                config_weight_write;
  logic                config_weight_macro;
  logic [5:0]          config_weight_row;
  logic [255:0]        config_weight_wdata;
  logic                config_weight_grant;
  logic                config_state_request;
  logic                config_state_write;
  logic                config_state_macro;
  logic [7:0]          config_state_row;
  logic [127:0]        config_state_wdata;
  logic                config_state_grant;
  logic                config_magnitude_request;
  logic                config_magnitude_write;
  logic [1:0]          config_magnitude_macro;
  logic [7:0]          config_magnitude_row;
  logic [127:0]        config_magnitude_wdata;
  logic                config_magnitude_grant;
  logic                clear_write;
  logic [7:0]          clear_row;

  // macro pins
  logic [1:0]          weight_ce;
  logic [1:0]          weight_we;
  logic [1:0][5:0]     weight_addr;
  logic [1:0][255:0]   weight_wdata;
  logic [1:0][255:0]   weight_rdata;
  logic [1:0]          state_ce;
  logic [1:0]          state_we;
  logic [1:0][7:0]     state_addr;
  logic [1:0][127:0]   state_wdata;
  logic [1:0][127:0]   state_rdata;
  logic [3:0]          magnitude_ce;
  logic [3:0]          magnitude_we;
  logic [3:0][7:0]     magnitude_addr;
  logic [3:0][127:0]   magnitude_wdata;
  logic [3:0][127:0]   magnitude_rdata;

  // Register the reset like every other lane port
  always_ff @(posedge core_clk) begin
    lane_rst_n <= rst_n;
  end

  // Buffer vectors and prefetch their profiles
  dlf_vector_buffer u_buffer (
    .core_clk       (core_clk),
    .rst_n          (lane_rst_n),
    .vec_valid      (vec_valid),
    .vec_tag        (vec_tag),
    .vec_data       (vec_data),
    .prefetch_valid (prefetch_valid),
    .prefetch_macro (prefetch_macro),
    .prefetch_row   (prefetch_row),
    .state_rdata    (state_rdata),
    .weight_read    (weight_read),
    .weight_row     (weight_row),
    .weight_rdata   (weight_rdata),
    .input_valid    (input_valid),
    .slot_valid     (slot_valid),
    .slot_channel   (slot_channel),
    .start          (start),
    .start_tag      (start_tag),
    .start_channel  (start_channel),
    .start_profile  (start_profile),
    .start_gain_set (start_gain_set),
    .taps           (taps),
    .weights        (weights)
  );

  // Run the arithmetic
  dlf_datapath u_datapath (
    .core_clk       (core_clk),
    .rst_n          (lane_rst_n),
    .start          (start),
    .start_tag      (start_tag),
    .start_channel  (start_channel),
    .start_profile  (start_profile),
    .start_gain_set (start_gain_set),
    .taps           (taps),
    .weights        (weights),
    .mag_rd         (mag_rd),
    .mag_rd_channel (mag_rd_channel),
    .mag_rdata      (mag_rdata),
    .mag_wr         (mag_wr),
    .mag_wr_channel (mag_wr_channel),
    .mag_wdata      (mag_wdata),
    .fs_rd          (fs_rd),
    .fs_rd_channel  (fs_rd_channel),
    .fs_rdata       (fs_rdata),
    .fs_wr          (fs_wr),
    .fs_wr_channel  (fs_wr_channel),
    .fs_wdata       (fs_wdata),
    .gain_table     (gain_table),
    .upd_valid      (result_upd_valid),
    .upd_tag        (result_upd_tag),
    .upd_code_rate  (result_code_rate),
    .upd_carr_rate  (result_carr_rate),
    .msr_valid      (result_msr_valid),
    .msr_data       (result_msr_data)
  );

  // Arbitrate the filter-state macros
  dlf_state_port u_state_port (
    .core_clk       (core_clk),
    .rst_n          (lane_rst_n),
    .prefetch_valid (prefetch_valid),
    .prefetch_macro (prefetch_macro),
    .prefetch_row   (prefetch_row),
    .fs_rd          (fs_rd),
    .fs_rd_channel  (fs_rd_channel),
    .fs_rdata       (fs_rdata),
    .fs_wr          (fs_wr),
    .fs_wr_channel  (fs_wr_channel),
    .fs_wdata       (fs_wdata),
    .config_request (config_state_request),
    .config_write   (config_state_write),
    .config_macro   (config_state_macro),
    .config_row     (config_state_row),
    .config_wdata   (config_state_wdata),
    .config_grant   (config_state_grant),
    .clear_write    (clear_write),
    .clear_row      (clear_row),
    .parked_valid   (parked_valid),
    .state_ce       (state_ce),
    .state_we       (state_we),
    .state_addr     (state_addr),
    .state_wdata    (state_wdata),
    .state_rdata    (state_rdata)
  );

  // Arbitrate the magnitude macros
  dlf_magnitude_port u_magnitude_port (
    .core_clk        (core_clk),
    .rst_n           (lane_rst_n),
    .mag_rd          (mag_rd),
    .mag_rd_channel  (mag_rd_channel),
    .mag_rdata       (mag_rdata),
    .mag_wr          (mag_wr),
    .mag_wr_channel  (mag_wr_channel),
    .mag_wdata       (mag_wdata),
    .config_request  (config_magnitude_request),
    .config_write    (config_magnitude_write),
    .config_macro    (config_magnitude_macro),
    .config_row      (config_magnitude_row),
    .config_wdata    (config_magnitude_wdata),
    .config_grant    (config_magnitude_grant),
    .clear_write     (clear_write),
    .clear_row       (clear_row),
    .magnitude_ce    (magnitude_ce),
    .magnitude_we    (magnitude_we),
    .magnitude_addr  (magnitude_addr),
    .magnitude_wdata (magnitude_wdata),
    .magnitude_rdata (magnitude_rdata)
  );

  // Arbitrate the weight macros
  dlf_weight_port u_weight_port (
    .weight_read    (weight_read),
    .weight_row     (weight_row),
    .config_request (config_weight_request),
    .config_write   (config_weight_write),
    .config_macro   (config_weight_macro),
    .config_row     (config_weight_row),
    .config_wdata   (config_weight_wdata),
    .config_grant   (config_weight_grant),
    .weight_ce      (weight_ce),
    .weight_we      (weight_we),
    .weight_addr    (weight_addr),
    .weight_wdata   (weight_wdata)
  );

  // Track the channels in flight
  dlf_flight_table u_flight_table (
    .core_clk       (core_clk),
    .rst_n          (lane_rst_n),
    .input_valid    (input_valid),
    .slot_valid     (slot_valid),
    .slot_channel   (slot_channel),
    .start          (start),
    .start_channel  (start_channel),
    .fs_wr          (fs_wr),
    .fs_wr_channel  (fs_wr_channel),
    .parked_valid   (parked_valid),
    .query_channel  (query_channel),
    .channel_busy   (channel_busy),
    .lane_busy      (lane_busy)
  );

  // Serve the configuration bus
  dlf_config_engine u_config_engine (
    .core_clk          (core_clk),
    .rst_n             (lane_rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_done          (cfg_done),
    .cfg_error         (cfg_error),
    .cfg_rdata         (cfg_rdata),
    .query_channel     (query_channel),
    .channel_busy      (channel_busy),
    .lane_busy         (lane_busy),
    .weight_request    (config_weight_request),
    .weight_write      (config_weight_write),
    .weight_macro      (config_weight_macro),
    .weight_row        (config_weight_row),
    .weight_wdata      (config_weight_wdata),
    .weight_grant      (config_weight_grant),
    .weight_rdata      (weight_rdata),
    .state_request     (config_state_request),
    .state_write       (config_state_write),
    .state_macro       (config_state_macro),
    .state_row         (config_state_row),
    .state_wdata       (config_state_wdata),
    .state_grant       (config_state_grant),
    .state_rdata       (state_rdata),
    .magnitude_request (config_magnitude_request),
    .magnitude_write   (config_magnitude_write),
    .magnitude_macro   (config_magnitude_macro),
    .magnitude_row     (config_magnitude_row),
    .magnitude_wdata   (config_magnitude_wdata),
    .magnitude_grant   (config_magnitude_grant),
    .magnitude_rdata   (magnitude_rdata),
    .clear_write       (clear_write),
    .clear_row         (clear_row),
    .gain_table        (gain_table)
  );

  // Weight profiles
  sram_64x256 u_weight0 (
    .clk   (core_clk),
    .ce    (weight_ce[0]),
    .we    (weight_we[0]),
    .addr  (weight_addr[0]),
    .wdata (weight_wdata[0]),
    .rdata (weight_rdata[0])
  );

  sram_64x256 u_weight1 (
    .clk   (core_clk),
    .ce    (weight_ce[1]),
    .we    (weight_we[1]),
    .addr  (weight_addr[1]),
    .wdata (weight_wdata[1]),
    .rdata (weight_rdata[1])
  );

  // Smoothed tap magnitudes
  sram_256x128 u_mag0 (
    .clk   (core_clk),
    .ce    (magnitude_ce[0]),
    .we    (magnitude_we[0]),
    .addr  (magnitude_addr[0]),
    .wdata (magnitude_wdata[0]),
    .rdata (magnitude_rdata[0])
  );

  sram_256x128 u_mag1 (
    .clk   (core_clk),
    .ce    (magnitude_ce[1]),
    .we    (magnitude_we[1]),
    .addr  (magnitude_addr[1]),
    .wdata (magnitude_wdata[1]),
    .rdata (magnitude_rdata[1])
  );

  sram_256x128 u_mag2 (
    .clk   (core_clk),
    .ce    (magnitude_ce[2]),
    .we    (magnitude_we[2]),
    .addr  (magnitude_addr[2]),
    .wdata (magnitude_wdata[2]),
    .rdata (magnitude_rdata[2])
  );

  sram_256x128 u_mag3 (
    .clk   (core_clk),
    .ce    (magnitude_ce[3]),
    .we    (magnitude_we[3]),
    .addr  (magnitude_addr[3]),
    .wdata (magnitude_wdata[3]),
    .rdata (magnitude_rdata[3])
  );

  // Filter state
  sram_256x128 u_fs0 (
    .clk   (core_clk),
    .ce    (state_ce[0]),
    .we    (state_we[0]),
    .addr  (state_addr[0]),
    .wdata (state_wdata[0]),
    .rdata (state_rdata[0])
  );

  sram_256x128 u_fs1 (
    .clk   (core_clk),
    .ce    (state_ce[1]),
    .we    (state_we[1]),
    .addr  (state_addr[1]),
    .wdata (state_wdata[1]),
    .rdata (state_rdata[1])
  );

  // Register the lane outputs
  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      upd_valid <= 1'b0;
      msr_valid <= 1'b0;
    end else begin
      upd_valid <= result_upd_valid;
      msr_valid <= result_msr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    upd_tag <= result_upd_tag;
    upd_code_rate <= result_code_rate;
    upd_carr_rate <= result_carr_rate;
    msr_data <= result_msr_data;
  end

  // Scan chains are stitched after synthesis.
  logic unused_scan;

  assign unused_scan = ^{scan_in, scan_en, test_mode};
  assign scan_out = '0;

  // Check that a memory clear runs alone
  clear_alone: assert property (@(posedge core_clk) disable iff (!lane_rst_n)
    !clear_write || !input_valid);

  // Check the datapath timing that the arbiters rely on
  timing_rules: assert property (@(posedge core_clk)
    FS_USE - FS_READ_OPEN >= 8 && PASSES >= FS_USE - FS_READ_OPEN - 1 && FS_WRITE < FS_USE + PASSES
    && MAG_WRITE - MAG_READ <= 5 && MAG_WRITE < PASSES && MAG_WRITE < FS_WRITE);

endmodule
