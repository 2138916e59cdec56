# Lane partition sign-off
include = "signoff/dlf_lane.limits.toml"
design = "designs/dlf_lane.json"

# Layout stage whose DEF is judged: final, or place in CI
[vars]
stage = "final"

[files]
synth = "build/dlf_lane/synth/dlf_lane.v"
def = "build/dlf_lane/$stage/dlf_lane.def"
gds = "build/dlf_lane/final/dlf_lane.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dlf_lane_func.sdc"]

[[mode]]
name = "func_aged"
sdc = ["constraints/dlf_lane_func_aged.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlf_lane_shift.sdc"]

# Lane port budgets: half the period outside the lane in every mode, and 20 ps of input hold outside it
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "vec_*"
input_ns = [0.020, 0.362]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.020, 0.362]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "upd_*"
output_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "msr_*"
output_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
input_ns = [0.020, 0.362]
output_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in the functional modes, where the chains carry no data
[[timing.port]]
name = "scan_*"
modes = ["func", "func_aged"]
input_ns = [0.020, 0.072]
output_ns = [0.0, 0.072]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.020, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SRAMs, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends in a lockup latch on its last flop's clock, so that the next segment takes the data half a cycle later"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tester holds test_mode high through scan test, and no logic reads it, because the lane has no clock gate and every reset is synchronous"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.5
