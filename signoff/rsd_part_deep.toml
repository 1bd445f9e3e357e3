include = "signoff/rsd_part_deep.limits.toml"
design = "designs/rsd_part_deep.json"

# Layout folders; a frozen copy can be judged with -D
[vars]
setup = "build/setup"
layout = "build/rsd_part_deep"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Long-life corners
# Every corner reads the set-up's Liberty copies, whose capacitance limits are 70% of the kit's, so
# that electrical judges each net against the long-life limit.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$setup/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$setup/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$setup/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/rsd_sram_models.sv"]
lib = { slow = "$setup/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$setup/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$setup/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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
