// Register clock and reset trees

module dlf_clock_reset #(
  parameter int LANES = 6
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             reg_rst_n,
  input  logic             scan_en,

  // core domain
  output logic             core_sync_n,
  output logic             core_port_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic             ingress_rst_n,
  output logic             update_rst_n,
  output logic             measure_rst_n,
  output logic             config_rst_n,

  // register domain
  output logic             reg_clk,
  output logic             reg_sync_n,
  output logic             reg_engine_rst_n
);

  logic core_root_n;
  logic divide_enable;

  // synchronise core reset
  synchronizer u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_sync_n)
  );

  // register core reset tree
  always_ff @(posedge core_clk) begin
    core_root_n <= core_sync_n;
  end

  assign core_port_rst_n = core_root_n;

  always_ff @(posedge core_clk) begin
    lane_rst_n <= {LANES{core_root_n}};
    ingress_rst_n <= core_root_n;
    update_rst_n <= core_root_n;
    measure_rst_n <= core_root_n;
    config_rst_n <= core_root_n;
  end

  // The divider enable has no reset and toggles through every reset, so that
  // both domains keep a clock. Only the second cycle of a core reset forces it
  // low, which sets the register clock phase and may stretch one period. A
  // register edge that still saw the core out of reset then has its next edge
  // by the fourth core edge after the fall, so an address it offered is taken
  // no later than that.
  // The toggle is written as an if so that a four-state simulation leaves an
  // unknown power-up value behind after one cycle; the flop toggles from either state.
  always_ff @(posedge core_clk) begin
    if (!core_root_n && config_rst_n) begin
      divide_enable <= 1'b0;
    end else if (divide_enable) begin
      divide_enable <= 1'b0;
    end else begin
      divide_enable <= 1'b1;
    end
  end

  // gate core clock every other cycle
  clock_gate u_reg_gate (
    .clk         (core_clk),
    .enable      (divide_enable),
    .test_enable (scan_en),
    .gated_clk   (reg_clk)
  );

  // synchronise register reset
  synchronizer u_reg_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_sync_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_engine_rst_n <= reg_sync_n;
  end

endmodule
