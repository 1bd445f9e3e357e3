include = "signoff/rsd_top.limits.toml"
design = "design.json"

# Layout folders; a frozen copy can be judged with -D
[vars]
layout = "build/rsd_top"
part = "build/rsd_part"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rsd_part"
lef = "$part/rsd_part.lef"
gds = "$part/final.gds"
lib = { slow = "$part/rsd_part_slow.lib", typical = "$part/rsd_part_typ.lib", fast = "$part/rsd_part_fast.lib" }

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
