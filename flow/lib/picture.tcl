# Picture of a level at a stage (PICTURE_STAGE, default place), from its DEF

source flow/$::env(DESIGN_NAME)/setup.tcl
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def $results_dir/$stage.def

# The longer side of the picture is 800 pixels
set die [[ord::get_db_block] getDieArea]
set width [expr {int(800.0 * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width $results_dir/$stage.png
