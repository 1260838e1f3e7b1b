source flow/common.tcl

set handoff_dir $::env(HANDOFF)/$level
file mkdir $handoff_dir

# the database of the design that ships, and its partitions' views from the hand-off folder
if {[info exists ::env(LEVEL_DIR)]} {
  set build_dir $::env(LEVEL_DIR)
}

proc read_shipped_lefs {} {
  global kit_dir tech_lef cell_lef macros partitions
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macros {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  foreach block $partitions {
    read_lef $::env(HANDOFF)/$block/$block.lef
  }
}

proc shipped_libraries {corner} {
  global kit_dir cell_corner sram_corner macros partitions
  set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach master $macros {
    lappend libraries $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
  }
  foreach block $partitions {
    lappend libraries $::env(HANDOFF)/$block/${block}_$corner.lib
  }
  return $libraries
}

if {[info exists ::env(CORNER)]} {
  # timing views and abstract, one corner a session
  set corner $::env(CORNER)
  read_shipped_lefs
  foreach library [shipped_libraries $corner] {
    read_liberty $library
  }
  read_db $build_dir/final.odb

  # the driving cell stays out of the views, or it is counted into every arc
  set ::timing_views 1
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  read_spef $handoff_dir/${level}_$corner.spef
  write_timing_model -library_name ${level}_$corner $handoff_dir/${level}_$corner.lib

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
  }
  exit
}

# constraints of one mode
# the parasitics go in first, so that each port budget is taken against the register nearest the mean
# arrival of the routed tree at both repair corners
set mode $::env(MODE)
define_corners {*}$repair_corners
read_shipped_lefs
foreach corner $repair_corners {
  foreach library [shipped_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $build_dir/final.odb
foreach corner $repair_corners {
  read_spef -corner $corner $handoff_dir/${level}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set sdc $handoff_dir/${level}_$mode.sdc
write_sdc $sdc

# the writer names the session's libraries, which a chip timed at another corner does not load:
# the driving cell and the scan flops are taken from whatever library holds them
set channel [open $sdc r]
set written [split [read $channel] "\n"]
close $channel
set kept {}
set seen {}
foreach line $written {
  if {[string match "# libraries:*" $line]} continue
  regsub {^(set_driving_cell.*) -library \S+} $line {\1} line
  regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
  if {[string match "*get_lib_cells*" $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend kept $line
}
set text [join $kept "\n"]
foreach library [get_libs *] {
  if {[string first [get_name $library] $text] >= 0} {
    error "$sdc still names the library [get_name $library]"
  }
}
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

# netlist with the supply connections, for the chip's LVS
if {$mode eq "func"} {
  write_verilog -include_pwr_gnd $handoff_dir/${level}_pg.v
}
