# Spare cells for metal-only changes: clusters over the standard-cell area, tied off, held from repair

# Standard-cell area
# Points of a grid at the given pitch (um) that stand on a row, outside every placement blockage
# and at least the halo away from every macro. The rows share one height and start at the core's
# foot, so each point looks up the row segments of its own height.
proc standard_cell_points {pitch halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_bottom [microns [$core yMin]]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {int(round(([microns [$box yMin]] - $core_bottom) / $row_height))}]
    dict lappend segments $index [list [microns [$box xMin]] [microns [$box xMax]]]
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend blocked [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
      [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
  }
  set points {}
  for {set y [expr {$core_bottom + $pitch / 2}]} {$y < [microns [$core yMax]]} {set y [expr {$y + $pitch}]} {
    set index [expr {int(floor(($y - $core_bottom) / $row_height))}]
    if {![dict exists $segments $index]} {
      continue
    }
    for {set x [expr {[microns [$core xMin]] + $pitch / 2}]} {$x < [microns [$core xMax]]} {set x [expr {$x + $pitch}]} {
      set free 0
      foreach segment [dict get $segments $index] {
        if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
          set free 1
          break
        }
      }
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Index of the centre nearest each point
proc nearest_centres {points centres} {
  set found {}
  foreach point $points {
    lassign $point x y
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
      set distance [expr {([lindex $centre 0] - $x) ** 2 + ([lindex $centre 1] - $y) ** 2}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend found $best
  }
  return $found
}

# Farthest distance (um) from any point to its nearest centre
proc farthest_distance {points centres} {
  set worst 0.0
  foreach point $points index [nearest_centres $points $centres] {
    set centre [lindex $centres $index]
    set worst [expr {max($worst, hypot([lindex $centre 0] - [lindex $point 0], [lindex $centre 1] - [lindex $point 1]))}]
  }
  return $worst
}

# Cluster centres spread evenly over the points, each one of the points. The first stands nearest
# the mean of all, and each next one at the point farthest from those taken. Lloyd's iterations
# then move each centre to the point nearest the mean of its region (the points nearest to it).
# The last rounds move it to the point of its region from which the region's farthest point is
# nearest, which brings the worst distance down by about a tenth.
proc spare_centres {points count} {
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set centres [list [lindex $points [lindex [nearest_centres [list [list $mean_x $mean_y]] $points] 0]]]
  set distances [lrepeat [llength $points] Inf]
  while {[llength $centres] < $count} {
    set centre [lindex $centres end]
    set farthest 0
    set index 0
    foreach point $points distance $distances {
      set distance [expr {min($distance, hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]))}]
      lset distances $index $distance
      if {$distance > [lindex $distances $farthest]} {
        set farthest $index
      }
      incr index
    }
    lappend centres [lindex $points $farthest]
  }
  foreach rule {mean minimax} {
    for {set round 0} {$round < 50} {incr round} {
      set regions [lrepeat [llength $centres] {}]
      foreach point $points index [nearest_centres $points $centres] {
        lset regions $index end+1 $point
      }
      set moved [lmap region $regions centre $centres {region_centre $region $centre $rule}]
      if {$moved eq $centres} {
        break
      }
      set centres $moved
    }
  }
  return $centres
}

# The point of a region nearest its mean, or the one whose farthest point in the region is nearest
proc region_centre {region centre rule} {
  if {[llength $region] == 0} {
    return $centre
  }
  if {$rule eq "mean"} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $region {lindex $point 0}]] / [llength $region]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $region {lindex $point 1}]] / [llength $region]}]
    return [lindex $region [lindex [nearest_centres [list [list $x $y]] $region] 0]]
  }
  set best $centre
  set best_reach Inf
  foreach candidate $region {
    lassign $candidate x y
    set reach 0.0
    foreach point $region {
      set reach [expr {max($reach, ([lindex $point 0] - $x) ** 2 + ([lindex $point 1] - $y) ** 2)}]
      if {$reach >= $best_reach} {
        break
      }
    }
    if {$reach < $best_reach} {
      set best $candidate
      set best_reach $reach
    }
  }
  return $best
}

# Name of a spare: cluster, cell without the kit's prefix, and a letter for each copy
proc spare_name {cluster master copy} {
  return [format "spare_%02d_%s_%s" $cluster [regsub {^sg13g2_} $master {}] [string index abcdefghij $copy]]
}

# One cluster in a row centred on the place (um), with every input on a tie-low cell of the
# cluster's own, which the tie sharing then takes over. Legalization seats the cells later.
proc add_spare_cluster {cluster x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  set width 0
  foreach {master_name count} $::spare_cluster {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list $master [spare_name $cluster $master_name $copy]]
      incr width [$master getWidth]
    }
  }
  set tie_master [$db findMaster sg13g2_tielo]
  set tie [odb::dbInst_create $block $tie_master [format "tie_spare_%02d" $cluster]]
  set tie_net [odb::dbNet_create $block [format "tie_spare_%02d_net" $cluster]]
  [$tie findITerm L_LO] connect $tie_net
  set left [expr {[dbu $x] - $width / 2}]
  set bottom [expr {[dbu $y] - [$tie_master getHeight] / 2}]
  $tie setLocation [expr {$left - [$tie_master getWidth]}] $bottom
  $tie setPlacementStatus PLACED
  foreach cell $cells {
    lassign $cell master name
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr left [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
}

# Spare clusters over the standard-cell area, after global placement
proc place_spares {} {
  set points [standard_cell_points $::spare_pitch $::spare_halo]
  set centres [spare_centres $points $::spare_clusters]
  set cluster 0
  foreach centre [lsort -real -index 1 [lsort -real -index 0 $centres]] {
    add_spare_cluster [incr cluster] {*}$centre
  }
  global_connect
  hold_spares 0
  puts [format "Spares: %d clusters of %d cells over %d points of the standard-cell area, farthest point %.1f um from a centre" \
    $cluster [tcl::mathop::+ {*}[dict values $::spare_cluster]] [llength $points] [farthest_distance $points $centres]]
}

# Spares are held out of every repair and of the tie settling. A held flop stops the tree
# builder (ODB-0370), so the flops are held only once the tree is built.
proc hold_spares {flops} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ($flops || [$inst findITerm CLK] eq "NULL")} {
      $inst setDoNotTouch 1
    }
  }
}

# Spare list of the final layout: cell, instance and lower-left corner of each spare
proc write_spare_list {file} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend rows [format "%s\t%s\t%.2f\t%.2f" [[$inst getMaster] getName] [$inst getName] [microns $x] [microns $y]]
    }
  }
  set channel [open $file w]
  puts $channel "type\tinstance\tx_um\ty_um"
  foreach row [lsort -index 1 $rows] {
    puts $channel $row
  }
  close $channel
  return [llength $rows]
}
