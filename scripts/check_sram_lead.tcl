# SRAM clock lead of a final partition at each corner against the level's sram_lead (DESIGN_NAME,
# CHECK_SETTINGS, CHECK_DIR or CHECK_DEF)

source $::env(CHECK_SETTINGS)
source flow/lib/common.tcl
source flow/lib/clock.tcl
set level $::env(DESIGN_NAME)
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : $results_dir}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$check_dir/final.def"}]

# The stated figure holds at the slow corner. The lead is a difference of arrivals on one tree, so
# at another corner the figure and the band are scaled by the ratio of the registers' mean
# insertion delay there to the slow corner's. At the band's low end, 1.1 ns (about 0.46 ns at the
# fast corner), the lead still covers the SRAMs' input hold of 0.34 to 0.41 ns there. At its high
# end, 1.5 ns, the pin registers' paths into the macros, which lose the lead, keep over 3.5 ns.
set band 0.2

proc verdict {message} {
  puts "sram lead: $::level $message"
  exit [expr {[string match *FAIL $message] ? 1 : 0}]
}

if {![info exists sram_lead] || ![info exists sram_lead_radius]} {
  verdict "settings give no sram_lead or sram_lead_radius, FAIL"
}
if {![file exists $def_file]} {
  verdict "$def_file is missing, FAIL"
}
if {"slow" ni $corners} {
  verdict "settings time no slow corner, FAIL"
}

# Layout and both corners
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_def $def_file
read_timing 1
set_propagated_clock [all_clocks]
if {[file exists $check_dir/final.spef] && ![info exists ::env(CHECK_DEF)]} {
  read_spef $check_dir/final.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set pins [sram_clock_pins]
if {[llength $pins] == 0} {
  verdict "no SRAM clock pin on clk, FAIL"
}

# Leads
set slow_mean [register_mean_arrival clk slow]
set failures 0
set ranges {}
foreach corner $corners {
  set scale [expr {[register_mean_arrival clk $corner] / $slow_mean}]
  set figure [expr {$sram_lead * $scale}]
  set margin [expr {$band * $scale}]
  set leads {}
  foreach entry [sram_leads $pins $corner $sram_lead_radius] {
    lassign $entry iterm lead
    set status [expr {abs($lead - $figure) <= $margin ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
      incr failures
    }
    lappend leads $lead
    puts [format "  %-5s %-56s lead %6.3f ns, figure %.3f +- %.3f ns, %s" $corner [pin_name $iterm] $lead $figure $margin $status]
  }
  lappend ranges [format "%s %.3f to %.3f ns against %.2f +- %.2f" $corner \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $figure $margin]
}
verdict [format "%d SRAM clock pins (%s), %s, %d outside, %s" [llength $pins] $parasitics [join $ranges {; }] \
  $failures [expr {$failures ? "FAIL" : "PASS"}]]
