# Floorplan and scan check of a placed level (DESIGN_NAME, CHECK_SETTINGS, CHECK_DEF, CHECK_CHAINS)

set level $::env(DESIGN_NAME)
source $::env(CHECK_SETTINGS)
# The deep-ring derivative's levels are checked as the main design's. Its ring SRAMs share the
# event buffer's master, so its settings name the ring master and the event buffer's instance.
set level_kind [regsub {_deep$} $level {}]
if {$level_kind eq "rsd_part" && ![info exists ring_sram_master]} {
  set ring_sram_master $sram_256_master
}
source scripts/load_layout.tcl
load_layout $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc note {message} {
  puts "ok: $message"
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set top_signal [layer_number TopMetal1]

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$level_kind eq "rsd_part"} {
  if {$utilization < 55 || $utilization > 70} {
    fail [format "utilization %.1f%% is outside 55%% to 70%% (target %.0f%%)" $utilization [expr {100 * $target_utilization}]]
  } else {
    note [format "utilization %.1f%% (target %.0f%%)" $utilization [expr {100 * $target_utilization}]]
  }
} else {
  note [format "utilization %.1f%%" $utilization]
}

# Outline
# The partition keeps its aspect within a tenth of the plan's, and the top stays within a tenth
# of square.
set die_area [expr {$die_width * $die_height}]
if {$die_area > $outline_limit} {
  fail [format "die %.0f um2 is over the outline limit of %.0f um2" $die_area $outline_limit]
} else {
  note [format "die %.2f x %.2f um, %.0f um2 (limit %.0f um2)" $die_width $die_height $die_area $outline_limit]
}
if {$level_kind eq "rsd_part"} {
  set aspect [expr {$die_height / $die_width}]
  set planned $aspect_ratio
} else {
  set aspect [expr {$die_width / $die_height}]
  set planned 1.0
}
if {abs($aspect - $planned) > 0.1 * $planned} {
  fail [format "aspect %.2f is more than a tenth off %.2f" $aspect $planned]
} else {
  note [format "aspect %.2f (plan %.2f)" $aspect $planned]
}

# Routing layers
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $range -] 1]
  if {[layer_number $highest] > $top_signal} {
    fail "$kind routing reaches $highest, above TopMetal1"
  } else {
    note "$kind routing up to $highest"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_signal} {
        fail "pin [plain_name $bterm] lies on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name eq "TopMetal2" && ($level_kind ne "rsd_top" || [$net getSigType] ni {POWER GROUND})} {
        fail "[plain_name $net] has a TopMetal2 shape in $level"
        break
      }
    }
  }
}

proc find_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# Pin sides
proc pin_place {name} {
  set box [[find_port $name] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMin] == 0} {
    set edge bottom
  } elseif {[$box yMax] == [$::die yMax]} {
    set edge top
  } elseif {[$box xMin] == 0} {
    set edge left
  } elseif {[$box xMax] == [$::die xMax]} {
    set edge right
  } else {
    set edge inside
  }
  return [list $edge $x $y]
}

proc expected_edge {name} {
  if {[regexp {^(adc[0-9]_data|clk$)} $name]} {
    return bottom
  }
  if {$::level_kind eq "rsd_top" && [string match trig_* $name]} {
    return left
  }
  return top
}

set pin_faults 0
array set pin_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain_name $bterm]
  lassign [pin_place $name] edge x y
  set pin_x($name) $x
  set expected [expected_edge $name]
  if {$edge ne $expected} {
    fail "pin $name is on the $edge edge, not $expected"
    incr pin_faults
  } elseif {$level_kind eq "rsd_part" && $edge eq "top" && $x > $north_pin_share * $die_width} {
    fail [format "pin %s at x %.1f um is past the west %.0f%% of the north edge" $name $x [expr {100 * $north_pin_share}]]
    incr pin_faults
  } elseif {$level_kind eq "rsd_top" && $edge eq "top" && $x > $die_width - $keep_out_size} {
    fail "pin $name lies over the keep-out"
    incr pin_faults
  }
}
if {$pin_faults == 0} {
  note "every pin on its edge"
}

# ADC order and clock
if {$level_kind eq "rsd_part"} {
  set previous -1.0
  set ordered 1
  foreach channel {0 1} {
    for {set bit 0} {$bit < 96} {incr bit} {
      set x $pin_x(adc${channel}_data\[$bit\])
      if {$x <= $previous || ($channel == 1 && $bit == 0 && $pin_x(clk) >= $x)} {
        set ordered 0
      }
      set previous $x
    }
  }
  if {!$ordered || $pin_x(clk) <= $pin_x(adc0_data\[95\])} {
    fail "adc0_data, clk and adc1_data are not in channel order along the south edge"
  } else {
    note "adc0_data, clk and adc1_data in channel order"
  }
} else {
  set partition [[ord::get_db] findMaster $partition_master]
  set misaligned 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master || ![string match $partition_pattern [plain_name $inst]]} {
      continue
    }
    regexp {([0-9]+)$} [plain_name $inst] -> index
    set origin_x [um [lindex [$inst getOrigin] 0]]
    foreach channel {0 1} {
      for {set bit 0} {$bit < 96} {incr bit} {
        set box [[lindex [[$partition findMTerm adc${channel}_data\[$bit\]] getMPins] 0] getBBox]
        set local [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set port adc[expr {2 * $index + $channel}]_data\[$bit\]
        if {abs($pin_x($port) - $origin_x - $local) > 0.01} {
          incr misaligned
        }
      }
    }
  }
  if {$misaligned > 0} {
    fail "$misaligned adc pins do not line up with their partition pins"
  } else {
    note "adc pins line up with the partitions' pins"
  }
}
if {abs($pin_x(clk) - $die_width / 2) > 1.0} {
  fail [format "clk at x %.2f um is not at the south centre (%.2f um)" $pin_x(clk) [expr {$die_width / 2}]]
} else {
  note "clk at the south centre"
}

# Macros
set macro_faults 0
if {$level_kind eq "rsd_part"} {
  array set slice_y {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[info exists event_buffer_pattern]} {
      set event_buffer [expr {[[$inst getMaster] isBlock] && [string match $event_buffer_pattern $name]}]
    } else {
      set event_buffer [expr {$master_name eq $sram_512_master}]
    }
    if {$master_name eq $ring_sram_master && !$event_buffer} {
      if {![regexp $sram_bank_regexp $name -> bank] || ![regexp $sram_slice_regexp $name -> slice]} {
        fail "no bank and slice in the SRAM name $name"
        incr macro_faults
        continue
      }
      set expected [expr {$bank == 0 ? "R90" : "R270"}]
      if {[$inst getOrient] ne $expected} {
        fail "bank $bank SRAM $name is [$inst getOrient], not $expected"
        incr macro_faults
      }
      if {($bank == 0 && [$box xMin] != [$core xMin]) || ($bank == 1 && [$box xMax] != [$core xMax])} {
        fail "bank $bank SRAM $name does not stand on the [expr {$bank == 0 ? "west" : "east"}] edge of the core"
        incr macro_faults
      }
      lappend slice_y($slice) [$box yMin]
    } elseif {$event_buffer} {
      if {[$inst getOrient] ne "R90"} {
        fail "event buffer $name is [$inst getOrient], not R90"
        incr macro_faults
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {abs($centre - ([$core xMin] + [$core xMax]) / 2.0) > $top_strap_pitch * $units} {
        fail "event buffer $name is not in the centre"
        incr macro_faults
      }
      if {[$core yMax] - [$box yMax] > 50 * $units} {
        fail "event buffer $name is not at the north"
        incr macro_faults
      }
    }
  }
  if {[array size slice_y] != 3} {
    fail "[array size slice_y] SRAM slices found, 3 expected"
    incr macro_faults
  }
  foreach slice [array names slice_y] {
    if {[llength $slice_y($slice)] != 2 || [lindex $slice_y($slice) 0] != [lindex $slice_y($slice) 1]} {
      fail "slice $slice of the two banks is not at one height"
      incr macro_faults
    }
  }
} else {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master || ![string match $partition_pattern [plain_name $inst]]} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      fail "partition [plain_name $inst] is [$inst getOrient], not R0"
      incr macro_faults
    }
    set box [$inst getBBox]
    if {abs([um [$box yMin]] - 30.0) > 0.5} {
      fail [format "partition %s stands %.2f um above the south edge, not 30" [plain_name $inst] [um [$box yMin]]]
      incr macro_faults
    }
    lappend boxes [list [$box xMin] [$box xMax]]
  }
  if {[llength $boxes] != 4} {
    fail "[llength $boxes] partitions found, 4 expected"
    incr macro_faults
  }
  set boxes [lsort -integer -index 0 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set channel [um [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]]
    if {$channel > 40.0 || $channel <= 0} {
      fail [format "channel %d between partitions is %.2f um, not above 0 and at most 40" $index $channel]
      incr macro_faults
    }
  }

  # Keep-out
  set keep_x1 [expr {[$die xMax] - round($keep_out_size * $units)}]
  set keep_y1 [expr {[$die yMax] - round($keep_out_size * $units)}]
  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keep_x1 && [$box yMax] > $keep_y1} {
      incr intruders
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] > $keep_x1 && [$box yMax] > $keep_y1} {
          incr intruders
        }
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells or supply shapes lie in the north-east keep-out"
  } else {
    note "north-east keep-out empty"
  }
}
if {$macro_faults == 0} {
  note "macros in place and orientation"
}

# Scan chains
# The flop behind a net, through the buffers and inverters that repair put on the chain.
# An odd number of inverters marks the flop as inverted.
proc driving_flop {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [expr {$inverted ? "[plain_name $bterm]:inverted" : [plain_name $bterm]}]
        }
      }
      return none
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
      set inverted [expr {$inverted ^ [string match *inv* $master_name]}]
      set net [[$cell findITerm A] getNet]
    } else {
      return [expr {$inverted ? "[plain_name $cell]:inverted" : [plain_name $cell]}]
    }
  }
  return none
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[plain_name $bterm]:fall" : [plain_name $bterm]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[regexp {lgcp} $master_name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
      set inverted [expr {$inverted ^ [string match *inv* $master_name]}]
      set net [[$cell findITerm A] getNet]
    } else {
      return "gated by [plain_name $cell]"
    }
  }
  return none
}

array set instance {}
foreach inst [$block getInsts] {
  set instance([plain_name $inst]) $inst
}
array set chain_flops {}
array set chain_ports {}
set channel [open $::env(CHECK_CHAINS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] chain position name clock scan_in scan_out
  lappend chain_flops($chain) $name
  set chain_ports($chain) [list $scan_in $scan_out]
}
close $channel

set expected_chains 0
foreach domain_chains $scan_chains {
  incr expected_chains [llength [lindex $domain_chains 1]]
}
set scan_faults 0
if {[array size chain_flops] != $expected_chains} {
  fail "[array size chain_flops] scan chains listed, $expected_chains expected"
  incr scan_faults
}
array set lengths {}
foreach chain [lsort -integer [array names chain_flops]] {
  lassign $chain_ports($chain) scan_in scan_out
  set previous $scan_in
  set clocks {}
  foreach name $chain_flops($chain) {
    if {![info exists instance($name)]} {
      fail "chain $chain names $name, which the layout lacks"
      incr scan_faults
      break
    }
    set inst $instance($name)
    set scan_pin [$inst findITerm SCD]
    if {$scan_pin eq "NULL" || [driving_flop [$scan_pin getNet]] ne $previous} {
      fail "chain $chain breaks between $previous and $name"
      incr scan_faults
      break
    }
    lappend clocks [clock_root $inst]
    set previous $name
  }
  if {[driving_flop [[find_port $scan_out] getNet]] ne $previous} {
    fail "chain $chain does not end on $scan_out"
    incr scan_faults
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq "none"} {
    fail "chain $chain mixes or lacks clocks: [join $clocks {, }]"
    incr scan_faults
  }
  if {[string match $scan_sync_first_stage [lindex $chain_flops($chain) end]]} {
    fail "chain $chain ends on the synchronizer stage [lindex $chain_flops($chain) end]"
    incr scan_faults
  }
  lappend lengths([join $clocks]) [llength $chain_flops($chain)]
  puts "chain $chain: [llength $chain_flops($chain)] flops on [join $clocks {, }]"
}
foreach clock [array names lengths] {
  set longest [tcl::mathfunc::max {*}$lengths($clock)]
  set shortest [tcl::mathfunc::min {*}$lengths($clock)]
  if {$longest > 1.1 * $shortest + 1} {
    fail "chains on $clock differ in length ($shortest to $longest flops)"
    incr scan_faults
  }
}
if {$scan_faults == 0} {
  note "$expected_chains scan chains stitched, one clock each"
}

if {$failures > 0} {
  puts "check_floorplan: $level has $failures violations"
  exit 1
}
puts "check_floorplan: $level passes"
