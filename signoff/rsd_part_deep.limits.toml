kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[timing]
max_slew_ns = 0.75

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Outline of the deep-ring derivative: 62% utilization of release 1.3's cell area and seven
# 512x64 macros, with release 1.3's die-to-core ratio and outline margin
[[goal]]
figure = "die_area_um2"
max = 2853000
