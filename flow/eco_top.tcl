source flow/common.tcl
source flow/figures.tcl

# the top's own layout is that of release 1.6; the block's GDS takes the ECO's lane
set start_dir $build_dir
set build_dir $::env(ECO_DIR)
set lane_dir $::env(ECO_LANE_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

read_corners $repair_corners
read_db $start_dir/final.odb
save_stage final
write_verilog $build_dir/final.v
# the copy keeps the start's date unless told, and make would then take it as older than its stage
file copy -force $start_dir/final.spef $build_dir/final.spef
file mtime $build_dir/final.spef [clock seconds]

set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds]
set macro_lefs {}
foreach master $macros {
  lappend cell_gds $kit_dir/sg13g2_sram/gds/$master.gds
  lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}
foreach partition $partitions {
  lappend cell_gds $lane_dir/final.gds
  lappend macro_lefs $lane_dir/$partition.lef
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python flow/merge_gds.py $build_dir/final.def $build_dir/final.gds $platform_dir/sg13g2.lyt \
  --lef $tech_lef $cell_lef {*}$macro_lefs --gds {*}$cell_gds 2>@1]
