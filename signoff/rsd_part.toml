include = "signoff/rsd_part.limits.toml"
design = "designs/rsd_part.json"

# Layout folders; a frozen copy can be judged with -D
[vars]
layout = "build/rsd_part"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rsd_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsd_part.shift.sdc"]

# Port budgets from the boundary rule: the partition keeps 30% of the period on each side, so
# 70% is spent outside; an ADC input has the top's 2.8 ns plus 15% of the period of wire.
[[timing.port]]
name = ["adc0_data", "adc1_data"]
modes = ["func"]
input_ns = [0.0, 3.971875]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.46875]
output_ns = [0.0, 5.46875]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 28.0]
output_ns = [0.0, 28.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset enters asynchronously and is released by the reset register at the partition edge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout"
