// Engine top level

module dlf_top
  import dlf_lane_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // correlator array, south
  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic [11:0]  tap_tag,
  input  logic [511:0] tap_data,

  output logic         nco_valid,
  input  logic         nco_ready,
  output logic [11:0]  nco_tag,
  output logic [31:0]  nco_code_rate,
  output logic [31:0]  nco_carr_rate,

  // navigation processor, north
  output logic         meas_valid,
  input  logic         meas_ready,
  output logic [127:0] meas_data,

  output logic         reg_clk_out,
  input  logic         reg_rst_n,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [17:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [17:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // scan
  input  logic [7:0]   scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [7:0]   scan_out
);

  localparam int SIDE_LANES = LANES / 2;
  localparam int VECTOR_WIDTH = 12 + 512;
  localparam int UPDATE_WIDTH = 12 + 32 + 32;
  localparam int MEASURE_WIDTH = 128;
  localparam int CONFIG_WIDTH = 1 + 13 + 32 + 4;
  localparam int LANE_SLOTS = 8;

  // clocks and resets
  logic                                   core_sync_n;
  logic                                   core_port_rst_n;
  logic [LANES-1:0]                       lane_rst_n;
  logic                                   ingress_rst_n;
  logic                                   update_rst_n;
  logic                                   measure_rst_n;
  logic                                   config_rst_n;
  logic                                   reg_clk;
  logic                                   reg_sync_n;
  logic                                   reg_engine_rst_n;

  // ingress and broadcast
  logic                                   clear_block;
  logic [LANES-1:0]                       update_release;
  logic [LANES-1:0]                       measure_release;
  logic [LANES-1:0]                       admit_lane;
  logic [11:0]                            admit_tag;
  logic [511:0]                           admit_data;
  logic [31:0]                            dropped;
  logic [SIDE_LANES-1:0]                  west_vec_valid;
  logic [SIDE_LANES-1:0][VECTOR_WIDTH-1:0] west_vec_data;
  logic [SIDE_LANES-1:0]                  east_vec_valid;
  logic [SIDE_LANES-1:0][VECTOR_WIDTH-1:0] east_vec_data;

  // lane ports
  logic [LANES-1:0]                       vec_valid;
  logic [LANES-1:0][11:0]                 vec_tag;
  logic [LANES-1:0][511:0]                vec_data;
  logic [LANES-1:0]                       upd_valid;
  logic [LANES-1:0][11:0]                 upd_tag;
  logic [LANES-1:0][31:0]                 upd_code_rate;
  logic [LANES-1:0][31:0]                 upd_carr_rate;
  logic [LANES-1:0]                       msr_valid;
  logic [LANES-1:0][127:0]                msr_data;
  logic [LANES-1:0]                       cfg_valid;
  logic [LANES-1:0]                       cfg_write;
  logic [LANES-1:0][12:0]                 cfg_addr;
  logic [LANES-1:0][31:0]                 cfg_wdata;
  logic [LANES-1:0][3:0]                  cfg_wstrb;
  logic [LANES-1:0]                       cfg_done;
  logic [LANES-1:0]                       cfg_error;
  logic [LANES-1:0][31:0]                 cfg_rdata;
  logic [LANES-1:0][7:0]                  lane_scan_out;

  // return bands and collectors
  logic [LANES-1:0]                       update_valid;
  logic [LANES-1:0][UPDATE_WIDTH-1:0]     update_data;
  logic [LANES-1:0]                       measure_valid;
  logic [LANES-1:0][MEASURE_WIDTH-1:0]    measure_data;

  // configuration path
  logic                                   request;
  logic                                   request_write;
  logic [17:2]                            request_address;
  logic [31:0]                            request_wdata;
  logic [3:0]                             request_wstrb;
  logic                                   response;
  logic                                   response_error;
  logic [31:0]                            response_rdata;
  logic                                   config_idle;
  logic [LANES-1:0]                       config_valid;
  logic                                   config_write;
  logic [12:0]                            config_address;
  logic [31:0]                            config_wdata;
  logic [3:0]                             config_wstrb;
  logic [SIDE_LANES-1:0]                  west_config_valid;
  logic [SIDE_LANES-1:0][CONFIG_WIDTH-1:0] west_config_data;
  logic [SIDE_LANES-1:0]                  east_config_valid;
  logic [SIDE_LANES-1:0][CONFIG_WIDTH-1:0] east_config_data;
  logic [LANES-1:0]                       config_done;
  logic [LANES-1:0]                       config_error;
  logic [SIDE_LANES-1:0]                  west_done;
  logic [SIDE_LANES-1:0]                  west_error;
  logic [31:0]                            west_rdata;
  logic [SIDE_LANES-1:0]                  east_done;
  logic [SIDE_LANES-1:0]                  east_error;
  logic [31:0]                            east_rdata;
  logic [SIDE_LANES-1:0]                  west_lane_done;
  logic [SIDE_LANES-1:0]                  west_lane_error;
  logic [SIDE_LANES-1:0][31:0]            west_lane_rdata;
  logic [SIDE_LANES-1:0]                  east_lane_done;
  logic [SIDE_LANES-1:0]                  east_lane_error;
  logic [SIDE_LANES-1:0][31:0]            east_lane_rdata;
  logic [SIDE_LANES-1:0]                  west_issue;
  logic [SIDE_LANES-1:0]                  east_issue;
  logic [SIDE_LANES-1:0]                  west_admit;
  logic [SIDE_LANES-1:0]                  east_admit;

  // generate register clock and resets
  dlf_clock_reset #(
    .LANES (LANES)
  ) u_clock_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (scan_en),
    .core_sync_n      (core_sync_n),
    .core_port_rst_n  (core_port_rst_n),
    .lane_rst_n       (lane_rst_n),
    .ingress_rst_n    (ingress_rst_n),
    .update_rst_n     (update_rst_n),
    .measure_rst_n    (measure_rst_n),
    .config_rst_n     (config_rst_n),
    .reg_clk          (reg_clk),
    .reg_sync_n       (reg_sync_n),
    .reg_engine_rst_n (reg_engine_rst_n)
  );

  assign reg_clk_out = reg_clk;

  // admit beats
  dlf_ingress #(
    .SLOTS (LANE_SLOTS)
  ) u_ingress (
    .core_clk        (core_clk),
    .rst_n           (ingress_rst_n),
    .port_rst_n      (core_port_rst_n),
    .tap_valid       (tap_valid),
    .tap_ready       (tap_ready),
    .tap_tag         (tap_tag),
    .tap_data        (tap_data),
    .clear_block     (clear_block),
    .update_release  (update_release),
    .measure_release (measure_release),
    .admit_lane      (admit_lane),
    .admit_tag       (admit_tag),
    .admit_data      (admit_data),
    .dropped         (dropped)
  );

  // broadcast vectors towards both ends
  for (genvar stage = 0; stage < SIDE_LANES; stage++) begin : g_admit
    assign west_admit[stage] = admit_lane[SIDE_LANES - 1 - stage];
    assign east_admit[stage] = admit_lane[SIDE_LANES + stage];
  end

  dlf_band_bus #(
    .WIDTH  (VECTOR_WIDTH),
    .STAGES (SIDE_LANES)
  ) u_vector_west (
    .clk       (core_clk),
    .rst_n     (ingress_rst_n),
    .in_valid  (west_admit),
    .in_data   ({admit_tag, admit_data}),
    .out_valid (west_vec_valid),
    .out_data  (west_vec_data)
  );

  dlf_band_bus #(
    .WIDTH  (VECTOR_WIDTH),
    .STAGES (SIDE_LANES)
  ) u_vector_east (
    .clk       (core_clk),
    .rst_n     (ingress_rst_n),
    .in_valid  (east_admit),
    .in_data   ({admit_tag, admit_data}),
    .out_valid (east_vec_valid),
    .out_data  (east_vec_data)
  );

  for (genvar stage = 0; stage < SIDE_LANES; stage++) begin : g_vector
    assign vec_valid[SIDE_LANES - 1 - stage] = west_vec_valid[stage];
    assign vec_tag[SIDE_LANES - 1 - stage] = west_vec_data[stage][VECTOR_WIDTH-1 -: 12];
    assign vec_data[SIDE_LANES - 1 - stage] = west_vec_data[stage][511:0];
    assign vec_valid[SIDE_LANES + stage] = east_vec_valid[stage];
    assign vec_tag[SIDE_LANES + stage] = east_vec_data[stage][VECTOR_WIDTH-1 -: 12];
    assign vec_data[SIDE_LANES + stage] = east_vec_data[stage][511:0];
  end

  // lanes, west to east
  dlf_lane u_lane0 (
    .core_clk      (core_clk),
    .rst_n         (lane_rst_n[0]),
    .vec_valid     (vec_valid[0]),
    .vec_tag       (vec_tag[0]),
    .vec_data      (vec_data[0]),
    .upd_valid     (upd_valid[0]),
    .upd_tag       (upd_tag[0]),
    .upd_code_rate (upd_code_rate[0]),
    .upd_carr_rate (upd_carr_rate[0]),
    .msr_valid     (msr_valid[0]),
    .msr_data      (msr_data[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_wstrb     (cfg_wstrb[0]),
    .cfg_done      (cfg_done[0]),
    .cfg_error     (cfg_error[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_out      (lane_scan_out[0])
  );

  dlf_lane u_lane1 (
    .core_clk      (core_clk),
    .rst_n         (lane_rst_n[1]),
    .vec_valid     (vec_valid[1]),
    .vec_tag       (vec_tag[1]),
    .vec_data      (vec_data[1]),
    .upd_valid     (upd_valid[1]),
    .upd_tag       (upd_tag[1]),
    .upd_code_rate (upd_code_rate[1]),
    .upd_carr_rate (upd_carr_rate[1]),
    .msr_valid     (msr_valid[1]),
    .msr_data      (msr_data[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_wstrb     (cfg_wstrb[1]),
    .cfg_done      (cfg_done[1]),
    .cfg_error     (cfg_error[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .scan_in       (lane_scan_out[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_out      (lane_scan_out[1])
  );

  dlf_lane u_lane2 (
    .core_clk      (core_clk),
    .rst_n         (lane_rst_n[2]),
    .vec_valid     (vec_valid[2]),
    .vec_tag       (vec_tag[2]),
    .vec_data      (vec_data[2]),
    .upd_valid     (upd_valid[2]),
    .upd_tag       (upd_tag[2]),
    .upd_code_rate (upd_code_rate[2]),
    .upd_carr_rate (upd_carr_rate[2]),
    .msr_valid     (msr_valid[2]),
    .msr_data      (msr_data[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_wstrb     (cfg_wstrb[2]),
    .cfg_done      (cfg_done[2]),
    .cfg_error     (cfg_error[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .scan_in       (lane_scan_out[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_out      (lane_scan_out[2])
  );

  dlf_lane u_lane3 (
    .core_clk      (core_clk),
    .rst_n         (lane_rst_n[3]),
    .vec_valid     (vec_valid[3]),
    .vec_tag       (vec_tag[3]),
    .vec_data      (vec_data[3]),
    .upd_valid     (upd_valid[3]),
    .upd_tag       (upd_tag[3]),
    .upd_code_rate (upd_code_rate[3]),
    .upd_carr_rate (upd_carr_rate[3]),
    .msr_valid     (msr_valid[3]),
    .msr_data      (msr_data[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_wstrb     (cfg_wstrb[3]),
    .cfg_done      (cfg_done[3]),
    .cfg_error     (cfg_error[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .scan_in       (lane_scan_out[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_out      (lane_scan_out[3])
  );

  dlf_lane u_lane4 (
    .core_clk      (core_clk),
    .rst_n         (lane_rst_n[4]),
    .vec_valid     (vec_valid[4]),
    .vec_tag       (vec_tag[4]),
    .vec_data      (vec_data[4]),
    .upd_valid     (upd_valid[4]),
    .upd_tag       (upd_tag[4]),
    .upd_code_rate (upd_code_rate[4]),
    .upd_carr_rate (upd_carr_rate[4]),
    .msr_valid     (msr_valid[4]),
    .msr_data      (msr_data[4]),
    .cfg_valid     (cfg_valid[4]),
    .cfg_write     (cfg_write[4]),
    .cfg_addr      (cfg_addr[4]),
    .cfg_wdata     (cfg_wdata[4]),
    .cfg_wstrb     (cfg_wstrb[4]),
    .cfg_done      (cfg_done[4]),
    .cfg_error     (cfg_error[4]),
    .cfg_rdata     (cfg_rdata[4]),
    .scan_in       (lane_scan_out[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_out      (lane_scan_out[4])
  );

  dlf_lane u_lane5 (
    .core_clk      (core_clk),
    .rst_n         (lane_rst_n[5]),
    .vec_valid     (vec_valid[5]),
    .vec_tag       (vec_tag[5]),
    .vec_data      (vec_data[5]),
    .upd_valid     (upd_valid[5]),
    .upd_tag       (upd_tag[5]),
    .upd_code_rate (upd_code_rate[5]),
    .upd_carr_rate (upd_carr_rate[5]),
    .msr_valid     (msr_valid[5]),
    .msr_data      (msr_data[5]),
    .cfg_valid     (cfg_valid[5]),
    .cfg_write     (cfg_write[5]),
    .cfg_addr      (cfg_addr[5]),
    .cfg_wdata     (cfg_wdata[5]),
    .cfg_wstrb     (cfg_wstrb[5]),
    .cfg_done      (cfg_done[5]),
    .cfg_error     (cfg_error[5]),
    .cfg_rdata     (cfg_rdata[5]),
    .scan_in       (lane_scan_out[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_out      (lane_scan_out[5])
  );

  // return updates and measurements, one stage per lane pitch
  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    localparam int STAGES = (lane < SIDE_LANES) ? SIDE_LANES - lane : lane - SIDE_LANES + 1;

    dlf_band_pipe #(
      .WIDTH  (UPDATE_WIDTH),
      .STAGES (STAGES)
    ) u_update_return (
      .clk       (core_clk),
      .rst_n     (update_rst_n),
      .in_valid  (upd_valid[lane]),
      .in_data   ({upd_tag[lane], upd_code_rate[lane], upd_carr_rate[lane]}),
      .out_valid (update_valid[lane]),
      .out_data  (update_data[lane])
    );

    dlf_band_pipe #(
      .WIDTH  (MEASURE_WIDTH),
      .STAGES (STAGES)
    ) u_measure_return (
      .clk       (core_clk),
      .rst_n     (measure_rst_n),
      .in_valid  (msr_valid[lane]),
      .in_data   (msr_data[lane]),
      .out_valid (measure_valid[lane]),
      .out_data  (measure_data[lane])
    );
  end

  // collect updates to the NCO port
  dlf_collector #(
    .WIDTH (UPDATE_WIDTH),
    .DEPTH (LANE_SLOTS),
    .LANES (LANES)
  ) u_update_collector (
    .clk            (core_clk),
    .rst_n          (update_rst_n),
    .port_rst_n     (core_port_rst_n),
    .in_valid       (update_valid),
    .in_data        (update_data),
    .out_valid      (nco_valid),
    .out_ready      (nco_ready),
    .out_data       ({nco_tag, nco_code_rate, nco_carr_rate}),
    .release_credit (update_release)
  );

  // collect measurements to the navigation port
  dlf_collector #(
    .WIDTH (MEASURE_WIDTH),
    .DEPTH (LANE_SLOTS),
    .LANES (LANES)
  ) u_measure_collector (
    .clk            (core_clk),
    .rst_n          (measure_rst_n),
    .port_rst_n     (core_port_rst_n),
    .in_valid       (measure_valid),
    .in_data        (measure_data),
    .out_valid      (meas_valid),
    .out_ready      (meas_ready),
    .out_data       (meas_data),
    .release_credit (measure_release)
  );

  // run the AXI4-Lite protocol on the register clock
  dlf_axil_slave u_axil_slave (
    .reg_clk         (reg_clk),
    .rst_n           (reg_engine_rst_n),
    .sync_n          (reg_sync_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .core_sync_n     (core_sync_n),
    .core_idle       (config_idle),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response        (response),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  // decode and perform accesses in the core domain
  dlf_config u_config (
    .core_clk        (core_clk),
    .rst_n           (config_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response        (response),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .idle            (config_idle),
    .dropped         (dropped),
    .clear_block     (clear_block),
    .lane_valid      (config_valid),
    .lane_write      (config_write),
    .lane_address    (config_address),
    .lane_wdata      (config_wdata),
    .lane_wstrb      (config_wstrb),
    .lane_done       (config_done),
    .lane_error      (config_error),
    .west_rdata      (west_rdata),
    .east_rdata      (east_rdata)
  );

  // carry requests along the north band
  for (genvar stage = 0; stage < SIDE_LANES; stage++) begin : g_issue
    assign west_issue[stage] = config_valid[SIDE_LANES - 1 - stage];
    assign east_issue[stage] = config_valid[SIDE_LANES + stage];
  end

  dlf_band_bus #(
    .WIDTH  (CONFIG_WIDTH),
    .STAGES (SIDE_LANES)
  ) u_config_west (
    .clk       (core_clk),
    .rst_n     (config_rst_n),
    .in_valid  (west_issue),
    .in_data   ({config_write, config_address, config_wdata, config_wstrb}),
    .out_valid (west_config_valid),
    .out_data  (west_config_data)
  );

  dlf_band_bus #(
    .WIDTH  (CONFIG_WIDTH),
    .STAGES (SIDE_LANES)
  ) u_config_east (
    .clk       (core_clk),
    .rst_n     (config_rst_n),
    .in_valid  (east_issue),
    .in_data   ({config_write, config_address, config_wdata, config_wstrb}),
    .out_valid (east_config_valid),
    .out_data  (east_config_data)
  );

  for (genvar stage = 0; stage < SIDE_LANES; stage++) begin : g_config
    assign cfg_valid[SIDE_LANES - 1 - stage] = west_config_valid[stage];
    assign {cfg_write[SIDE_LANES - 1 - stage], cfg_addr[SIDE_LANES - 1 - stage],
            cfg_wdata[SIDE_LANES - 1 - stage], cfg_wstrb[SIDE_LANES - 1 - stage]} = west_config_data[stage];
    assign cfg_valid[SIDE_LANES + stage] = east_config_valid[stage];
    assign {cfg_write[SIDE_LANES + stage], cfg_addr[SIDE_LANES + stage],
            cfg_wdata[SIDE_LANES + stage], cfg_wstrb[SIDE_LANES + stage]} = east_config_data[stage];

    assign west_lane_done[stage] = cfg_done[SIDE_LANES - 1 - stage];
    assign west_lane_error[stage] = cfg_error[SIDE_LANES - 1 - stage];
    assign west_lane_rdata[stage] = cfg_rdata[SIDE_LANES - 1 - stage];
    assign east_lane_done[stage] = cfg_done[SIDE_LANES + stage];
    assign east_lane_error[stage] = cfg_error[SIDE_LANES + stage];
    assign east_lane_rdata[stage] = cfg_rdata[SIDE_LANES + stage];

    assign config_done[SIDE_LANES - 1 - stage] = west_done[stage];
    assign config_error[SIDE_LANES - 1 - stage] = west_error[stage];
    assign config_done[SIDE_LANES + stage] = east_done[stage];
    assign config_error[SIDE_LANES + stage] = east_error[stage];
  end

  // return completions along the north band
  dlf_config_return #(
    .STAGES (SIDE_LANES)
  ) u_config_return_west (
    .clk        (core_clk),
    .rst_n      (config_rst_n),
    .lane_done  (west_lane_done),
    .lane_error (west_lane_error),
    .lane_rdata (west_lane_rdata),
    .done       (west_done),
    .error      (west_error),
    .rdata      (west_rdata)
  );

  dlf_config_return #(
    .STAGES (SIDE_LANES)
  ) u_config_return_east (
    .clk        (core_clk),
    .rst_n      (config_rst_n),
    .lane_done  (east_lane_done),
    .lane_error (east_lane_error),
    .lane_rdata (east_lane_rdata),
    .done       (east_done),
    .error      (east_error),
    .rdata      (east_rdata)
  );

  // scan chains through the lanes
  // Layout stitches the top's own flops between the last lane and the scan outputs after placement.
  assign scan_out = lane_scan_out[LANES-1];

endmodule
