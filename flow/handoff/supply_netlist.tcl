# Final netlist of a level with its supply connections, written to SUPPLY_NETLIST

source flow/$::env(DESIGN_NAME)/setup.tcl
source flow/lib/common.tcl
load_stage final
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
