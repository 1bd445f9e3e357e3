# Partition power grid: Metal1 rails, Metal5 straps, TopMetal1 straps as supply pins

source [file dirname [info script]]/setup.tcl
source flow/lib/common.tcl
load_stage floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps run the full height of the die, where the top joins them from
# TopMetal2. The rails reach them through stacked vias, since Metal5 runs parallel to Metal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 mesh
# The Metal5 straps form a grid of their own. In the core grid, where Metal1 is the next
# layer below them, channel repair failed in the centre channel (PDN-0179).
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset $metal5_strap_offset -spacing $metal5_strap_spacing
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# SRAM grid
# Turned a quarter, the SRAMs' Metal4 supply pins run east to west under the TopMetal1
# straps, which reach them through stacked vias.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_macro_supply_pins Metal4

save_stage grid
