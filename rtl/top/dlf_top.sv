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

endmodule
