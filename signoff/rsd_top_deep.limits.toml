kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[timing]
max_slew_ns = 0.75

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_event_cycles"
max = 200

[[goal]]
figure = "bench_lost_events"
max = 0

# Outline of the deep-ring derivative: four derivative partitions in a row with release 1.3's
# channels and north strip, which holds the keep-out, and release 1.3's outline margin
[[goal]]
figure = "die_area_um2"
max = 13350000
