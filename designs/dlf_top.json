{
  "top": "dlf_top",
  "files": [
    "rtl/lane/dlf_lane_pkg.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/lane/dlf_lane.sv",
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
    "data": [],
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dlf_model.py",
  "macros": ["dlf_lane", "fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/dlf_top_func.sdc"]},
  "goal": {"figure": "bench_epoch_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
