# Milanor-DLF top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 2.0
clock_slew_ps = 55

[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = "core_clk"
modes = ["func", "func_aged"]
period_ns = 0.724
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "func_aged"]
period_ns = 1.448
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "reg_clk_out"
modes = ["func", "func_aged"]
period_ns = 1.448
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.022]

# South edge: correlator array
[[timing.port]]
name = "tap_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "nco_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# North edge: navigation processor
[[timing.port]]
name = "meas_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axil_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_epoch_cycles"
max = 5760

[[goal]]
figure = "bench_update_latency"
max = 59

# Outline fixed at RTL freeze: 1,211.76 x 237.06 um strip of six lanes and two bands
[[goal]]
figure = "die_area_um2"
max = 287260
