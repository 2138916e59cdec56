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

endmodule
