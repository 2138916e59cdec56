// Lane scan shift testbench

module scan_lane_tb;

  logic       clk;
  logic       shift_edge;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Functional inputs, redrawn every shift cycle
  logic         rst_n;
  logic         vec_valid;
  logic [11:0]  vec_tag;
  logic [511:0] vec_data;
  logic         cfg_valid;
  logic         cfg_write;
  logic [12:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;

  scan_shift_check u_check (
    .clk        (clk),
    .shift_edge (shift_edge),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Draw new functional inputs, which the chains must ignore
  always @(shift_edge) begin
    rst_n = $urandom;
    vec_valid = $urandom;
    vec_tag = $urandom;
    for (int word = 0; word < 16; word++) begin
      vec_data[32 * word +: 32] = $urandom;
    end
    cfg_valid = $urandom;
    cfg_write = $urandom;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    cfg_wstrb = $urandom;
  end

  dlf_lane dut (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .vec_valid     (vec_valid),
    .vec_tag       (vec_tag),
    .vec_data      (vec_data),
    .upd_valid     (),
    .upd_tag       (),
    .upd_code_rate (),
    .upd_carr_rate (),
    .msr_valid     (),
    .msr_data      (),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_done      (),
    .cfg_error     (),
    .cfg_rdata     (),
    .scan_in       (scan_in),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_out      (scan_out)
  );

endmodule
