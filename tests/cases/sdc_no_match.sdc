source constraints/hre_lane_func.sdc

# frag_done is no lane port
set_load 0.020 [get_ports frag_done]
