/^ *hre_lane u_lane2 /,/;$/s/\.acc_bcr([^)]*)/.acc_bcr(1'b0)/
