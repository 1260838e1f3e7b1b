source flow/common.tcl

read_db $build_dir/place.odb
write_verilog $build_dir/place.v
