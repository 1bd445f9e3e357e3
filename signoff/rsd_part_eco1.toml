include = "signoff/rsd_part_eco1.limits.toml"
design = "$eco/rsd_part.json"

# ECO 1 on the release 1.2 layout: the ECO's level, the patched sources and the layout it starts
# from; a frozen copy can be judged with -D
[vars]
layout = "build/rsd_part_eco1"
base = "build/rsd_part"
eco = "build/eco1"

# The netlist synthesized from the patched RTL is the reference of equivalence.
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$eco/src/tb/rsd_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$eco/src/tb/rsd_sram_models.sv"]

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

# rst_n is driven by the top's last reset pipeline register on clk, so the SDC times it as a
# synchronous input and no crossing is declared for it.

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "every trim register (PED, GAIN, OFFSET, THRESH) is 12 bits wide; the top's write data is 16 bits"

[[allow]]
what = "unread_input"
names = ["desc_start[0]", "desc_start[1]", "desc_start[2]"]
reason = "windows start on a multiple of 8 samples, since trigger times and lookbacks are multiples of 8, so the partition reads whole 8-sample words"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout"

# Metal-only: every cell of the release 1.2 layout in its place at its size, fill and ties
# included, and its pins, outline, ports and clock tree, and the wiring on Metal5 and TopMetal1
# with their vias, where the trunks and the straps run.
[frozen]
start = "$base/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "TopMetal1", "Via4", "TopVia1"]
reason = "ECO 1 is a metal-only change on the release 1.2 layout"

# The ECO's own targets. The patch table of the ECO's run record gives 24 nets whose pins
# change: the 9 outputs of the spares, the 5 root nets that hand their loads over and keep only
# their driver or the new gate, the 6 nets that feed a new gate, and 4 tie nets of cluster 17.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24
