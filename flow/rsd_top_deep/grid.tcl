# Deep-ring top power grid: Metal1 rails, TopMetal1 straps beside the partitions, TopMetal2 over all

source [file dirname [info script]]/setup.tcl
source flow/lib/common.tcl
load_stage floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The partitions are 80.64 um wider than rsd_part, two strap pitches, so each channel sits in the
# strap pattern where rsd_top's does. The channel between u_part1 and u_part2 spans x 1,798.56 to
# 1,838.40 um, and its VDD strap (1,804.32 um) and the next VSS strap (1,834.56 um) leave 27 um
# free for the trunk up the die's centre line (1,818.48 um).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_metal1_width -pitch $top_metal1_pitch \
  -offset $top_metal1_offset -spacing $top_metal1_spacing -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal2 -width $top_metal2_width -pitch $top_metal2_pitch \
  -offset $top_metal2_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# North strip straps
# A second set of TopMetal1 straps halfway between the first halves the rail span in the north
# strip, where the top's logic draws most. Slots on TopMetal1 hold it out of the channels and the
# south margin while the grid is made, so the trunk channel keeps its tracks, and they are
# removed afterwards.
add_pdn_stripe -grid core -layer TopMetal1 -width $top_metal1_width -pitch $top_metal1_pitch \
  -offset [expr {$top_metal1_offset + $top_metal1_pitch / 2}] -spacing $top_metal1_spacing \
  -starts_with GROUND
set block [ord::get_db_block]
set core [$block getCoreArea]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set strip_south 0.0
foreach inst [block_instances] {
  set strip_south [expr {max($strip_south, [microns [[$inst getBBox] yMax]])}]
}
set slots {}
set slot_half [expr {$top_metal1_width / 2 + 2.0}]
for {set x [expr {[microns [$core xMin]] + $top_metal1_offset + $top_metal1_pitch / 2}]} \
    {$x < [microns [$core xMax]]} {set x [expr {$x + $top_metal1_pitch}]} {
  foreach centre [list $x [expr {$x + $top_metal1_spacing + $top_metal1_width}]] {
    lappend slots [odb::dbObstruction_create $block $top_metal1 [dbu [expr {$centre - $slot_half}]] 0 \
      [dbu [expr {$centre + $slot_half}]] [dbu [expr {$strip_south + $top_metal1_spacing}]]]
  }
}

# Partition grid
# The partitions' TopMetal1 straps are their supply pins, joined from the TopMetal2 straps.
define_pdn_grid -name partition -macro -cells [list $partition_master] -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
foreach slot $slots {
  odb::dbObstruction_destroy $slot
}
check_power_grid -net VDD
check_power_grid -net VSS
check_macro_supply_pins TopMetal1

save_stage grid
