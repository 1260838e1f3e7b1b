source flow/common.tcl
set build_dir $::env(ECO_DIR)

# one corner a session, so that no view takes another corner's delays
set corner $::env(CORNER)
read_views $corner
read_db $build_dir/final.odb

# the driving cell stays out of the views, or it is counted into every arc
set ::timing_views 1
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
exec python3 flow/scale_spef.py $build_dir/final.spef $build_dir/final_view_$corner.spef $rc_factor($corner)
read_spef $build_dir/final_view_$corner.spef
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
