# Clock trunks, taps and the SRAMs' early clock, shared by both levels

# Trunk rule of the long-life set-up, or the same rule made here when the set-up has not written it
proc make_trunk_rule {} {
  set rule_file $::setup_dir/trunk_ndr.tcl
  if {[[ord::get_db_block] findNonDefaultRule rsd_trunk] ne "NULL"} {
    set ::rsd_trunk_ndr rsd_trunk
    set ::rsd_trunk_layers {Metal5 TopMetal1}
  } elseif {[file exists $rule_file]} {
    uplevel #0 [list source $rule_file]
  } else {
    puts "Clock: $rule_file is missing, so the trunk rule is made here"
    set ::rsd_trunk_ndr rsd_trunk
    set ::rsd_trunk_layers {Metal5 TopMetal1}
    create_ndr -name rsd_trunk \
      -width {Metal1 0.16 Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.4 TopMetal1 3.28 TopMetal2 2} \
      -spacing {Metal5 0.42 TopMetal1 3.28}
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "Clock: no net $name"
  }
  return $net
}

# Input pins on a net, other than the ports
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

# Mean place of some pins, in microns
proc pins_location {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A clock buffer centred on a place in microns, with a new net of the same name on its output.
# Detailed placement moves it to a legal site later.
# The buffer is NAME_buf and drives net NAME; a netlist reader rejects a cell and a net of one name
proc add_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell ${name}_buf]
  set x0 [expr {[dbu $x] - [$cell getWidth] / 2}]
  set y0 [expr {[dbu $y] - [$cell getHeight] / 2}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# A clock buffer moved onto the nearest row and held there, so that legalization moves the
# cells around it instead
proc seat_clock_buffer {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$x - [$box dx] / 2 < [$row_box xMin] || $x + [$box dx] / 2 > [$row_box xMax]} {
      continue
    }
    set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Clock: no row for [$inst getName]"
  }
  set row_box [$best getBBox]
  set site [[$best getSite] getWidth]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$row_box xMin] + (($x - [$box dx] / 2 - [$row_box xMin]) / $site) * $site}] [$row_box yMin]
  $inst setPlacementStatus FIRM
}

# The delay in front of the top's tap stands in the tap's row, west of it, so that the trunk
# reaches it as it reaches the tap. Left to legalization, a delay cell drifted a row up and
# the trunk's last 3.4 um to it ran on Metal4. The cell that the trunk drives stands next to the
# tap and the chain runs west from it, so that the trunk ends at one place however many cells
# there are. The other way round, a fourth cell moved the trunk's end 2.4 um west, and 0.84 um
# of the trunk's way into it ran on Metal4.
proc seat_tap_delay {tap} {
  set box [$tap getBBox]
  set x [$box xMin]
  foreach inst [lreverse [delay_buffers [$tap findITerm A]]] {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [$box yMin]
    seat_clock_buffer $inst
  }
}

proc drive_from {inst net} {
  [$inst findITerm A] connect $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Nets behind the clock gates that the given nets drive, which the tree builder must be told of
proc gated_nets {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {lgcp} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend found $gated
          lappend found {*}[gated_nets [list $gated]]
        }
      }
    }
  }
  return $found
}

proc net_names {nets} {
  return [lmap net $nets {$net getName}]
}

# Trunk nets get the double width and spacing rule, and their names go to a file for the checks
proc mark_trunks {names file} {
  set rule [[ord::get_db_block] findNonDefaultRule $::rsd_trunk_ndr]
  set channel [open $file w]
  foreach name $names {
    [find_net $name] setNonDefaultRule $rule
    puts $channel $name
  }
  close $channel
}

# Clock buffers below the given nets, through buffers and clock gates, deepest first
proc tree_buffers {nets} {
  set levels {}
  set depth 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach child [tree_children $net] {
        lassign $child input output
        if {[is_buffer [$input getInst]]} {
          lappend levels [list $depth [$input getInst]]
        }
        lappend next $output
      }
    }
    set nets $next
    incr depth
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $levels] {lindex $entry 1}]
}

# The tree builder can leave a tap with more loads than the kit's fanout limit (15 on one of the
# partition's taps once). The loads of such a net are split across x into groups of at most the
# limit, each behind a buffer at its centre, until the net itself keeps to the limit. Sizing and
# balance come after.
proc limit_tap_fanout {nets limit cell} {
  foreach net $nets {
    set start [llength [net_loads $net]]
    set pass 0
    while {[llength [set loads [net_loads $net]]] > $limit} {
      set count [expr {([llength $loads] + $limit - 1) / $limit}]
      set size [expr {([llength $loads] + $count - 1) / $count}]
      set placed [lsort -real -index 1 [lmap load $loads {list $load {*}[iterm_location $load]}]]
      for {set group 0} {$group < $count} {incr group} {
        set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name [string map {. _ [ _ ] _ \\ {}} [$net getName]]_fanout_${pass}_$group
        insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap member $members {pin_name [lindex $member 0]}]] \
          -location [pins_location [lmap member $members {lindex $member 0}]] -buffer_name $name -net_name $name
      }
      incr pass
    }
    if {$pass > 0} {
      puts "Clock: [$net getName] drove $start loads, now [llength [net_loads $net]] through buffers"
    }
  }
}

# Worst slew at the pins that a cell drives, in ns, at the sessions' late corner
proc driven_slew {inst pin} {
  set worst 0.0
  foreach iterm [net_loads [[$inst findITerm $pin] getNet]] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
  }
  return $worst
}

# The tree builder sizes its buffers for latency, not for load, and a second run on the taps
# takes the trees behind the clock gates up to the largest cell. Each buffer below the taps is set
# back, leaves first, to the smallest of the given cells that keeps the slew at every pin it
# drives within the aim; one that none keeps there gets the largest.
proc size_tree_buffers {nets cells aim} {
  set db [ord::get_db]
  set masters [lmap cell $cells {$db findMaster $cell}]
  set counts {}
  foreach inst [tree_buffers $nets] {
    foreach master $masters {
      $inst swapMaster $master
      if {[driven_slew $inst X] <= $aim} {
        break
      }
    }
    dict incr counts [$master getName]
  }
  puts "Clock: tree buffers sized for a slew of $aim ns: $counts"
}

# A register's clock pin: CLK of any cell but a clock gate
proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {lgcp} [[[$iterm getInst] getMaster] getName]]}]
}

# Cells on a net that the tree goes on through, {input output} each: buffers and clock gates
proc tree_children {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found [list $iterm [[$inst findITerm X] getNet]]
    } elseif {[regexp {lgcp} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [list $iterm [[$inst findITerm GCLK] getNet]]
    }
  }
  return $found
}

# Inputs of the cells below a net that drive registers directly, through buffers and gates. The
# drivers below each cell's input, its own among them, are kept in ::clusters_below.
proc cluster_drivers {net} {
  set found {}
  foreach child [tree_children $net] {
    lassign $child input output
    set below [cluster_drivers $output]
    set own {}
    foreach load [net_loads $output] {
      if {[is_register_clock $load]} {
        set own [list $input]
        break
      }
    }
    dict set ::clusters_below $input [concat $below $own]
    lappend found {*}$own {*}$below
  }
  return $found
}

# Mean late arrival of the registers that a cell drives directly
proc cluster_arrival {input corner} {
  set inst [$input getInst]
  set output [expr {[[$input getMTerm] getName] eq "CLK" ? "GCLK" : "X"}]
  set lates {}
  foreach load [net_loads [[$inst findITerm $output] getNet]] {
    if {[is_register_clock $load]} {
      lappend lates [late_arrival $load $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
}

# Once the buffers are sized for load, the registers behind the clock gates come later than those
# on the taps' own trees. Under each tap, the clusters of registers may come at most the spread
# ahead of the tap's latest cluster. Delay goes in as high in the tree as it can: in front of a
# cell whose clusters are all too early, by what its latest cluster lacks, and then again lower
# down for the clusters that are still too early.
proc balance_clusters {taps corner cell spread} {
  set total 0
  foreach tap $taps {
    set ::cluster_arrival [dict create]
    set ::clusters_below [dict create]
    foreach input [cluster_drivers $tap] {
      dict set ::cluster_arrival $input [cluster_arrival $input $corner]
    }
    set target [expr {[tcl::mathfunc::max {*}[dict values $::cluster_arrival]] - $spread}]
    set count [balance_below $tap $target $corner $cell]
    puts [format "Clock: %s has %d clusters, %d cells delayed toward %.3f ns" [$tap getName] \
      [dict size $::cluster_arrival] $count $target]
    incr total $count
  }
  return $total
}

proc balance_below {net target corner cell} {
  set count 0
  foreach child [tree_children $net] {
    lassign $child input output
    set clusters [dict get $::clusters_below $input]
    if {[llength $clusters] == 0} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap cluster $clusters {dict get $::cluster_arrival $cluster}]]
    if {$latest < $target - $::tap_tolerance} {
      set added [delay_clock_pin $input [expr {$target - $latest}] $corner $cell cluster]
      foreach cluster $clusters {
        dict set ::cluster_arrival $cluster [expr {[dict get $::cluster_arrival $cluster] + $added}]
      }
      incr count
    }
    incr count [balance_below $output $target $corner $cell]
  }
  return $count
}

# Early and late arrival of a clock's rising edge at a pin, in ns, at one corner
proc clock_pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# {name x y early late macro pin} for each register and SRAM clock pin of a clock at one corner.
# The timer gives one clock pin of each SRAM, so the others (A_BIST_CLK) come from the Liberty.
proc clock_sink_arrivals {clock corner} {
  set block [ord::get_db_block]
  set rows {}
  set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  set names [lmap pin $pins {get_full_name $pin}]
  foreach iterm [sram_clock_pins] {
    if {[pin_name $iterm] ni $names} {
      lappend pins [get_pins [pin_name $iterm]]
    }
  }
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set terminal [string range $pin_name [expr {$split + 1}] end]
    set iterm [$inst findITerm $terminal]
    set arrival [clock_pin_arrival $pin $clock $corner]
    if {$arrival eq ""} {
      continue
    }
    lassign [iterm_location $iterm] x y
    lappend rows [list [$inst getName] $x $y {*}$arrival [[$inst getMaster] isBlock] $terminal]
  }
  return $rows
}

# Insertion delay and skew of the registers, and each SRAM pin's lead on the registers within
# the given radius of it. Appends to the file and returns the summary line.
proc report_clock_summary {clock corner radius file} {
  set rows [clock_sink_arrivals $clock $corner]
  set registers {}
  set macros {}
  foreach row $rows {
    if {[lindex $row 5]} {
      lappend macros $row
    } else {
      lappend registers $row
    }
  }
  if {[llength $registers] == 0} {
    error "Clock: no register of $clock has a clock arrival at $corner"
  }
  set lates [lmap row $registers {lindex $row 4}]
  set earliest [tcl::mathfunc::min {*}[lmap row $registers {lindex $row 3}]]
  set latest [tcl::mathfunc::max {*}$lates]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$lates]}]
  set channel [open $file a]
  set summary [format "%s at %s: %d registers, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $clock $corner [llength $registers] $earliest $latest $mean $skew]
  puts $channel $summary
  set macro_names [lmap macro $macros {lindex $macro 0}]
  foreach macro $macros {
    lassign $macro name x y early late - terminal
    # An SRAM with more than one clock pin, such as A_BIST_CLK beside A_CLK, is listed by pin
    if {[llength [lsearch -all -exact $macro_names $name]] > 1} {
      set name $name/$terminal
    }
    set near {}
    foreach row $registers {
      if {hypot([lindex $row 1] - $x, [lindex $row 2] - $y) < $radius} {
        lappend near [lindex $row 4]
      }
    }
    if {[llength $near] == 0} {
      puts $channel [format "  %s: late %.3f ns, no register within %.0f um" $name $late $radius]
      continue
    }
    set around [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
    puts $channel [format "  %s: late %.3f ns, %d registers within %.0f um at %.3f ns, lead %.3f ns" \
      $name $late [llength $near] $radius $around [expr {$around - $late}]]
  }
  close $channel
  puts "Clock: $summary"
  return $summary
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Register instances behind a net, through buffers and clock gates
proc registers_behind {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[registers_behind [[$inst findITerm X] getNet]]
    } elseif {[regexp {lgcp} [[$inst getMaster] getName]]} {
      lappend found {*}[registers_behind [[$inst findITerm GCLK] getNet]]
    } elseif {[is_register_clock $iterm]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Mean late arrival of the registers behind each net, at one corner
proc mean_register_arrival {net corner} {
  set arrivals [dict create]
  foreach row [clock_sink_arrivals clk $corner] {
    dict set arrivals [lindex $row 0] [lindex $row 4]
  }
  set times {}
  foreach name [registers_behind $net] {
    if {[dict exists $arrivals $name]} {
      lappend times [dict get $arrivals $name]
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc late_arrival {iterm corner} {
  return [lindex [clock_pin_arrival [get_pins [pin_name $iterm]] clk $corner] 1]
}

set clock_estimate -placement

# The delay buffers in front of a clock pin
proc delay_buffers {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_delay_* [[$driver getInst] getName]]} {
      break
    }
    lappend found [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

# Takes out the delay buffers in front of the pins, so that they can be laid again. An empty list
# must never reach remove_buffers, which would then strip every buffer.
proc clear_delay {iterms} {
  set names {}
  foreach iterm $iterms {
    foreach inst [delay_buffers $iterm] {
      # The clock pins of one SRAM share their delay
      set name [string map {\\ {}} [$inst getName]]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  if {[llength $names] > 0} {
    remove_buffers [get_cells $names]
    estimate_parasitics $::clock_estimate
  }
  return [llength $names]
}

# Puts buffers in front of a clock pin, or of pins that share a net, one at a time, until the
# arrival at the first has grown by the given time less half a buffer's delay. Returns the time
# added. A later pass names its buffers apart with a tag, so that they keep clear of the names of
# the first.
proc delay_clock_pin {iterms delay corner cell {tag ""}} {
  set iterm [lindex $iterms 0]
  set start [late_arrival $iterm $corner]
  set now $start
  set step 0.0
  set count 0
  set name [string map {. _ [ _ ] _ / _ \\ {}} [[$iterm getInst] getName]]
  while {$now - $start + $step / 2 < $delay} {
    set pins [get_pins [lmap load $iterms {pin_name $load}]]
    lassign [iterm_location $iterm] x y
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name clk_delay${tag}_${name}_$count -net_name clk_delay${tag}_${name}_$count
    # The new net takes over the rule of the net that it was split from, but a link between
    # two delay buffers is no trunk and keeps the default width.
    [$iterm getNet] setNonDefaultRule NULL
    estimate_parasitics $::clock_estimate
    set before $now
    set now [late_arrival $iterm $corner]
    set step [expr {$now - $before}]
    incr count
    if {$step <= 0.0} {
      break
    }
  }
  return [expr {$now - $start}]
}

# The registers of every tap are brought to the latest tap's mean arrival, plus the given raise,
# by delay in front of the earlier taps.
proc balance_taps {taps corner cell tolerance {raise 0.0}} {
  clear_delay [lmap tap $taps {[[$tap getFirstOutput] getInst] findITerm A}]
  set means {}
  foreach tap $taps {
    lappend means [mean_register_arrival $tap $corner]
  }
  set latest [expr {[tcl::mathfunc::max {*}$means] + $raise}]
  foreach tap $taps mean $means {
    set short [expr {$latest - $mean}]
    if {$short > $tolerance} {
      set driver [[$tap getFirstOutput] getInst]
      set added [delay_clock_pin [$driver findITerm A] $short $corner $cell]
      puts [format "Clock: %s %.3f ns early, %.3f ns added" [$tap getName] $short $added]
    }
  }
}

# {iterm lead} of each SRAM clock pin: the mean arrival of the registers within the radius, less
# the pin's own
proc sram_leads {pins corner radius} {
  set registers {}
  foreach row [clock_sink_arrivals clk $corner] {
    if {![lindex $row 5]} {
      lappend registers $row
    }
  }
  set leads {}
  foreach iterm $pins {
    lassign [iterm_location $iterm] x y
    set near {}
    foreach row $registers {
      if {hypot([lindex $row 1] - $x, [lindex $row 2] - $y) < $radius} {
        lappend near [lindex $row 4]
      }
    }
    if {[llength $near] == 0} {
      set near [lmap row $registers {lindex $row 4}]
    }
    set around [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
    lappend leads [list $iterm [expr {$around - [late_arrival $iterm $corner]}]]
  }
  return $leads
}

# SRAM clock pins that lead their registers by more than the target and its tolerance are
# delayed to the target. The clock pins of an SRAM on one net are delayed together, by the lead
# of the first.
proc schedule_srams {pins corner radius target tolerance cell} {
  clear_delay $pins
  set delayed {}
  foreach entry [sram_leads $pins $corner $radius] {
    lassign $entry iterm lead
    if {$iterm in $delayed} {
      continue
    }
    set group {}
    foreach pin $pins {
      if {[$pin getInst] eq [$iterm getInst] && [$pin getNet] eq [$iterm getNet]} {
        lappend group $pin
      }
    }
    lappend delayed {*}$group
    if {$lead > $target + $tolerance} {
      set added [delay_clock_pin $group [expr {$lead - $target}] $corner $cell]
      puts [format "Clock: %s leads by %.3f ns, %.3f ns added" [[$iterm getInst] getName] $lead $added]
    }
  }
}

# A partition's insertion delay at the corner of its timing view: the mean arrival at its
# registers that its final stage wrote beside the view, or else the middle of the first entries of
# the view's shortest and longest clock tree paths. The SRAMs' early clock sets the shortest path,
# so that middle lies well below the registers.
proc partition_insertion {library} {
  set file [file join $::part_dir clock_insertion.txt]
  if {[file exists $file] && [regexp {_([a-z]+)\.lib$} $library -> corner]} {
    set channel [open $file]
    set means [read $channel]
    close $channel
    if {[dict exists $means $corner]} {
      return [dict get $means $corner]
    }
  }
  set channel [open $library]
  set text [read $channel]
  close $channel
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\[^\"\]*values\\(\"(\[-0-9.\]+)" $text -> value]} {
      error "Clock: $library has no $kind"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2}]
}

# Mean late arrival at the registers of a clock at one corner
proc register_mean_arrival {clock corner} {
  set lates {}
  foreach row [clock_sink_arrivals $clock $corner] {
    if {![lindex $row 5]} {
      lappend lates [lindex $row 4]
    }
  }
  return [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
}

# Balance of the partition: taps first, then the SRAMs' lead. Where an SRAM leads by less than
# the target, every tap is raised by the shortfall, so that the SRAM pins need no delay cells and
# their input hold is met by the schedule alone.
proc balance_partition_clock {} {
  set block [ord::get_db_block]
  set taps {}
  foreach net [$block getNets] {
    if {[regexp {^clk_leaf_[0-9]+$} [$net getName]]} {
      lappend taps $net
    }
  }
  set pins [sram_clock_pins]
  clear_delay $pins
  balance_taps $taps slow $::clock_delay_cell $::tap_tolerance
  set shortest [tcl::mathfunc::min {*}[lmap entry [sram_leads $pins slow $::sram_lead_radius] {lindex $entry 1}]]
  if {$shortest < $::sram_lead - $::tap_tolerance} {
    puts [format "Clock: SRAMs lead by %.3f ns at least, taps raised by %.3f ns" $shortest [expr {$::sram_lead - $shortest}]]
    balance_taps $taps slow $::clock_delay_cell $::tap_tolerance [expr {$::sram_lead - $shortest}]
  }
  schedule_srams $pins slow $::sram_lead_radius $::sram_lead $::sram_lead_tolerance $::clock_delay_cell

  # Delay in front of a tap stands in the tap's row, as at the top: a delay cell that legalization
  # put 3.4 um off the branch took the trunk's way into it onto Metal4.
  foreach tap $taps {
    seat_tap_delay [[$tap getFirstOutput] getInst]
  }
}

# Balance of the top: its registers come at the partition pins' arrival plus the partitions' own
# insertion delay, by delay in front of the tap or in front of the partition pins
proc balance_top_clock {} {
  set block [ord::get_db_block]
  set tap [$block findInst clk_leaf_buf]
  set leaf_net [[$tap findITerm X] getNet]
  set pins [lmap inst [block_instances] {$inst findITerm clk}]
  clear_delay [concat [list [$tap findITerm A]] $pins]
  set insertion [partition_insertion [lindex $::slow_libs end]]
  set pin_arrival 0.0
  foreach iterm $pins {
    set pin_arrival [expr {$pin_arrival + [late_arrival $iterm slow] / [llength $pins]}]
  }
  set top_mean [mean_register_arrival $leaf_net slow]
  set short [expr {$pin_arrival + $insertion - $top_mean}]
  puts [format "Clock: partition pins at %.3f ns with %.3f ns inside, top registers at %.3f ns" \
    $pin_arrival $insertion $top_mean]
  if {$short > $::tap_tolerance} {
    set added [delay_clock_pin [$tap findITerm A] $short slow $::clock_delay_cell]
    seat_tap_delay $tap
    puts [format "Clock: top registers %.3f ns early, %.3f ns added" $short $added]
  } elseif {$short < -$::tap_tolerance} {
    foreach iterm $pins {
      set added [delay_clock_pin $iterm [expr {-$short}] slow $::clock_delay_cell]
      puts [format "Clock: %s %.3f ns early, %.3f ns added" [[$iterm getInst] getName] [expr {-$short}] $added]
    }
  }
}

# Mean late arrival at the partition clock pins and the top's registers, and how far the top's
# registers fall short of the pins plus the partitions' own insertion, at one corner
proc top_clock_offset {corner} {
  set block [ord::get_db_block]
  set leaf_net [[[$block findInst clk_leaf_buf] findITerm X] getNet]
  set pins [lmap inst [block_instances] {$inst findITerm clk}]
  set insertion [partition_insertion [lindex [set ::${corner}_libs] end]]
  set pin_arrival 0.0
  foreach iterm $pins {
    set pin_arrival [expr {$pin_arrival + [late_arrival $iterm $corner] / [llength $pins]}]
  }
  set top_mean [mean_register_arrival $leaf_net $corner]
  set short [expr {$pin_arrival + $insertion - $top_mean}]
  puts [format "Clock: %s, partition pins at %.3f ns with %.3f ns inside, top registers at %.3f ns, %.3f ns short" \
    $corner $pin_arrival $insertion $top_mean $short]
  return $short
}

# Balance of the top on extracted wires. The estimates of the tree and route stages put the
# trunk slower than extraction does, so the top's registers end early against the partitions'
# registers. The shortfall is read from the extracted arrivals and laid as delay behind the one
# already there. The hold buffers that the earlier balance called for come out, and the repair
# that follows lays again those that are still needed.
proc rebalance_top_clock {pass} {
  set block [ord::get_db_block]
  set tap [$block findInst clk_leaf_buf]
  set pins [lmap inst [block_instances] {$inst findITerm clk}]
  set short [top_clock_offset slow]
  top_clock_offset fast
  set holds [get_cells -quiet hold*]
  if {[llength $holds] > 0} {
    remove_buffers $holds
    puts "Clock: [llength $holds] hold buffers removed"
  }
  estimate_parasitics -placement
  set ::clock_estimate -placement
  if {$short > $::tap_tolerance} {
    set added [delay_clock_pin [$tap findITerm A] $short slow $::clock_delay_cell _extracted$pass]
    seat_tap_delay $tap
    puts [format "Clock: top registers %.3f ns early on extracted wires, %.3f ns added" $short $added]
  } elseif {$short < -$::tap_tolerance} {
    foreach iterm $pins {
      set added [delay_clock_pin $iterm [expr {-$short}] slow $::clock_delay_cell _extracted$pass]
      puts [format "Clock: %s %.3f ns early on extracted wires, %.3f ns added" [[$iterm getInst] getName] [expr {-$short}] $added]
    }
  }
}

# Worst setup slack of the paths that leave the registers behind a clock pin, at the slow corner.
# A register counts itself; a clock gate counts every register behind its gated clock.
proc launch_slack {inst} {
  if {[regexp {lgcp} [[$inst getMaster] getName]]} {
    set names [registers_behind [[$inst findITerm GCLK] getNet]]
  } else {
    set names [list [$inst getName]]
  }
  set pins [get_pins -quiet [lmap name $names {string cat [string map {\\ {}} $name] /CLK}]]
  if {[llength $pins] == 0} {
    return ""
  }
  set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1 -scene slow]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Useful skew at the partition's input ports. A port's budget leaves the partition 30% of the
# period, and registers on an early leaf get less of it. Each register or clock gate that an input
# port reaches with less than the target slack is clocked later by the shortfall, where the paths
# that leave it keep the target on top of the delay. Slack is read on the extracted wires that
# are loaded, before the estimates for the new buffers replace them.
proc skew_port_captures {pass} {
  set block [ord::get_db_block]
  set target $::port_skew_target
  set chosen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $target -scene slow] {
    set start [get_full_name [get_property $path startpoint]]
    if {[llength [get_ports -quiet $start]] == 0} {
      continue
    }
    set end [get_full_name [get_property $path endpoint]]
    set inst [$block findInst [string range $end 0 [expr {[string last / $end] - 1}]]]
    if {$inst eq "NULL" || [dict exists $chosen [$inst getName]]} {
      continue
    }
    set need [expr {$target - [get_property $path slack]}]
    set launch [launch_slack $inst]
    if {$need > $::port_skew_limit || $launch eq "" || $launch < $need + $target} {
      puts [format "Clock: %s from %s short by %.3f ns, launch slack %s, left" \
        [$inst getName] $start $need $launch]
      continue
    }
    dict set chosen [$inst getName] $need
  }
  estimate_parasitics -placement
  set ::clock_estimate -placement
  dict for {name need} $chosen {
    set inst [$block findInst $name]
    set added [delay_clock_pin [$inst findITerm CLK] $need slow $::clock_delay_cell _skew$pass]
    puts [format "Clock: %s clocked %.3f ns later for its input port path (%.3f ns short)" $name $added $need]
  }
}
