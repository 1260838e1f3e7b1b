source constraints/hre_lane_shift.sdc

# mode
# the views give scan_en its setup and hold to the clock pin, at the scan flops and the clock gates, so it is
# left free; scan_mode stays at 1
unset_case_analysis [get_ports scan_en]
