source flow/common.tcl
source flow/figures.tcl

# the ECO's changed nets routed with every other wire held (flow/eco_hold.py), in two sessions from DEF:
# ECO_HOLD_STEP=route routes the scratch layout, in which the held nets are special; ECO_HOLD_STEP=finish reads
# the spliced layout and writes the held variant's database, views, checks and figures into ECO_DIR/held
set build_dir $::env(ECO_DIR)/held
set report_dir $build_dir/reports
file mkdir $report_dir
lassign [split $signal_layers -] bottom_layer top_layer

if {$::env(ECO_HOLD_STEP) eq "route"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macros {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_def $build_dir/scratch.def
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $signal_layers
  global_route -allow_congestion -verbose
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  write_def $build_dir/routed.def
  exit
}

read_corners $repair_corners
read_def $build_dir/final.def
set ::clock_tree_built 1
read_modes $repair_corners
source $platform_dir/setRC.tcl
write_db $build_dir/final.odb
write_verilog $build_dir/final.v

set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds]
set macro_lefs {}
foreach master $macros {
  lappend cell_gds $kit_dir/sg13g2_sram/gds/$master.gds
  lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python flow/merge_gds.py $build_dir/final.def $build_dir/final.gds $platform_dir/sg13g2.lyt \
  --lef $tech_lef $cell_lef {*}$macro_lefs --gds {*}$cell_gds 2>@1]

drt::check_drc -output_file $report_dir/final_drc.rpt
set antenna_violations [check_antennas -report_file $report_dir/final_antenna.rpt]
read_extracted final
write_figures $report_dir/final_checks.txt [list drc_violations [violations $report_dir/final_drc.rpt] \
  router_violations [violations $report_dir/eco_drc.rpt] \
  antenna_violations $antenna_violations]
stage_figures final $repair_corners $clocks

# the worst paths through the new logic, as the ECO stage names it
set block [ord::get_db_block]
set channel [open $::env(ECO_DIR)/reports/eco_logic.txt]
set logic_names [split [string trim [read $channel]] \n]
close $channel
set delta_pins {}
foreach name $logic_names {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend delta_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set through [get_pins $delta_pins]
set figures {}
set channel [open $report_dir/final_eco_paths.rpt w]
foreach corner $repair_corners {
  foreach delay {max min} {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -through $through -path_delay $delay -scene $corner -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    lappend figures eco_${kind}_wns_${corner}_ns [expr {$paths eq {} ? "none" : [ns [[lindex $paths 0] slack]]}]
    with_output_to_variable text {
      report_checks -through $through -path_delay $delay -scene $corner -fields {slew capacitance fanout} -digits 3 \
        -group_path_count 1 -sort_by_slack
    }
    puts $channel "==== $kind, $corner corner, worst path through the new logic\n$text"
  }
}
close $channel
write_figures $report_dir/final_eco_figures.txt $figures
