{
  "top": "dlf_top",
  "files": [
    "rtl/lane/dlf_lane_pkg.sv",
    "rtl/lane/dlf_datapath_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/synchronizer.sv",
    "rtl/lane/dlf_booth_encode.sv",
    "rtl/lane/dlf_booth_rows.sv",
    "rtl/lane/dlf_config_engine.sv",
    "rtl/lane/dlf_csa_tree.sv",
    "rtl/lane/dlf_datapath.sv",
    "rtl/lane/dlf_divider.sv",
    "rtl/lane/dlf_divider_step.sv",
    "rtl/lane/dlf_flight_table.sv",
    "rtl/lane/dlf_gain_term.sv",
    "rtl/lane/dlf_lane.sv",
    "rtl/lane/dlf_loop_filter.sv",
    "rtl/lane/dlf_magnitude_port.sv",
    "rtl/lane/dlf_mul_array.sv",
    "rtl/lane/dlf_operands.sv",
    "rtl/lane/dlf_row_register.sv",
    "rtl/lane/dlf_sat_pair.sv",
    "rtl/lane/dlf_slope.sv",
    "rtl/lane/dlf_state_port.sv",
    "rtl/lane/dlf_vector_buffer.sv",
    "rtl/lane/dlf_weight_port.sv",
    "rtl/top/dlf_axil_slave.sv",
    "rtl/top/dlf_band_bus.sv",
    "rtl/top/dlf_band_pipe.sv",
    "rtl/top/dlf_clock_reset.sv",
    "rtl/top/dlf_collector.sv",
    "rtl/top/dlf_config.sv",
    "rtl/top/dlf_config_return.sv",
    "rtl/top/dlf_ingress.sv",
    "rtl/top/dlf_lane_decode.sv",
    "rtl/top/dlf_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.724, "target_ns": 0.724}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dlf_tb",
    "files": ["tb/dlf_tb.sv"],
    "inc": [],
    "data": ["tests/cases/bench"],
    "plusargs": ["+test=workload", "+test=one_lane", "+test=repeat", "+test=backpressure", "+test=config_race", "+test=readback",
                 "+test=invalid_tags", "+test=random_order", "+test=reset_core", "+test=reset_reg", "+test=reset_both",
                 "+test=reset_address"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dlf_model.py",
  "macros": ["dlf_lane", "fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/dlf_top_func.sdc"]},
  "goal": {"figure": "bench_epoch_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
