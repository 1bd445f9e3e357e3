# Shared steps of both levels

# Layout views, and the Liberty of the slow corner or of the named corners
proc read_technology {{corners {}}} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# The platform's wire values leave out TopMetal1, which carries the clock trunks, so it is taken
# from the technology LEF at its least width (0.021 ohm a square, 1.64 um).
proc read_timing {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer TopMetal1 -resistance 1.28e-05 -capacitance 1.11e-04
  set_dont_use $::dont_use_cells
}

# A step that needs the router's own commands sources the hook of that name in tools/hooks, where
# there is one, so that the flow itself keeps to OpenROAD's commands.
proc run_hook {name} {
  set file tools/hooks/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# Names of the clock trunks that the tree stage listed
proc trunk_names {} {
  set channel [open $::results_dir/clock_trunks.txt]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

proc load_stage {stage {corners {}}} {
  read_technology $corners
  read_db $::results_dir/$stage.odb
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
}

# Pitches of 0.48 in x and 0.42 in y on the lower five layers put the tracks on the
# cells' pin grid, which the platform's own tracks miss.
proc make_level_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {round(double($value) / $pitch) * $pitch}]
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Placement blockage with a box in microns
proc block_placement {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# Counts the supply pin shapes of each macro that a grid via from the pin layer lands on,
# and fails on a supply pin that no via reaches.
proc check_macro_supply_pins {pin_layer} {
  set block [ord::get_db_block]
  set vias {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getTechVia] ne "NULL" && [[[$box getTechVia] getBottomLayer] getName] eq $pin_layer} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq $pin_layer} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set failed 0
  foreach inst [block_instances] {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set shapes 0
      set reached 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $rect
          incr shapes
          foreach via $vias {
            lassign $via x1 y1 x2 y2
            if {$x1 < [$rect xMax] && $x2 > [$rect xMin] && $y1 < [$rect yMax] && $y2 > [$rect yMin]} {
              incr reached
              break
            }
          }
        }
      }
      puts "Grid: [$inst getName] [[$iterm getMTerm] getName] reached on $reached of $shapes shapes"
      if {$reached == 0} {
        incr failed
      }
    }
  }
  if {$failed > 0} {
    error "Grid: $failed macro supply pins are not reached"
  }
}

proc report_placement_summary {file} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
      incr cells
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macro_area 0.0
  foreach inst [block_instances] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set cell_area [std_cell_area]
  set summary [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts "Placement: $summary"
  set channel [open $file w]
  puts $channel $summary
  close $channel
  report_wns -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count $::report_path_count -format end >> $file
  report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Setup and hold at every corner of the session, appended to a report and printed
proc report_stage_timing {stage file} {
  set channel [open $file a]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set line [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    puts $channel $line
    puts "Timing: $line"
  }
  close $channel
}

# Hold checks at the SRAM clock pins get more uncertainty than the clock's own, which stands in
# for the larger hold margin that the SRAMs' inputs need. The other registers keep the repair's
# own small margin, so that no buffer goes where it is not needed.
proc add_sram_hold_margin {uncertainty} {
  set pins [lmap iterm [sram_clock_pins] {pin_name $iterm}]
  if {[llength $pins] > 0} {
    set_clock_uncertainty -hold $uncertainty [get_pins $pins]
  }
}

# SRAM clock pins, from the Liberty: the clock pins of each memory cell that are not tied off.
# That is A_CLK, and A_BIST_CLK as well once the self-test drives it.
proc sram_clock_pins {} {
  set found {}
  foreach inst [block_instances] {
    set cell [get_cells [string map {\\ {}} [$inst getName]]]
    if {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {[$iterm getNet] ne "NULL" && [tie_value [$iterm getNet]] eq ""} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Timer name of a cell pin
proc pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Parasitics of the routed wires, extracted by the platform's rules and read back for timing
proc read_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Gcells of a congestion report of the global router, and the tracks by which their usage passes
# the adjusted capacity
proc congestion_markers {file} {
  if {![file exists $file]} {
    return {0 0}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set gcells 0
  set tracks 0
  foreach {match capacity usage} [regexp -all -inline {capacity:([0-9]+) usage:([0-9]+)} $text] {
    incr gcells
    incr tracks [expr {max(1, $usage - $capacity)}]
  }
  return [list $gcells $tracks]
}

# Violations in a report of the detailed router
proc route_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Port nets held or freed for timing repair
# Repair on routed wires once hung logic straight onto an input port, past its port buffer, so
# a port net whose loads are all buffers or diodes is held while it runs. Clock ports, and scan
# ports that meet their flop directly, stay free for the tree builder and hold repair. The port
# buffers on a held net are held too: hold repair once turned an output's buffer into a delay
# cell, whose weak drive on the wire to the pin gave 0.82 ns of slew at the port.
proc hold_port_nets {hold} {
  set block [ord::get_db_block]
  if {!$hold} {
    foreach inst $::held_port_buffers {
      $inst setDoNotTouch 0
    }
    set ::held_port_buffers {}
  }
  set clock_sources [concat {*}[lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_sources} {
      continue
    }
    if {!$hold} {
      $net setDoNotTouch 0
      continue
    }
    set buffered 1
    set buffers {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {_(buf|dlygate|antenna)} $master]} {
        set buffered 0
      } elseif {![regexp {_antenna} $master] && ![[$iterm getInst] isDoNotTouch]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {$buffered} {
      $net setDoNotTouch 1
      foreach inst $buffers {
        $inst setDoNotTouch 1
        lappend ::held_port_buffers $inst
      }
    }
  }
}
set held_port_buffers {}

# Midway between two TopMetal1 straps of the partition, nearest x
proc strap_gap {x core_left} {
  set step [expr {$::top_strap_pitch / 2}]
  set first [expr {$core_left + $::top_strap_offset + $step / 2}]
  return [expr {$first + round(($x - $first) / $step) * $step}]
}

# Antenna diodes
# Each diode is placed centred on its pin and legalized later.
proc diode_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  error "Route: $master has no signal pin"
}

# One diode centred on each pin, joined to the pin's net
proc place_diodes {diode iterms} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  set pin [diode_pin $master]
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] antenna_*]]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set cell [odb::dbInst_create $block $master "antenna_$count"]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    [$cell findITerm $pin] connect [$iterm getNet]
    incr count
  }
  return $count
}

# Each input of a hardened block, and each gate that the block drives
proc protect_partition_pins {diode} {
  set targets {}
  foreach inst [block_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
  }
  puts "Route: [place_diodes $diode $targets] diodes beside the partitions"
}

# Each gate that an input port drives
proc protect_input_ports {diode} {
  set targets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend targets $load
      }
    }
  }
  puts "Route: [place_diodes $diode $targets] diodes beside the input ports' gates"
}

# The router's own options for hold repair, where its hook gives any
set hold_repair_args {}
run_hook repair_options

# Tie nets
# A tied pin is a constant, so timing repair sees no slew on it and may hang buffers and
# inverters on a tie net, whose slow edges sign-off then counts. The tie nets are therefore held
# out of repair, and each stage that repairs ends by taking off any such buffer, turning any such
# inverter into a tie cell of the other value, and sharing the tie cells again where a net has
# come over the limit.
proc tie_value {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set master [[[$driver getInst] getMaster] getName]
  if {$master eq "sg13g2_tiehi"} {
    return 1
  } elseif {$master eq "sg13g2_tielo"} {
    return 0
  }
  return ""
}

proc settle_tie_nets {{all 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  hold_tie_nets 0
  set removed 0
  set turned 0
  while {1} {
    set buffers {}
    set inverters {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch]} {
        continue
      }
      if {[regexp {^sg13g2_buf_} $master]} {
        if {[tie_value [[$inst findITerm A] getNet]] ne ""} {
          lappend buffers [string map {\\ {}} [$inst getName]]
        }
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        set value [tie_value [[$inst findITerm A] getNet]]
        if {$value ne "" && [[[$inst findITerm Y] getNet] getBTermCount] == 0} {
          lappend inverters [list $inst $value]
        }
      }
    }
    if {[llength $buffers] == 0 && [llength $inverters] == 0} {
      break
    }
    if {[llength $buffers] > 0} {
      remove_buffers [get_cells $buffers]
      incr removed [llength $buffers]
    }
    foreach entry $inverters {
      lassign $entry inst value
      set master [$db findMaster [expr {$value ? "sg13g2_tielo" : "sg13g2_tiehi"}]]
      set pin [expr {$value ? "L_LO" : "L_HI"}]
      set output [[$inst findITerm Y] getNet]
      set input [[$inst findITerm A] getNet]
      while {[$block findInst "tie_settled_[incr ::tie_settled_count]"] ne "NULL"} {}
      set tie [odb::dbInst_create $block $master "tie_settled_$::tie_settled_count"]
      $tie setLocation {*}[$inst getLocation]
      $tie setPlacementStatus PLACED
      [$inst findITerm Y] disconnect
      [$tie findITerm $pin] connect $output
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      if {[llength [$input getITerms]] <= 1 && [$input getBTermCount] == 0} {
        foreach iterm [$input getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $input
      }
      incr turned
    }
  }
  share_tie_cells $all
  global_connect
  puts "Ties: $removed buffers taken off tie nets, $turned inverters turned into tie cells"
}
set tie_settled_count 0

# Shared tie cells
# The pins of every tie net of a value (all set, once after placement), or else of the nets that
# hold more than tie_fanout pins, are split in two again and again until a group holds at most
# tie_fanout pins. Each split is made across x or y, where the two parts' bounding boxes have the
# least half perimeter, and leaves each part at least a quarter of the pins. A split that needs
# one tie cell more than the pins do is charged tie_split_penalty of half perimeter. Each group
# gets one tie cell at its centre. Nets that reach a port keep their tie cell.
proc tie_groups {pins size} {
  set count [llength $pins]
  if {$count <= $size} {
    return [list $pins]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set least [expr {max(1, $count / 4)}]
  set penalty [expr {$::tie_split_penalty * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best ""
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $pins]
    set heads [growing_boxes $sorted]
    set tails [lreverse [growing_boxes [lreverse $sorted]]]
    for {set split $least} {$split <= $count - $least} {incr split} {
      set extra [expr {($split + $size - 1) / $size + ($count - $split + $size - 1) / $size - $groups}]
      lassign [lindex $heads [expr {$split - 1}]] x0 y0 x1 y1
      lassign [lindex $tails $split] u0 v0 u1 v1
      set cost [expr {$x1 - $x0 + $y1 - $y0 + $u1 - $u0 + $v1 - $v0 + $extra * $penalty}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $axis $split]
      }
    }
  }
  lassign $best - axis split
  set sorted [lsort -real -index $axis $pins]
  return [concat [tie_groups [lrange $sorted 0 [expr {$split - 1}]] $size] \
    [tie_groups [lrange $sorted $split end] $size]]
}

# Bounding box of the first pin, of the first two, and so on: {x0 y0 x1 y1} each
proc growing_boxes {pins} {
  set boxes {}
  set box {}
  foreach pin $pins {
    lassign $pin - x y
    set box [expr {$box eq "" ? [list $x $y $x $y] : [list [expr {min([lindex $box 0], $x)}] \
      [expr {min([lindex $box 1], $y)}] [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
    lappend boxes $box
  }
  return $boxes
}

proc share_tie_cells {all} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach {master_name pin_name value} {sg13g2_tiehi L_HI high sg13g2_tielo L_LO low} {
    set master [$db findMaster $master_name]
    set pins {}
    set old_nets {}
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL" || [$net getBTermCount] > 0} {
        continue
      }
      set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm $pin_name]]
      if {!$all && [llength $loads] <= $::tie_fanout} {
        continue
      }
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend pins [list $iterm $x $y]
        move_pin $iterm
      }
      odb::dbInst_destroy $inst
      lappend old_nets $net
    }
    foreach net $old_nets {
      odb::dbNet_destroy $net
    }
    foreach group [tie_groups $pins $::tie_fanout] {
      if {[llength $group] == 0} {
        continue
      }
      set xs [lmap pin $group {lindex $pin 1}]
      set ys [lmap pin $group {lindex $pin 2}]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2 - [$master getWidth] / 2}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2 - [$master getHeight] / 2}]
      while {[$block findInst "tie_${value}_[incr ::tie_shared_count]"] ne "NULL"} {}
      set name tie_${value}_$::tie_shared_count
      set tie [odb::dbInst_create $block $master $name]
      $tie setLocation [expr {int($x)}] [expr {int($y)}]
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $pin_name] connect $net
      foreach pin $group {
        move_pin [lindex $pin 0] $net
      }
      incr count
    }
    if {[llength $pins] > 0} {
      puts "Ties: [llength $pins] pins tied $value share $count tie cells, at most $::tie_fanout a cell"
    }
  }
  hold_tie_nets
}
set tie_shared_count 0

# A pin moved to a net, or off its net. A cell held out of repair, such as a spare, is released
# for the move and held again.
proc move_pin {iterm {net ""}} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$net eq ""} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# Repair leaves the tie nets alone, and they are released while they are shared out again
proc hold_tie_nets {{hold 1}} {
  foreach net [[ord::get_db_block] getNets] {
    if {[tie_value $net] ne "" && [$net getBTermCount] == 0} {
      $net setDoNotTouch $hold
    }
  }
}
