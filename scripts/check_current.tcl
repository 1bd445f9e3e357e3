# Power-grid current density of a final layout against the long-life limits (DESIGN_NAME, CHECK_SETTINGS, CHECK_DIR)

source $::env(CHECK_SETTINGS)
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : $results_dir}]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "$setup_dir/current_limits.csv"}]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $check_dir/final.def
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
read_spef $check_dir/final.spef

# Activity
# Vectorless propagation adds up the transition densities at an XOR's inputs, so the CRC-32
# trees reached about 57 transitions a cycle (build of run 8), which a net cannot make without
# glitches. The analysis of the sign-off leaves glitches out as well. So every signal pin whose
# propagated density passes one transition a cycle of the fastest clock is set to one, and this
# is repeated until no pin passes it (set_power_activity -activity counts transitions a period of
# the fastest clock). Clock nets keep the density of their clock.
set fastest 0.0
foreach clock [all_clocks] {
  set fastest [expr {max($fastest, 1.0 / [get_property $clock period])}]
}
set cap_density [expr {$fastest * 1e9}]
set capped 0
for {set pass 0} {$pass < 40} {incr pass} {
  set over {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "clock" && $density > 1.001 * $cap_density} {
      lappend over $pin
    }
  }
  if {[llength $over] == 0} {
    break
  }
  set_power_activity -pins $over -activity 1.0 -duty 0.5
  incr capped [llength $over]
}
if {[llength $over] > 0} {
  puts "current density: $::env(DESIGN_NAME) pin densities still pass one transition a cycle after $pass passes, FAIL"
  exit 1
}
puts [format "current density: %d pin densities capped at %.3g transitions a second in %d passes" $capped $cap_density $pass]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Limits in mA/um on routing layers and mA a cut on vias
array set limit {}
set channel [open $limits_file]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] layer kind unit kit_limit derived
  set limit($layer) $derived
}
close $channel

# Each segment counts at the width of the grid shape under it and each via at its own cuts.
# A segment that no shape covers, such as a way into a cell pin, counts at the narrowest width
# of its layer, and a via that is not found counts as one cut. The analysis joins a via array to
# its metal at one node, so a segment that lies wholly inside the array's footprint runs beside
# the cuts that carry its current and is left out; the metal at the footprint's edge carries the
# full current and counts.
set bucket_size 20.0

proc buckets {x1 y1 x2 y2} {
  set found {}
  for {set i [expr {int(floor($x1 / $::bucket_size))}]} {$i <= int(floor($x2 / $::bucket_size))} {incr i} {
    for {set j [expr {int(floor($y1 / $::bucket_size))}]} {$j <= int(floor($y2 / $::bucket_size))} {incr j} {
      lappend found $i,$j
    }
  }
  return $found
}

proc via_cuts {box} {
  set via [$box getBlockVia]
  if {$via ne "NULL"} {
    if {[$via hasParams]} {
      set params [$via getViaParams]
      return [list [[$params getCutLayer] getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
    }
    set boxes [$via getBoxes]
  } else {
    set boxes [[$box getTechVia] getBoxes]
  }
  set layer ""
  set cuts 0
  foreach shape $boxes {
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      set layer [[$shape getTechLayer] getName]
      incr cuts
    }
  }
  return [list $layer $cuts]
}

# Wire shapes by layer and via cuts by cut layer, filed in square buckets
proc grid_shapes {net} {
  global wires vias narrowest footprints
  array unset wires
  array unset vias
  array unset narrowest
  array unset footprints
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x1 [expr {double([$box xMin]) / $::units}]
      set y1 [expr {double([$box yMin]) / $::units}]
      set x2 [expr {double([$box xMax]) / $::units}]
      set y2 [expr {double([$box yMax]) / $::units}]
      if {[$box isVia]} {
        lassign [via_cuts $box] layer cuts
        set entry [list $x1 $y1 $x2 $y2 $cuts]
        set table vias
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        foreach metal [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          foreach key [buckets $x1 $y1 $x2 $y2] {
            lappend footprints($metal,$key) [list $x1 $y1 $x2 $y2]
          }
        }
      } else {
        set layer [[$box getTechLayer] getName]
        set size [expr {min($x2 - $x1, $y2 - $y1)}]
        if {![info exists narrowest($layer)] || $size < $narrowest($layer)} {
          set narrowest($layer) $size
        }
        set entry [list $x1 $y1 $x2 $y2]
        set table wires
      }
      foreach key [buckets $x1 $y1 $x2 $y2] {
        lappend ${table}($layer,$key) $entry
      }
    }
  }
}

# Width of the widest shape that holds a segment, across the segment's direction
proc segment_width {layer x0 y0 x1 y1} {
  global wires narrowest
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set key $layer,[expr {int(floor($x / $::bucket_size))}],[expr {int(floor($y / $::bucket_size))}]
  set width 0.0
  if {[info exists wires($key)]} {
    foreach entry $wires($key) {
      lassign $entry bx1 by1 bx2 by2
      if {$x < $bx1 || $x > $bx2 || $y < $by1 || $y > $by2} {
        continue
      }
      if {$y0 == $y1 && $x0 != $x1} {
        set across [expr {$by2 - $by1}]
      } elseif {$x0 == $x1 && $y0 != $y1} {
        set across [expr {$bx2 - $bx1}]
      } else {
        set across [expr {min($bx2 - $bx1, $by2 - $by1)}]
      }
      set width [expr {max($width, $across)}]
    }
  }
  if {$width == 0.0 && [info exists narrowest($layer)]} {
    set width $narrowest($layer)
  }
  return $width
}

# A segment with both ends inside one via's footprint on its layer
proc inside_via {layer x0 y0 x1 y1} {
  global footprints
  set key $layer,[expr {int(floor($x0 / $::bucket_size))}],[expr {int(floor($y0 / $::bucket_size))}]
  if {![info exists footprints($key)]} {
    return 0
  }
  foreach entry $footprints($key) {
    lassign $entry bx1 by1 bx2 by2
    if {$x0 >= $bx1 && $x0 <= $bx2 && $x1 >= $bx1 && $x1 <= $bx2 && $y0 >= $by1 && $y0 <= $by2 && $y1 >= $by1 && $y1 <= $by2} {
      return 1
    }
  }
  return 0
}

# Cuts of the vias on a cut layer at either node of a via segment. The analysis can put the
# lower node off the via, at the rail's own node, so the upper node is tried first.
proc cuts_at {layer points} {
  global vias
  foreach {x y} $points {
    set key $layer,[expr {int(floor($x / $::bucket_size))}],[expr {int(floor($y / $::bucket_size))}]
    set cuts 0
    if {[info exists vias($key)]} {
      foreach entry $vias($key) {
        lassign $entry bx1 by1 bx2 by2 count
        if {$x >= $bx1 - 0.01 && $x <= $bx2 + 0.01 && $y >= $by1 - 0.01 && $y <= $by2 + 0.01} {
          incr cuts $count
        }
      }
    }
    if {$cuts > 0} {
      return $cuts
    }
  }
  return 1
}

proc cut_layer {lower upper} {
  set tech [[ord::get_db] getTech]
  set level [expr {min([[$tech findLayer $lower] getRoutingLevel], [[$tech findLayer $upper] getRoutingLevel])}]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] == $level} {
      return [$layer getName]
    }
  }
  return ""
}

set worst_ratio -1.0
set worst ""
set measured 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  grid_shapes $net
  set em_file $check_dir/current_$net_name.csv
  file delete $em_file
  if {[catch {analyze_power_grid -net $net_name -enable_em -em_outfile $em_file -source_type STRAPS} message]} {
    puts "current density: $::env(DESIGN_NAME) $net_name could not be analyzed ($message), FAIL"
    exit 1
  }
  if {![file exists $em_file]} {
    puts "current density: $::env(DESIGN_NAME) $net_name has no current file, FAIL"
    exit 1
  }
  set channel [open $em_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    set milliamps [expr {abs($current) * 1000.0}]
    if {$layer0 eq $layer1} {
      if {![info exists narrowest($layer0)] || ![info exists limit($layer0)] || [inside_via $layer0 $x0 $y0 $x1 $y1]} {
        continue
      }
      set width [segment_width $layer0 $x0 $y0 $x1 $y1]
      set density [expr {$milliamps / $width}]
      set ratio [expr {$density / $limit($layer0)}]
      set place [format "%s %s at (%.1f, %.1f), %.2f um wide, %.4f mA/um of %.4f" \
        $net_name $layer0 $x0 $y0 $width $density $limit($layer0)]
    } else {
      set cut [cut_layer $layer0 $layer1]
      if {$cut eq "" || ![info exists limit($cut)]} {
        continue
      }
      set cuts [cuts_at $cut [list $x1 $y1 $x0 $y0]]
      set ratio [expr {$milliamps / $cuts / $limit($cut)}]
      set place [format "%s %s at (%.1f, %.1f), %.4f mA over %d cuts of %.4f a cut" \
        $net_name $cut $x0 $y0 $milliamps $cuts $limit($cut)]
    }
    incr measured
    if {$ratio > $worst_ratio} {
      set worst_ratio $ratio
      set worst $place
    }
  }
  close $channel
}

if {$measured == 0} {
  puts "current density: $::env(DESIGN_NAME) no grid segment could be measured, FAIL"
  exit 1
}
set verdict [expr {$worst_ratio <= 1.0 ? "PASS" : "FAIL"}]
puts [format "current density: %s worst %.1f%% of the long-life limit over %d segments (%s), %s" \
  $::env(DESIGN_NAME) [expr {100 * $worst_ratio}] $measured $worst $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
