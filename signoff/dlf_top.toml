# Top level sign-off
include = ["signoff/dlf_top.limits.toml", "signoff/dlf_top.bumps.toml"]
design = "designs/dlf_top.json"

# Twelve times the time-outs of a default run
# The RTL check reads the top's RTL in about 20 GB, and in a whole run beside the mutants' proofs the
# machine swapped and the read passed its 15-minute time-out (run r17). Run alone it took 26 minutes,
# so its time-out is now 60 minutes.
patience = 12

# Lane views, and the layout stage whose DEF is judged: final, or place in CI
[vars]
lane = "build/dlf_lane/views"
stage = "final"

[files]
synth = "build/dlf_top/synth/dlf_top.v"
def = "build/dlf_top/$stage/dlf_top.def"
gds = "build/dlf_top/final/dlf_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dlf_top_func.sdc"]

[[mode]]
name = "func_aged"
sdc = ["constraints/dlf_top_func_aged.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlf_top_shift.sdc"]

# Clock and reset ports
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "reg_clk_out"
load_ff = 4.0

# Functional ports in scan shift, with their functional budgets
[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "nco_*"
modes = ["shift"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "meas_*"
modes = ["shift"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in the functional modes, where the chains carry no data
[[timing.port]]
name = "scan_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.072]
output_ns = [0.0, 0.072]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Hardened lanes
[[macro]]
name = "dlf_lane"
lef = "$lane/dlf_lane.lef"
gds = "build/dlf_lane/final/dlf_lane.gds"
lib = { slow = "$lane/dlf_lane_slow.lib", typical = "$lane/dlf_lane_typical.lib", fast = "$lane/dlf_lane_fast.lib" }

# SRAMs inside the lanes, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "func_aged"]
reason = "asynchronous reset inputs, each through a two-stage synchroniser on its own clock"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends in a lockup latch on its last flop's clock, so that the next segment takes the data half a cycle later"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word, so the two byte-select bits of each AXI4-Lite address are not decoded"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and after global placement the top's own chain segment is stitched in between the last lane and the scan outputs"

# Power: the SRAMs sit inside the lanes, whose power at the top is each lane's own whole run's, SRAMs and all
