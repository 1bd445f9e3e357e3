# Power-grid current density of a final layout against the long-life limits (DESIGN_NAME,
# CHECK_SETTINGS, CHECK_DIR, CHECK_LIMITS, CHECK_ACTIVITY, CHECK_SCOPE, CHECK_REPORT, CHECK_MACRO_POWER)

source $::env(CHECK_SETTINGS)
source scripts/load_layout.tcl
set design $::env(DESIGN_NAME)
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : $results_dir}]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "$setup_dir/current_limits.csv"}]
set activity_file [expr {[info exists ::env(CHECK_ACTIVITY)] ? $::env(CHECK_ACTIVITY) : ""}]
set activity_scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : ""}]
if {$activity_file ne ""} {
  # A dump other than the workload's names its basis, so that the report says which run it is
  set basis_name [expr {[info exists ::env(CHECK_BASIS)] ? $::env(CHECK_BASIS) : "workload"}]
  set basis "$basis_name activity"
} else {
  set basis "vectorless, capped at one transition a cycle"
  set basis_name vectorless
}
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$check_dir/reports/current_density_$basis_name.rpt"}]
set least_annotated 0.95
set clock_tolerance 0.01

# Report
# The report is written even when the check stops early, so that a stale one never stands in
# for a failed run.
set header [dict create]
set header_order {Level "Activity basis" "Activity file" "Annotated pins" Clocks "Clock pins" "Without activity" Layout Constraints \
  "Cell power" "Total power" "Power by group" Macros Limits Supply Method "Segment currents" Verdict}
set nets {VDD VSS}
set limit_layers {}

proc note {label text} {
  dict set ::header $label $text
}

proc write_report {closing} {
  file mkdir [file dirname $::report_file]
  set channel [open $::report_file w]
  puts $channel "Power-grid current density of $::design"
  puts $channel ""
  foreach label $::header_order {
    if {[dict exists $::header $label]} {
      puts $channel [format "%-17s %s" $label [dict get $::header $label]]
    }
  }
  foreach net $::nets {
    if {![info exists ::segments($net)]} {
      continue
    }
    puts $channel ""
    puts $channel "$net, $::segments($net) segments measured"
    puts $channel [format "  %-10s %-8s %9s %15s %15s %8s %9s %9s  %s" \
      layer kind segments "worst density" "limit (kit)" "of limit" "x (um)" "y (um)" "at the worst"]
    foreach layer $::limit_layers {
      lassign $::layer_limit($layer) kind unit kit_limit derived
      if {![info exists ::layer_worst($net,$layer)]} {
        puts $channel [format "  %-10s %-8s %9d  no grid segment on this layer" $layer $kind 0]
        continue
      }
      lassign $::layer_worst($net,$layer) ratio value x y detail
      puts $channel [format "  %-10s %-8s %9d %8.4f %-6s %15s %7.1f%% %9.1f %9.1f  %s" \
        $layer $kind $::layer_count($net,$layer) $value $unit "$derived ($kit_limit)" \
        [expr {100 * $ratio}] $x $y $detail]
    }
  }
  puts $channel ""
  puts $channel $closing
  close $channel
}

proc stop {reason} {
  set closing "current density: $::design ($::basis) $reason, FAIL"
  note Verdict "not measured, $reason"
  write_report $closing
  puts $closing
  exit 1
}

# Report header
note Level $design
note "Activity basis" $basis
note Layout "$check_dir/final.def, parasitics $check_dir/final.spef"
note Constraints $sdc_file
note "Cell power" "[join $slow_libs {, }] (slow corner)"
note Limits "$limits_file, the derived long-life limit of each layer with the kit's DC limit beside it"
note Supply "each net is fed at its straps on the top supply layer"
note Method "a segment's current over the width of the widest grid shape under it (mA/um), a via's current over its cuts (mA a cut)"

# Layout and timing views
foreach input [list $check_dir/final.def $check_dir/final.spef $limits_file] {
  if {![file readable $input]} {
    stop "$input cannot be read"
  }
}
load_layout $check_dir/final.def slow
set ::clock_tree_built 1
read_sdc $sdc_file

# Workload activity
# The dump must come from a simulation at the SDC's periods, because densities are counted in
# transitions a second. The clock with the most registers must run at its period within 1% and
# no other clock may run faster. The header gives each clock port's code in the scope, grep
# counts its value changes, and the last time stamp closes the run.
if {$activity_file ne ""} {
  if {![file isfile $activity_file] || ![file readable $activity_file]} {
    stop "activity file $activity_file cannot be read"
  }
  if {$activity_scope eq ""} {
    stop "no scope (CHECK_SCOPE) is given for $activity_file"
  }
  note "Activity file" "$activity_file, scope $activity_scope"

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if {$port ne ""} {
        dict set clock_ports [get_full_name $port] $clock
      }
    }
  }
  set codes {}
  set timescale ""
  set path {}
  set inside 0
  set complete 0
  set channel [open $activity_file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[string match {$var *} $line]} {
      if {$inside} {
        lassign [regexp -all -inline {\S+} $line] keyword type size code name
        if {$size == 1 && [dict exists $clock_ports $name] && ![dict exists $codes $name]} {
          dict set codes $name $code
        }
      }
    } elseif {[string match {$scope *} $line]} {
      lappend path [lindex [regexp -all -inline {\S+} $line] 2]
      set inside [expr {[join $path /] eq $activity_scope}]
    } elseif {[string match {$upscope*} $line]} {
      set path [lrange $path 0 end-1]
      set inside [expr {[join $path /] eq $activity_scope}]
    } elseif {[string match {$timescale*} $line]} {
      set timescale $line
      while {![string match {*$end*} $timescale] && [gets $channel line] >= 0} {
        append timescale " $line"
      }
    } elseif {[string match {$enddefinitions*} $line]} {
      set complete 1
      break
    }
  }
  set size [file size $activity_file]
  seek $channel [expr {max(0, $size - 65536)}]
  set tail [read $channel]
  close $channel
  array set seconds_per {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
  if {!$complete || ![regexp {(\d+)\s*(s|ms|us|ns|ps|fs)} $timescale -> count unit]} {
    stop "$activity_file is not a complete value-change dump"
  }
  set tick [expr {$count * $seconds_per($unit)}]
  set stamps [regexp -all -inline -line {^#(\d+)\s*$} $tail]
  if {[llength $stamps] == 0} {
    stop "$activity_file ends without a time stamp"
  }
  set span [expr {[lindex $stamps end] * $tick}]

  set main_clock ""
  set most -1
  dict for {port clock} $clock_ports {
    set registers [llength [all_registers -clock $clock]]
    if {$registers > $most} {
      set most $registers
      set main_clock $clock
    }
  }
  set clock_notes {}
  dict for {port clock} $clock_ports {
    if {![dict exists $codes $port]} {
      stop "clock port $port is not in scope $activity_scope of $activity_file"
    }
    set code [dict get $codes $port]
    if {[catch {exec grep -c -x -F -e 0$code -e 1$code $activity_file} changes]} {
      if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
        stop "the changes of clock port $port could not be counted ($changes)"
      }
      set changes 0
    }
    set sdc_period [get_property $clock period]
    if {$changes < 3 || $span <= 0} {
      stop "clock [get_name $clock] does not run in $activity_file"
    }
    set period [expr {2.0 * $span / ($changes - 1) * 1e9}]
    set offset [expr {$period / $sdc_period - 1.0}]
    lappend clock_notes [format "%s %.4f ns in the SDC, %.4f ns in the simulation" [get_name $clock] $sdc_period $period]
    if {$offset < -$clock_tolerance || ($clock eq $main_clock && $offset > $clock_tolerance)} {
      note Clocks [join $clock_notes {, }]
      stop [format "clock %s ran at %.4f ns in the simulation against %.4f ns in the SDC" \
        [get_name $clock] $period $sdc_period]
    }
  }
  note Clocks [format "%s, over %.1f us" [join $clock_notes {, }] [expr {$span * 1e6}]]

  if {[catch {read_vcd -scope $activity_scope $activity_file} message]} {
    stop "$activity_file could not be read ($message)"
  }

  # The annotation report counts pins and ports by origin
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  set unannotated ""
  foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
      if {$origin eq "unannotated"} {
        set unannotated $count
      } else {
        incr annotated $count
      }
    }
  }
  if {$unannotated eq "" || $annotated + $unannotated == 0} {
    stop "the annotation of $activity_file could not be counted"
  }
  set total [expr {$annotated + $unannotated}]
  set share [expr {double($annotated) / $total}]
  note "Annotated pins" [format "%.1f%% (%d of %d pins and ports), %.0f%% needed" \
    [expr {100 * $share}] $annotated $total [expr {100 * $least_annotated}]]
  if {$share < $least_annotated} {
    stop [format "annotated share %.1f%% of %d pins is under %.0f%%" [expr {100 * $share}] $total \
      [expr {100 * $least_annotated}]]
  }
  puts [format "current density: %.1f%% of %d pins annotated from %s" [expr {100 * $share}] $total $activity_file]
}
note "Clock pins" "the power analysis keeps every clock pin at its SDC clock's density on either basis, so clock gating is not counted"

# Parasitics
source $platform_dir/setRC.tcl
read_spef $check_dir/final.spef

# Vectorless activity
# Vectorless propagation adds up the transition densities at an XOR's inputs, so the CRC-32
# trees reached about 57 transitions a cycle (build of run 8), which a net cannot make without
# glitches. The analysis of the sign-off leaves glitches out as well. So every signal pin whose
# propagated density passes one transition a cycle of the fastest clock is set to one, and this
# is repeated until no pin passes it (set_power_activity -activity counts transitions a period of
# the fastest clock). Clock nets keep the density of their clock.
if {$activity_file eq ""} {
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
    stop "pin densities still pass one transition a cycle after $pass passes"
  }
  puts [format "current density: %d pin densities capped at %.3g transitions a second in %d passes" $capped $cap_density $pass]
  note "Activity file" [format "none, densities propagated from the inputs and %d pins capped at %.3g transitions a second in %d passes" \
    $capped $cap_density $pass]
}

# Pins without activity
# The power analysis leaves the outputs of macros and the logic that they feed without activity
# on either basis, annotated or not, so they draw no switching current here.
set unknown 0
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
  lassign [get_property $object activity] density duty origin
  if {$origin eq "unknown" && [get_full_name $object] ni $nets} {
    incr unknown
  }
}
note "Without activity" "$unknown pins and ports have no activity in the power analysis (macro outputs and the logic they feed)"

# Total power
sta::redirect_string_begin
report_power
set power_text [sta::redirect_string_end]
if {[regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total_power]} {
  note "Total power" [format "%.2f mW at the slow corner" [expr {$total_power * 1e3}]]
}
# The analysis's own groups: the clock network (tree buffers, gates and their nets), registers,
# logic and macros (SRAMs, or the partitions, whose views hold no power)
set groups {}
foreach {group label} {Clock "clock network" Sequential registers Combinational logic Macro macros} {
  if {[regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_text -> power]} {
    lappend groups [format "%s %.2f mW" $label [expr {$power * 1e3}]]
  }
}
if {[llength $groups] != 4} {
  stop "report_power gave no line for one of the groups Clock, Sequential, Combinational, Macro"
}
note "Power by group" [join $groups ", "]

# Macros without power
# A partition's abstract Liberty view holds no power, so the top draws no current for it.
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros [$instance getName]
  }
}
if {[llength $macros] > 0} {
  sta::redirect_string_begin
  report_power -instances [get_cells $macros]
  set macro_text [sta::redirect_string_end]
  set powerless {}
  foreach line [split $macro_text \n] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> power name] && [string is double -strict $power] && $power == 0.0} {
      lappend powerless $name
    }
  }
  # Each partition draws the power of the partition's own check on the same basis, given by
  # CHECK_MACRO_POWER, the report of that check.
  if {[llength $powerless] > 0 && [info exists ::env(CHECK_MACRO_POWER)]} {
    set macro_report $::env(CHECK_MACRO_POWER)
    set macro_power ""
    if {[file readable $macro_report]} {
      set channel [open $macro_report]
      set macro_text [read $channel]
      close $channel
      if {![regexp -line {^Activity basis\s+(.*)$} $macro_text -> macro_basis] || $macro_basis ne $basis ||
          ![regexp -line {^Total power\s+([0-9.]+) mW} $macro_text -> macro_power]} {
        set macro_power ""
      }
    }
    if {$macro_power eq ""} {
      stop "the partition report $macro_report gives no total power on the basis $basis_name"
    }
    foreach name $powerless {
      set_pdnsim_inst_power -inst $name -power [expr {$macro_power * 1e-3}]
    }
    note "Macros" "[join $powerless {, }] draw $macro_power mW each, the partition's total on the same basis ($macro_report)"
  } elseif {[llength $powerless] > 0} {
    note "Macros" "[join $powerless {, }] have no power in their Liberty view, so their current is not part of this analysis"
  }
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Limits in mA/um on routing layers and mA a cut on vias
array set limit {}
set channel [open $limits_file]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] layer kind unit kit_limit derived
  set limit($layer) $derived
  set layer_limit($layer) [list $kind $unit $kit_limit $derived]
  lappend limit_layers $layer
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
set em_files {}
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "the layout has no net $net_name"
  }
  grid_shapes $net
  set em_file [file rootname $report_file]_$net_name.csv
  lappend em_files $em_file
  file mkdir [file dirname $em_file]
  file delete $em_file
  if {[catch {analyze_power_grid -net $net_name -enable_em -em_outfile $em_file -source_type STRAPS} message]} {
    stop "$net_name could not be analyzed ($message)"
  }
  if {![file exists $em_file]} {
    stop "$net_name has no current file"
  }
  set segments($net_name) 0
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
      set layer $layer0
      set value $density
      set detail [format "%.2f um wide" $width]
      set place [format "%s %s at (%.1f, %.1f), %.2f um wide, %.4f mA/um of %.4f" \
        $net_name $layer0 $x0 $y0 $width $density $limit($layer0)]
    } else {
      set cut [cut_layer $layer0 $layer1]
      if {$cut eq "" || ![info exists limit($cut)]} {
        continue
      }
      set cuts [cuts_at $cut [list $x1 $y1 $x0 $y0]]
      set ratio [expr {$milliamps / $cuts / $limit($cut)}]
      set layer $cut
      set value [expr {$milliamps / $cuts}]
      set detail [format "%.4f mA over %d cuts" $milliamps $cuts]
      set place [format "%s %s at (%.1f, %.1f), %.4f mA over %d cuts of %.4f a cut" \
        $net_name $cut $x0 $y0 $milliamps $cuts $limit($cut)]
    }
    incr measured
    incr segments($net_name)
    incr layer_count($net_name,$layer)
    if {![info exists layer_worst($net_name,$layer)] || $ratio > [lindex $layer_worst($net_name,$layer) 0]} {
      set layer_worst($net_name,$layer) [list $ratio $value $x0 $y0 $detail]
    }
    if {$ratio > $worst_ratio} {
      set worst_ratio $ratio
      set worst $place
    }
  }
  close $channel
}
note "Segment currents" [join $em_files {, }]

if {$measured == 0} {
  stop "no grid segment could be measured"
}
set verdict [expr {$worst_ratio <= 1.0 ? "PASS" : "FAIL"}]
set closing [format "current density: %s (%s) worst %.1f%% of the long-life limit over %d segments (%s), %s" \
  $design $basis [expr {100 * $worst_ratio}] $measured $worst $verdict]
note Verdict [format "worst %.1f%% of the long-life limit, %s" [expr {100 * $worst_ratio}] $verdict]
write_report $closing
puts $closing
exit [expr {$verdict eq "PASS" ? 0 : 1}]
