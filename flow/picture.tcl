source flow/common.tcl

set stage $::env(STAGE)
# a level of the design that ships
if {[info exists ::env(LEVEL_DIR)]} {
  set build_dir $::env(LEVEL_DIR)
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macros {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
foreach block $partitions {
  read_lef build/$block/$block.lef
}
read_def $build_dir/$stage.def

# cells and macros over the rows, without the grid and pin shapes that would hide them
set controls {
  {gui::set_display_controls "Layers/*" visible false}
  {gui::set_display_controls "Instances/*" visible true}
  {gui::set_display_controls "Nets/Power" visible false}
  {gui::set_display_controls "Nets/Ground" visible false}
  {gui::set_display_controls "Misc/Instances/*" visible false}
  {gui::set_display_controls "Misc/Scale bar" visible true}
}
# a routed stage shows its signal wires, and no fill
if {$stage eq "final"} {
  lappend controls {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Instances/Physical/*" visible false}
}
# cells picked out over the others, such as spare islands, without the wires that would hide them
if {[info exists ::env(HIGHLIGHT)]} {
  lappend controls {gui::set_display_controls "Layers/*" visible false} \
    "select -type Inst -name $::env(HIGHLIGHT) -highlight 0"
}
# or the cells named in a file, one a line, such as the spares that a change took
if {[info exists ::env(HIGHLIGHT_FILE)]} {
  lappend controls {gui::set_display_controls "Layers/*" visible false}
  set channel [open $::env(HIGHLIGHT_FILE)]
  foreach name [split [string trim [read $channel]] \n] {
    lappend controls "select -type Inst -name [string map {\[ \\\[ \] \\\]} $name] -highlight 0"
  }
  close $channel
}
set image [file normalize $build_dir/$stage.png]
# the block's top cells need about 1400 pixels to be drawn at all; a smaller width suits a lane
set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
gui::show [join [concat $controls [list "save_image -width $width $image"]] \n] false
