# Timing session of a level's final netlists with the kit's Liberty and the packaged parasitics

set kit_libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libraries(slow) {
  sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
  sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
}
set corner_libraries(typ) {
  sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
  sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
}
set corner_libraries(fast) {
  sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
  sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}

# The sign-off times the slow corner at maximum and the fast corner at minimum capacitance.
array set corner_parasitics {slow max typ nom fast min}

# A top rsd_topSUFFIX places four copies of the partition rsd_partSUFFIX of its own product.
set partition_count 4
proc is_top {level} {
  return [string match rsd_top* $level]
}
proc partition_level {level} {
  return [regsub {^rsd_top} $level rsd_part]
}

# Both products' levels read the main design's SDC of their kind.
proc project_sdc {level mode} {
  return constraints/[expr {[is_top $level] ? "rsd_top" : "rsd_part"}].$mode.sdc
}

# A top is read flat, with each partition as its own final netlist and parasitics. The partitions
# are the top's instances of the partition's module, whatever their names (u_top.u_part0 in the
# derivative, whose top is a wrapper).
proc load_level {level corners part_dir top_dir} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::corner_libraries($corner) {
      read_liberty -corner $corner $::kit_libraries/$library
    }
  }

  set part_level [partition_level $level]
  set level_dir $part_dir
  read_verilog $part_dir/final.v
  if {[is_top $level]} {
    set level_dir $top_dir
    read_verilog $top_dir/final.v
  }
  link_design $level

  set ::partitions {}
  if {[is_top $level]} {
    set ::partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == $part_level" *] {get_full_name $cell}]]
    if {[llength $::partitions] != $::partition_count} {
      error "$top_dir/final.v places [llength $::partitions] instances of $part_level, not $::partition_count"
    }
  }

  foreach corner $corners {
    set kind $::corner_parasitics($corner)
    read_spef -corner $corner $level_dir/${level}_$kind.spef
    foreach partition $::partitions {
      read_spef -corner $corner -path $partition $part_dir/${part_level}_$kind.spef
    }
  }
}

# A level's timing model in place of its netlist, inside a wrapper with the level's own ports
proc load_model {level corner model_library wrapper} {
  define_corners $corner
  foreach library $::corner_libraries($corner) {
    read_liberty -corner $corner $::kit_libraries/$library
  }
  read_liberty -corner $corner $model_library
  read_verilog $wrapper
  link_design ${level}_model
}

# Model constraints
# The plain functional SDC without its drivers, which would count into every arc, written beside
# the raw model and read
proc read_model_sdc {sdc_source model_raw} {
  set channel [open $sdc_source]
  set lines [split [read $channel] \n]
  close $channel
  set model_sdc [file rootname $model_raw].sdc
  set model [open $model_sdc w]
  foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $model $line
    }
  }
  close $model
  read_sdc $model_sdc
}
