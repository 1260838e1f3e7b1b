source constraints/hre_lane_func.sdc

# the fragment data loses its output delay
unset_output_delay -clock clk_lhc [get_ports frag_data*]
