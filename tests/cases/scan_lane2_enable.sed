/^ *hre_lane u_lane2 /,/;$/s/\.scan_en([^)]*)/.scan_en(1'b0)/
