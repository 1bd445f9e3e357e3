# Top power grid: Metal1 rails, TopMetal1 straps beside the partitions, TopMetal2 over all

source [file dirname [info script]]/setup.tcl
source flow/lib/common.tcl
load_stage floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_metal1_width -pitch $top_metal1_pitch \
  -offset $top_metal1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_metal2_width -pitch $top_metal2_pitch \
  -offset $top_metal2_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid
# The partitions' TopMetal1 straps are their supply pins, joined from the TopMetal2 straps.
define_pdn_grid -name partition -macro -cells [list $partition_master] -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_macro_supply_pins TopMetal1

save_stage grid
