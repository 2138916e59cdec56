{
  "top": "dlf_lane",
  "files": [
    "rtl/lane/dlf_lane_pkg.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/lane/dlf_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.724, "target_ns": 0.724}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dlf_tb",
    "files": ["rtl/top/dlf_top.sv", "tb/dlf_tb.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dlf_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/dlf_lane_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
