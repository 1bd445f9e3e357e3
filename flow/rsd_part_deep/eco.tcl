# Final stage of rsd_part_deep on its routed database

# Balance on extracted wires
# The route stage lays the delay in front of the taps and SRAMs from global routes, which put the
# TopMetal1 trunk up to 0.35 ns and the Metal5 branches 0.1 to 0.15 ns slower than extraction
# does. Extracted, the trunk reaches all four branches within 3 ps, so the south tap, which has
# the shallowest tree and gets the most delay, ended 0.4 ns behind the other taps, and its ADC
# capture registers 0.46 ns behind the mean arrival. Each pass therefore reads the extracted
# arrivals, takes delay cells out in front of a tap or SRAM that is late and lays more in front of
# one that is early. The port captures get their useful skew as in rsd_part.
proc rebalance_partition_clock {pass} {
  set block [ord::get_db_block]
  set taps {}
  foreach net [$block getNets] {
    if {[regexp {^clk_leaf_[0-9]+$} [$net getName]]} {
      lappend taps $net
    }
  }
  set arrivals [dict create]
  set registers {}
  foreach row [clock_sink_arrivals clk slow] {
    if {![lindex $row 5]} {
      dict set arrivals [lindex $row 0] [lindex $row 4]
      lappend registers $row
    }
  }

  # Taps: the mean arrival of each tap's registers without the delay in front of it
  set tap_of [dict create]
  set chains [dict create]
  set bases [dict create]
  foreach tap $taps {
    set times {}
    foreach name [registers_behind $tap] {
      dict set tap_of $name $tap
      lappend times [dict get $arrivals $name]
    }
    set steps [delay_steps [[[$tap getFirstOutput] getInst] findITerm A]]
    dict set chains $tap $steps
    dict set bases $tap [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [chain_delay $steps]}]
  }
  set target [tcl::mathfunc::max {*}[dict values $bases]]
  set changes [dict create]
  foreach tap $taps {
    dict set changes $tap [expr {$target - [dict get $bases $tap] - [chain_delay [dict get $chains $tap]]}]
  }

  # SRAMs: each lead once the taps have moved, from the registers of each tap around the SRAM
  set srams [dict create]
  foreach entry [sram_leads [sram_clock_pins] slow $::sram_lead_radius] {
    lassign $entry iterm lead
    set inst [$iterm getInst]
    if {[dict exists $srams $inst]} {
      continue
    }
    lassign [iterm_location $iterm] x y
    set shifts {}
    foreach row $registers {
      if {hypot([lindex $row 1] - $x, [lindex $row 2] - $y) < $::sram_lead_radius && [dict exists $tap_of [lindex $row 0]]} {
        lappend shifts [dict get $changes [dict get $tap_of [lindex $row 0]]]
      }
    }
    set shift [expr {[llength $shifts] ? [tcl::mathop::+ {*}$shifts] / [llength $shifts] : 0.0}]
    set pins {}
    foreach pin [sram_clock_pins] {
      if {[$pin getInst] eq $inst && [$pin getNet] eq [$iterm getNet]} {
        lappend pins $pin
      }
    }
    dict set srams $inst [list $pins [expr {$lead + $shift}] [delay_steps $iterm]]
  }

  # Where an SRAM with no delay left in front of it would still lead by too little, every tap is
  # raised by the shortfall.
  set shortest Inf
  dict for {inst entry} $srams {
    lassign $entry pins lead steps
    set shortest [expr {min($shortest, $lead + [chain_delay $steps])}]
  }
  if {$shortest < $::sram_lead - $::tap_tolerance} {
    set raise [expr {$::sram_lead - $shortest}]
    foreach tap $taps {
      dict set changes $tap [expr {[dict get $changes $tap] + $raise}]
    }
    dict for {inst entry} $srams {
      lassign $entry pins lead steps
      dict set srams $inst [list $pins [expr {$lead + $raise}] $steps]
    }
    puts [format "Clock: SRAMs lead by %.3f ns at least without delay, taps raised by %.3f ns" $shortest $raise]
  }

  # The first pass takes out the hold buffers that the route stage laid against its own clock,
  # and the repair after the balance lays again those that are still needed (47 of 540 once).
  # They lengthen the input port paths, so the port captures get their skew in the second pass,
  # read on the extracted wires before anything moves.
  if {$pass == 1} {
    set holds [get_cells -quiet hold*]
    if {[llength $holds] > 0} {
      remove_buffers $holds
      estimate_parasitics -placement
      puts "Clock: [llength $holds] hold buffers removed"
    }
  } else {
    skew_port_captures $pass
  }

  foreach tap $taps {
    set change [dict get $changes $tap]
    puts [format "Clock: %s %+.3f ns on extracted wires" [$tap getName] $change]
    adjust_delay [list [[[$tap getFirstOutput] getInst] findITerm A]] [dict get $chains $tap] $change \
      $::tap_tolerance 1 _extracted$pass
    seat_tap_delay [[$tap getFirstOutput] getInst]
  }
  dict for {inst entry} $srams {
    lassign $entry pins lead steps
    set change [expr {$lead - $::sram_lead}]
    puts [format "Clock: %s leads by %.3f ns on extracted wires once the taps move, %+.3f ns" [$inst getName] $lead $change]
    adjust_delay $pins $steps $change $::sram_lead_tolerance 0 _extracted$pass
  }
}

# {buffer delay} of each delay cell in front of a clock pin, nearest the pin first, on the
# parasitics loaded
proc delay_steps {iterm} {
  set steps {}
  set downstream [late_arrival $iterm slow]
  foreach inst [delay_buffers $iterm] {
    set upstream [late_arrival [$inst findITerm A] slow]
    lappend steps [list $inst [expr {$downstream - $upstream}]]
    set downstream $upstream
  }
  return $steps
}

proc chain_delay {steps} {
  return [tcl::mathop::+ 0.0 {*}[lmap step $steps {lindex $step 1}]]
}

# Moves the arrival at some clock pins by a change in ns: delay cells come out, nearest the pins
# first, while a cell's step fits in what is left, or more go in. A tap keeps the cell that its
# branch drives, because that net is a trunk.
proc adjust_delay {pins steps change tolerance keep_first tag} {
  if {$change > $tolerance} {
    delay_clock_pin $pins $change slow $::clock_delay_cell $tag
  } elseif {$change < -$tolerance} {
    set left [expr {-$change}]
    set names {}
    set removable [expr {[llength $steps] - $keep_first}]
    foreach step [lrange $steps 0 [expr {$removable - 1}]] {
      lassign $step inst delay
      if {$delay > $left + $delay / 2} {
        break
      }
      lappend names [string map {\\ {}} [$inst getName]]
      set left [expr {$left - $delay}]
    }
    if {[llength $names] > 0} {
      remove_buffers [get_cells $names]
      estimate_parasitics -placement
    }
    puts [format "Clock: %d delay cells taken out, %.3f ns of the change left" [llength $names] [expr {-$left}]]
  }
}

source flow/lib/eco.tcl
