# Deep-ring top floorplan: four rsd_part_deep in a row, north strip, keep-out, pins and scan flops

source [file dirname [info script]]/setup.tcl
source flow/lib/common.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_technology
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Outline
# Four partitions and three channels wide with a margin at each side, and the partition's height
# with the south margin for the clock trunk, the north strip and the north margin tall.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set die_width [expr {2 * $side_margin + 4 * $partition_width + 3 * $channel_width}]
set die_height [expr {$south_margin + $partition_height + $north_strip + $north_margin}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
puts [format "Floorplan: partition %.2f x %.2f um, die %.2f x %.2f um" \
  $partition_width $partition_height $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_level_tracks

# Partitions
set partitions {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq $partition_master && [string match $partition_pattern [$inst getName]]} {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
if {[llength $partitions] != 4} {
  error "Floorplan: [llength $partitions] partitions found, 4 expected"
}
set partition_x {}
foreach entry [lsort -integer -index 0 $partitions] {
  lassign $entry index inst
  set x [expr {$side_margin + $index * ($partition_width + $channel_width)}]
  place_macro -macro_name [$inst getName] -location [list $x $south_margin] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  dict set partition_x $index $x
}
cut_rows

# Channels
# The channels between the partitions carry wires, the grid and the clock trunk, and take no
# cells. In rsd_top, cells let into the channels overflowed global routing there.
for {set index 0} {$index < 3} {incr index} {
  set x [expr {$side_margin + ($index + 1) * $partition_width + $index * $channel_width}]
  block_placement $x $south_margin [expr {$x + $channel_width}] [expr {$south_margin + $partition_height}]
}

# Keep-out
# The north-east corner stays empty on every layer.
set keep_x [expr {$die_width - $keep_out_size}]
set keep_y [expr {$die_height - $keep_out_size}]
block_placement $keep_x $keep_y $die_width $die_height
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu $keep_x] [dbu $keep_y] [dbu $die_width] [dbu $die_height]
  }
}

# South pins
# Each adcN_data bit stands under the matching pin of partition N/2.
foreach index [dict keys $partition_x] {
  foreach channel {0 1} {
    set bits [port_bits adc[expr {2 * $index + $channel}]_data]
    foreach bit $bits {
      set local [regsub {^adc[0-9]+_data} $bit adc${channel}_data]
      set mterm [$partition findMTerm $local]
      set box [[lindex [$mterm getMPins] 0] getBBox]
      set x [expr {[dict get $partition_x $index] + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      place_pin_row [list $bit] bottom $x 0
    }
  }
}
place_pin_row [list clk] bottom [snap [expr {$die_width / 2}] $site_width] 0

# West pins
set position [expr {$south_margin + $partition_height + $north_strip / 2}]
place_pin_row [group_bits $west_pins] left $position $west_pin_pitch

# North pins
set position [expr {$margin_x + $north_group_gap}]
foreach group $north_pin_groups {
  set position [place_pin_row [group_bits $group] top $position $north_pin_pitch]
  set position [expr {$position + $north_group_gap - $north_pin_pitch}]
}
if {$position > $keep_x} {
  error "Floorplan: north pins reach [format %.1f $position] um, into the keep-out"
}

# Scan flops
swap_scan_flops $scan_enable_port

save_stage floorplan
