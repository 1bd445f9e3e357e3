# Layout views for the project's checks

# The level's LEFs, the slow corner's Liberty under a corner named slow where the check needs
# timing or power ("slow", or "none"), and the DEF
proc load_layout {def_file {liberty none}} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  switch -- $liberty {
    slow {
      define_corners slow
      foreach lib $::slow_libs {
        read_liberty -corner slow $lib
      }
    }
    none {}
    default {
      error "load_layout: $liberty is not a Liberty choice"
    }
  }
  read_def $def_file
}
