// Top scan shift testbench

module scan_top_tb;

  logic       clk;
  logic       shift_edge;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Functional inputs, redrawn every shift cycle
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         tap_valid;
  logic [11:0]  tap_tag;
  logic [511:0] tap_data;
  logic         nco_ready;
  logic         meas_ready;
  logic         s_axil_awvalid;
  logic [17:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bready;
  logic         s_axil_arvalid;
  logic [17:0]  s_axil_araddr;
  logic         s_axil_rready;

  scan_shift_check u_check (
    .clk        (clk),
    .shift_edge (shift_edge),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Draw new functional inputs, which the chains must ignore
  always @(shift_edge) begin
    core_rst_n = $urandom;
    reg_rst_n = $urandom;
    tap_valid = $urandom;
    tap_tag = $urandom;
    for (int word = 0; word < 16; word++) begin
      tap_data[32 * word +: 32] = $urandom;
    end
    nco_ready = $urandom;
    meas_ready = $urandom;
    s_axil_awvalid = $urandom;
    s_axil_awaddr = $urandom;
    s_axil_wvalid = $urandom;
    s_axil_wdata = $urandom;
    s_axil_wstrb = $urandom;
    s_axil_bready = $urandom;
    s_axil_arvalid = $urandom;
    s_axil_araddr = $urandom;
    s_axil_rready = $urandom;
  end

  dlf_top dut (
    .core_clk       (clk),
    .core_rst_n     (core_rst_n),
    .tap_valid      (tap_valid),
    .tap_ready      (),
    .tap_tag        (tap_tag),
    .tap_data       (tap_data),
    .nco_valid      (),
    .nco_ready      (nco_ready),
    .nco_tag        (),
    .nco_code_rate  (),
    .nco_carr_rate  (),
    .meas_valid     (),
    .meas_ready     (meas_ready),
    .meas_data      (),
    .reg_clk_out    (),
    .reg_rst_n      (reg_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_in        (scan_in),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_out       (scan_out)
  );

endmodule
