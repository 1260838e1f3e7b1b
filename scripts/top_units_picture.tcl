source flow/common.tcl

set def $::env(DEF)
set units_file $::env(UNITS)
set image [file normalize $::env(IMAGE)]
set lane_lef [expr {[info exists ::env(LANE_DIR)] ? "$::env(LANE_DIR)/hre_lane.lef" : "build/hre_lane/hre_lane.lef"}]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macros {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_lef $lane_lef
read_def $def
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# one highlight colour a unit, in the order of the legend; the clock trees share the clock unit's colour
set colours {u_axi 0 u_accept 1 u_coin 2 u_builder 3 u_derand 4 u_readout 5 u_clocks 6 clock 6 glue 7}
set members [dict create]
set places [dict create]
set channel [open $units_file]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+) (\S+)$} $line -> name unit]} {
    error "unparsed line in $units_file: $line"
  }
  if {[dict exists $colours $unit]} {
    dict lappend members $unit $name
  }
}
close $channel
if {[dict size $members] == 0} {
  error "no unit in $units_file"
}
proc highlight_units {} {
  foreach {unit group} $::colours {
    if {![dict exists $::members $unit]} {
      continue
    }
    foreach name [dict get $::members $unit] {
      gui::highlight_inst $name $group
    }
  }
}

# names at each unit's centre
set block [ord::get_db_block]
set labels {}
dict for {unit names} $members {
  if {$unit in {clock glue}} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend labels [format {gui::add_label %.2f %.2f %s center white 14} \
    [expr {$x / [llength $names] / $dbu}] [expr {$y / [llength $names] / $dbu}] $unit]
}

set controls {
  {gui::set_display_controls "Layers/*" visible false}
  {gui::set_display_controls "Instances/*" visible true}
  {gui::set_display_controls "Instances/Physical/*" visible false}
  {gui::set_display_controls "Nets/Power" visible false}
  {gui::set_display_controls "Nets/Ground" visible false}
  {gui::set_display_controls "Misc/Instances/*" visible false}
  {gui::set_display_controls "Misc/Scale bar" visible true}
  highlight_units
}
gui::show [join [concat $controls $labels [list "save_image -width 2000 $image"]] \n] false
