include = "signoff/rsd_top_deep.limits.toml"
design = "designs/rsd_top_deep.json"

# Layout folders; a frozen copy can be judged with -D
[vars]
setup = "build/setup"
layout = "build/rsd_top_deep"
part = "build/rsd_part_deep"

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

[[macro]]
name = "rsd_part_deep"
lef = "$part/rsd_part_deep.lef"
gds = "$part/final.gds"
lib = { slow = "$part/models/rsd_part_deep_slow.lib", typical = "$part/models/rsd_part_deep_typ.lib", fast = "$part/models/rsd_part_deep_fast.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["u_top.u_apb_bridge.request", "u_top.u_apb_bridge.acknowledge", "u_top.u_apb_bridge.core_ready"]
reason = "the four-phase handshake levels and the core-ready flag, each through a two-stage rsd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_top.u_apb_bridge.access_addr", "u_top.u_apb_bridge.access_write", "u_top.u_apb_bridge.access_wdata"]
reason = "held by the APB side while the request level is up; the core side reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_top.u_apb_bridge.response_data", "u_top.u_apb_bridge.response_error"]
reason = "held by the core side while the acknowledge level is up; the APB side takes them only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["penable", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register holds write bits 31 to 26, and the bridge starts an access on psel because the APB enable phase always follows the setup phase"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout"

# The kit's extra DRC rules run at the top as well, with the partitions inside as black boxes
# that passed them in their own run (run 10: 27 minutes at -j 8).
[decks]
extra_rules = true
