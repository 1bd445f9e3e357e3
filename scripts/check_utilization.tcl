# Utilization of a final partition: cells and SRAMs over the core (DESIGN_NAME, CHECK_SETTINGS, CHECK_DIR)

source $::env(CHECK_SETTINGS)
source scripts/load_layout.tcl
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : $results_dir}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$check_dir/final.def"}]
load_layout $def_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Fill does not count. The band is that of the floorplan check, around the 62% that the outline
# is sized for.
set lowest 55.0
set highest 70.0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0} {
  puts "utilization: $::env(DESIGN_NAME) has no core, FAIL"
  exit 1
}
set utilization [expr {100 * $area / $core_area}]
set verdict [expr {$utilization >= $lowest && $utilization <= $highest ? "PASS" : "FAIL"}]
puts [format "utilization: %s %.1f%% of %.0f um2 (target %.0f%%, %.0f%% to %.0f%% allowed), %s" \
  $::env(DESIGN_NAME) $utilization $core_area [expr {100 * $target_utilization}] $lowest $highest $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
