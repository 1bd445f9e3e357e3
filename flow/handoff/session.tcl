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
set partitions {u_part0 u_part1 u_part2 u_part3}

# rsd_top is read flat, with every partition as its own final netlist and parasitics.
proc load_level {level corners part_dir top_dir} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::corner_libraries($corner) {
      read_liberty -corner $corner $::kit_libraries/$library
    }
  }

  read_verilog $part_dir/final.v
  if {$level eq "rsd_top"} {
    read_verilog $top_dir/final.v
  }
  link_design $level

  foreach corner $corners {
    set kind $::corner_parasitics($corner)
    if {$level eq "rsd_part"} {
      read_spef -corner $corner $part_dir/rsd_part_$kind.spef
      continue
    }
    read_spef -corner $corner $top_dir/rsd_top_$kind.spef
    foreach partition $::partitions {
      if {[get_cells -quiet $partition] eq ""} {
        error "no instance $partition in $top_dir/final.v"
      }
      read_spef -corner $corner -path $partition $part_dir/rsd_part_$kind.spef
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
