source constraints/hre_top_shift.sdc

# mode
# the views give scan_en its setup and hold to clk_scan, at the scan flops and the clock gates, so it is left
# free; scan_mode stays at 1, and the functional data checks stay out as in the sign-off constraints
unset_case_analysis [get_ports scan_en]
