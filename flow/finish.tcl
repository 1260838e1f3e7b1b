source flow/common.tcl
source flow/figures.tcl

read_corners $repair_corners
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_modes $repair_corners
source $platform_dir/setRC.tcl

# fill
# the decap cells went in before detailed routing
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final
write_verilog $build_dir/final.v

# gds: the cells' own layouts under the routed database
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds]
set macro_lefs {}
foreach master $macros {
  lappend cell_gds $kit_dir/sg13g2_sram/gds/$master.gds
  lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}
foreach partition $partitions {
  lappend cell_gds build/$partition/final.gds
  lappend macro_lefs build/$partition/$partition.lef
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python flow/merge_gds.py $build_dir/final.def $build_dir/final.gds $platform_dir/sg13g2.lyt \
  --lef $tech_lef $cell_lef {*}$macro_lefs --gds {*}$cell_gds 2>@1]

# checks of the routed wires
drt::check_drc -output_file $report_dir/final_drc.rpt
set antenna_violations [check_antennas -report_file $report_dir/final_antenna.rpt]

# parasitics for the views and the figures
read_extracted final
write_figures $report_dir/final_checks.txt [list drc_violations [violations $report_dir/final_drc.rpt] \
  antenna_violations $antenna_violations \
  fill_cells [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]] \
  decap_cells [llength [get_cells -quiet -filter "ref_name =~ sg13g2_decap_*" *]]]
stage_figures final $repair_corners $clocks
