# Milanor-DLF lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 1.0
clock_slew_ps = 55

[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = "core_clk"
modes = ["func", "func_aged"]
period_ns = 0.724
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.022]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline fixed at RTL freeze: 192 x 185 um at 63% utilization
[[goal]]
figure = "die_area_um2"
max = 35520
