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

# Each strap counts at the narrowest width of its layer, and each via at one cut, so the figure
# errs on the high side.
proc narrowest_widths {net} {
  array set width {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set size [expr {double(min([$box getDX], [$box getDY])) / $::units}]
      if {![info exists width($layer)] || $size < $width($layer)} {
        set width($layer) $size
      }
    }
  }
  return [array get width]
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
  array unset width
  array set width [narrowest_widths $net]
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
      if {![info exists width($layer0)] || ![info exists limit($layer0)]} {
        continue
      }
      set density [expr {$milliamps / $width($layer0)}]
      set ratio [expr {$density / $limit($layer0)}]
      set place [format "%s %s at (%.1f, %.1f), %.4f mA/um of %.4f" $net_name $layer0 $x0 $y0 $density $limit($layer0)]
    } else {
      set cut [cut_layer $layer0 $layer1]
      if {$cut eq "" || ![info exists limit($cut)]} {
        continue
      }
      set ratio [expr {$milliamps / $limit($cut)}]
      set place [format "%s %s at (%.1f, %.1f), %.4f mA of %.4f a cut" $net_name $cut $x0 $y0 $milliamps $limit($cut)]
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
