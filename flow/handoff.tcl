source flow/common.tcl

set handoff_dir $::env(HANDOFF)/$level
file mkdir $handoff_dir

if {[info exists ::env(CORNER)]} {
  # timing views and abstract, one corner a session
  set corner $::env(CORNER)
  read_views $corner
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
read_corners $repair_corners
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
