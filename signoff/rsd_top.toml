include = "signoff/rsd_top.limits.toml"
design = "design.json"

[files]
synth = "build/rsd_top/synth.v"
def = "build/rsd_top/final.def"
gds = "build/rsd_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rsd_part"
lef = "build/rsd_part/rsd_part.lef"
gds = "build/rsd_part/final.gds"
lib = { slow = "build/rsd_part/rsd_part_slow.lib", typical = "build/rsd_part/rsd_part_typ.lib", fast = "build/rsd_part/rsd_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rsd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsd_top.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets enter asynchronously and are released by two-stage reset synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout"
