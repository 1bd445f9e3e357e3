# Scan insertion by odb: flop swap after the floorplan, stitching after global placement

proc is_flop {master} {
  return [regexp {^sg13g2_s?dfrbpq?_[0-9]+$} [$master getName]]
}

# Registers that make or pipeline a reset: every flop whose output reaches an
# asynchronous reset pin or the rst_n pin of a hardened block, and the flops behind those.
proc reset_pipeline_flops {} {
  set block [ord::get_db_block]
  set pending {}
  foreach inst [$block getInsts] {
    set pin [expr {[[$inst getMaster] isBlock] ? "rst_n" : "RESET_B"}]
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  array set visited {}
  set flops {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    set net_name [$net getName]
    if {[info exists visited($net_name)]} {
      continue
    }
    set visited($net_name) 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_flop $master]} {
      lappend flops $inst
      set inputs {D RESET_B}
    } elseif {[string match "sg13g2_tie*" [$master getName]] || [$master isBlock]} {
      continue
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [[$iterm getMTerm] getName]
        }
      }
    }
    foreach pin $inputs {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [lsort -unique $flops]
}

# Swaps every flop but the reset pipeline for its scan twin with the enable on scan_en
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_term [$block findBTerm $enable_port]
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable_net
  }
  array set kept {}
  foreach inst [reset_pipeline_flops] {
    set kept([$inst getName]) 1
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} [$master getName]] || [info exists kept($name)]} {
      continue
    }
    set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "Scan: [array size kept] reset pipeline flops kept, $swapped flops swapped"
  return $swapped
}

# Clock root and edge of a register: followed back through buffers, inverters and clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName]:fall" : [$bterm getName]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master_name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name kind]} {
      if {[string match "*inv*" $master_name]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$cell findITerm A] getNet]
    } else {
      return "[$cell getName]"
    }
  }
}

# Stitches the chains of one clock domain in a serpentine over the placed flops.
# Each chain is a list {scan_in_port scan_out_port} and takes the number of its scan_in bit.
# Returns the rows of the chain list.
proc stitch_domain {domain chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [clock_domain $inst] eq $domain} {
      lassign [$inst getLocation] x y
      set strip [expr {int([microns $y] / $::scan_strip_height)}]
      set key [expr {$strip % 2 ? -$x : $x}]
      lappend flops [list $strip $key $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count < $chain_count} {
    error "Scan: domain $domain has $count scan flops for $chain_count chains"
  }
  set rows {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set members {}
    foreach entry [lrange $flops $first $last] {
      lappend members [lindex $entry 2]
    }
    set members [move_sync_stage_off_end $members]
    lassign [lindex $chains $chain] scan_in scan_out
    connect_chain $members $scan_in $scan_out
    regexp {\[([0-9]+)\]$} $scan_in -> index
    set position 0
    foreach inst $members {
      lappend rows [list $index $position [string map {\\ ""} [$inst getName]] $domain $scan_in $scan_out]
      incr position
    }
    puts "Scan: chain $index from $scan_in to $scan_out, [llength $members] flops on $domain"
  }
  return $rows
}

# A synchronizer's first stage must not drive a scan output, so it trades places with
# the nearest flop before it.
proc move_sync_stage_off_end {members} {
  for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
    if {![string match $::scan_sync_first_stage [[lindex $members $position] getName]]} {
      break
    }
  }
  if {$position < 0} {
    error "Scan: chain holds only first synchronizer stages"
  }
  set last [expr {[llength $members] - 1}]
  set end_flop [lindex $members $position]
  set members [lreplace $members $position $position]
  return [linsert $members $last $end_flop]
}

proc connect_chain {members scan_in scan_out} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $scan_in]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $in_term connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }

  # The scan output has a buffer of its own beside its pin, like every other port. A chain that
  # is stitched again takes the buffer that is there.
  set out_term [$block findBTerm $scan_out]
  set buffer [$block findInst [scan_port_buffer $scan_out]]
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    if {[$out_term getNet] eq "NULL"} {
      $out_term connect [[$buffer findITerm X] getNet]
    }
    return
  }

  # The scan output is tied low in the netlist until it is stitched
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    if {[$tie_net getBTermCount] == 0 && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer_cell] [scan_port_buffer $scan_out]]
  set port_net [odb::dbNet_create $block "[scan_port_buffer $scan_out]_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $out_term connect $port_net
  set core [$block getCoreArea]
  set pin [[lindex [$out_term getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
}

proc scan_port_buffer {port} {
  return "[string map {[ _ ] {}} $port]_buf"
}

proc write_scan_chains {rows file} {
  set channel [open $file w]
  puts $channel "chain\tposition\tinstance\tclock\tscan_in\tscan_out"
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
}

# Chain order from the clock tree
# After the tree is built, the chains are stitched again in the order of the tree: depth first
# from the clock port, with the later subtree first at every branch. Most hops then join flops on
# one leaf net, and the rest join close relatives in the tree, where little clock path is not
# shared, so shift paths need no hold buffers.
proc tree_groups {net arrivals domain} {
  set entries {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_buf_} $master_name]} {
      set below [tree_groups [[$inst findITerm X] getNet] $arrivals $domain]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master_name] && $pin eq "CLK"} {
      set below [tree_groups [[$inst findITerm GCLK] getNet] $arrivals $domain]
    } elseif {$pin eq "CLK" && [$inst findITerm SCD] ne "NULL" && [clock_domain $inst] eq $domain} {
      lappend flops $inst
      continue
    } else {
      continue
    }
    if {[llength $below] > 0} {
      lappend entries [list [group_arrival $below $arrivals] $below]
    }
  }
  if {[llength $flops] > 0} {
    lappend entries [list [group_arrival [list $flops] $arrivals] [list $flops]]
  }
  set groups {}
  foreach entry [lsort -real -decreasing -index 0 $entries] {
    lappend groups {*}[lindex $entry 1]
  }
  return $groups
}

proc group_arrival {groups arrivals} {
  set sum 0.0
  set count 0
  foreach group $groups {
    foreach inst $group {
      set name [$inst getName]
      if {[dict exists $arrivals $name]} {
        set sum [expr {$sum + [dict get $arrivals $name]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# The flops of each group from the one nearest the end of the group before
proc walk_groups {groups} {
  set order {}
  set last {}
  foreach group $groups {
    set left {}
    foreach inst $group {
      lappend left [list $inst {*}[$inst getLocation]]
    }
    while {[llength $left] > 0} {
      set best 0
      if {$last ne ""} {
        set best_distance Inf
        set index 0
        foreach entry $left {
          set distance [expr {abs([lindex $entry 1] - [lindex $last 0]) + abs([lindex $entry 2] - [lindex $last 1])}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
      }
      set entry [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order [lindex $entry 0]
      set last [lrange $entry 1 2]
    }
  }
  return $order
}

# Buffers left driving nothing once the chains are stitched again
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      set net [$output getNet]
      if {$net ne "NULL" && ([$net getBTermCount] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Stitches the chains of one clock domain again in tree order, late arrivals at the given corner.
# Returns the rows of the chain list.
proc restitch_domain {domain chains corner} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach row [clock_sink_arrivals [lindex [split $domain :] 0] $corner] {
    dict set arrivals [lindex $row 0] [lindex $row 4]
  }
  set root [[$block findBTerm $domain] getNet]
  set flops [walk_groups [tree_groups $root $arrivals $domain]]
  set count [llength $flops]
  set chain_count [llength $chains]
  foreach inst $flops {
    [$inst findITerm SCD] disconnect
  }
  set rows {}
  set same 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
    set members [move_sync_stage_off_end $members]
    lassign [lindex $chains $chain] scan_in scan_out
    connect_chain $members $scan_in $scan_out
    regexp {\[([0-9]+)\]$} $scan_in -> index
    set position 0
    set previous ""
    foreach inst $members {
      lappend rows [list $index $position [string map {\\ ""} [$inst getName]] $domain $scan_in $scan_out]
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous eq $leaf} {
        incr same
      }
      set previous $leaf
      incr position
    }
  }
  puts "Scan: $domain chains stitched in tree order, $same of [expr {$count - $chain_count}] hops within a leaf net"
  return $rows
}
