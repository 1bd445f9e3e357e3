include = "signoff/rsd_top_eco1.limits.toml"
design = "$eco/design.json"

# ECO 1 on the release 1.2 layout: the ECO's levels, the patched sources and the layout it starts
# from; a frozen copy can be judged with -D
[vars]
layout = "build/rsd_top_eco1"
part = "build/rsd_part_eco1"
base = "build/rsd_top"
eco = "build/eco1"
part_report = "build/signoff/rsd_part_eco1/report.json"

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

[[macro]]
name = "rsd_part"
lef = "$part/rsd_part.lef"
gds = "$part/final.gds"
lib = { slow = "$part/models/rsd_part_slow.lib", typical = "$part/models/rsd_part_typ.lib", fast = "$part/models/rsd_part_fast.lib" }
report = "$part_report"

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
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.core_ready"]
reason = "the four-phase handshake levels and the core-ready flag, each through a two-stage rsd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_addr", "u_apb_bridge.access_write", "u_apb_bridge.access_wdata"]
reason = "held by the APB side while the request level is up; the core side reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "held by the core side while the acknowledge level is up; the APB side takes them only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["penable", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register holds write bits 31 to 25, and the bridge starts an access on psel because the APB enable phase always follows the setup phase"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout"

# The kit's extra DRC rules run at the top as well, with the partitions inside as black boxes
# that passed them in their own run (run 10: 27 minutes at -j 8).
[decks]
extra_rules = true

# Metal-only: every cell of the release 1.2 layout in its place at its size, the partitions
# included, and its pins, outline, ports and clock tree, and the wiring from Metal5 up with
# its vias, where the trunks and the straps run.
[frozen]
start = "$base/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
reason = "ECO 1 is a metal-only change on the release 1.2 layout"

# The ECO's own targets. The patch table of the ECO's run record gives the nets whose pins
# change at the top.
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
max = 15
