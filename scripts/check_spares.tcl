# Spare cells of a final layout: the count of each cell against the settings, every spare in
# place with its inputs tied and its outputs open, the flops off the clock and the scan chains,
# and the farthest point of the standard-cell area from a cluster centre (DESIGN_NAME,
# CHECK_SETTINGS, CHECK_DIR or CHECK_DEF, CHECK_CHAINS). After a metal-only ECO, CHECK_USED and
# CHECK_FREED name files that list the spares that the ECO used and the cells that it left
# without a load: each used spare must drive a net, have no open input and at least one input off
# the tie nets (a tied input is a constant of its function), and each freed cell must keep its
# place with its output open.

source $::env(CHECK_SETTINGS)
source scripts/load_layout.tcl
source flow/lib/common.tcl
source flow/lib/spares.tcl
set level $::env(DESIGN_NAME)
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : $results_dir}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$check_dir/final.def"}]
set chains_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$check_dir/scan_chains.txt"}]
# The area is sampled at half the pitch that the flow spreads the clusters over
set sample_pitch [expr {$spare_pitch / 2}]

proc fail {message} {
  puts "spares: $::level $message, FAIL"
  exit 1
}

foreach input [list $def_file $chains_file] {
  if {![file readable $input]} {
    fail "cannot read $input"
  }
}
load_layout $def_file
set block [ord::get_db_block]

# Scan chain members
set chained {}
set channel [open $chains_file]
gets $channel
while {[gets $channel line] >= 0} {
  dict set chained [lindex [split $line \t] 2] 1
}
close $channel

# Spares named in the settings
set expected [dict create]
set wanted [dict create]
for {set cluster 1} {$cluster <= $spare_clusters} {incr cluster} {
  foreach {master count} $spare_cluster {
    for {set copy 0} {$copy < $count} {incr copy} {
      dict set expected [spare_name $cluster $master $copy] [list $cluster $master]
    }
    dict incr wanted $master $count
  }
}

# Spares used and cells freed by an ECO
proc name_list {variable} {
  if {![info exists ::env($variable)]} {
    return {}
  }
  if {![file readable $::env($variable)]} {
    fail "cannot read $::env($variable)"
  }
  set channel [open $::env($variable)]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $names
}
set used [name_list CHECK_USED]
set freed [name_list CHECK_FREED]

proc tied {net} {
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}]
}

set found [dict create]
set missing 0
set untied 0
set loaded 0
set clocked 0
set on_chain 0
set used_found 0
set used_bad 0
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $expected $name] || [lindex [dict get $expected $name] 1] ne $master} {
    puts "spares: $name ($master) is not a spare of the settings"
    continue
  }
  dict incr found $master
  set box [$inst getBBox]
  dict lappend members [lindex [dict get $expected $name] 0] \
    [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {$name in $used} {
    incr used_found
    set wired 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      } elseif {[$iterm getIoType] eq "INPUT" && $net eq "NULL"} {
        puts "spares: used $name/[[$iterm getMTerm] getName] is open"
        incr used_bad
      } elseif {[$iterm getIoType] eq "INPUT" && ![tied $net]} {
        incr wired
      } elseif {[$iterm getIoType] eq "OUTPUT" && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
        puts "spares: used $name/[[$iterm getMTerm] getName] drives nothing"
        incr used_bad
      }
    }
    if {$wired == 0} {
      puts "spares: used $name has every input tied"
      incr used_bad
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && ![tied $net]} {
      puts "spares: $name/[[$iterm getMTerm] getName] is not tied"
      incr untied
    } elseif {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [$net getBTermCount] > 0)} {
      puts "spares: $name/[[$iterm getMTerm] getName] drives [$net getName]"
      incr loaded
    }
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && ![tied [$clock_pin getNet]]} {
    incr clocked
  }
  set scan_pin [$inst findITerm SCD]
  if {[dict exists $chained $name] || ($scan_pin ne "NULL" && [$scan_pin getNet] ne "NULL")} {
    puts "spares: $name is on a scan chain"
    incr on_chain
  }
}
set counts {}
dict for {master count} $wanted {
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$have != $count} {
    lappend counts "$master $have of $count"
  }
  incr missing [expr {max(0, $count - $have)}]
}

# Farthest point of the standard-cell area from a cluster centre
set centres {}
dict for {cluster places} $members {
  lappend centres [list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}] \
    [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]]
}
set points [standard_cell_points $sample_pitch $spare_halo]
if {[llength $points] == 0 || [llength $centres] == 0} {
  fail "has no standard-cell area or no spare cluster to measure"
}
set farthest [farthest_distance $points $centres]

# Freed cells keep their place with the output open
set freed_bad 0
foreach name $freed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "spares: freed cell $name is missing"
    incr freed_bad
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [$net getBTermCount] > 0)} {
      puts "spares: freed $name/[[$iterm getMTerm] getName] drives [$net getName]"
      incr freed_bad
    }
  }
}
if {$used_found != [llength $used]} {
  puts "spares: [llength $used] spares listed as used, $used_found found"
  incr used_bad
}

set cells [tcl::mathop::+ {*}[dict values $wanted]]
set verdict [expr {$missing == 0 && [llength $counts] == 0 && $untied == 0 && $loaded == 0 && $clocked == 0 \
  && $on_chain == 0 && $used_bad == 0 && $freed_bad == 0 && $farthest <= $spare_distance_limit ? "PASS" : "FAIL"}]
set eco [expr {[llength $used] || [llength $freed] ? \
  [format ", %d used by an ECO (%d faults), %d freed cells open (%d faults)" [llength $used] $used_bad [llength $freed] $freed_bad] : ""}]
puts [format "spares: %s %d of %d cells in %d clusters%s%s, %d inputs not tied, %d outputs loaded, %d flops clocked, %d on a scan chain, farthest point %.1f um from a cluster centre over %d points (limit %.1f), %s" \
  $level [expr {$cells - $missing}] $cells [llength $centres] \
  [expr {[llength $counts] ? " ([join $counts {, }])" : ""}] $eco $untied $loaded $clocked $on_chain \
  $farthest [llength $points] $spare_distance_limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
