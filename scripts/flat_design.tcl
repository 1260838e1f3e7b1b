set stage $::env(STAGE)
set corner $::env(CORNER)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)
set summary [open $::env(SUMMARY) w]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/corners.tcl
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# both netlists, linked with the hierarchy so that the lanes keep their insides
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $srams {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $srams {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}
foreach netlist [list $::env(LANE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} {
    error "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design -hier hre_top

# parasitics at the corner's factor, read before and after the constraints, so that the loads and the mean
# clock arrival see them; the scaled copies go beside the session's summary, since sessions that share the
# extracted files may run at once
set scaled [expr {[info exists ::env(SUMMARY)] ? [file dirname $::env(SUMMARY)] : $parasitics}]
foreach level {hre_top hre_lane} {
  if {![file exists $parasitics/$level.spef]} {
    error "no parasitics $parasitics/$level.spef"
  }
  exec python3 flow/scale_spef.py $parasitics/$level.spef $scaled/${level}_$corner.spef $rc_factor($corner)
}
proc read_parasitics {} {
  global scaled lanes corner
  read_spef $scaled/hre_top_$corner.spef
  foreach lane $lanes {
    read_spef -path $lane $scaled/hre_lane_$corner.spef
  }
}
read_parasitics

# the tree exists from the clock tree stage on
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
read_sdc constraints/hre_top_$mode.sdc
read_parasitics

# figures go to the log and to the summary
proc say {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

say "flat hre_top at $stage, $mode mode, $corner corner, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
