# Deep-ring partition power grid: Metal1 rails, Metal5 mesh, TopMetal1 straps as supply pins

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
# Full-height TopMetal1 straps, which the top joins from TopMetal2. The core is 21 strap pitches
# wide, so the straps are mirrored about the centre. A turned 512x64 is 191.34 um wide, and the
# VDD strap 10 um inside its pin edge (x 191.52 um in bank 0, 675.36 um in bank 1) crosses the
# 38.8 um VDD! band of every ring macro. The event buffer is placed against the strap nearest
# the centre in the same way.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 mesh
# A grid of its own, because in the core grid channel repair failed next to Metal1 (PDN-0179).
# The straps stop at the macros. The clock branches run east and west on Metal5 at the height of
# each slice's clock pins, which falls between a VSS strap and the VDD strap 34 um above it.
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset $metal5_strap_offset -spacing $metal5_strap_spacing
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# SRAM grid
# The turned macros' Metal4 supply pins run east to west under the TopMetal1 straps, which reach
# them through stacked vias.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_macro_supply_pins Metal4

save_stage grid
